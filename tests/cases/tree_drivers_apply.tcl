# The ECO's tree driver step alone on the final database, for tree-drivers-bad-input

source flow/corners.tcl
source flow/clock_network.tcl
read_db $build/final/algieba.odb
set block [ord::get_db_block]
source flow/tree_drivers_apply.tcl
