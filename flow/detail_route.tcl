# Detailed routing

source flow/corners.tcl
source flow/clock_network.tcl
read_db $build/global_route.odb
source flow/modes.tcl
source $platform/setRC.tcl
read_guides $build/global_route.guide

# Decoupling cells where fill goes, before the router, so that it routes around their Metal1:
# placed after routing they broke the Metal1 spacing rule M1.b beside some cells. Plain fill takes
# only the gaps of one to three sites, where no decap cell fits.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Trunk tapers

reroute_narrow_trunks 4 -output_drc $build/reports/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Routing violations: $violations"

check_antennas -report_file $build/reports/antenna_route.rpt
write_db $build/detail_route.odb

if {$violations != 0} { error "detailed routing left $violations violations" }
