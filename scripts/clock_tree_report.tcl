# Clock tree figures of one mode at one corner: MODE, CORNER, DB, PARASITICS (folder of CORNER.spef), OUT

set mode $::env(MODE)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner per session. With both corners loaded, the latency of a generated or divided clock
# mixes them, so the views of flow/corners.tcl are read here for CORNER alone.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
lassign [dict get $corner_views $corner] cells pads memories
set spef $::env(PARASITICS)/$corner.spef
set sdc constraints/$mode.sdc
foreach file [list $::env(DB) $spef $sdc] {
    if {![file exists $file]} { error "missing $file" }
}

read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $sram_views/${macro}_$memories.lib
}
read_db $::env(DB)
read_sdc $sdc
set_propagated_clock [all_clocks]

# Insertion delay is taken without the OCV derate of the constraints, so that it is the tree's own
# delay at this corner. Arrivals are the late ones, with the slower input edge at the pad.
unset_timing_derate
read_spef $spef

# Driver pins that the SPEF leaves without parasitics: ports and bond pad pins are expected here,
# a clock net never
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name]} { dict set unannotated $name 1 }
}

proc carries {pin clock} {
    foreach found [get_property $pin clocks] {
        if {[get_full_name $found] eq $clock} { return 1 }
    }
    return 0
}

proc cell_kind {inst} {
    set master [get_property $inst ref_name]
    if {[regexp {^sg13g2_IOPad} $master]} { return pad }
    if {[get_property $inst is_clock_gate] || [regexp {lgcp} $master]} { return gate }
    if {[regexp {^sg13g2_mux} $master]} { return mux }
    if {[get_property $inst is_buffer]} { return buffer }
    if {[get_property $inst is_inverter]} { return inverter }
    return other
}

# A sink is a register clock pin, or a clock pin of an SRAM (A_CLK and A_BIST_CLK), that passes the
# clock to no output of its cell
proc is_sink {pin} {
    if {[get_property $pin is_register_clock]} { return 1 }
    return [expr {[get_property [$pin instance] is_memory] && [get_property $pin is_clock]}]
}

# Clock network walk

set out [open $::env(OUT).partial w]
puts $out [join [list session $mode $corner [file normalize $::env(DB)] [file normalize $spef]] "\t"]
set cell_records 0
set failures {}
foreach clock_object [all_clocks] {
    set clock [get_full_name $clock_object]
    set period [get_property $clock_object period]

    # Each entry is a driver pin, the cells passed (the pad cell not counted) and the inversions
    set queue {}
    foreach source [get_property $clock_object sources] {
        lappend queue [list $source 0 0]
    }
    set depth_of [dict create]
    set kind_of [dict create]
    set sinks [dict create]
    set stops {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry driver depth inversions
        set net [get_nets -of_objects $driver]
        if {$net eq ""} continue
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {![carries $pin $clock]} continue
            set inst [$pin instance]
            set name [get_full_name $inst]
            set outputs {}
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[carries $output $clock]} { lappend outputs $output }
            }
            if {![llength $outputs]} {
                set pin_name [get_full_name $pin]
                if {[is_sink $pin]} {
                    if {![dict exists $sinks $pin_name] || [lindex [dict get $sinks $pin_name] 1] < $depth} {
                        dict set sinks $pin_name [list $pin $depth $inversions]
                    }
                } else {
                    lappend stops $pin_name
                }
                continue
            }

            # A cell is walked again only when reached by a longer way, so levels count the longest
            set kind [cell_kind $inst]
            set next_depth [expr {$kind eq "pad" ? $depth : $depth + 1}]
            if {[dict exists $depth_of $name] && [dict get $depth_of $name] >= $next_depth} continue
            dict set depth_of $name $next_depth
            dict set kind_of $name [list $kind [get_property $inst ref_name]]
            set next_inversions [expr {$inversions + ($kind eq "inverter")}]
            foreach output $outputs {
                set output_name [get_full_name $output]
                if {[dict exists $unannotated $output_name]} {
                    lappend failures "$clock: net driven by $output_name has no parasitics"
                }
                lappend queue [list $output $next_depth $next_inversions]
            }
        }
    }

    # Arrival of the source's rising edge at each sink: a rise after an even number of inversions
    set insertion_min ""
    set insertion_max ""
    set levels 0
    dict for {sink_name path} $sinks {
        lassign $path pin depth inversions
        set levels [expr {max($levels, $depth)}]
        set edge [expr {$inversions % 2 ? "fall" : "rise"}]
        set arrival [get_property $pin arrival_max_$edge]
        if {$insertion_min eq "" || $arrival < [lindex $insertion_min 0]} { set insertion_min [list $arrival $sink_name] }
        if {$insertion_max eq "" || $arrival > [lindex $insertion_max 0]} { set insertion_max [list $arrival $sink_name] }
    }

    set count [dict create buffer 0 inverter 0 gate 0 mux 0 pad 0 other 0]
    dict for {name cell} $kind_of {
        dict incr count [lindex $cell 0]
    }
    # A clock without sinks is written with dashes, and the summary fails on it
    set figures {- - - -}
    if {[dict size $sinks]} {
        set figures [list [format %.6f [lindex $insertion_min 0]] [format %.6f [lindex $insertion_max 0]] \
            [lindex $insertion_min 1] [lindex $insertion_max 1]]
    }
    lassign $figures earliest latest earliest_pin latest_pin
    puts $out [join [list clock $clock [format %.3f $period] [dict size $sinks] $earliest $latest \
        $levels {*}[dict values $count] [llength $stops] $earliest_pin $latest_pin] "\t"]
    dict for {name cell} $kind_of {
        puts $out [join [list cell $clock {*}$cell $name] "\t"]
        incr cell_records
    }
    foreach stop $stops {
        puts $out [join [list stop $clock $stop] "\t"]
    }
    puts [format "%-9s %5d sinks, insertion %s to %s ns, %d levels, %s, %d stops" $clock [dict size $sinks] \
        $earliest $latest $levels $count [llength $stops]]
}

# Register clock pins that no clock reaches in this mode
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} { incr unclocked }
}
puts $out [join [list unclocked $unclocked] "\t"]

foreach failure $failures { puts $failure }
if {[llength $failures]} {
    close $out
    exit 1
}
puts $out [join [list end [llength [all_clocks]] $cell_records] "\t"]
close $out
file rename -force $::env(OUT).partial $::env(OUT)
