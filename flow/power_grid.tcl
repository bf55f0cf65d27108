# Power grid: core ring, TopMetal1 and TopMetal2 mesh, SRAM grids and the straps from the
# twelve core supply pads

source flow/kit.tcl
read_db $build/scan_swap.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} { return [ord::microns_to_dbu $value] }
proc dbu {value} { return [ord::dbu_to_microns $value] }

set core [$block getCoreArea]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
set core_right [dbu [$core xMax]]
set core_top [dbu [$core yMax]]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid

# VDD is the inner ring: TopMetal2 on the north and south sides, TopMetal1 on the east and west.
# VSS is the outer ring, the same. Both rings fit the 60 um between the core and the pad row.
set ring_width 20.0
set ring_spacing 4.0
set ring_offset 2.0
set strap_width 10.0
set strap_pitch 100.0
set strap_offset 40.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grids: Metal5 stripes across the Metal4 supply pins, joined to the TopMetal1 straps above.
# A 40 um pitch puts a VDD stripe over the short VDD! pins at the pin edge in every orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Shapes of our own: pad straps and the extra south straps

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set own_wires [dict create]

# A strap wider than 30 um across its current needs slits (rule Slt.c), so a pad strap is drawn as
# parallel stripes along the current, 3 um apart. along is x or y for such a strap.
proc add_strap {net layer x0 y0 x1 y1 {along ""}} {
    global own_wires
    if {![dict exists $own_wires [$net getName]]} {
        dict set own_wires [$net getName] [odb::dbSWire_create $net ROUTED]
    }
    set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    lassign $box bx0 by0 bx1 by1
    set across [expr {$along eq "x" ? $by1 - $by0 : $bx1 - $bx0}]
    set slit 3.0
    set stripes [expr {$along eq "" ? 1 : int(ceil(($across + $slit) / (28.0 + $slit)))}]
    # Stripes on the 10 nm grid, the last one taking what is left
    set stripe [expr {floor(($across - ($stripes - 1) * $slit) / $stripes * 100) / 100.0}]
    for {set index 0} {$index < $stripes} {incr index} {
        set offset [expr {$index * ($stripe + $slit)}]
        if {$index == $stripes - 1} { set stripe [expr {$across - $offset}] }
        if {$stripes == 1} {
            lassign $box sx0 sy0 sx1 sy1
        } elseif {$along eq "x"} {
            lassign [list $bx0 [expr {$by0 + $offset}] $bx1 [expr {$by0 + $offset + $stripe}]] sx0 sy0 sx1 sy1
        } else {
            lassign [list [expr {$bx0 + $offset}] $by0 [expr {$bx0 + $offset + $stripe}] $by1] sx0 sy0 sx1 sy1
        }
        odb::dbSBox_create [dict get $own_wires [$net getName]] $layer [um $sx0] [um $sy0] [um $sx1] [um $sy1] STRIPE
    }
    return $box
}

# Mesh straps of the other net that run out to the rings across a pad strap stop at the core edge
# instead, and lose the vias they had out there.
proc clear_way {net layer box} {
    global core_x core_y core_right core_top
    lassign $box x0 y0 x1 y1
    set clearance 3.0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set bx0 [dbu [$sbox xMin]]; set by0 [dbu [$sbox yMin]]
            set bx1 [dbu [$sbox xMax]]; set by1 [dbu [$sbox yMax]]
            if {$bx1 + $clearance <= $x0 || $bx0 - $clearance >= $x1 || $by1 + $clearance <= $y0 || $by0 - $clearance >= $y1} continue
            if {[$sbox isVia]} {
                if {[via_reaches $sbox $layer]} { odb::dbSBox_destroy $sbox }
                continue
            }
            if {[$sbox getTechLayer] ne $layer} continue
            set cx0 [expr {max($bx0, $core_x)}]; set cy0 [expr {max($by0, $core_y)}]
            set cx1 [expr {min($bx1, $core_right)}]; set cy1 [expr {min($by1, $core_top)}]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            if {$cx0 < $cx1 && $cy0 < $cy1} {
                odb::dbSBox_create $swire $layer [um $cx0] [um $cy0] [um $cx1] [um $cy1] $shape
            }
        }
    }
}

proc via_reaches {sbox layer} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} { set via [$sbox getTechVia] }
    return [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
}

# The supply pin of a pad on one layer, in die coordinates: of its shapes the one nearest the core,
# since the same pin also has a shape at the bond pad.
proc pad_pin_box {inst pin layer} {
    global core_x core_y core_right core_top
    set centre_x [expr {($core_x + $core_right) / 2}]
    set centre_y [expr {($core_y + $core_top) / 2}]
    set transform [$inst getTransform]
    set nearest {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            set found [list [dbu [$rect xMin]] [dbu [$rect yMin]] [dbu [$rect xMax]] [dbu [$rect yMax]]]
            lassign $found x0 y0 x1 y1
            set distance [expr {hypot(($x0 + $x1) / 2 - $centre_x, ($y0 + $y1) / 2 - $centre_y)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $found] }
        }
    }
    if {![llength $nearest]} { error "[$inst getName] has no $pin pin on [$layer getName]" }
    return [lindex $nearest 1]
}

