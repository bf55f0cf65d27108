# Tree drivers enlarged against crosstalk, from the list that scripts/tree_drivers.py wrote for this database

set tree_drivers_file [expr {[info exists ::env(TREE_DRIVERS)] ? $::env(TREE_DRIVERS) : "$build/tree_drivers.txt"}]
if {![file exists $tree_drivers_file]} { error "tree drivers: no list $tree_drivers_file" }
set stream [open $tree_drivers_file]
set tree_driver_lines [split [read $stream] "\n"]
close $stream

# The core-side nets of the ports whose trees are held
set held_port_nets {}
foreach port {test_mode scan_en rst_n} {
    lappend held_port_nets [[port_core_net $port] getName]
}

# A net belongs to a static tree when buffers, inverters and delay cells alone lead from it back to
# one of these ports, or on to an asynchronous set or reset pin, which the kit names RESET_B and SET_B.
proc static_tree_net {net} {
    global held_port_nets
    set current $net
    while {1} {
        if {[$current getName] in $held_port_nets} { return 1 }
        set driver NULL
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} break
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        if {$input eq "NULL" || $input eq $current} break
        set current $input
    }

    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { return 1 }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return 0
}

# Every line is checked before any cell changes
set tree_driver_changes {}
foreach line $tree_driver_lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} { error "tree drivers: unparsed line: $line" }
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "tree drivers: no instance $name" }
    set current [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $current -> family size]} {
        error "tree drivers: $name is $current, no buffer or inverter"
    }
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> new_family new_size] || $new_family ne $family} {
        error "tree drivers: $master is not of the family of $name ($current)"
    }
    if {$new_size <= $size || $new_size > 16 || [[ord::get_db] findMaster $master] eq "NULL"} {
        error "tree drivers: $master is no larger size of $current up to 16 for $name"
    }
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq "NULL" || ![static_tree_net $output]} { error "tree drivers: $name drives no net of a static tree" }
    if {[dict exists $tree_driver_changes $name]} { error "tree drivers: $name is listed twice" }
    dict set tree_driver_changes $name $master
}

# The trees' cells are dont_touch, which replace_cell refuses, so the mark is lifted for the swap alone
set tree_drivers_resized 0
dict for {name master} $tree_driver_changes {
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [sta::db_to_sta_inst $inst] $master
    $inst setDoNotTouch $kept
    incr tree_drivers_resized
}
puts "Tree drivers: $tree_drivers_resized of the static trees' drivers enlarged from $tree_drivers_file"
