# ============================================================================
# memory_gates.tcl: memory clock gates beside their macros
# ============================================================================

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# A gate whose output reaches a macro clock pin is moved out of the macro's
# halo, level with that pin, so that the gated clock wire stays a few
# micrometres long and the tree balances the pin through the gate. The
# legalizer after the tree makes the final small move.
set halo [expr {int(3.0 * $unit)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
        continue
    }
    set pins {}
    foreach iterm [$gclk getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 1} {
        continue
    }
    set pin [lindex $pins 0]
    set macro [[$pin getInst] getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMin] - $halo - $width}]
    } else {
        set x [expr {[$macro xMax] + $halo}]
    }
    $inst setLocation $x $pin_y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "memory gates: $moved placed beside their macro clock pins"