# Ring edges on each side: VDD inner, VSS outer
set vdd_in [expr {$ring_offset + $ring_width}]
set vss_in [expr {$ring_offset + $ring_width + $ring_spacing}]
set vss_out [expr {$vss_in + $ring_width}]
set gap 3.0

# Straps from the core supply pads, as wide as the pad's supply pin. A VSS pad leaves on
# TopMetal1 and meets the outer ring on its own layer or by vias; a VDD pad leaves on TopMetal2,
# crosses the VSS ring and meets the inner ring. On the north side the inner ring is on TopMetal2
# too, so the VDD strap drops to TopMetal1 between the pad row and the rings to pass the VSS ring.
set supply_pads 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    incr supply_pads
    set pad [$inst getBBox]
    set px0 [dbu [$pad xMin]]; set py0 [dbu [$pad yMin]]; set px1 [dbu [$pad xMax]]; set py1 [dbu [$pad yMax]]
    if {$px1 <= $core_x} { set side west } elseif {$px0 >= $core_right} { set side east } \
        elseif {$py0 >= $core_top} { set side north } else { set side south }

    if {$master eq "sg13g2_IOPadVss"} {
        lassign [pad_pin_box $inst vss $topmetal1] x0 y0 x1 y1
        switch $side {
            west  { set box [add_strap $vss $topmetal1 $x0 $y0 [expr {$core_x - $vss_in}] $y1 x] }
            east  { set box [add_strap $vss $topmetal1 [expr {$core_right + $vss_in}] $y0 $x1 $y1 x] }
            north { set box [add_strap $vss $topmetal1 $x0 [expr {$core_top + $vss_in}] $x1 $y1 y] }
            south { set box [add_strap $vss $topmetal1 $x0 $y0 $x1 [expr {$core_y - $vss_in}] y] }
        }
        clear_way $vdd $topmetal1 $box
        continue
    }

    lassign [pad_pin_box $inst vdd $topmetal2] x0 y0 x1 y1
    switch $side {
        west {
            set box [add_strap $vdd $topmetal2 $x0 $y0 [expr {$core_x - $ring_offset}] $y1 x]
            clear_way $vss $topmetal2 $box
        }
        east {
            set box [add_strap $vdd $topmetal2 [expr {$core_right + $ring_offset}] $y0 $x1 $y1 x]
            clear_way $vss $topmetal2 $box
        }
        north {
            add_strap $vdd $topmetal2 $x0 [expr {$core_top + $vss_out + $gap}] $x1 $y1 y
            set box [add_strap $vdd $topmetal1 $x0 [expr {$core_top + $ring_offset}] $x1 [expr {$py0 - $gap}] y]
            clear_way $vss $topmetal1 $box
        }
        south {
            add_strap $vdd $topmetal2 $x0 $y0 $x1 [expr {$core_y - $vss_out - $gap}] y
            set box [add_strap $vdd $topmetal1 $x0 [expr {$py1 + $gap}] $x1 [expr {$core_y - $ring_offset}] y]
            clear_way $vss $topmetal1 $box
        }
    }
}
if {$supply_pads != 12} { error "expected 12 core supply pads, found $supply_pads" }

# The south half holds the MACs and eight data SRAMs and has no pad of its own: it gets a second
# set of TopMetal1 straps halfway between those of the mesh, from the south ring to the middle.
set middle [expr {($core_y + $core_top) / 2}]
for {set x [expr {$core_x + $strap_offset + $strap_pitch / 4}]} {$x + $strap_width < $core_right} \
    {set x [expr {$x + $strap_pitch}]} {
    add_strap $vdd $topmetal1 $x [expr {$core_y - $vdd_in}] [expr {$x + $strap_width}] $middle
    set x_vss [expr {$x + $strap_pitch / 2}]
    if {$x_vss + $strap_width < $core_right} {
        add_strap $vss $topmetal1 $x_vss [expr {$core_y - $vss_out}] [expr {$x_vss + $strap_width}] $middle
    }
}

# Vias for our own shapes, wherever they overlap the grid of their net
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name own
add_pdn_connect -grid own -layers {Metal1 TopMetal1}
add_pdn_connect -grid own -layers {Metal5 TopMetal1}
add_pdn_connect -grid own -layers {TopMetal1 TopMetal2}
pdngen

# Pad row

