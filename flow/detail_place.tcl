# Electrical repair and detailed placement

source flow/kit.tcl
source flow/regions.tcl
read_db $build/spares.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-TopMetal1

# scan_en stands under case analysis in the functional mode, yet it reaches every flop and
# needs its buffer tree like any other net.
estimate_parasitics -placement
repair_design -case_ports
adopt_region_cells
detailed_placement

# Setup repair with ideal clocks, so that the clock tree starts from a placement that meets timing
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
adopt_region_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/electrical.rpt

write_db $build/detail_place.odb
write_def $build/detail_place.def
