# Netlist of the ECO database with supply pins: DB, NETLIST

source flow/kit.tcl
read_db $::env(DB)

# The same cells as in the netlist without supply pins: bond pads, corners and pad fillers have
# no Liberty view and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} { lappend physical [$master getName] }
    }
}
puts "Left out of the netlist: [llength $physical] masters without a Liberty view"
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST)
