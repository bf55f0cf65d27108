# One SDC view read back with the kit's Liberty and the netlist view: CORNER, SDC, NETLIST,
# BOARD_LOAD (pF)

set view [file tail $::env(SDC)]
set tolerance 0.01
proc verdict {result text} {
    puts "sdc view $::view: $result, $text"
    if {$result ne "PASS"} { exit 1 }
}

if {![file readable $::env(SDC)]} { verdict FAIL "$::env(SDC) is missing" }

source flow/views/corner.tcl
read_verilog $::env(NETLIST)
link_design algieba

# Units of the view

# OpenSTA only compares set_units with the units in force and warns where they differ, so we put
# the view's own units in force first, as a reader of the view must. A view without the line is
# read in the Liberty's units.
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set units {}
set first_command [lsearch -regexp $lines {^\s*[^#\s]}]
foreach index [lsearch -all -regexp $lines {^\s*set_units\s}] {
    if {$index != $first_command} { verdict FAIL "set_units on line [expr {$index + 1}] follows other commands" }
    set units [lrange [string trim [lindex $lines $index]] 1 end]
}
if {[llength $units] && [catch {set_cmd_units {*}$units} error]} { verdict FAIL "set_units $units: $error" }

# Read the view

# Warnings are caught along with errors, because a line that OpenSTA warns about (an object that
# matches nothing, units that disagree) is a line the integrator's tool will not read as meant.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} error]
set messages [sta::redirect_string_end]
if {$failed} { append messages [expr {[string match Error* $error] ? $error : "Error: $error"}] \n }
set complaints [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if {[llength $complaints]} {
    puts $messages
    verdict FAIL "[llength $complaints] warnings or errors while reading, the first: [lindex $complaints 0]"
}

# Board load at every output

set expected $::env(BOARD_LOAD)
set outputs [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]]
if {![llength $outputs]} { verdict FAIL "the netlist has no outputs" }
set margin [format %g [expr {$tolerance * 100}]]%
set wrong {}
foreach name $outputs {
    set port [get_ports $name]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
    puts [format "%-14s %12.3f pF" $name $load]
    if {abs($load - $expected) > $tolerance * $expected} { lappend wrong [format "%s %.6g pF" $name $load] }
}

set read_as [expr {[llength $units] ? "set_units $units" : "the Liberty's units, no set_units line"}]
if {[llength $wrong]} {
    verdict FAIL "[llength $wrong] of [llength $outputs] outputs not at $expected pF within $margin ([lindex $wrong 0]), read in $read_as"
}
verdict PASS "[llength $outputs] outputs at $expected pF within $margin, read in $read_as"
