# Clock networks by query: from each clock pad through buffers, inverters, muxes and clock gates

# A pin that ends the clock network: a register's clock or a macro's
proc clock_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[$master getName] ne "sg13g2_slgcp_1" && [regexp {^sg13g2_s?d(f|lh|ll)} [$master getName]]}]
}

# The core-side net of an input port, behind its pad
proc port_core_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isPad] || [[$iterm getMTerm] getName] ne "pad"} continue
        set core_side [$inst findITerm p2c]
        if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} { return [$core_side getNet] }
    }
    error "port $port reaches no net in the core"
}

# The nets of the clock networks that start at these ports, each once
proc clock_nets {{ports {clk tdm_bclk spi_sclk}}} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} { error "no port $port" }
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isPad] || [[$iterm getMTerm] getName] ne "pad"} continue
            set core_side [$inst findITerm p2c]
            if {$core_side ne "NULL" && [$core_side getNet] ne "NULL"} { lappend queue [$core_side getNet] }
        }
    }
    set seen [dict create]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [clock_sink $iterm]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# Trunk nets: those of the clock networks that drive no register or macro clock pin
proc clock_trunk_nets {{ports {clk tdm_bclk spi_sclk}}} {
    set trunk {}
    foreach net [clock_nets $ports] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_sink $iterm]} { set leaf 1; break }
        }
        if {!$leaf} { lappend trunk $net }
    }
    return $trunk
}

# Clock arrival at each SRAM against the registers that capture its read data, at the slow corner
proc report_sram_clocks {file} {
    set out [open $file w]
    puts $out [format "%-34s %8s %8s %8s %6s" macro "A_CLK ns" "reads ns" "skew ns" flops]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set macro_clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
        set arrivals {}
        foreach iterm [$inst getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] ne "D"} continue
                set clock_pin [get_pins [[$load getInst] getName]/CLK]
                lappend arrivals [get_property $clock_pin arrival_max_rise]
            }
        }
        if {![llength $arrivals]} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%-34s %8.3f %8.3f %8.3f %6d" $name $macro_clock $mean \
            [expr {$mean - $macro_clock}] [llength $arrivals]]
    }
    close $out
}

# Wire segments of a net, vias and patches aside, each as {layer width needed at_pin x0 y0 x1 y1}
# in database units. needed is twice the layer's minimum width, and at_pin tells a segment that
# lies within one row height (3.78 um) of a connected cell's outline, where the router may taper
# a wire to leave or enter a pin among crowded neighbours.
proc wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set reach [ord::microns_to_dbu 3.78]
    set zones {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend zones [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    set segments {}
    odb::dbWireShapeItr_begin $walker $wire
    while {[odb::dbWireShapeItr_next $walker $shape]} {
        if {[$shape isVia] || [odb::dbWireShapeItr_isPatch $walker]} continue
        set layer [$shape getTechLayer]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set at_pin 0
        foreach zone $zones {
            lassign $zone x0 y0 x1 y1
            if {[$shape xMin] >= $x0 && [$shape xMax] <= $x1 && [$shape yMin] >= $y0 && [$shape yMax] <= $y1} {
                set at_pin 1
                break
            }
        }
        lappend segments [list [$layer getName] [expr {min([$shape getDX], [$shape getDY])}] \
            [expr {2 * [$layer getWidth]}] $at_pin {*}$box]
    }
    return $segments
}

# Narrowed segments of the trunk nets away from their pins, each as {net x0 y0 x1 y1}
proc narrow_trunk_segments {{ports {clk tdm_bclk spi_sclk}}} {
    set narrow {}
    foreach net [clock_trunk_nets $ports] {
        foreach segment [wire_segments $net] {
            lassign $segment layer width needed at_pin x0 y0 x1 y1
            if {$width < $needed && !$at_pin} { lappend narrow [list $net $x0 $y0 $x1 $y1] }
        }
    }
    return $narrow
}

# Signal nets with wire within a distance of a box, in database units
proc nets_near {box distance} {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $distance}]; set y0 [expr {$y0 - $distance}]
    set x1 [expr {$x1 + $distance}]; set y1 [expr {$y1 + $distance}]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set bounds [[$net getWire] getBBox]
        if {$bounds eq "NULL" || [$bounds xMin] > $x1 || [$bounds xMax] < $x0 || [$bounds yMin] > $y1 || [$bounds yMax] < $y0} continue
        foreach segment [wire_segments $net] {
            lassign $segment layer width needed at_pin sx0 sy0 sx1 sy1
            if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

# Where the router cannot keep a trunk's rule clear of supply wires or crowded pins, it narrows
# the wire to the default width for a short stretch. Those nets lose their wires and are routed
# again, and from the second round on so are the nets whose wires pass within 2 um, since a
# trunk rerouted alone took the same way again. Returns the narrowed segments that are left.
proc reroute_narrow_trunks {rounds args} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set narrow [narrow_trunk_segments]
        puts "Trunk segments narrowed away from their pins: [llength $narrow]"
        if {![llength $narrow]} { return {} }
        set nets {}
        foreach segment $narrow {
            lappend nets [lindex $segment 0]
            if {$round > 1} {
                lappend nets {*}[nets_near [lrange $segment 1 4] [ord::microns_to_dbu 2.0]]
            }
        }
        set nets [lsort -unique $nets]
        puts "Round $round: routing [llength $nets] nets again"
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route {*}$args
    }
    set narrow [narrow_trunk_segments]
    puts "Trunk segments narrowed away from their pins: [llength $narrow]"
    return $narrow
}
