# Floorplan: die, core, pad ring, macros, keep-outs and the register file region

source flow/kit.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_verilog $build/synth/algieba.v
link_design algieba

set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

# Core size

# Standard cells count with their scan twins, since every flop is swapped before placement.
proc scan_master {inst} {
    global scan_twin
    set master [$inst getMaster]
    if {[dict exists $scan_twin [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
    }
    return $master
}

proc scan_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [scan_master $inst]
        set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
    return $area
}

set db [ord::get_db]
set standard_cells {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    } elseif {[$master isCore]} {
        lappend standard_cells $inst
    }
}
set cell_area [scan_area $standard_cells]
set utilization 0.53
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# The program SRAMs sit side by side under the north edge, flush with the west and east edges, and
# the clock channel between them takes what the 53% core leaves (about 53 um). It carries only the
# clk trunk from pad 49 and no cells, so the core grows only if the channel would fall below 40 um.
set program_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set data_master [$db findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set program_width [dbu [$program_master getWidth]]
set program_height [dbu [$program_master getHeight]]
set data_width [dbu [$data_master getWidth]]
set data_height [dbu [$data_master getHeight]]
set least_channel 40.0
set core_side [expr {max($core_side, 2 * $program_width + $least_channel)}]

foreach lib [$db getLibs] {
    if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [dbu [$site getWidth]]
set row_height [dbu [$site getHeight]]
set core_width [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_width / $row_height) * $row_height}]
set clock_channel [expr {$core_width - 2 * $program_width}]
puts [format "Core: %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros (%.1f%%)" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Clock channel: %.2f um between the program SRAMs" $clock_channel]

# Die: ring space, pad, bond pad and seal ring offset on each side

set ring_space 60.0
set pad_height 180.0
set pad_offset 140.0
set margin [expr {$ring_space + $pad_height + $pad_offset}]
set die_side [expr {2 * ceil(($core_width + 2 * $margin) / 2.0)}]

# The core's corner lies on the row grid, which keeps the 0.42 um tracks in step with the rows,
# and on the site grid, which keeps the 0.48 um tracks in step with the cell pins.
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "Die: %.0f um square, core from (%.2f, %.2f)" $die_side $core_x $core_y]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
# Core supplies, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $pad_height
make_fake_io_site -name IOLibCSite -width $pad_height -height $pad_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Pads in the previous part's order, counted counter-clockwise from the top of the west edge
set ring_order {
    u_pad_iovdd_01 u_pad_gpio_0 u_pad_gpio_1 u_pad_vdd_04 u_pad_vss_05 u_pad_spi_cs_n u_pad_spi_sclk
    u_pad_spi_mosi u_pad_spi_miso u_pad_spi_irq u_pad_vdd_11 u_pad_vss_12 u_pad_rst_n u_pad_iovss_14
    u_pad_iovdd_15 u_pad_tdm_din_0 u_pad_tdm_dout_0 u_pad_tdm_din_1 u_pad_tdm_dout_1 u_pad_iovss_20 u_pad_tdm_bclk
    u_pad_tdm_fsync u_pad_iovdd_23 u_pad_tdm_din_2 u_pad_tdm_dout_2 u_pad_tdm_din_3 u_pad_tdm_dout_3 u_pad_iovss_28
    u_pad_iovdd_29 u_pad_test_mode u_pad_scan_en u_pad_vss_32 u_pad_vdd_33 u_pad_gpio_2 u_pad_gpio_3
    u_pad_gpio_4 u_pad_gpio_5 u_pad_vss_38 u_pad_vdd_39 u_pad_gpio_6 u_pad_gpio_7 u_pad_iovss_42
    u_pad_iovdd_43 u_pad_gpio_8 u_pad_gpio_9 u_pad_vss_46 u_pad_vdd_47 u_pad_iovss_48 u_pad_clk
    u_pad_iovdd_50 u_pad_vdd_51 u_pad_vss_52 u_pad_gpio_10 u_pad_gpio_11 u_pad_core_run u_pad_iovss_56
}
# Pad cells may sit inside pad wrappers of these names.
set ring_order [lmap name $ring_order {
    set inst [find_cell $name]
    if {![[$inst getMaster] isPad]} { error "$name is no pad" }
    $inst getName
}]

