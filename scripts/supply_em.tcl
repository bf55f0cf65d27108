# Supply electromigration of VDD and VSS from the IR currents of a sign-off run

set run $::env(SIGNOFF_RUN)
set report_file $::env(EM_REPORT)
set activity $::env(EM_ACTIVITY)
set nets {VDD VSS}
set failures {}

# Limits from the technology LEF

# The LEF's DC limit is halved for 15 years at 125 C, and 70% of that is allowed.
set derating 0.35
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef [open $platform/lef/sg13g2_tech.lef]
set layer_name ""
set lef_limit [dict create]
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} continue
    if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
        dict set lef_limit $layer_name $value
    }
}
close $lef

read_db $::env(EM_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set limit [dict create]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    if {$level == 0 && [$layer getType] ne "CUT"} continue
    if {$name eq "Cont"} continue
    if {![dict exists $lef_limit $name]} {
        lappend failures "input: the technology LEF gives no DCCURRENTDENSITY for $name"
        continue
    }
    dict set limit $name [expr {[dict get $lef_limit $name] * $derating}]
}

# Shapes of the supply nets

# Shapes are kept per net and layer in 10 um buckets, as {x0 y0 x1 y1} in database units.
set bucket [expr {10 * $dbu}]
set shapes [dict create]
proc add_shape {net layer x0 y0 x1 y1} {
    global shapes bucket
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            dict lappend shapes "$net $layer $i $j" [list $x0 $y0 $x1 $y1]
        }
    }
}

# The transform's own apply takes no rectangle from Tcl in this release, so pin shapes are
# placed here.
proc place_point {orient x y} {
    switch $orient {
        R0 { return [list $x $y] }
        R90 { return [list [expr {-$y}] $x] }
        R180 { return [list [expr {-$x}] [expr {-$y}]] }
        R270 { return [list $y [expr {-$x}]] }
        MY { return [list [expr {-$x}] $y] }
        MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
        MX { return [list $x [expr {-$y}]] }
        MXR90 { return [list $y $x] }
    }
    error "unknown orientation $orient"
}

