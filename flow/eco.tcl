# Timing and electrical ECO on a routed database, against its extracted parasitics: ECO_FROM
# (the final database, then the first round's), ECO_TO (eco_1, then eco)

source flow/corners.tcl
source flow/clock_network.tcl
read_db $::env(ECO_FROM)/algieba.odb
source flow/modes.tcl
source flow/regions.tcl
source flow/root_delay.tcl
set eco_out $::env(ECO_TO)
set round [file tail $eco_out]
set block [ord::get_db_block]

# Each scene takes the parasitics of its corner, as sign-off extracts them.
foreach {scene corner} {slow slow shift_slow slow fast fast shift_fast fast} {
    read_spef -corner $scene $::env(ECO_FROM)/$corner.spef
}
report_scenes $build/reports/${round}_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${round}_before_electrical.rpt

# Repairs

# Fill and decap cells come out so that new cells can take their sites. Masters are noted before the repairs
# so that only new and resized cells move in the legalization that follows.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The routed database may already meet timing, and repair then stops at its margin, so the margin
# is what the ECO leaves in hand. The extracted result after rerouting comes within 0.05 ns of
# what repair reached, and with 0.5 ns the ECO left 0.45 ns. It now aims at 1.0 ns, and stops where
# the program memory's read paths, which only the clock tree can move, hold the worst slack.
# Hold keeps 0.1 ns in hand, since 0.05 ns gave 0.052 ns after rerouting.
global_route -start_incremental

# Clock leaf changes and the enlarged tree drivers go in with the first round alone
if {$round eq "eco_1"} {
    source flow/clock_leaves_apply.tcl
    source flow/tree_drivers_apply.tcl
}

# Root delay

# The hold of the scan_en and rst_n leaves is read here on the extracted database, after the clock
# leaf balancing. Where it falls short of the repair's margin, the chain's cells are sized up, so
# that repair puts no delay cell on a leaf.
foreach port $root_delay_ports {
    grow_root_delay $port 0.12 0
}

repair_design
repair_timing -setup -setup_margin 1.0
repair_timing -hold -hold_margin 0.1

# The first pass left one of its own slew buffers, a buf_8 with 300 um of wire on a path into
# reset pins, open to switching neighbours, and timing repair adds cells after it. A second pass
# takes in every cell that the repairs added.
repair_design

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
set resized 0
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} { incr resized }
}
puts "ECO: $added cells added, $resized resized"
adopt_region_cells
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Decap cells and fill take the free sites again before the router runs, as in the first route
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Reroute

# Only the nets whose pins were added, removed or moved are routed again.
global_route -end_incremental
detailed_route -output_drc $build/reports/${round}_route_drc.rpt -verbose 1
reroute_narrow_trunks 4 -output_drc $build/reports/${round}_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Routing violations after the ECO: $violations"
check_antennas -report_file $build/reports/${round}_antenna.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
report_scenes $build/reports/${round}_estimate.txt

write_db $eco_out/algieba.odb
write_def $eco_out/algieba.def
write_verilog $eco_out/algieba.v

if {$violations != 0} { error "the ECO's routing left $violations violations" }
