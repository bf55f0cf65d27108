# Longest paths from the test_mode port at the slow corner: DB (or DEF), SPEF, REPORT

set layout [expr {[info exists ::env(DEF)] ? $::env(DEF) : $::env(DB)}]
foreach file [list $layout $::env(SPEF) constraints/board.sdc] {
    if {![file exists $file]} { error "missing $file" }
}
set_thread_count $::env(THREADS)

set ::env(CORNER) slow
source flow/views/corner.tcl
if {[info exists ::env(DEF)]} {
    foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
                 RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_lef $platform/lef/$lef.lef
    }
    read_def $::env(DEF)
} else {
    read_db $::env(DB)
}
read_spef $::env(SPEF)

# Every mode holds test_mode by case analysis, so no mode's constraints are read. The board's
# edges and loads apply all the same: the slowest input edge (2.0 ns) sets the pad's delay.
source constraints/board.sdc

set port [get_ports -quiet test_mode]
if {[llength $port] != 1} { error "no port test_mode in $layout" }
set reset_pins [all_registers -async_pins]

# Longest unconstrained path from test_mode to a register's reset or set pin, as {ns pin}
proc longest_reset {} {
    global port reset_pins
    set ends [find_timing_paths -unconstrained -from $port -to $reset_pins -path_delay max \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no path from test_mode to a reset pin" }
    set end [lindex $ends 0]
    list [get_property [$end path] arrival] [get_full_name [get_property $end endpoint]]
}

# With the constraints' late derate first, then without it, as the integration notes quote it
lassign [longest_reset] derated_ns derated_pin
unset_timing_derate
lassign [longest_reset] reset_ns reset_pin

# Clock muxes: cells on a clock network with a select pin that test_mode drives
source flow/clock_network.tcl
set clock_net_ids [dict create]
foreach net [clock_nets] { dict set clock_net_ids [$net getId] 1 }
set cone [dict create]
foreach pin [get_fanout -from $port -flat] { dict set cone [get_full_name $pin] 1 }
set selects {}
foreach inst [[ord::get_db_block] getInsts] {
    set select [$inst findITerm S]
    if {$select eq "NULL" || ![dict exists $cone [$inst getName]/S]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![dict exists $clock_net_ids [[$iterm getNet] getId]]} continue
        set pin [sta::find_pin [$inst getName]/S]
        set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]
        if {$starts ne "test_mode"} { error "[$inst getName]/S is also reached from [join $starts {, }]" }
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        lappend selects [list [get_property $path arrival] [$inst getName]/S [[$inst getMaster] getName]]
    }
}
if {![llength $selects]} { error "test_mode reaches no clock-mux select" }

# Endpoints of the fanout by kind: pin and cell, or output port. Clock pins are reached through
# the clock muxes and have no timed path of their own.
set arrivals [dict create]
foreach end [find_timing_paths -unconstrained -from $port -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
    dict set arrivals [get_full_name [get_property $end endpoint]] [get_property [$end path] arrival]
}
set kinds [dict create]
foreach pin [get_fanout -from $port -flat -endpoints_only] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        set kind "output port"
    } else {
        regexp {[^/]+$} $name pin_name
        set kind "$pin_name of [get_property [$pin instance] ref_name]"
    }
    lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 -}}] count longest
    if {[dict exists $arrivals $name]} {
        set arrival [dict get $arrivals $name]
        if {$longest eq "-" || $arrival > $longest} { set longest $arrival }
    }
    dict set kinds $kind [list [incr count] $longest]
}

set out [open $::env(REPORT) w]
puts $out "test_mode to last reset pin: [format %.3f $reset_ns] ns at the slow corner ($reset_pin)"
puts $out "with the late derate of constraints/board.sdc: [format %.3f $derated_ns] ns ($derated_pin)"
puts $out ""
puts $out "Unconstrained paths from the port test_mode on $layout with $::env(SPEF), at the slow corner,"
puts $out "with the board's input edges and loads (constraints/board.sdc) and no mode's constraints."
puts $out "Register clock pins are reached through the clock muxes and bond pads through the pad cells,"
puts $out "and neither ends a timed path (no path below)."
puts $out ""
puts $out "Clock-mux selects"
puts $out ""
puts $out [format "%-48s %-14s %10s" pin cell "arrival ns"]
foreach select [lsort -real -decreasing -index 0 $selects] {
    lassign $select arrival pin cell
    puts $out [format "%-48s %-14s %10.3f" $pin $cell $arrival]
}
puts $out ""
puts $out "Endpoints reached"
puts $out ""
puts $out [format "%-36s %6s %10s" kind pins "longest ns"]
foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] count longest
    puts $out [format "%-36s %6d %10s" $kind $count [expr {$longest eq "-" ? "no path" : [format %.3f $longest]}]]
}
puts $out ""
puts $out "Longest path to a reset pin, without derate"
puts $out ""
close $out
report_checks -unconstrained -from $port -to $reset_pins -path_delay max -format full \
    -fields {input_pins slew cap fanout} -digits 4 >> $::env(REPORT)
puts "test_mode to last reset pin: [format %.3f $reset_ns] ns ($reset_pin)"