# Cuts are kept per net and cut layer with the box of their via array.
set arrays [dict create]
set array_grid [dict create]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "input: no net $name in $::env(EM_DB)"
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                add_shape $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            lassign [$sbox getViaXY] origin_x origin_y
            set cuts {}
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                set x0 [expr {[$box xMin] + $origin_x}]
                set y0 [expr {[$box yMin] + $origin_y}]
                set x1 [expr {[$box xMax] + $origin_x}]
                set y1 [expr {[$box yMax] + $origin_y}]
                if {[$layer getType] eq "CUT"} {
                    set cut_layer [$layer getName]
                    lappend cuts [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
                } else {
                    add_shape $name [$layer getName] $x0 $y0 $x1 $y1
                }
            }
            set array [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $cuts]
            dict lappend arrays "$name $cut_layer" $array
            for {set i [expr {[$sbox xMin] / $bucket}]} {$i <= [$sbox xMax] / $bucket} {incr i} {
                for {set j [expr {[$sbox yMin] / $bucket}]} {$j <= [$sbox yMax] / $bucket} {incr j} {
                    dict lappend array_grid "$name $cut_layer $i $j" [lrange $array 0 3]
                }
            }
        }
    }

    # Supply pins of the cells, SRAMs, pads, corners and bond pads, and the net's own pins. Of the
    # standard cells only the Metal1 pins are wanted.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set core_cell [string match CORE* [[$inst getMaster] getType]]
        set transform [$inst getTransform]
        set orient [$transform getOrient]
        lassign [$transform getOffset] offset_x offset_y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box isVia] || $core_cell && [[$box getTechLayer] getName] ne "Metal1"} continue
                lassign [place_point $orient [$box xMin] [$box yMin]] x0 y0
                lassign [place_point $orient [$box xMax] [$box yMax]] x1 y1
                add_shape $name [[$box getTechLayer] getName] [expr {min($x0, $x1) + $offset_x}] \
                    [expr {min($y0, $y1) + $offset_y}] [expr {max($x0, $x1) + $offset_x}] [expr {max($y0, $y1) + $offset_y}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                add_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Width of the conductor under a point for a current along x (horizontal 1) or y: the widest shape
# that holds the point, or -1 when none does
proc width_at {net layer x y horizontal} {
    global shapes bucket
    set key "$net $layer [expr {$x / $bucket}] [expr {$y / $bucket}]"
    if {![dict exists $shapes $key]} { return -1 }
    set widest -1
    foreach box [dict get $shapes $key] {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
        if {$width > $widest} { set widest $width }
    }
    return $widest
}

# Width of a segment: the widest shape that holds both ends, or else the narrower of the widest
# shapes at each end, since the segment then crosses from one shape into the other
proc segment_width {net layer x0 y0 x1 y1} {
    global shapes bucket
    set horizontal [expr {abs($x1 - $x0) >= abs($y1 - $y0)}]
    set key "$net $layer [expr {$x0 / $bucket}] [expr {$y0 / $bucket}]"
    set widest -1
    if {[dict exists $shapes $key]} {
        foreach box [dict get $shapes $key] {
            lassign $box bx0 by0 bx1 by1
            if {min($x0, $x1) < $bx0 || max($x0, $x1) > $bx1 || min($y0, $y1) < $by0 || max($y0, $y1) > $by1} continue
            set width [expr {$horizontal ? $by1 - $by0 : $bx1 - $bx0}]
            if {$width > $widest} { set widest $width }
        }
    }
    if {$widest > 0} { return $widest }
    set first [width_at $net $layer $x0 $y0 $horizontal]
    set second [width_at $net $layer $x1 $y1 $horizontal]
    if {$first <= 0 || $second <= 0} { return -1 }
    return [expr {min($first, $second)}]
}

proc in_array {key x y} {
    global array_grid bucket
    set cell "$key [expr {$x / $bucket}] [expr {$y / $bucket}]"
    if {![dict exists $array_grid $cell]} { return 0 }
    foreach box [dict get $array_grid $cell] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# The point of the nearest array box within 5 um, or an empty string
proc near_array {key x y} {
    global array_grid bucket dbu
    set reach [expr {5 * $dbu}]
    set nearest ""
    set best $reach
    for {set i [expr {($x - $reach) / $bucket}]} {$i <= ($x + $reach) / $bucket} {incr i} {
        for {set j [expr {($y - $reach) / $bucket}]} {$j <= ($y + $reach) / $bucket} {incr j} {
            if {![dict exists $array_grid "$key $i $j"]} continue
            foreach box [dict get $array_grid "$key $i $j"] {
                lassign $box x0 y0 x1 y1
                set px [expr {min(max($x, $x0), $x1)}]
                set py [expr {min(max($y, $y0), $y1)}]
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance <= $best} {
                    set best $distance
                    set nearest "$px $py"
                }
            }
        }
    }
    return $nearest
}

# Pad and SRAM regions

set core [$block getCoreArea]
set pads {}
set srams {}
set ring_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {![string match CORE* [[$inst getMaster] getType]] && ![[$inst getMaster] isBlock]} {
        lappend ring_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[string match RM_IHPSG13_1P_* $master]} {
        lappend srams [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]

    # The strap region reaches from the die edge to the core along the pad's span, and the pad's
    # current is taken where the strap leaves the pad cell.
    if {[$box xMax] <= [$core xMin]} {
        set side west
        set region [list 0 [$box yMin] [$core xMin] [$box yMax]]
        set edge [list x [$box xMax]]
    } elseif {[$box xMin] >= [$core xMax]} {
        set side east
        set region [list [$core xMax] [$box yMin] [[$block getDieArea] xMax] [$box yMax]]
        set edge [list x [$box xMin]]
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
        set region [list [$box xMin] [$core yMax] [$box xMax] [[$block getDieArea] yMax]]
        set edge [list y [$box yMin]]
    } else {
        set side south
        set region [list [$box xMin] 0 [$box xMax] [$core yMin]]
        set edge [list y [$box yMax]]
    }
    lappend pads [list [$inst getName] $net $side $region $edge]
}
if {[llength $pads] != 12} { lappend failures "input: [llength $pads] core supply pads found, 12 expected" }
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set pad_current [dict create]
set pad_worst [dict create]

proc inside {region x y} {
    lassign $region x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc note_pad {net layer location x y ratio} {
    global pads pad_worst core_box
    if {[inside $core_box $x $y]} return
    foreach pad $pads {
        lassign $pad name pad_net side region
        if {$pad_net ne $net || ![inside $region $x $y]} continue
        if {![dict exists $pad_worst $name] || $ratio > [lindex [dict get $pad_worst $name] 0]} {
            dict set pad_worst $name [list $ratio $layer $location]
        }
    }
}

# Worst figure per layer
set worst [dict create]
set counted [dict create]
set passed 0
proc judge {layer value location net x y} {
    global limit worst counted passed failures
    dict incr counted $layer
    set ratio [expr {$value / [dict get $limit $layer]}]
    if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
        dict set worst $layer [list $ratio $value $location]
    }
    note_pad $net $layer $location $x $y $ratio
    if {$ratio >= 1.0} {
        lappend failures [format "%s %s: %.4g at %s, limit %.4g" $net $layer $value $location [dict get $limit $layer]]
    } else {
        incr passed
    }
}

proc value_or {dictionary default args} {
    if {[dict exists $dictionary {*}$args]} { return [dict get $dictionary {*}$args] }
    return $default
}

proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# The pad ring's cells join the layers of their supply pins inside the cell, and the solver gives
# those joins via lines that no via array of the layout holds. They are listed apart, because
# the layout gives no cut count for them.
proc in_ring_cell {x y} {
    global ring_cells core_box
    if {[inside $core_box $x $y]} { return 0 }
    foreach box $ring_cells {
        if {[inside $box $x $y]} { return 1 }
    }
    return 0
}

# Segments and via sites of each net

set sites [dict create]
set ring_vias [dict create]
foreach name $nets {
    set path $run/ir/$name.current.csv
    if {![file readable $path]} {
        lappend failures "input: $path is missing"
        continue
    }
    set csv [open $path]
    gets $csv header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        lappend failures "input: $path has an unknown header"
        close $csv
        continue
    }
    set lines 0
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        incr lines
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        set current [expr {abs($current) * 1000.0}]

        if {$layer0 eq $layer1} {
            if {![dict exists $limit $layer0]} {
                lappend failures "$name: segment on unknown layer $layer0"
                continue
            }
            set width [segment_width $name $layer0 $x0 $y0 $x1 $y1]
            set location "([um $x0] [um $y0]) - ([um $x1] [um $y1])"
            if {$width <= 0} {
                lappend failures "$name $layer0: no shape holds the segment $location"
                continue
            }
            judge $layer0 [expr {$current / ($width / double($dbu))}] $location $name $x0 $y0
            if {[inside $core_box $x0 $y0] && [inside $core_box $x1 $y1]} continue
            set mid_x [expr {($x0 + $x1) / 2}]
            set mid_y [expr {($y0 + $y1) / 2}]
            foreach pad $pads {
                lassign $pad pad_name pad_net side region edge
                if {$pad_net ne $name} continue
                lassign $region rx0 ry0 rx1 ry1
                lassign $edge axis at
                if {$axis eq "x" && min($x0, $x1) < $at && max($x0, $x1) >= $at && $mid_y >= $ry0 && $mid_y <= $ry1
                    || $axis eq "y" && min($y0, $y1) < $at && max($y0, $y1) >= $at && $mid_x >= $rx0 && $mid_x <= $rx1} {
                    dict set pad_current $pad_name [expr {[value_or $pad_current 0.0 $pad_name] + $current}]
                }
            }
            continue
        }

        # A via line is placed at whichever of its nodes lies on a via array, the upper one first,
        # because the solver merges nodes within a few um. Where both were moved off the array,
        # the line goes to the nearest array within 5 um.
        set lower [$tech findLayer $layer0]
        set upper [$tech findLayer $layer1]
        if {$lower eq "NULL" || $upper eq "NULL"} {
            lappend failures "$name: via between unknown layers $layer0 and $layer1"
            continue
        }
        if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
            lassign [list $lower $upper $x1 $y1 $x0 $y0] upper lower x0 y0 x1 y1
        }
        set cut [$lower getUpperLayer]
        if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper || ![dict exists $limit [$cut getName]]} {
            lappend failures "$name: via line between $layer0 and $layer1, which are not adjacent"
            continue
        }
        set key "$name [$cut getName]"
        if {[in_array $key $x1 $y1]} {
            set point "$x1 $y1"
        } elseif {[in_array $key $x0 $y0]} {
            set point "$x0 $y0"
        } else {
            set point [near_array $key $x1 $y1]
            if {$point eq ""} { set point [near_array $key $x0 $y0] }
        }
        if {$point eq "" && [in_ring_cell $x0 $y0] && [in_ring_cell $x1 $y1]} {
            lassign [value_or $ring_vias {0 0.0 {}} $key] count top where
            if {$current > $top} { set top $current; set where "([um $x1] [um $y1])" }
            dict set ring_vias $key [list [incr count] $top $where]
            continue
        }
        if {$point eq ""} {
            lappend failures "$key: no via array at ([um $x1] [um $y1]) or ([um $x0] [um $y0])"
            continue
        }
        dict set sites $key $point [expr {[value_or $sites 0.0 $key $point] + $current}]
    }
    close $csv
    if {$lines == 0} { lappend failures "input: $path holds no current" }
    puts "$name: $lines lines read"
}