# Each side runs from corner to corner. Rows count left to right and bottom to top, so the
# west and north sides take their pads in reverse.
set row_start [expr {$pad_offset + $pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
set pad_width 80.0

# place_pad takes the pad's lower or left edge along its row.
proc place_centred {row name centre} {
    place_pad -row $row -location [expr {round($centre - $::pad_width / 2)}] $name
}

proc spread_pads {row names start length} {
    set count [llength $names]
    set pitch [expr {$length / $count}]
    for {set index 0} {$index < $count} {incr index} {
        place_centred $row [lindex $names $index] [expr {$start + ($index + 0.5) * $pitch}]
    }
}

spread_pads IO_WEST [lreverse [lrange $ring_order 0 13]] $row_start $row_length
spread_pads IO_SOUTH [lrange $ring_order 14 27] $row_start $row_length
spread_pads IO_EAST [lrange $ring_order 28 41] $row_start $row_length

# Pad 49 (clk) is centred on the clock channel between the program SRAMs; the pads on either
# side of it are spread evenly over what is left of the north side.
set north [lreverse [lrange $ring_order 42 55]]
set clock_pad [[find_cell u_pad_clk] getName]
set clock_index [lsearch $north $clock_pad]
set channel_x [expr {$core_x + $core_width / 2}]
place_centred IO_NORTH $clock_pad $channel_x
spread_pads IO_NORTH [lrange $north 0 [expr {$clock_index - 1}]] \
    $row_start [expr {$channel_x - $pad_width / 2 - $row_start}]
spread_pads IO_NORTH [lrange $north [expr {$clock_index + 1}] end] \
    [expr {$channel_x + $pad_width / 2}] [expr {$die_side - $row_start - $channel_x - $pad_width / 2}]

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 $ring_order -offset {5.0 -70.0}
remove_io_rows
global_connect

# Port terminals on the pad pins, on TopMetal1 so that no signal lies above it. The bond pads
# brought terminals on TopMetal2, which the signal ports lose here.
set terminal_layer [[$db getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set pad_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq ""} { error "port [$bterm getName] reaches no pad" }
    set transform [[$pad_pin getInst] getTransform]
    foreach mpin [[$pad_pin getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $terminal_layer} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $terminal_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

# Macros

# Instances are found by master and by the wrapper in their path.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set halo 40.0
set pin_channel 80.0
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]

# Program SRAMs flush with the north edge, pins facing south, either side of the clock channel
set program_y [expr {$core_top - $program_height}]
set program_west [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_pmem_0[./]}]
set program_east [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_pmem_1[./]}]
place_at $program_west [expr {$channel_x - $clock_channel / 2 - $program_width}] $program_y R0
place_at $program_east [expr {$channel_x + $clock_channel / 2}] $program_y R0

# X and Y columns: two pairs each, from the south edge. The lower bank of a pair is flipped (MX)
# so that both face their pins into the shared channel; the Y column mirrors the X column about
# the core's vertical centre line.
set pair_height [expr {2 * $data_height + $pin_channel}]
set column_height [expr {2 * $pair_height + $halo / 2}]
set pair_step [expr {$pair_height + $halo / 2}]
set x_column $core_x
set y_column [expr {$core_right - $data_width}]
foreach pair {0 1} {
    set lower_y [expr {$core_y + $pair * $pair_step}]
    set upper_y [expr {$lower_y + $data_height + $pin_channel}]
    set lower [expr {2 * $pair}]
    set upper [expr {2 * $pair + 1}]
    place_at [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist "u_xmem_$lower\[./\]"] $x_column $lower_y MX
    place_at [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist "u_xmem_$upper\[./\]"] $x_column $upper_y R0
    place_at [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist "u_ymem_$lower\[./\]"] $y_column $lower_y R180
    place_at [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist "u_ymem_$upper\[./\]"] $y_column $upper_y MY
}

# Rows stop 4 um short of the macros: the supply rails of a row that touches a macro get no via
# up to the straps there. The halos below keep cells off the remaining sides.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Keep-outs: the kit's 40 um halo wherever logic meets a macro. The pin channels of the data
# banks have none, since their read registers and bank multiplexers stand there.
set column_top [expr {$core_y + $column_height}]
set band_bottom [expr {$column_top + $halo}]
set band_top [expr {$program_y - $halo}]
create_blockage -region [list $core_x $column_top [expr {$x_column + $data_width + $halo}] $band_bottom]
create_blockage -region [list [expr {$x_column + $data_width}] $core_y [expr {$x_column + $data_width + $halo}] $column_top]
create_blockage -region [list [expr {$y_column - $halo}] $column_top $core_right $band_bottom]
create_blockage -region [list [expr {$y_column - $halo}] $core_y $y_column $column_top]
create_blockage -region [list $core_x $band_top $core_right $program_y]
create_blockage -region [list [expr {$channel_x - $clock_channel / 2}] $program_y [expr {$channel_x + $clock_channel / 2}] $core_top]
# The gap between the two pairs of a column faces no pins and takes no cells.
foreach column [list $x_column $y_column] {
    set gap_bottom [expr {$core_y + $pair_height}]
    create_blockage -region [list $column $gap_bottom [expr {$column + $data_width}] [expr {$gap_bottom + $halo / 2}]]
}

# Read registers

# Read data is registered at the macro with no logic in front. Each register that an A_DOUT pin
# drives is placed next to that pin, in the rows nearest the pins, at the width of its scan
# twin. The pins stand 11.24 um apart and a scan flop is 16.8 um wide, so even and odd bits
# take alternate rows. A program pin drives two registers (the bundle register and the host
# read register), so those take four rows.

# The rows nearest an edge at y, above it or below it, that run along the macro
proc rows_beside {macro y upward count} {
    set box [$macro getBBox]
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set distance [expr {$upward ? [dbu [$row_box yMin]] - $y : $y - [dbu [$row_box yMax]]}]
        if {$distance >= -1e-3} { lappend found [list $distance $row] }
    }
    set found [lsort -real -index 0 $found]
    if {[llength $found] < $count} { error "no rows beside [$macro getName]" }
    set rows {}
    foreach entry [lrange $found 0 [expr {$count - 1}]] { lappend rows [lindex $entry 1] }
    return $rows
}

