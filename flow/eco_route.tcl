# ============================================================================
# eco_route.tcl: routes a metal-only ECO with every other wire held
# ============================================================================
# ECO_DEF names the patched DEF, ECO_NETS its touched nets (one a line) and ECO_ROUTED_DEF the output, beside
# which the DRC and antenna reports go. ECO_LEFS lists the LEFs, technology first, else TECH_LEF, SC_LEF and ADDITIONAL_LEFS.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {[info exists ::env(ECO_LEFS)]} {
    set lefs $::env(ECO_LEFS)
} else {
    set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        lappend lefs {*}$::env(ADDITIONAL_LEFS)
    }
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set routed_def $::env(ECO_ROUTED_DEF)
set report_stem [file rootname $routed_def]

set touched [dict create]
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
        dict set touched $name [$block findNet $name]
    }
}
close $list_file

if {[dict size $touched] == 0} {
    error "eco_route: $::env(ECO_NETS) names no net"
}
dict for {name net} $touched {
    if {$net eq "NULL"} {
        error "eco_route: touched net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial]} {
        error "eco_route: touched net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        puts "eco_route: touched net $name still has wires, which are removed"
        odb::dbWire_destroy [$net getWire]
    }
}
set instance_count [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# The router moves regular wires of other nets to make way, whatever their
# wire type or dont_touch. Special wires are fixed for it, so every other
# signal net is turned into a special net whose shapes are copied one by one
# from its regular wire, wire-end extensions and patches included.

proc copy_shape {swire shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
    } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
}

# Some OpenROAD builds leave dbWireShapeItr out of their Tcl interface. This
# walk over the wire's opcodes takes the iterator's steps instead: dbWire
# getShape builds each segment and via, and patches, which getShape leaves
# empty, are placed at the last point from their own offsets.
proc copy_wire_opcodes {swire wire layers} {
    set points 0
    set extended 0
    set index 0
    set count [$wire length]
    while {$index < $count} {
        set id $index
        set opcode [$wire getOpcode $index]
        incr index
        switch [expr {$opcode & 0x1f}] {
            0 - 1 - 13 {
                # path, short, virtual wire
                set layer [dict get $layers [$wire getData $id]]
                set points 0
            }
            2 {
                error "eco_route: the wire of [[$wire getNet] getName] has a junction, which this walk does not follow"
            }
            4 {
                # x, with the y of a first point
                set x [$wire getData $id]
                if {$points == 0} {
                    set opcode [$wire getOpcode $index]
                    set y [$wire getData $index]
                    incr index
                }
                set extended [expr {($opcode & 0x80) != 0}]
                incr index $extended
                if {[incr points] > 1} {
                    copy_shape $swire [$wire getShape $id]
                }
            }
            5 {
                # y
                set y [$wire getData $id]
                set extended [expr {($opcode & 0x80) != 0}]
                incr index $extended
                incr points
                copy_shape $swire [$wire getShape $id]
            }
            6 {
                # colinear point
                incr points
                if {$opcode & 0x80} {
                    set extended 1
                } elseif {$extended} {
                    set extended 0
                } elseif {$points > 1} {
                    copy_shape $swire [$wire getShape $id]
                }
            }
            7 - 8 {
                # block via, technology via
                set extended 0
                set shape [$wire getShape $id]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
                copy_shape $swire $shape
            }
            14 {
                # patch
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x1 y1 x2 y2
                incr index 3
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}] NONE
            }
        }
    }
}