# Each cut of an array counts for the nearest via site inside the array's box. A site that gets
# no cut hands its current to the nearest site that has some, because the solver merges nearby
# nodes and the two then share those cuts.
set site_cuts [dict create]
set site_bucket [expr {20 * $dbu}]
dict for {key points} $sites {
    set grid [dict create]
    dict for {point current} $points {
        lassign $point x y
        dict lappend grid "[expr {$x / $site_bucket}] [expr {$y / $site_bucket}]" $point
    }
    if {![dict exists $arrays $key]} { set array_list {} } else { set array_list [dict get $arrays $key] }
    foreach array $array_list {
        lassign $array ax0 ay0 ax1 ay1 cuts
        set inside_sites {}
        for {set i [expr {$ax0 / $site_bucket}]} {$i <= $ax1 / $site_bucket} {incr i} {
            for {set j [expr {$ay0 / $site_bucket}]} {$j <= $ay1 / $site_bucket} {incr j} {
                if {![dict exists $grid "$i $j"]} continue
                foreach point [dict get $grid "$i $j"] {
                    lassign $point x y
                    if {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1} { lappend inside_sites $point }
                }
            }
        }
        if {![llength $inside_sites]} continue
        foreach {cx cy} $cuts {
            set nearest ""
            set best 0
            foreach point $inside_sites {
                lassign $point x y
                set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $point
                    set best $distance
                }
            }
            dict set site_cuts $key $nearest [expr {[value_or $site_cuts 0 $key $nearest] + 1}]
        }
    }

    set with_cuts [expr {[dict exists $site_cuts $key] ? [dict get $site_cuts $key] : {}}]
    set merged [dict create]
    dict for {point current} $points {
        lassign $point x y
        if {[dict exists $with_cuts $point]} {
            dict set merged $point [expr {[value_or $merged 0.0 $point] + $current}]
            continue
        }
        set nearest ""
        set best 0
        foreach {other count} $with_cuts {
            lassign $other ox oy
            set distance [expr {double($x - $ox) ** 2 + double($y - $oy) ** 2}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $other
                set best $distance
            }
        }
        if {$nearest eq "" || $best > double(5 * $dbu) ** 2} {
            lappend failures "$key: no cut of the via array near ([um $x] [um $y])"
            continue
        }
        dict set merged $nearest [expr {[value_or $merged 0.0 $nearest] + $current}]
    }
    dict set sites $key $merged
}

