# Board drivers and loads

# The board's driver into its 10 pF is taken as a 3.3 V CMOS output of 50 to 90 ohms: 2.2 RC
# gives a 10-90% edge of 1.1 to 2.0 ns at each pad input, inside the input pads' characterized
# range (their tables end at 3.5 ns).
set_input_transition -min 1.1 [all_inputs]
set_input_transition -max 2.0 [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation

set_timing_derate -early 0.95
set_timing_derate -late 1.05
