# ============================================================================
# clock_sinks.tcl: earliest and latest sinks of one clock
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# ----------------------------------------------------------------------------
# Design and views
# ----------------------------------------------------------------------------

set design [need SINKS_DESIGN]
foreach lef [env_or SINKS_LEFS ""] {
    read_lef $lef
}
foreach lib [need SINKS_LIBS] {
    read_liberty $lib
}
switch -glob -- $design {
    *.odb    { read_db $design }
    *.def    -
    *.def.gz { read_def $design }
    default  { error "unknown design file $design" }
}
read_sdc [need SINKS_SDC]
set_propagated_clock [all_clocks]

# A placed stage has no extraction. Its wires are estimated as the tree
# stage estimates them, clock nets on the given layer.
set spef [env_or SINKS_SPEF ""]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source [need SINKS_RC]
    set clock_layer [env_or SINKS_CLOCK_LAYER M5]
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on $clock_layer"
}
set_cmd_units -time ns

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set clock_name [env_or SINKS_CLOCK core_clk]
set count [env_or SINKS_COUNT 10]
set clock [get_clocks $clock_name]
set edge_ps [expr {[lindex [$clock waveform] 0] * 1e12}]

# ----------------------------------------------------------------------------
# Pins and tree paths
# ----------------------------------------------------------------------------

proc short_master {name} {
    regsub {_ASAP7_75t_[A-Z]+$} $name "" name
    return $name
}

# A top port's name holds no instance divider
proc is_port {object} {
    return [expr {[string first / [get_full_name $object]] < 0}]
}

proc pin_place {pin} {
    if {[is_port $pin]} {
        set box [[lindex [[sta::sta_to_db_port $pin] getBPins] 0] getBBox]
    } else {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

proc arrival_ps {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        return ""
    }
    return [expr {$arrival * 1000.0 - $::edge_ps}]
}

proc sink_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        return "memory pin"
    }
    if {[string match ICG* $master]} {
        return "clock gate"
    }
    if {[string match spare_* [get_full_name $cell]]} {
        return "spare flop"
    }
    if {[info exists ::gated([get_full_name $pin])]} {
        return "gated flop"
    }
    return flop
}

# Clock input of a tree cell: A of a buffer or inverter, CLK of a gate
proc clock_input {cell} {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input lib_pin_name] in {CLK A}} {
            return $input
        }
    }
    return ""
}

# Stages from the sink back to the clock port: each is the driving pin, its
# net and the pin it drives.
proc tree_path {sink} {
    set stages {}
    set pin $sink
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {$driver ne ""} {
                lappend stages [list $driver $net $pin]
            }
            break
        }
        lappend stages [list $driver $net $pin]
        set next [clock_input [get_cells -of_objects $driver]]
        if {$next eq ""} {
            break
        }
        set pin $next
    }
    return [lreverse $stages]
}

# Levels, masters and driver-to-load distance of a path
proc path_summary {stages} {
    set masters {}
    set distance 0.0
    foreach stage $stages {
        lassign $stage driver net load
        if {![is_port $driver]} {
            lappend masters [short_master [get_property [get_cells -of_objects $driver] ref_name]]
        }
        lassign [pin_place $driver] x0 y0
        lassign [pin_place $load] x1 y1
        set distance [expr {$distance + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list [llength $masters] [join $masters " "] $distance]
}

proc sink_line {rank entry} {
    lassign $entry arrival pin
    lassign [pin_place $pin] x y
    lassign [path_summary [tree_path $pin]] levels masters distance
    return [format "%3d %7.1f  %-10s %7.2f %7.2f %3d %6.0f  %s  (%s)" $rank $arrival [sink_kind $pin] \
                $x $y $levels $distance [get_full_name $pin] $masters]
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins and every memory clock pin. A macro with two clock pins
# can appear among the registers with one of them only.

set sinks [all_registers -clock_pins]
array set seen {}
foreach pin $sinks {
    set seen([get_full_name $pin]) 1
}
foreach cell [get_cells -quiet -filter "ref_name =~ fake*"] {
    foreach name {clk rclk wclk} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$pin ne "" && ![info exists seen([get_full_name $pin])]} {
            lappend sinks $pin
        }
    }
}

# Sinks behind a clock gate, found forward from each gate through the
# buffers of its branch. A name read from DEF keeps its escapes, which the
# timer's names lack.
array set gated {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                set gated([string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]) 1
            }
        }
    }
}

