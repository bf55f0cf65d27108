# Kit views of one corner, for a session that times that corner alone: CORNER=slow|typical|fast

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)

# Cells, pads and SRAMs of each corner. The SRAM views come from the kit itself, as in the flow.
set corner_views {
    slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typical {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
lassign [dict get $corner_views $corner] cells pads memories
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$memories.lib
}
