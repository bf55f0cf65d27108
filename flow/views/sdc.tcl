# Constraints of one mode as read on the ECO layout at the slow corner: MODE, DB, SPEF, SDC

set ::env(CORNER) slow
source flow/views/corner.tcl
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_spef $::env(SPEF)
source flow/views/read_constraints.tcl
write_sdc -digits 6 $::env(SDC)
