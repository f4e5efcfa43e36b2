# ============================================================================
# spares.tcl: spare-cell pool for metal-only changes
# ============================================================================
# Sourced by place_global.tcl after global placement, with ::spare_boxes
# holding the boxes of the regions that get the larger clusters.

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Pool
# ----------------------------------------------------------------------------
# One mix of kinds per small cluster. A large cluster holds three mixes and
# six flops, room for a 60-cell patch with its flops. Weights follow the
# control logic's commonest kinds and the two patches of the ECO revision.

set flavour _ASAP7_75t_R
set mix {
    INVx1    3
    NAND2x1  1
    NOR2x1   1
    AND2x2   4
    OR2x2    2
    AOI21x1  1
    OAI21x1  1
    AOI22x1  1
    OAI22x1  1
    XOR2x1   1
    BUFx2    1
    BUFx4    1
    HB2xp67  2
}
set flop_master SDFHx1$flavour
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tie_loads 4

set grid_pitch 20.0
set large_mixes 3
set large_flops 6
set axil_flops 2

# ----------------------------------------------------------------------------
# Nets of the flops
# ----------------------------------------------------------------------------
# Spare flops hang on the clock ports' own nets, ahead of every clock gate,
# so that the tree takes them as ordinary sinks. Scan enable is the net on
# the existing scan flops.

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares: no net on port $name"
    }
    return [$port getNet]
}

set core_clock [port_net $block clk]
set axil_clock [port_net $block clk_axil]
set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    error "spares: no scan enable on the scan flops"
}

# ----------------------------------------------------------------------------
# Free standard-cell area
# ----------------------------------------------------------------------------
# Macros with their halo block the grid. A grid point on a macro moves to the
# nearest free point along its row or column.

