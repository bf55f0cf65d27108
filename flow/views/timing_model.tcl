# Liberty model of the chip at one corner, from the ECO database and that corner's parasitics:
# CORNER, DB, SPEF, LIBERTY

source flow/views/corner.tcl
set_thread_count $::env(THREADS)
read_db $::env(DB)
read_spef $::env(SPEF)

# Functional constraints, with this corner alone loaded. With several corners in one session a
# fast model gets the slow corner's clock-to-output delays, which would hide hold misses.
set ::env(MODE) func
source flow/views/read_constraints.tcl
report_checks -path_delay max -format end
report_checks -path_delay min -format end

write_timing_model -library_name algieba_$corner -cell_name algieba $::env(LIBERTY)
