# Clock and reset trees, trunk rules, and repair in both modes at both corners

source flow/corners.tcl
source flow/clock_network.tcl
source flow/repair.tcl
source flow/regions.tcl
source flow/root_delay.tcl
read_db $build/detail_place.odb
read_sdc -mode func constraints/func.sdc
source $platform/setRC.tcl
# The trees are built for the wires that they will get. The router keeps clock nets on Metal2 to
# Metal4, and the trunk rule's wide wires run on Metal3 and Metal4 but for the pins. Priced on
# TopMetal1, clk's skew grew from 0.16 ns here to 0.64 ns once routed, and priced on Metal2 to
# Metal4, the long trunks of spi_sclk came out faster than planned (0.04 ns of skew here, 0.11 ns
# routed).
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal4
estimate_parasitics -placement

set block [ord::get_db_block]

# Buffer chains

remove_buffer_chains
repair_design
adopt_region_cells
detailed_placement

# Static trees

# The nets of these trees are static in the functional mode, so a switching neighbour can pull
# them only as far as their driver and wire resistance let it. Only strong cells drive them, and
# no wire of the tree runs over 160 um: test_mode's few loads had left a single strong inverter
# driving 740 um of wire, which the router's estimate moved by the whole supply. Their nets keep
# the default rule: twice the spacing on them tripled the global router's overflow, and clk's
# latest sinks, behind the host capture gate, came 0.18 ns later at the fast corner.
set static_tree_options {-sink_clustering_size 8 -apply_ndr none -distance_between_buffers 160
    -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}}

# Port trees

# scan_en and test_mode are held in the functional mode, where a glitch from the neighbours is
# all that they see, and a glitch at a clock gate's SCE opens it for a cycle. rst_n is held as
# long as the chip runs and reaches the synchronizers' reset pins. Repair had buffered all three
# as chains of single-strength cells, test_mode 25 deep and rst_n 27 deep across the core, so each
# gets a tree of strong cells from its pad like the resets. test_mode's tree comes before the
# clock trees: test_mode selects the test clock muxes, and its tree, built after them, rebuilt the
# TDM and SPI clocks behind the muxes with its own cells (tdm_bclk skew 0.078 to 0.220 ns). The
# other two come after the clock and reset trees, since with all three first clk's spread at the
# fast corner grew from 0.164 to 0.206 ns once routed.
proc flatten_buffers {net} {
    set block [ord::get_db_block]
    set loads {0 {} 1 {}}
    set cells {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] current parity
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![$inst isDoNotTouch]} {
                lappend cells $inst
                set inverted [string match sg13g2_inv_* $master]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$parity ^ $inverted}]]
                    }
                }
            } else {
                dict lappend loads $parity $iterm
            }
        }
    }
    set roots [list $net]
    if {[llength [dict get $loads 1]]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] [$net getName]_inverter]
        set inverted [odb::dbNet_create $block [$net getName]_inverted]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        lassign [[lindex $cells 0] getLocation] x y
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
        lappend roots $inverted
    }
    foreach inst $cells {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach output $nets {
            foreach iterm [$output getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $output
        }
    }
    foreach iterm [dict get $loads 0] { $iterm connect $net }
    foreach iterm [dict get $loads 1] { $iterm connect [lindex $roots 1] }
    puts "Port trees: [$net getName] loses [llength $cells] buffers and inverters, [llength [dict get $loads 0]] loads on it and [llength [dict get $loads 1]] on its complement"
    return $roots
}

proc port_trees {ports} {
    global static_tree_options root_delay_ports
    set roots {}
    foreach port $ports {
        set net [port_core_net $port]
        set trees [flatten_buffers $net]
        if {$port in $root_delay_ports} {
            lset trees 0 [insert_root_delay $port]
        }
        foreach root $trees {
            lappend roots [$root getName]
        }
    }
    clock_trees_in_regions -clk_nets $roots {*}$static_tree_options
    return $roots
}

set port_nets [port_trees test_mode]

# Trees

