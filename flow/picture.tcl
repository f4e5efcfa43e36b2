# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF)

# The placement regions, shaded, where they are given
if {[info exists ::env(REGIONS)] && $::env(REGIONS) ne ""} {
    source $::env(REGIONS)
}

# Each spare cluster, drawn as a region around its cells
set block [ord::get_db_block]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+|g[0-9]+_[0-9]+)_} [$inst getName] -> cluster]} {
        continue
    }
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
        lassign [dict get $clusters $cluster] x0 y0 x1 y1
        set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $bounds
}
dict for {cluster bounds} $clusters {
    odb::dbBox_create [odb::dbRegion_create $block spare_$cluster] {*}$bounds
}

# Macros, pins, regions, spare clusters and the clock trees, without signal
# wiring or the power grid
save_image -resolution 0.4 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
