# Constraints of one mode as read on the ECO layout at the slow corner: MODE, DB, SPEF, SDC

set ::env(CORNER) slow
source flow/views/corner.tcl
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_spef $::env(SPEF)
source flow/views/read_constraints.tcl
write_sdc -digits 6 $::env(SDC).body

# Units line

# write_sdc gives values in the units of the first Liberty read (capacitance in pF here), and the
# view states them. Units are not switched to sign-off's fF, because the router's write_sdc then
# wraps the file in set_cmd_units and sta:: calls that other timers can't run.
set units {}
foreach quantity {time capacitance resistance} {
    lappend units -$quantity [sta::unit_scale_abbrev_suffix $quantity]
}
set body [open $::env(SDC).body]
set text [read $body]
close $body
set view [open $::env(SDC).new w]
puts $view "set_units $units"
puts -nonewline $view $text
close $view
file rename -force $::env(SDC).new $::env(SDC)
file delete $::env(SDC).body
