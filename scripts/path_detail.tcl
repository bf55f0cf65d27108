# Path reports of listed endpoints, one mode at one corner: MODE, CORNER, CHECK, DB, SPEF, ENDPOINTS, PATHS

foreach file [list $::env(DB) $::env(SPEF) $::env(ENDPOINTS) constraints/$::env(MODE).sdc] {
    if {![file exists $file]} { error "missing $file" }
}
set_thread_count $::env(THREADS)

# One corner per session. With both corners loaded, a clock's latency mixes them.
source flow/views/corner.tcl
read_db $::env(DB)
source flow/views/read_constraints.tcl

# Analysis settings of sign-off
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

read_spef $::env(SPEF)

set sides {setup max hold min}
if {![dict exists $sides $::env(CHECK)]} { error "unknown check $::env(CHECK)" }
set side [dict get $sides $::env(CHECK)]

set input [open $::env(ENDPOINTS)]
set entries [split [string trimright [read $input] \n] \n]
close $input

set paths $::env(PATHS)
file delete $paths
set count 0
foreach entry $entries {
    lassign [split $entry \t] rank role port_flag signoff_slack endpoint startpoint

    # Names as sign-off wrote them. A slash can stand inside an instance name, so pins are found whole.
    if {$port_flag} {
        set end [get_ports -quiet $endpoint]
    } else {
        set end [sta::find_pin $endpoint]
    }
    if {$end eq "" || $end eq "NULL"} { error "endpoint $endpoint not found in $::env(DB)" }

    set start_port [get_ports -quiet $startpoint]
    if {[llength $start_port] == 1 && [get_full_name $start_port] eq $startpoint} {
        set from [list -from $start_port]
        set kind port
    } else {
        set start [sta::find_pin $startpoint]
        if {$start eq "" || $start eq "NULL"} { error "startpoint $startpoint not found in $::env(DB)" }
        set master [[sta::sta_to_db_inst [$start instance]] getMaster]
        set kind [expr {[$master isBlock] ? "sram" : "register"}]
        # A register names its output, from which a path runs through; a clock pin starts one
        set from [list [expr {[sta::pin_direction $start] eq "input" ? "-from" : "-through"}] $start]
    }

    set ends [find_timing_paths -path_delay $side {*}$from -to $end -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $side path from $startpoint to $endpoint" }
    set own_slack ""
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$own_slack eq "" || $slack < $own_slack} { set own_slack $slack }
    }

    set out [open $paths a]
    puts $out [join [list path $rank $kind [format %.4f $own_slack]] \t]
    close $out
    report_checks -path_delay $side {*}$from -to $end -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 >> $paths
    incr count
}

set out [open $paths a]
puts $out "done\t$count"
close $out
puts "$::env(MODE) $side at $::env(CORNER): $count paths in $paths"