# The pass over existing shapes also takes the supply pins of the pads, corners and pad fillers,
# which lie on VDD and VSS as well, and of the bond pads, and puts via arrays between their
# layers. Those cells have cuts of their own under the same pins, and the arrays overlap them out
# of step, which breaks the TopVia1 and TopVia2 width and space rules (TV1.a, TV1.b, TV2.a, TV2.b)
# in the merged GDS. No shape of ours needs a via inside the pad row: each pad strap meets its pad
# pin on the pin's own layer, and every via of a strap lies between the pad row and the core.
set pad_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} { lappend pad_boxes [$inst getBBox] }
}
foreach net [list $vdd $vss] {
    set removed 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach pad $pad_boxes {
                if {[$sbox xMax] <= [$pad xMin] || [$sbox xMin] >= [$pad xMax]
                    || [$sbox yMax] <= [$pad yMin] || [$sbox yMin] >= [$pad yMax]} continue
                odb::dbSBox_destroy $sbox
                incr removed
                break
            }
        }
    }
    puts "[$net getName]: removed $removed via arrays over pad row cells and bond pads"
}

# Stacked via arrays

# Where a row's rail stack meets an SRAM's Metal5 stripe under the same TopMetal1 strap, the
# two grids each put a TopVia1 array of one net there, and their cuts overlap out of step. The
# rail's smaller array goes, since its stack already lands on the stripe.
proc box_area {sbox} { expr {double([$sbox getDX]) * [$sbox getDY]} }
foreach net [list $vdd $vss] {
    set arrays [dict create]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
            set key [list [expr {[$sbox xMin] / [um 20]}] [expr {[$sbox yMin] / [um 20]}]]
            dict lappend arrays $key $sbox
        }
    }
    set removed {}
    dict for {key boxes} $arrays {
        lassign $key column row
        foreach sbox $boxes {
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    set near [list [expr {$column + $dx}] [expr {$row + $dy}]]
                    if {![dict exists $arrays $near]} continue
                    foreach other [dict get $arrays $near] {
                        if {$other eq $sbox || [box_area $other] <= [box_area $sbox]} continue
                        if {[$other xMin] >= [$sbox xMax] || [$other xMax] <= [$sbox xMin]
                            || [$other yMin] >= [$sbox yMax] || [$other yMax] <= [$sbox yMin]} continue
                        lappend removed $sbox
                    }
                }
            }
        }
    }
    set removed [lsort -unique $removed]
    foreach sbox $removed { odb::dbSBox_destroy $sbox }
    puts "[$net getName]: removed [llength $removed] TopVia1 arrays under larger ones"
}

# Notches

# Two straps of one net closer than the layer's spacing break it even though they carry the same
# net, as where a pad strap runs beside a mesh strap: the gap between them is filled.
foreach net [list $vdd $vss] {
    foreach layer [list $topmetal1 $topmetal2] {
        set spacing [$layer getSpacing]
        set shapes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} { lappend shapes $sbox }
            }
        }
        set filled 0
        foreach first $shapes {
            foreach second $shapes {
                if {$first eq $second} continue
                # second lies above first, or right of it, with an overlap along the gap
                set gap_y [expr {[$second yMin] - [$first yMax]}]
                set gap_x [expr {[$second xMin] - [$first xMax]}]
                set x0 [expr {max([$first xMin], [$second xMin])}]
                set x1 [expr {min([$first xMax], [$second xMax])}]
                set y0 [expr {max([$first yMin], [$second yMin])}]
                set y1 [expr {min([$first yMax], [$second yMax])}]
                if {$gap_y > 0 && $gap_y < $spacing && $x1 > $x0} {
                    odb::dbSBox_create [$first getSWire] $layer $x0 [$first yMax] $x1 [$second yMin] STRIPE
                    incr filled
                } elseif {$gap_x > 0 && $gap_x < $spacing && $y1 > $y0} {
                    odb::dbSBox_create [$first getSWire] $layer [$first xMax] $y0 [$second xMin] $y1 STRIPE
                    incr filled
                }
            }
        }
        puts "[$net getName] [$layer getName]: filled $filled notches"
    }
}

# Cut counts on each SRAM's supply nets
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    foreach net [list $vdd $vss] {
        set cuts [dict create Via4 0 TopVia1 0]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                if {[$sbox xMin] < [$area xMin] || [$sbox xMax] > [$area xMax]
                    || [$sbox yMin] < [$area yMin] || [$sbox yMax] > [$area yMax]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} continue
                foreach box [$via getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {[dict exists $cuts $layer]} { dict incr cuts $layer }
                }
            }
        }
        puts [format "Cuts on %s %s: %d Via4, %d TopVia1" [$inst getName] [$net getName] \
            [dict get $cuts Via4] [dict get $cuts TopVia1]]
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power_grid.odb
