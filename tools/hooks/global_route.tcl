# Trunk nets routed first

# In release 1.4 the first net under clk's host capture gate was routed 2,488 um long against
# 1,777 um in release 1.3, with the same pins and rule, and its branch came 0.16 ns late at the
# fast corner. A length bound makes the router take the trunk nets first and move them last in
# congestion. The bound leaves room for the rule's wide wires to leave the straight path.
set trunk_bounds 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    set box [$net getTermBBox]
    set length [expr {1.25 * ([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron]) + 40.0}]
    set_net_routing -max_length [format %.0f $length] [$net getName]
    incr trunk_bounds
}
puts "Trunk nets: $trunk_bounds with a length bound"