# The library limits every cell to a fanout of 8, clock cells too, so no cluster may be larger.
# Clusters span 80 um at most: unbounded, one mbist flop was put on a leaf 180 um away, and its
# clock slew came to 246 ps at the typical corner against sign-off's 150 ps. The SRAM clock pins
# are sinks like the read registers beside them, so both sides of the read path are balanced.
set tree_options {-sink_clustering_size 8 -sink_clustering_max_diameter 80 -apply_ndr none}
source_hook clock_tree

clock_trees_in_regions {*}$tree_options

# Reset trees

# Each synchronized reset reaches up to 2,300 flops and must arrive within one core cycle for
# their recovery checks, yet repair had buffered the core reset as a chain that wandered across
# the core. Each reset gets a balanced buffer tree like a clock's instead, from the bypass mux at
# its synchronizer's output.
set reset_nets {}
foreach inst [$block getInsts] {
    if {[regexp {[./]u_bypass$} [$inst getName]]} {
        lappend reset_nets [[[$inst findITerm X] getNet] getName]
    }
}
foreach name $reset_nets {
    set buffers [buffer_tree [$block findNet $name]]
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
}
if {![llength $reset_nets]} { error "no reset synchronizer found" }

puts "Reset trees: [llength $reset_nets] nets"
clock_trees_in_regions -clk_nets $reset_nets {*}$static_tree_options
lappend port_nets {*}[port_trees {scan_en rst_n}]

# Static tree sizes

# The tree builder drives every static net with a cell of size 8 or 16, since it knows nothing of
# coupling. Each of its cells now takes the smallest size that the rule allows for its net's
# length and load, with rows of their own for leaf nets. The rule comes from release 1.4's
# extracted tree nets with margin, and the ECO's first round enlarges any net that still fails.
source flow/static_tree_sizes.tcl
set pin_capacitance [dict create]
proc load_capacitance {net} {
    global pin_capacitance
    set total 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $pin_capacitance $key]} {
            set port [lindex [get_lib_pins */$key] 0]
            if {$port eq ""} { error "no library pin $key" }
            dict set pin_capacitance $key [expr {[get_property $port capacitance] * 1e3}]
        }
        set total [expr {$total + [dict get $pin_capacitance $key]}]
    }
    return $total
}
proc size_static_trees {roots} {
    global static_tree_sizes static_leaf_sizes
    set block [ord::get_db_block]
    set sized [dict create]
    set queue {}
    foreach name $roots { lappend queue [$block findNet $name] }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> family]} continue
            set output [[$inst findITerm [expr {$family eq "inv" ? "Y" : "X"}]] getNet]
            lappend queue $output
            set box [$output getTermBBox]
            set length [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
            set load [load_capacitance $output]
            set leaf 1
            foreach load_iterm [$output getITerms] {
                if {[$load_iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_\d+$} [[[$load_iterm getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
            set size {}
            foreach row [expr {$leaf ? [concat $static_leaf_sizes $static_tree_sizes] : $static_tree_sizes}] {
                lassign $row most_length most_load row_size
                if {$length <= $most_length && $load <= $most_load} { set size $row_size; break }
            }
            if {$size eq ""} { set size 16 }
            $inst swapMaster [[ord::get_db] findMaster sg13g2_${family}_$size]
            dict incr sized sg13g2_${family}_$size
        }
    }
    puts "Static tree sizes: [lsort -stride 2 $sized]"
}
size_static_trees [concat $reset_nets $port_nets]

# Setup repair rebuffered the recovery paths through these trees, and the next stage's chain
# removal and slew repair then left the core reset as a chain of over 40 buffers (7 ns). The
# trees' cells and inner nets are kept as built, like a clock tree's, and only the leaf nets stay
# open to repair.
set tree_cells {^sg13g2_(buf|inv|dlygate4sd[123])_}
set reset_cells 0
set queue {}
foreach name [concat $reset_nets $port_nets] { lappend queue [$block findNet $name] }
foreach port $root_delay_ports { lappend queue [port_core_net $port] }
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inner 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp $tree_cells [[[$iterm getInst] getMaster] getName]]} { set inner 0 }
    }
    if {$inner} { $net setDoNotTouch 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp $tree_cells [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        incr reset_cells
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}
puts "Reset and port trees: $reset_cells buffers and inverters kept as built"

# Reset synchronizer inputs

# A glitch on the net into a reset synchronizer resets its whole domain. Repair had left the core
# reset's input on an a21oi_1 and a buf_2, which the router's crosstalk check named at 0.95 of the
# supply. The gate that forms each such input takes size 2 at least, any buffer after it size 4,
# and both are kept. Inputs that come straight from a tree stop at its kept cell.
set input_cells {}
foreach inst [$block getInsts] {
    if {![regexp {[./]u_bypass$} [$inst getName]]} continue
    set net [[$inst findITerm A1] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [$driver isDoNotTouch]} break
        if {![regexp {^(sg13g2_[a-z0-9]+?)_(\d+)$} [[$driver getMaster] getName] -> family size]} break
        set buffer [regexp {^sg13g2_(buf|inv)$} $family]
        set wanted [expr {$buffer ? 4 : 2}]
        set master [[ord::get_db] findMaster ${family}_$wanted]
        if {$size < $wanted && $master ne "NULL"} { $driver swapMaster $master }
        $driver setDoNotTouch 1
        lappend input_cells "[$driver getName] [[$driver getMaster] getName]"
        if {!$buffer} break
        set net [[$driver findITerm A] getNet]
    }
}
puts "Reset synchronizer inputs: [join $input_cells {, }]"

