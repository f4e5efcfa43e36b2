# ============================================================================
# place_global.tcl: global placement guided by the floorplan's regions
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_2_place_iop.odb 2_floorplan.sdc

set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

set block [ord::get_db_block]
set density [place_density_with_lb_addon]
set pad $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
set steps [list -min_phi_coef $::env(MIN_PLACE_STEP_COEF) -max_phi_coef $::env(MAX_PLACE_STEP_COEF)]

# ----------------------------------------------------------------------------
# Placement within the regions
# ----------------------------------------------------------------------------
# The placer keeps every other cell out of a region, whatever its type, so
# the regions hold only for this first placement. They are removed before
# the rest of the flow, and the cells of the tree, repair and ECOs may then
# stand anywhere.

source $::env(PLACE_REGIONS_TCL)

# The read registers of each queue pair get a region of their own just
# above the pair's pin channel. Anywhere else in the queue region they pull
# the read data of the pair's SRAMs across the macros on M6, the one
# horizontal layer open over them, where the global route overflows.
# The registers that drive a pair's write data (PLACE_QUEUE_WRITES):
#   0  go where the second placement puts them. Many follow their scheduler
#      pins along the south edge, east of the pair, and their write data
#      then crosses queue SRAM 1 on M6 and converges on the tracks beside
#      its pin edge (run t05: 503 tracks over).
#   1  stand in the pin channel itself. The channel then carries their
#      inputs, clock and chain besides the pins' nets and overflows
#      (run t05: 900 tracks; as in run r09).
#   2  keep the places that the floorplan's queue region gives them in the
#      first placement, north of the pair, so that their write data comes
#      down beside the read data and none crosses a macro from the south
#      edge (run t05: 365 tracks).
set unit [$block getDbUnitsPerMicron]
# the macros keep a placement halo of 2 um (MACRO_PLACE_HALO)
set halo [expr {2 * $unit}]
set pairs [dict create \
    west {u_op_queue.u_queue_ram_0.u_ram u_op_queue.u_queue_ram_1.u_ram} \
    east {u_op_queue.u_queue_ram_2.u_ram u_op_queue.u_queue_ram_3.u_ram}]

# Registers on a macro's pins: the flops loaded by its outputs, or the flops
# that drive its inputs through inverters and buffers.
proc pin_registers {block ram pattern} {
    set found {}
    foreach iterm [[$block findInst $ram] getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [[$iterm getNet] getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                    lappend found [$load getInst]
                }
            }
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found $driver
                break
            }
            if {![regexp {^(INV|BUF|HB)} $master]} {
                break
            }
            set net "NULL"
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set net [$input getNet]
                }
            }
        }
    }
    set unique {}
    foreach inst $found {
        if {[lsearch -exact $unique $inst] < 0} {
            lappend unique $inst
        }
    }
    return $unique
}

proc hold_in_region {block name box insts} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
    }
}

set held_reads {}
set ::channel_blockages {}
foreach side $::env(PLACE_QUEUE_READ_PAIRS) {
    set pair [dict get $pairs $side]
    set bbox0 [[$block findInst [lindex $pair 0]] getBBox]
    set bbox1 [[$block findInst [lindex $pair 1]] getBBox]
    set channel_left [expr {min([$bbox0 xMax], [$bbox1 xMax])}]
    set channel_right [expr {max([$bbox0 xMin], [$bbox1 xMin])}]
    set pair_top [expr {max([$bbox0 yMax], [$bbox1 yMax])}]
    set pair_bottom [expr {min([$bbox0 yMin], [$bbox1 yMin])}]
    set channel_mid [expr {($channel_left + $channel_right) / 2}]
    set reads {}
    foreach ram $pair {
        foreach inst [pin_registers $block $ram rd_out*] {
            if {[lsearch -exact $reads $inst] < 0} {
                lappend reads $inst
            }
        }
    }
    set name [expr {$side eq "west" ? "queue_read" : "queue_read_$side"}]
    hold_in_region $block $name [list [expr {$channel_mid - 21 * $unit}] \
        [expr {$pair_top + 2 * $unit}] [expr {$channel_mid + 21 * $unit}] [expr {$pair_top + 10 * $unit}]] $reads
    lappend held_reads {*}$reads
    puts "place: [llength $reads] read registers of the $side queue pair above its pin channel"
    if {$::env(PLACE_QUEUE_WRITES) == 2} {
        # The write registers keep the places that the floorplan's regions
        # give them in the first placement.
        set writes {}
        foreach ram $pair {
            foreach inst [pin_registers $block $ram wd_in*] {
                if {[lsearch -exact $writes $inst] < 0 && [lsearch -exact $held_reads $inst] < 0} {
                    lappend writes $inst
                }
            }
        }
        lappend held_reads {*}$writes
        puts "place: [llength $writes] write registers of the $side queue pair held at their regions' places"
    } elseif {$::env(PLACE_QUEUE_WRITES)} {
        set writes {}
        foreach ram $pair {
            foreach inst [pin_registers $block $ram wd_in*] {
                if {[lsearch -exact $writes $inst] < 0 && [lsearch -exact $held_reads $inst] < 0} {
                    lappend writes $inst
                }
            }
        }
        # The channel's soft blockage keeps other cells out of it; it is lifted
        # for the first placement, which the region holds to these registers.
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] >= $channel_left && [$box xMax] <= $channel_right && [$box yMax] <= $pair_top} {
                lappend ::channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbBlockage_destroy $blockage
            }
        }
        hold_in_region $block queue_write_$side [list [expr {$channel_left + $halo}] \
            [expr {$pair_bottom + $halo}] [expr {$channel_right - $halo}] [expr {$pair_top - $halo}]] $writes
        lappend held_reads {*}$writes
        puts "place: [llength $writes] write registers of the $side queue pair in its pin channel"
    }
}

