# laypnr's crosstalk check on the loaded database, for flow/tree_crosstalk.tcl

# repair_design runs in a trial that end_trial -undo takes back, so the database stays as read.
# RSZ-9970 counts the nets that its check finds before it repairs, and RSZ-9971 those that it
# leaves, such as dont_touch nets, and names only the worst. No command or option of laypnr 0.25.0
# lists them all (help repair_design, report_check_types, set_signoff_parts, report_net_couplings),
# so the flow script sizes up the named net's driver and asks again.
proc router_crosstalk_check {} {
    begin_trial
    tee -variable output {repair_design}
    end_trial -undo
    set found 0
    set flagged 0
    set worst {}
    foreach line [split $output "\n"] {
        if {[string match {*RSZ-9970*} $line]} {
            if {![regexp {Found (\d+) net\(s\) ahead of set or reset pins} $line -> found]} {
                error "tree crosstalk: unparsed line: $line"
            }
            continue
        }
        if {![string match {*RSZ-9971*} $line]} continue
        if {![regexp {could flip (\d+) net\(s\) ahead of set or reset pins: (\S+) may move by ([0-9.]+) of the supply} \
                $line -> flagged net share]} {
            error "tree crosstalk: unparsed line: $line"
        }
        set worst [list $net $share]
    }
    return [list $found $flagged $worst]
}