# Via sites against their limit, and the SRAM arrays
set sram_lines {}
set sram_totals [dict create]
dict for {key points} $sites {
    lassign $key name cut
    dict for {point current} $points {
        lassign $point x y
        set count [dict get $site_cuts $key $point]
        set per_cut [expr {$current / $count}]
        judge $cut $per_cut "([um $x] [um $y]), $count cuts" $name $x $y
        if {$cut ni {Via4 TopVia1}} continue
        foreach sram $srams {
            lassign $sram sram_name sx0 sy0 sx1 sy1
            if {![inside [list $sx0 $sy0 $sx1 $sy1] $x $y]} continue
            set total_key "$sram_name $name $cut"
            lassign [value_or $sram_totals {0 0.0 0.0 {}} $total_key] cuts sum top where
            if {$per_cut > $top} {
                set top $per_cut
                set where "([um $x] [um $y]), $count cuts"
            }
            dict set sram_totals $total_key [list [expr {$cuts + $count}] [expr {$sum + $current}] $top $where]
        }
    }
}

# Report

set report [open $report_file w]
puts $report "Supply electromigration of [join $nets { and }] from $run/ir"
puts $report "Layout [file normalize $::env(EM_DB)]"
puts $report "Limits: [expr {$derating * 100}]% of the DCCURRENTDENSITY of $platform/lef/sg13g2_tech.lef"
puts $report ""
puts $report [format "%-10s %8s %10s %8s" layer LEF limit unit]
set layer_order {}
foreach layer [$tech getLayers] {
    if {[dict exists $limit [$layer getName]]} { lappend layer_order [$layer getName] }
}
foreach layer $layer_order {
    set unit [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "mA/cut" : "mA/um"}]
    puts $report [format "%-10s %8.4g %10.4g %8s" $layer [dict get $lef_limit $layer] [dict get $limit $layer] $unit]
}
puts $report ""
puts $report [format "%-10s %9s %10s %10s %7s   %s" layer items worst limit ratio "worst at"]
foreach layer $layer_order {
    if {![dict exists $counted $layer]} {
        lappend failures "$layer: no segment or via in the current files"
        puts $report [format "%-10s %9s" $layer none]
        continue
    }
    lassign [dict get $worst $layer] ratio value location
    puts $report [format "%-10s %9d %10.4g %10.4g %7.3f   %s" $layer [dict get $counted $layer] $value \
        [dict get $limit $layer] $ratio $location]
}

