# Database and netlist of the ECO tx_underrun from its spliced DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set out $build/tx_underrun
set_thread_count $::env(THREADS)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $out/algieba.def
set block [ord::get_db_block]

# A DEF carries no dont_touch: the unused spares, their ties and the scan ends get it back, as
# the release's database had it.
set used {}
set file [open $out/spares_used.txt]
foreach line [split [read $file] \n] {
    if {$line ne "" && ![string match #* $line]} { lappend used $line }
}
close $file

set held 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && [lsearch -exact $used $name] < 0} {
        $inst setDoNotTouch 1
        incr held
    }
    if {[string match u_scan_in_* $name] || [string match u_scan_out_* $name]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "tx_underrun: [llength $used] spares used, $held left dont_touch"

check_placement -verbose
write_db $out/algieba.odb
write_verilog $out/algieba.v
