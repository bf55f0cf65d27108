# Typical-corner parasitics of the ECO layout: DB (the sign-off database, which openroad reads), SPEF

read_db $::env(DB)

# The flow's rules at nominal, as the slow and fast files were extracted. Those two only scale
# this capacitance, so the three files must agree line for line below their headers.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF).nominal

# Flat names hold slashes, so the hierarchy divider becomes a bar, as in the flow's files.
set file [open $::env(SPEF).nominal]
set text [read $file]
close $file
set file [open $::env(SPEF) w]
puts -nonewline $file [string map {"*DIVIDER /" "*DIVIDER |"} $text]
close $file
file delete $::env(SPEF).nominal