proc place_read_registers {macro edge upward {count 2}} {
    global site_width
    set rows [rows_beside $macro $edge $upward $count]
    set registers {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set pin_x [dbu [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
                lappend registers [list $pin_x $inst]
            }
        }
    }
    set registers [lsort -real -index 0 $registers]

    set next_free [lrepeat $count -1e9]
    set index 0
    foreach entry $registers {
        lassign $entry pin_x inst
        set lane [expr {$index % $count}]
        set row [lindex $rows $lane]
        set width [dbu [[scan_master $inst] getWidth]]
        set row_x [dbu [lindex [$row getOrigin] 0]]
        set x [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
        set x [expr {max($x, [lindex $next_free $lane])}]
        $inst setOrient [$row getOrient]
        $inst setLocation [um $x] [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        lset next_free $lane [expr {$x + $width}]
        incr index
    }
    return [llength $registers]
}

foreach pattern {u_xmem_0 u_xmem_2 u_ymem_0 u_ymem_2} {
    set macro [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist "${pattern}\[./\]"]
    puts "[$macro getName]: [place_read_registers $macro [dbu [[$macro getBBox] yMax]] 1] read registers above the pins"
}
foreach pattern {u_xmem_1 u_xmem_3 u_ymem_1 u_ymem_3} {
    set macro [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist "${pattern}\[./\]"]
    puts "[$macro getName]: [place_read_registers $macro [dbu [[$macro getBBox] yMin]] 0] read registers under the pins"
}

# The bundle and host read registers form rows along the program SRAMs' pins, just outside the halo.
foreach macro [list $program_west $program_east] {
    set registers [place_read_registers $macro $band_top 0 4]
    puts "[$macro getName]: $registers bundle and host read registers"
}

# Register file region

# The register file and its bypass get a square region for at most 50% local density, centred
# over the spine at the bottom of the datapath band, between the two MACs. It is sized for 45%
# of the synthesized area, since placement buffers and repairs add some tenth to it.
set regfile_cells {}
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])u_regfile[./]} [$inst getName]]} { lappend regfile_cells $inst }
}
set regfile_area [scan_area $regfile_cells]
if {![llength $regfile_cells]} { error "no cells of the register file u_regfile" }
set regfile_side [expr {sqrt($regfile_area / 0.45)}]
set regfile_x0 [expr {$channel_x - $regfile_side / 2}]
set region [odb::dbRegion_create $block regfile]
odb::dbBox_create $region [um $regfile_x0] [um $band_bottom] [um [expr {$regfile_x0 + $regfile_side}]] \
    [um [expr {$band_bottom + $regfile_side}]]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_cells { $group addInst $inst }
puts [format "Register file: %d cells, %.0f um2, region %.1f um square" \
    [llength $regfile_cells] $regfile_area $regfile_side]

# The scan chain ends stand in the netlist with nothing to read or drive them until stitching,
# so placement and repair must leave them.
foreach end {in out} {
    for {set chain 0} {$chain < 6} {incr chain} { [find_cell u_scan_${end}_$chain] setDoNotTouch 1 }
}

# Routing layers: signals on Metal2 to Metal5 above the cells' Metal1, clock trunks also on TopMetal1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-TopMetal1

write_db $build/floorplan.odb
