# Worst setup and hold paths through listed pins, one mode at one corner: MODE, CORNER, DB, SPEF,
# PINS (space-separated instance/pin names), REPORT (appended)

foreach file [list $::env(DB) $::env(SPEF) constraints/$::env(MODE).sdc] {
    if {![file exists $file]} { error "missing $file" }
}
set_thread_count $::env(THREADS)

# One corner per session, as sign-off times them
source flow/views/corner.tcl
read_db $::env(DB)
source flow/views/read_constraints.tcl
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

set report [open $::env(REPORT) a]
foreach name $::env(PINS) {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "pin $name not found in $::env(DB)" }
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} { error "no $check path through $name in mode $::env(MODE)" }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set endpoint [get_full_name [get_property $end endpoint]]
        set startpoint [get_full_name [get_property $end startpoint]]
        set arrival [get_property $end arrival]
        puts $report [format "%-6s %-5s %-8s %-24s %8.3f %8.3f  %s -> %s" $::env(MODE) $check $::env(CORNER) \
            $name $slack $arrival $startpoint $endpoint]
    }
}
close $report
