# Clock leaf changes chosen by flow/clock_leaves.tcl on this database, each checked against it

if {![info exists leaf_changes_file]} { set leaf_changes_file $build/clock_leaves.txt }
set leaves [open $leaf_changes_file]
set leaf_changes [split [string trim [read $leaves]] "\n"]
close $leaves

set clock_tree_nets [dict create]
foreach net [clock_nets clk] {
    dict set clock_tree_nets [$net getName] 1
}

set resized 0
set delayed 0
foreach change $leaf_changes {
    if {$change eq ""} continue
    set kind [lindex $change 0]
    if {$kind eq "resize" && [llength $change] == 4} {
        lassign $change kind name from to
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} { error "clock leaf $name is no $from" }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![dict exists $clock_tree_nets [[$output getNet] getName]]} {
            error "clock leaf $name drives no net of clk"
        }
        if {[[ord::get_db] findMaster $to] eq "NULL"} { error "no cell $to for clock leaf $name" }
        replace_cell [sta::db_to_sta_inst $inst] $to
        incr resized
    } elseif {$kind eq "delay" && [llength $change] == 4} {
        lassign $change kind pin cell name
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$cut + 1}] end]]}]
        if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { error "no input pin $pin for a clock delay" }
        if {![dict exists $clock_tree_nets [[$iterm getNet] getName]]} { error "clock delay pin $pin is on no net of clk" }
        if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} { error "clock delay name $name is taken" }
        if {[[ord::get_db] findMaster $cell] eq "NULL"} { error "no cell $cell for clock delay $name" }

        # The cell goes at the pin, and the legalization of the ECO moves it to a site. Names are
        # set afterwards, since insert_buffer adds a number to those it is given, and the net
        # takes _net after the cell's name, since Verilog gives both one name space.
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "clock delay pin $pin has no shape" }
        set added [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
        [sta::sta_to_db_inst $added] rename $name
        [$iterm getNet] rename ${name}_net
        dict set clock_tree_nets ${name}_net 1
        incr delayed
    } else {
        error "unparsed clock leaf change: $change"
    }
}
puts "Clock leaves: $resized leaf buffers made smaller, $delayed delay cells put in"
