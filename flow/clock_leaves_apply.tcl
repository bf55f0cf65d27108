# Clock leaf buffers made smaller where clk's earliest sinks hang, as chosen by
# flow/clock_leaves.tcl on this database's parasitics at the fast corner
set leaves [open $build/clock_leaves.txt]
set leaf_changes [split [string trim [read $leaves]] "\n"]
close $leaves
foreach change $leaf_changes {
    if {$change eq ""} continue
    lassign $change name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "clock leaf $name is no $from" }
    replace_cell [get_cells $name] $to
}
puts "Clock leaves: [llength [lsearch -all -not $leaf_changes {}]] leaf buffers made smaller"
