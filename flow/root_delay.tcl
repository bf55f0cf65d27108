# Root delay of the scan_en and rst_n trees

# In shift, scan_en and rst_n are timed from the tester's pins with a minimum input delay of 0,
# against flops whose clock arrives about a nanosecond after the pad. Their trees of strong cells
# arrive too early, and hold repair had padded 1,900 leaves with delay cells in release 1.4. A
# chain of delay cells between the pad and the tree's root gives every leaf the same delay at one
# place. The clock tree stage starts it as one cell, builds the tree behind it and then grows it
# to its need. The ECO may only size its cells up.
set root_delay_ports {scan_en rst_n}
set root_delay_sizes {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc insert_root_delay {port} {
    global root_delay_sizes
    set block [ord::get_db_block]
    set net [port_core_net $port]
    set output [odb::dbNet_create $block ${port}_root]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $root_delay_sizes 0]] ${port}_root_delay_0]
    set location {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$location eq ""} { set location [[$iterm getInst] getLocation] }
        $iterm disconnect
        $iterm connect $output
    }
    if {$location eq ""} { error "[$net getName] has no load for a root delay" }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    return $output
}

# Worst slack in shift of the paths that start at a port
proc port_slack {port delay} {
    set worst {}
    foreach scene {shift_slow shift_fast} {
        foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $scene] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    if {$worst eq ""} { error "no timed path from $port in shift" }
    return $worst
}

# The chain's cells, from the pad on
proc root_delay_cells {port} {
    global root_delay_sizes
    set net [port_core_net $port]
    set cells {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $root_delay_sizes} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} break
        lappend cells $next
        set net [[$next findITerm X] getNet]
    }
    return $cells
}

proc swap_root_delay {cell master} {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setDoNotTouch 1
}

# Grows the chain until hold in shift meets aim: the smallest cell nearest the pad is sized up,
# and with all at the largest size a new cell goes in at the pad (only if may_add).
proc grow_root_delay {port aim may_add} {
    global root_delay_sizes
    set block [ord::get_db_block]
    set pad_net [port_core_net $port]
    set cells [root_delay_cells $port]
    if {![llength $cells]} { error "$port has no root delay" }
    set setup_before [port_slack $port max]
    set hold_before [port_slack $port min]
    set rounds 0
    while {[set hold [port_slack $port min]] < $aim} {
        set grown 0
        foreach cell $cells {
            set size [lsearch -exact $root_delay_sizes [[$cell getMaster] getName]]
            if {$size < 0} { error "$port: [$cell getName] is no delay cell" }
            if {$size < [llength $root_delay_sizes] - 1} {
                swap_root_delay $cell [lindex $root_delay_sizes [expr {$size + 1}]]
                set grown 1
                break
            }
        }
        if {!$grown} {
            if {!$may_add} {
                puts "Root delay: $port stays at hold [format %.3f $hold] ns, every cell at the largest size"
                break
            }
            set first [lindex $cells 0]
            set name ${port}_root_delay_[llength $cells]
            set net [odb::dbNet_create $block ${name}_net]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $root_delay_sizes 0]] $name]
            $pad_net setDoNotTouch 0
            $first setDoNotTouch 0
            [$first findITerm A] disconnect
            [$first findITerm A] connect $net
            $first setDoNotTouch 1
            [$cell findITerm A] connect $pad_net
            [$cell findITerm X] connect $net
            $cell setLocation {*}[$first getLocation]
            $cell setPlacementStatus PLACED
            $cell setDoNotTouch 1
            $net setDoNotTouch 1
            $pad_net setDoNotTouch 1
            set cells [linsert $cells 0 $cell]
            estimate_parasitics -placement
        }
        if {[incr rounds] > 60} { error "$port: the root delay does not reach hold $aim ns" }
    }
    puts [format "Root delay: %s %s, shift hold %.3f ns (%.3f before), setup from the pad %.3f ns (%.3f before)" \
        $port [lmap cell $cells {[$cell getMaster] getName}] $hold $hold_before [port_slack $port max] $setup_before]
}
