# Holds the placed design and the flow's settings to the floorplan and scan targets.
# Run from the project's root with BUILD_DIR set; CHECK_DB names another database to check.

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set default_db [dict get {floorplan scan_swap.odb placed detail_place.odb} $stage]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$default_db"}]
read_db $database

set block [ord::get_db_block]
proc dbu {value} { return [ord::dbu_to_microns $value] }
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts [format "%-4s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

set core [$block getCoreArea]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
set core_width [expr {[dbu [$core xMax]] - $core_x}]
set core_height [expr {[dbu [$core yMax]] - $core_y}]
set centre_x [expr {$core_x + $core_width / 2}]

# Utilization

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# At the floorplan, with every flop already its scan twin, the core holds 53% within one row.
# The rest of the checks read the placed design.
if {$stage eq "floorplan"} {
    set rounding [expr {53.0 * 3.78 / $core_height}]
    verdict floorplan_utilization [expr {abs($utilization - 53.0) <= $rounding}] \
        [format "%.2f%% of a %.2f x %.2f um core at the floorplan (53%% within %.2f points, one row)" \
        $utilization $core_width $core_height $rounding]
    puts "check_floorplan: $passed passed, $failed failed"
    if {$failed} { exit 1 }
    exit 0
}

# Placement buffers and repairs may add 5 points
verdict utilization [expr {$utilization <= 58.0}] [format "%.1f%% of a %.2f x %.2f um core after placement" \
    $utilization $core_width $core_height]
verdict square_core [expr {abs($core_width - $core_height) < 3.78}] [format "%.2f x %.2f um" $core_width $core_height]

# Macros: place and orientation

proc macro_named {pattern} {
    global macros
    foreach inst $macros { if {[regexp $pattern [$inst getName]]} { return $inst } }
    error "no macro matches $pattern"
}
proc box {inst} {
    set b [$inst getBBox]
    return [list [dbu [$b xMin]] [dbu [$b yMin]] [dbu [$b xMax]] [dbu [$b yMax]]]
}

set program_west [macro_named {u_pmem_0[./]}]
set program_east [macro_named {u_pmem_1[./]}]
lassign [box $program_west] wx0 wy0 wx1 wy1
lassign [box $program_east] ex0 ey0 ex1 ey1
set core_top [expr {$core_y + $core_height}]
set ok [expr {[$program_west getOrient] eq "R0" && [$program_east getOrient] eq "R0"
    && abs($wy1 - $core_top) < 0.01 && abs($ey1 - $core_top) < 0.01
    && abs($wx0 - $core_x) < 0.01 && abs($ex1 - ($core_x + $core_width)) < 0.01
    && $ex0 - $wx1 >= 40.0 && abs(($wx1 + $ex0) / 2 - $centre_x) < 0.5}]
verdict program_srams $ok [format "R0, flush north, west and east, %.2f um clock channel centred at %.2f (core centre %.2f)" \
    [expr {$ex0 - $wx1}] [expr {($wx1 + $ex0) / 2}] $centre_x]

set orient_ok 1
set detail {}
foreach column {x y} {
    foreach pair {0 1} {
        set lower [macro_named "u_${column}mem_[expr {2 * $pair}]\[./\]"]
        set upper [macro_named "u_${column}mem_[expr {2 * $pair + 1}]\[./\]"]
        set want [expr {$column eq "x" ? {MX R0} : {R180 MY}}]
        lassign [box $lower] lx0 ly0 lx1 ly1
        lassign [box $upper] ux0 uy0 ux1 uy1
        set channel [expr {$uy0 - $ly1}]
        set flush [expr {$column eq "x" ? abs($lx0 - $core_x) < 0.01 : abs($lx1 - ($core_x + $core_width)) < 0.01}]
        if {[list [$lower getOrient] [$upper getOrient]] ne $want || abs($channel - 80.0) > 0.01 || !$flush} {
            set orient_ok 0
        }
        lappend detail "[string toupper $column]$pair [$lower getOrient]/[$upper getOrient] [format %.1f $channel] um"
    }
}
verdict data_banks $orient_ok [join $detail ", "]

# Keep-outs: no cell within 40 um of a macro, but in the pin channel of a data pair

set intruders 0
set example ""
foreach inst $cells {
    lassign [box $inst] cx0 cy0 cx1 cy1
    foreach macro $macros {
        lassign [box $macro] mx0 my0 mx1 my1
        set dx [expr {max(0, max($mx0 - $cx1, $cx0 - $mx1))}]
        set dy [expr {max(0, max($my0 - $cy1, $cy0 - $my1))}]
        if {$dx >= 40.0 - 1e-3 || $dy >= 40.0 - 1e-3} continue
        # The pin channel: level with the macro, on its pin side, between it and its partner
        set in_channel 0
        foreach other $macros {
            if {$other eq $macro} continue
            lassign [box $other] ox0 oy0 ox1 oy1
            set gap [expr {max($my0, $oy0) - min($my1, $oy1)}]
            if {abs($ox0 - $mx0) < 0.01 && abs($gap - 80.0) < 0.5 && $cx0 >= $mx0 - 1e-3 && $cx1 <= $mx1 + 1e-3
                && $cy0 >= min($my1, $oy1) - 1e-3 && $cy1 <= max($my0, $oy0) + 1e-3} { set in_channel 1 }
        }
        if {!$in_channel} {
            incr intruders
            if {$example eq ""} { set example "[$inst getName] near [$macro getName]" }
        }
    }
}
verdict macro_halos [expr {$intruders == 0}] "$intruders cells inside a 40 um halo $example"

# Register file region: at most 50% local density

set region_ok 0
set region_detail "no region regfile"
foreach region [$block getRegions] {
    if {[$region getName] ne "regfile"} continue
    set rbox [lindex [$region getBoundaries] 0]
    set rx0 [dbu [$rbox xMin]]; set ry0 [dbu [$rbox yMin]]; set rx1 [dbu [$rbox xMax]]; set ry1 [dbu [$rbox yMax]]
    set inside 0.0
    foreach inst $cells {
        lassign [box $inst] cx0 cy0 cx1 cy1
        set w [expr {min($cx1, $rx1) - max($cx0, $rx0)}]
        set h [expr {min($cy1, $ry1) - max($cy0, $ry0)}]
        if {$w > 0 && $h > 0} { set inside [expr {$inside + $w * $h}] }
    }
    set density [expr {100 * $inside / (($rx1 - $rx0) * ($ry1 - $ry0))}]
    set region_ok [expr {$density <= 50.0}]
    set region_detail [format "%.1f%% in %.0f x %.0f um" $density [expr {$rx1 - $rx0}] [expr {$ry1 - $ry0}]]
}
verdict regfile_density $region_ok $region_detail

# Pad ring: sides, order, and pad 49 on the clock channel

set plan {
    iovdd_01 gpio_0 gpio_1 vdd_04 vss_05 spi_cs_n spi_sclk spi_mosi spi_miso spi_irq vdd_11 vss_12 rst_n iovss_14
    iovdd_15 tdm_din_0 tdm_dout_0 tdm_din_1 tdm_dout_1 iovss_20 tdm_bclk tdm_fsync iovdd_23 tdm_din_2 tdm_dout_2 tdm_din_3 tdm_dout_3 iovss_28
    iovdd_29 test_mode scan_en vss_32 vdd_33 gpio_2 gpio_3 gpio_4 gpio_5 vss_38 vdd_39 gpio_6 gpio_7 iovss_42
    iovdd_43 gpio_8 gpio_9 vss_46 vdd_47 iovss_48 clk iovdd_50 vdd_51 vss_52 gpio_10 gpio_11 core_run iovss_56
}
set die [$block getDieArea]
set die_size [dbu [$die xMax]]
set ring {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_IOPad} [[$inst getMaster] getName]]} continue
    lassign [box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    # Counter-clockwise from the top of the west edge, on the edge nearest the pad
    set edges [list [list $x west] [list $y south] [list [expr {$die_size - $x}] east] [list [expr {$die_size - $y}] north]]
    switch [lindex [lsort -real -index 0 $edges] 0 1] {
        west  { set position [expr {$die_size - $y}] }
        south { set position [expr {$die_size + $x}] }
        east  { set position [expr {2 * $die_size + $y}] }
        north { set position [expr {4 * $die_size - $x}] }
    }
    regsub {^u_pad_([^./]+).*$} [$inst getName] {\1} short
    lappend ring [list $position $short $x]
}
set ring [lsort -real -index 0 $ring]
set order [lmap pad $ring { lindex $pad 1 }]
set mismatch [lsearch -all -not -exact -inline [lmap a $order b $plan { expr {$a eq $b} }] 1]
verdict pad_order [expr {![llength $mismatch] && [llength $order] == 56}] \
    "[llength $order] pads, [llength $mismatch] out of the planned order"