set halo [expr {2 * $unit}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc is_free {x y} {
    global blocked core
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

proc nearest_free {x y limit} {
    global unit
    set step [expr {$unit / 2}]
    for {set distance 0} {$distance <= $limit} {incr distance $step} {
        foreach {dx dy} [list $distance 0 -$distance 0 0 $distance 0 -$distance] {
            if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# Centre of the named registers, held inside the region's boxes
proc register_centre {block patterns boxes} {
    set x 0
    set y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "spares: no register matches $patterns"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set best ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set margin [expr {8 * $::unit}]
        set inside_x [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
        set inside_y [expr {min(max($y, $y0 + $margin), $y1 - $margin)}]
        set distance [expr {hypot($inside_x - $x, $inside_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inside_x $inside_y]
        }
    }
    return [lrange $best 1 2]
}

set clusters {}
foreach {name patterns} {
    issue   {u_issue.credit_q* u_issue.rid_available_q* u_issue.cur_valid_q* u_issue.cur_empty_q*
             u_issue.cur_scatter_q*}
    tracker {u_tracker.* u_response.g_table_entry*}
    edge    {u_csr.* u_counters.sticky* rob_*}
} {
    set region [dict get {issue issue tracker tracker edge east_edge} $name]
    lassign [register_centre $block $patterns [dict get $::spare_boxes $region]] x y
    lappend clusters [list $name $x $y $large_mixes $large_flops]
}

set pitch [expr {round($grid_pitch * $unit)}]
set x_count [expr {int(ceil(double([$core dx]) / $pitch))}]
set y_count [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($x_count - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($y_count - 1) * $pitch) / 2}]
for {set row 0} {$row < $y_count} {incr row} {
    for {set column 0} {$column < $x_count} {incr column} {
        set point [nearest_free [expr {$x_start + $column * $pitch}] [expr {$y_start + $row * $pitch}] \
            [expr {$pitch / 2}]]
        if {$point eq ""} {
            continue
        }
        lassign $point x y
        lappend clusters [list [format g%02d_%02d $column $row] $x $y 1 1]
    }
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
# Every gate input is tied, each tie serving a few inputs beside it, and
# the two tie kinds alternate so that every cluster offers both constants.
# Outputs stay open. Gates and ties are kept from repair; flops stay free,
# because the tree builder stops at a kept sink.

proc new_cell {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "spares: instance $name exists"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set spares {}
set tie_count 0
foreach cluster $clusters {
    lassign $cluster name x y mixes flops
    set prefix spare_$name
    set offset 0
    set inputs {}

    for {set copy 0} {$copy < $mixes} {incr copy} {
        foreach {kind count} $mix {
            for {set index 0} {$index < $count} {incr index} {
                set inst [new_cell $block $kind$flavour ${prefix}_${kind}_[llength $spares] \
                    [expr {$x + ($offset % 8) * $unit / 2}] [expr {$y + ($offset / 8 % 8) * $unit / 4}]]
                incr offset
                lappend spares $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
        }
    }

    set clock_nets [lrepeat $flops $core_clock]
    if {$name eq "edge"} {
        lappend clock_nets {*}[lrepeat $axil_flops $axil_clock]
    }
    foreach clock $clock_nets {
        set inst [new_cell $block $flop_master ${prefix}_flop_[llength $spares] $x $y]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm SE] connect $scan_enable
        lappend spares $inst
        lappend inputs [$inst findITerm D]
    }

    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set master [expr {$tie_index % 2 ? $tie_high : $tie_low}]
        set tie [new_cell $block $master ${prefix}_tie_$tie_index $x $y]
        set net [odb::dbNet_create $block ${prefix}_const_$tie_index]
        [$tie findITerm [expr {$tie_index % 2 ? "H" : "L"}]] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend spares $tie
        incr tie_index
        incr tie_count
    }
}
global_connect
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Only the spares move: every other cell is held where global placement put
# it, and takes its legal place with the rest of the flow.

set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set area 0.0
set kinds [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    dict incr kinds [$master getName]
}
set farthest 0.0
set step [expr {$unit}]
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        if {![is_free $x $y]} {
            continue
        }
        set nearest ""
        foreach cluster $clusters {
            set distance [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
}
# Each large cluster must hold its patch inside its region's boxes
set inside [dict create]
foreach inst $spares {
    if {![regexp {^spare_(issue|tracker|edge)_} [$inst getName] -> name]} {
        continue
    }
    set region [dict get {issue issue tracker tracker edge east_edge} $name]
    lassign [$inst getLocation] x y
    foreach box [dict get $::spare_boxes $region] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x + [[$inst getMaster] getWidth] <= $x1 && $y >= $y0 && $y + [[$inst getMaster] getHeight] <= $y1} {
            set kind [expr {[string match SDFH* [[$inst getMaster] getName]] ? "flops" :
                [string match TIE* [[$inst getMaster] getName]] ? "ties" : "gates"}]
            dict incr inside "$name $kind"
            break
        }
    }
}

set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "spare pool: [llength $clusters] clusters, [llength $spares] cells ($tie_count ties),\
    [format %.1f $area] um2"
puts $report "farthest free point from a cluster centre: [format %.1f [expr {$farthest / $unit}]] um"
foreach name {issue tracker edge} {
    set gates [expr {[dict exists $inside "$name gates"] ? [dict get $inside "$name gates"] : 0}]
    set flops [expr {[dict exists $inside "$name flops"] ? [dict get $inside "$name flops"] : 0}]
    puts $report "$name cluster inside its region: $gates gates, $flops flops"
    if {$gates + $flops < 60 || $flops < 4} {
        error "spares: the $name cluster holds only $gates gates and $flops flops inside its region"
    }
}
puts $report ""
foreach kind [lsort [dict keys $kinds]] {
    puts $report [format "  %-24s %5d" $kind [dict get $kinds $kind]]
}
puts $report ""
foreach cluster $clusters {
    lassign $cluster name x y mixes flops
    puts $report [format "  %-8s %8.2f %8.2f  mixes %d  flops %d" $name \
        [expr {double($x) / $unit}] [expr {double($y) / $unit}] $mixes $flops]
}
close $report
puts "spares: [llength $clusters] clusters, [llength $spares] cells, [format %.1f $area] um2"
