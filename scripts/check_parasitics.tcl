# The three SPEF views against each other: tclsh scripts/check_parasitics.tcl SLOW TYPICAL FAST
#
# The slow and fast files are the flow's own extraction, which scales the nominal capacitance by
# the unit in the header. The typical file is extracted again at nominal, so all three must agree
# below the header, and the capacitance unit must order them slow, typical at 1 PF, fast.

set failures {}
set units {}
set bodies {}
foreach corner {slow typical fast} path $argv {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\n*NAME_MAP" $text]
    if {$start < 0} { error "$path has no name map" }
    if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} [string range $text 0 $start] -> unit]} { error "$path has no capacitance unit in pF" }
    dict set units $corner $unit
    dict set bodies $corner [string range $text $start end]
    puts [format "%-8s %s: C_UNIT %s PF, %d bytes below the header" $corner $path $unit [expr {[string length $text] - $start}]]
}

foreach corner {slow fast} {
    if {[dict get $bodies $corner] ne [dict get $bodies typical]} { lappend failures "$corner differs from typical below the header" }
}
if {[dict get $units typical] != 1.0} { lappend failures "typical has C_UNIT [dict get $units typical] PF, not 1" }
if {!([dict get $units slow] > [dict get $units typical] && [dict get $units typical] > [dict get $units fast])} {
    lappend failures "C_UNIT does not fall from slow to fast: $units"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "parasitics: FAIL, [llength $failures] fault[expr {[llength $failures] > 1 ? "s" : ""}]"
    exit 1
}
puts [format "parasitics: PASS, the three corners agree below the header, capacitance scaled %.2f and %.2f at slow and fast" \
    [dict get $units slow] [dict get $units fast]]