set sides_ok 1
foreach index {0 14 28 42} {
    if {[lrange $order $index [expr {$index + 13}]] ne [lrange $plan $index [expr {$index + 13}]]} { set sides_ok 0 }
}
set south_supplies [llength [lsearch -all -regexp [lrange $order 14 27] {^v(dd|ss)_}]]
verdict pad_sides [expr {$sides_ok && !$south_supplies}] "14 pads a side as planned, $south_supplies core supply pads on the south side"
set clock_x [lindex [lsearch -inline -index 1 $ring clk] 2]
verdict pad_49_centred [expr {abs($clock_x - ($wx1 + $ex0) / 2) <= 0.5}] \
    [format "pad centre %.2f, channel centre %.2f" $clock_x [expr {($wx1 + $ex0) / 2}]]

# Scan chains: six, balanced within 5%, none ending on a synchronizer's first stage

proc find_cell {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] eq $name || [string first "$name." [$inst getName]] == 0} { return $inst }
    }
    return ""
}
set lengths {}
set chain_faults {}
set chained [dict create]
for {set chain 0} {$chain < 6} {incr chain} {
    set head [find_cell u_scan_in_$chain]
    set tail [find_cell u_scan_out_$chain]
    if {$head eq "" || $tail eq ""} { lappend chain_faults "chain $chain has no ends"; lappend lengths 0; continue }
    set net [[$head findITerm X] getNet]
    set length 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        # Repair may have put buffers between one flop and the next.
        set next ""
        set pending [list $net]
        set seen {}
        while {[llength $pending] && $next eq ""} {
            set pending [lassign $pending here]
            lappend seen $here
            foreach iterm [$here getITerms] {
                set name [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {$name eq "SCD"} { set next $inst }
                if {$inst eq $tail && $name eq "A"} { set reached 1 }
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $seen} {
                            lappend pending [$out getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} break
        if {[dict exists $chained [$next getName]]} { lappend chain_faults "loop at [$next getName]"; break }
        dict set chained [$next getName] $chain
        incr length
        set last $next
        set reached 0
        set net [[$next findITerm Q] getNet]
    }
    if {!$reached} { lappend chain_faults "chain $chain does not reach u_scan_out_$chain" }
    if {$last ne "" && [regexp {[./]stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
# Spare flops are tied off and stay out of the chains
set flops 0
set spare_flops 0
foreach inst $cells {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops } else { incr flops }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict scan_chains [expr {![llength $chain_faults] && [dict size $chained] == $flops}] \
    "[llength $lengths] chains of $lengths, [dict size $chained] of $flops scan flops, $spare_flops spare flops outside [join $chain_faults {; }]"
verdict scan_balance [expr {$spread <= 5.0}] [format "%.2f%% between the longest and the shortest" $spread]

# Routing layers: the flow's settings, and the ports at TopMetal1 or below

set settings_found 0
set settings_bad {}
foreach script [glob flow/*.tcl] {
    set text [read [set channel [open $script]]]
    close $channel
    foreach {all signal clock} [regexp -all -inline {set_routing_layers -signal (\S+) -clock (\S+)} $text] {
        incr settings_found
        if {![regexp {^Metal[1-5]-Metal[1-5]$} $signal] || ![regexp {^Metal[1-5]-(Metal[1-5]|TopMetal1)$} $clock]} {
            lappend settings_bad "$script: -signal $signal -clock $clock"
        }
    }
}
set settings_ok [expr {$settings_found > 0 && ![llength $settings_bad]}]
verdict routing_layers $settings_ok "signals up to Metal5, clock trunks up to TopMetal1 ($settings_found settings) [lindex $settings_bad 0]"
set high_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer TopMetal1] getRoutingLevel]} {
                lappend high_ports [$bterm getName]
            }
        }
    }
}
verdict port_layers [expr {![llength $high_ports]}] "[llength $high_ports] signal ports above TopMetal1 [lrange $high_ports 0 2]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
