# Trials that are taken back, wires and all, for flow/clock_leaves.tcl

proc trial_begin {} { begin_trial }
proc trial_undo {} { end_trial -undo }