set arrivals {}
foreach pin $sinks {
    if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] $clock_name] < 0} {
        continue
    }
    set arrival [arrival_ps $pin]
    if {$arrival ne ""} {
        lappend arrivals [list $arrival $pin]
    }
}
if {![llength $arrivals]} {
    error "clock $clock_name reaches no sink"
}
set sorted [lsort -real -index 0 $arrivals]
set earliest [lindex $sorted 0 0]
set latest [lindex $sorted end 0]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "design      $design"
puts "parasitics  $parasitics"
puts [format "clock       %s, %d sinks, %.1f to %.1f ps, skew %.1f ps, %d clock gates" $clock_name \
          [llength $sorted] $earliest $latest [expr {$latest - $earliest}] $gates]
puts ""

set header [format "%3s %7s  %-10s %7s %7s %3s %6s  %s" "" "ps" kind "x um" "y um" lvl "um" \
                "sink (tree from the root)"]
puts "earliest sinks"
puts $header
for {set rank 0} {$rank < min($count, [llength $sorted])} {incr rank} {
    puts [sink_line [expr {$rank + 1}] [lindex $sorted $rank]]
}
puts ""
puts "latest sinks"
puts $header
for {set rank 0} {$rank < min($count, [llength $sorted])} {incr rank} {
    puts [sink_line [expr {$rank + 1}] [lindex $sorted end-$rank]]
}
puts ""

# Stage by stage for the two ends
foreach {title entry} [list earliest [lindex $sorted 0] latest [lindex $sorted end]] {
    set pin [lindex $entry 1]
    puts "$title sink [get_full_name $pin], stage by stage"
    puts [format "    %7s %7s %7s %6s %4s  %-12s %s" "in ps" "x um" "y um" "um" fan master driver]
    set path [tree_path $pin]
    foreach stage $path {
        lassign $stage driver net load
        set input_arrival ""
        if {[is_port $driver]} {
            set master port
        } else {
            set cell [get_cells -of_objects $driver]
            set master [short_master [get_property $cell ref_name]]
            set input [clock_input $cell]
            if {$input ne ""} {
                set input_arrival [arrival_ps $input]
            }
        }
        lassign [pin_place $driver] x0 y0
        lassign [pin_place $load] x1 y1
        set fanout [llength [get_pins -of_objects $net]]
        if {![is_port $driver]} {
            incr fanout -1
        }
        set input_text [expr {$input_arrival eq "" ? "-" : [format %.1f $input_arrival]}]
        puts [format "    %7s %7.2f %7.2f %6.1f %4d  %-12s %s" $input_text $x0 $y0 \
                  [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $fanout $master [get_full_name $driver]]
    }
    puts [format "    %7.1f %7.2f %7.2f %6s %4s  %-12s %s" [lindex $entry 0] {*}[pin_place $pin] "" "" sink \
              [get_full_name $pin]]
    if {[[sta::sta_to_db_net [lindex $path end 1]] getWire] ne "NULL"} {
        report_wire_length -net [lmap stage $path {get_full_name [lindex $stage 1]}] -detailed_route
    }
    puts ""
}

# Sinks by kind
puts [format "%-10s %6s %8s %8s %8s" kind sinks "min ps" "mean ps" "max ps"]
array set by_kind {}
foreach entry $sorted {
    lappend by_kind([sink_kind [lindex $entry 1]]) [lindex $entry 0]
}
foreach kind [lsort [array names by_kind]] {
    set values $by_kind($kind)
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "%-10s %6d %8.1f %8.1f %8.1f" $kind [llength $values] [tcl::mathfunc::min {*}$values] \
              [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