puts $report ""
puts $report "Core supply pads: current leaving the pad cell, worst ratio in the strap from the die edge to the core"
puts $report [format "%-28s %-4s %-6s %12s %11s   %-10s %s" pad net side "current mA" "worst ratio" layer "worst at"]
foreach pad $pads {
    lassign $pad pad_name net side
    if {![dict exists $pad_current $pad_name]} {
        lappend failures "pad $pad_name: no segment leaves the pad cell"
    }
    lassign [value_or $pad_worst {0.0 - -} $pad_name] ratio layer location
    puts $report [format "%-28s %-4s %-6s %12.3f %11.3f   %-10s %s" $pad_name $net $side \
        [value_or $pad_current 0.0 $pad_name] $ratio $layer $location]
}

puts $report ""
puts $report "SRAM supply connections: via arrays over each macro"
puts $report [format "%-42s %-4s %-8s %6s %10s %14s %7s   %s" SRAM net layer cuts "total mA" "worst mA/cut" ratio "worst at"]
foreach sram $srams {
    set sram_name [lindex $sram 0]
    foreach name $nets {
        foreach cut {Via4 TopVia1} {
            set total_key "$sram_name $name $cut"
            if {![dict exists $sram_totals $total_key]} {
                lappend failures "SRAM $sram_name: no $cut current on $name"
                puts $report [format "%-42s %-4s %-8s %6s" $sram_name $name $cut none]
                continue
            }
            lassign [dict get $sram_totals $total_key] cuts sum top where
            puts $report [format "%-42s %-4s %-8s %6d %10.3f %14.5f %7.3f   %s" $sram_name $name $cut $cuts $sum $top \
                [expr {$top / [dict get $limit $cut]}] $where]
        }
    }
}

puts $report ""
puts $report "Joins between the supply pin layers inside the pad ring's cells, not judged (no cut count in the layout)"
puts $report [format "%-4s %-8s %6s %12s   %s" net layer lines "largest mA" at]
dict for {key figures} $ring_vias {
    lassign $figures count top where
    puts $report [format "%-4s %-8s %6d %12.4f   %s" {*}$key $count $top $where]
}

puts $report ""
puts $report "The currents are those of the run's activity: $activity."
puts $report ""
foreach failure $failures { puts $report $failure }
set failed [llength $failures]
puts $report "supply_em: $passed passed, $failed failed"
close $report

puts "supply_em: $passed passed, $failed failed"
foreach failure [lrange $failures 0 9] { puts $failure }
if {$failed} { exit 1 }
