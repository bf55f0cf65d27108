# The committed SDC of one mode on the built tree, read as sign-off reads it: MODE, CORNER

# Sign-off's names of the corners, which an SDC may read
set signoff_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set variables [list SIGNOFF_MODE $::env(MODE) SIGNOFF_CORNER [dict get $signoff_corners $::env(CORNER)] \
    SIGNOFF_ROLE $::env(CORNER)]
foreach {name value} $variables {
    set ::env($name) $value
    set ::$name $value
}

set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
