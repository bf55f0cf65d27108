# Fill cells, supply connections and the final database

source flow/corners.tcl
read_db $build/detail_route.odb

# Decap and fill cells were placed before detailed routing; plain fill closes any gap left since.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

file mkdir $build/final
write_db $build/final/algieba.odb
write_def $build/final/algieba.def
write_verilog $build/final/algieba.v
report_design_area