# The leaf nets of scan_en and rst_n are kept as well, since the root delay meets their hold. In a
# trial layout, hold repair on the global routes still put delay cells ahead of about 1,100
# scan-enable pins, and a path checked there met hold by 0.25 ns at the fast corner without its cell.
set leaf_nets 0
foreach port $root_delay_ports {
    set queue [list [port_core_net $port]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![$net isDoNotTouch]} { $net setDoNotTouch 1; incr leaf_nets }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![$inst isDoNotTouch] || ![regexp $tree_cells [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}
puts "Port trees: $leaf_nets leaf nets of [join $root_delay_ports { and }] kept as built"

# Spare flops, left free for the tree builder, may not be touched from here on either
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch 1; incr spare_flops }
}
puts "Spares: $spare_flops spare flops marked dont_touch after the trees"

# Trunk rule

# Every clock net that drives no register or macro clock pin is trunk, from the pad down to the
# nets into the leaf buffers, and is routed at twice the minimum width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [clock_trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Clock trunk: [llength $trunk_nets] nets on rule clock_trunk"

# Scan enable tree

# scan_en is held at 0 in the functional mode, yet it reaches every flop and clock gate, and in
# the shift mode it is timed from the pad.
estimate_parasitics -placement
repair_design -case_ports

# Constraints against the built tree

# The constraints are read again as sign-off reads them, with the tree built and the clocks of
# both modes propagated.
source flow/modes.tcl
source flow/wire_rc.tcl
estimate_parasitics -placement

# Root delay to its need

# Each chain grows until the shift mode's hold from its pad meets the aim at both corners. The aim
# covers the ECO's hold margin of 0.1 ns, the 0.05 ns that routing took from these leaves in
# release 1.4, and the clock leaf balancing, which delays early clk sinks after this stage.
foreach port $root_delay_ports {
    grow_root_delay $port 0.3 1
}

# Repair at both corners

# With 0.05 ns in hand, repair met its margin at once and spent the rest on area, while the bypass
# nets of the register file come out 0.7 ns and more slower once routed. The program memory's read
# paths stay near 0.8 ns here at any margin, because the clock tree sets them.
repair_timing -setup -setup_margin 0.5
repair_timing -hold -hold_margin 0.08
adopt_region_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $build/reports/cts.rpt
report_clock_skew > $build/reports/clock_skew.rpt
report_design_area
report_scenes $build/reports/cts_timing.txt

write_db $build/cts.odb