set layers [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    dict set layers [$layer getId] $layer
}
set iterator [expr {[llength [info commands odb::dbWireShapeItr]] > 0}]
if {$iterator} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        if {$iterator} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                copy_shape $swire $shape
            }
        } else {
            copy_wire_opcodes $swire $wire $layers
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held, [dict size $touched] to route"

# ----------------------------------------------------------------------------
# Clock neighbours
# ----------------------------------------------------------------------------
# A patch wire on the track beside a clock wire couples into the clock and
# takes hold margin. For this session only, a strip one track pitch wide is
# blocked along each side of every clock wire on M2 to M7, so that the patch
# keeps at least one free track from any clock wire. A strip is cut short
# around each cell that a touched net connects, whose pins must stay
# reachable.

set reserved {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Pieces of the span from low to high along one axis, less the reserved
# boxes that overlap the strip across it
proc free_spans {low high across_low across_high reserved horizontal} {
    set cuts {}
    foreach box $reserved {
        lassign $box x1 y1 x2 y2
        if {$horizontal} {
            lassign [list $x1 $x2 $y1 $y2] along_low along_high box_low box_high
        } else {
            lassign [list $y1 $y2 $x1 $x2] along_low along_high box_low box_high
        }
        if {$box_high <= $across_low || $box_low >= $across_high || $along_high <= $low || $along_low >= $high} {
            continue
        }
        lappend cuts [list $along_low $along_high]
    }
    set spans {}
    set start $low
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_low cut_high
        if {$cut_low > $start} {
            lappend spans [list $start $cut_low]
        }
        set start [expr {max($start, $cut_high)}]
    }
    if {$start < $high} {
        lappend spans [list $start $high]
    }
    return $spans
}

set routing_layers {M2 M3 M4 M5 M6 M7}
set blocked 0
set strip_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getName] ni $routing_layers} {
                continue
            }
            set pitch [$layer getPitch]
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
            if {$horizontal} {
                set strips [list [list [expr {$y1 - $pitch}] $y1] [list $y2 [expr {$y2 + $pitch}]]]
                set low $x1
                set high $x2
            } else {
                set strips [list [list [expr {$x1 - $pitch}] $x1] [list $x2 [expr {$x2 + $pitch}]]]
                set low $y1
                set high $y2
            }
            foreach strip $strips {
                lassign $strip across_low across_high
                foreach span [free_spans $low $high $across_low $across_high $reserved $horizontal] {
                    lassign $span along_low along_high
                    if {$horizontal} {
                        set box [list $along_low $across_low $along_high $across_high]
                    } else {
                        set box [list $across_low $along_low $across_high $along_high]
                    }
                    odb::dbObstruction_create $block $layer {*}$box
                    dict lappend strip_boxes [$layer getName] $box
                    incr blocked
                }
            }
        }
    }
}
puts "eco_route: $blocked strips blocked beside clock wires"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc ${report_stem}_drc.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $instance_count} {
    error "eco_route: the instance count changed from $instance_count to [llength [$block getInsts]]"
}

set unrouted {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco_route: [llength $unrouted] nets unrouted: $unrouted"
}

# A held wire that already runs beside a clock wire meets the strip there,
# and a patch wire can come within spacing of a strip's corner. Such a
# violation is against a strip of this session alone, which is not spliced,
# and is left out. Any other violation of a touched net counts.
proc on_strip {layer box strip_boxes margin} {
    if {![dict exists $strip_boxes $layer]} {
        return 0
    }
    lassign $box x1 y1 x2 y2
    foreach strip [dict get $strip_boxes $layer] {
        lassign $strip sx1 sy1 sx2 sy2
        if {$x1 <= $sx2 + $margin && $x2 >= $sx1 - $margin && $y1 <= $sy2 + $margin && $y2 >= $sy1 - $margin} {
            return 1
        }
    }
    return 0
}

set unit [$block getDbUnitsPerMicron]
set drc_file [open ${report_stem}_drc.rpt]
set report [read $drc_file]
close $drc_file
set violations 0
set session_only 0
foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $unit)}}]
    set patch 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $touched $name]} {
            set patch 1
        }
    }
    # An obstruction's violation of a held wire is the session's alone; one of
    # a patch net is so only against a strip, which is looked up only then.
    set obstruction [string match *obstruction:* $sources]
    if {$obstruction && (!$patch || [on_strip $layer $box $strip_boxes [expr {$unit / 10}]])} {
        incr session_only
    } else {
        incr violations
    }
}
if {$violations + $session_only != [regexp -all -line {^\s*violation type} $report]} {
    error "eco_route: a violation of ${report_stem}_drc.rpt names no source"
}
if {$violations > 0} {
    error "eco_route: $violations routing violations in ${report_stem}_drc.rpt"
}
puts "eco_route: $session_only violations of held wires against the clock strips, left out"

set antenna_violations [check_antennas -report_file ${report_stem}_antenna.rpt]
puts "eco_route: [dict size $touched] nets routed, 0 routing violations, antenna check $antenna_violations"

write_def $routed_def
