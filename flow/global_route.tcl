# Global routing, antenna repair and the congestion report

source flow/corners.tcl
read_db $build/cts.odb
source flow/modes.tcl
source flow/repair.tcl
source flow/regions.tcl
source $platform/setRC.tcl
source flow/wire_rc.tcl

# Signals stay on Metal2 to Metal5, and the clock range holds the trunk nets, which drive no
# register. The specification lets trunks climb to TopMetal1, but Metal5 and TopMetal1 are
# crowded with the SRAM stripes and the grid's via stacks, where the router narrowed trunk wires to
# the default width, so the trunks keep to Metal2 to Metal4.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal4

# Crowding Metal2 slows detailed routing most, since every pin is reached through it. It is not
# held back as far as the stock 0.65, because the central 800 um window of the core otherwise
# stays near the 25% Metal2 density that the fill rules ask even after fill.
# Metal3 carries the trunks' horizontal wires. Held back by half, it left the router short in the
# channels between the X memories, where it took the trunk rule off the first net under clk's host
# capture gate in one of three trial layouts. At 0.4 it kept the rule in all three, and
# the gcell edges over capacity fell from 838 to 656.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

source_hook global_route

set congestion $build/reports/congestion.rpt
if {[catch {global_route -congestion_report_file $congestion} message]} {
    write_def $build/global_route.def
    error "global route overflowed: $message"
}

# Repair on the global routes

# Even with the fitted wire values, one data path in ten loses 0.45 ns or more between here and the
# final database, as the bypass and write data nets load their drivers more once routed. Setup is
# therefore repaired with 1.0 ns in hand, as far as the program memory's read paths let it go.
# Hold keeps a little in hand for the fast corner's extraction.
global_route -start_incremental
estimate_parasitics -global_routing
remove_buffer_chains
repair_design
repair_timing -setup -setup_margin 1.0
repair_timing -hold -hold_margin 0.08
adopt_region_cells
detailed_placement
global_route -end_incremental

# Antennas

repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/reports/antenna_global.rpt
check_placement -verbose

# Timing on the global routes

estimate_parasitics -global_routing
report_design_area
report_scenes $build/reports/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.rpt

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
