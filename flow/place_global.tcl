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

# The read registers of the west queue pair get a region of their own just
# above the pair's pin channel. Anywhere else in the queue region they pull
# the read data of SRAM 1 across that macro on M6, the one horizontal layer
# open over it, where the global route overflows.
set unit [$block getDbUnitsPerMicron]
set west_pair {u_op_queue.u_queue_ram_0.u_ram u_op_queue.u_queue_ram_1.u_ram}
set channel_left [[[$block findInst [lindex $west_pair 0]] getBBox] xMax]
set channel_right [[[$block findInst [lindex $west_pair 1]] getBBox] xMin]
set pair_top [[[$block findInst [lindex $west_pair 1]] getBBox] yMax]
set channel_mid [expr {($channel_left + $channel_right) / 2}]
set read_region [odb::dbRegion_create $block queue_read]
odb::dbBox_create $read_region [expr {$channel_mid - 21 * $unit}] [expr {$pair_top + 2 * $unit}] \
    [expr {$channel_mid + 21 * $unit}] [expr {$pair_top + 10 * $unit}]
set read_group [odb::dbGroup_create $read_region queue_read]
set held_reads {}
foreach ram $west_pair {
    foreach iterm [[$block findInst $ram] getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $held_reads $inst] < 0} {
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] removeInst $inst
                }
                $read_group addInst $inst
                lappend held_reads $inst
            }
        }
    }
}
puts "place: [llength $held_reads] read registers of the west queue pair above its pin channel"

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
