# The ECO's clock leaf step alone on the final database, for clock-leaves-bad-input

source flow/corners.tcl
source flow/clock_network.tcl
read_db $build/final/algieba.odb
set block [ord::get_db_block]
source flow/clock_leaves_apply.tcl
