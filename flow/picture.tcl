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

# Macros, pins, regions and the clock trees, without signal wiring or the
# power grid
save_image -resolution 0.4 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