# The two abutting banks nearest the centre line leave the cuts through them
# 263 tracks short, and both halves' traffic crosses there. Their column is
# held to a lower cell density, so that fewer short nets cross it too.
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *regfile* [[$inst getMaster] getName]]} {
        lappend banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set banks [lsort -integer -index 0 $banks]
set column {}
set nearest {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set gap_mid [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
    if {[lindex $right 0] - [lindex $left 1] < $unit && ($nearest eq "" || abs($gap_mid - $centre) < $nearest)} {
        set nearest [expr {abs($gap_mid - $centre)}]
        set column [list [lindex $left 0] [lindex $right 1]]
    }
}
if {$column eq ""} {
    error "place: no abutting banks at the centre"
}
set centre_column [create_blockage -region [list [expr {double([lindex $column 0]) / $unit}] \
    [expr {double([$core yMin]) / $unit}] [expr {double([lindex $column 1]) / $unit}] \
    [expr {double([$core yMax]) / $unit}]] -max_density $::env(PLACE_CENTRE_DENSITY)]
puts "place: centre bank column [expr {double([lindex $column 0]) / $unit}] to\
    [expr {double([lindex $column 1]) / $unit}] um held to $::env(PLACE_CENTRE_DENSITY)%"

# A cut through a queue SRAM and a bank keeps 3,357 of some 4,350 tracks.
# Where such a cut is the limit, the column over each pair's SRAM next to
# the centre is held to a lower density as well.
set sram_columns {}
if {[info exists ::env(PLACE_SRAM_COLUMN_DENSITY)] && $::env(PLACE_SRAM_COLUMN_DENSITY) ne ""} {
    set queues {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match *fakeram* [[$inst getMaster] getName]]} {
            lappend queues [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set queues [lsort -integer -index 0 $queues]
    foreach inner [list [lindex $queues 1] [lindex $queues 2]] {
        lappend sram_columns [create_blockage -region [list [expr {double([lindex $inner 0]) / $unit}] \
            [expr {double([$core yMin]) / $unit}] [expr {double([lindex $inner 1]) / $unit}] \
            [expr {double([$core yMax]) / $unit}]] -max_density $::env(PLACE_SRAM_COLUMN_DENSITY)]
        puts "place: column over the queue SRAM at [expr {double([lindex $inner 0]) / $unit}] to\
            [expr {double([lindex $inner 1]) / $unit}] um held to $::env(PLACE_SRAM_COLUMN_DENSITY)%"
    }
}

# For the robustness trial, the memory clock gates stand fixed beside their
# macros from the start, as the tree stage will put them.
set fixed_gates {}
if {$::env(PLACE_MEMORY_GATES_FIXED)} {
    source [file join [file dirname [info script]] memory_gates.tcl]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            if {[$inst getGroup] ne "NULL"} {
                [$inst getGroup] removeInst $inst
            }
            $inst setPlacementStatus FIRM
            lappend fixed_gates $inst
        }
    }
    puts "place: [llength $fixed_gates] memory clock gates fixed"
}

# Buffers that the placer would add here fall outside every region, far from
# their loads, so the netlist is left alone until the regions are gone. Cells
# swollen for routes inside a region only crowd its edges, so this placement
# looks at wire length alone.
# Neither placement is timing-driven. At the 900 MHz grade the net weights
# of the unbuffered netlist pulled lane-sliced cells out of their columns,
# and the placed channel density rose from 0.646 to 0.686, while the tree
# and repair close timing from a wire-length placement as well.
global_placement -density $density -pad_left $pad -pad_right $pad \
    -keep_resize_below_overflow 0 -force_center_initial_place {*}$steps

# The spare pool's larger clusters go into three of the regions later
set ::spare_boxes [dict create]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        dict lappend ::spare_boxes [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

foreach box $::channel_blockages {
    [odb::dbBlockage_create $block {*}$box] setSoft
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Placement from those places, free of the regions
# ----------------------------------------------------------------------------
# The west queue pair's read registers keep the places of the first
# placement.

foreach inst $held_reads {
    $inst setPlacementStatus FIRM
}

global_placement -density $density -pad_left $pad -pad_right $pad -routability_driven \
    -incremental {*}$steps

foreach inst [concat $fixed_gates $held_reads] {
    $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $centre_column
foreach blockage $sram_columns {
    odb::dbBlockage_destroy $blockage
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Created once the logic stands, so that the placement is the same with and
# without them, and legalized before the chains and the tree take them in.

source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched once the cells stand, so that no chain drew them and every chain
# follows their places.

source [file join [file dirname [info script]] scan_stitch.tcl]

estimate_parasitics -placement
report_metrics 3 "global place" false false
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
