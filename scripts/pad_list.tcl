# Pad list for the package and board owners, read from a routed DEF
# Run from the project's root with PAD_LIST_DEF (the layout) and PAD_LIST (the .rst to write).

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
set def_file $::env(PAD_LIST_DEF)
read_def $def_file

set block [ord::get_db_block]
proc microns {value} { return [ord::dbu_to_microns $value] }

# 12,345.67 as the documents write it
proc grouped {value {decimals 0}} {
    set text [format "%.${decimals}f" $value]
    regexp {^(-?)(\d+)(.*)$} $text -> sign whole rest
    while {[regsub {(\d)(\d{3})(,|$)} $whole {\1,\2\3} whole]} {}
    return "$sign$whole$rest"
}

# Die

set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Pad cells and bond pads

set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob [$master getType] {
        PAD_INPUT - PAD_OUTPUT - PAD_INOUT - PAD_POWER { lappend pads $inst }
        COVER* { if {[$master findMTerm pad] ne "NULL"} { lappend bond_pads $inst } }
    }
}
if {[llength $pads] != 56} {
    error "found [llength $pads] pad cells in $def_file, expected 56"
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# A supply pad bonds to the ring's own supply of its kind, a signal pad to its pad pin's net.
set rows {}
set used_bond_pads {}
foreach pad $pads {
    set master [$pad getMaster]
    set cell [$master getName]
    set box [$pad getBBox]
    set centre_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

    if {[$master getType] eq "PAD_POWER"} {
        if {![regexp {IOPad(IO)?(Vdd|Vss)$} $cell -> io rail]} { error "[$pad getName]: unknown supply pad $cell" }
        set bond_net [net_of $pad [string tolower "$io$rail"]]
        if {$bond_net eq "NULL"} { error "[$pad getName]: its supply pin is on no net" }
        set name [$bond_net getName]
        set direction supply
        set domain [expr {$io eq "" ? "core $name" : "I/O $name"}]
    } else {
        set bond_net [net_of $pad pad]
        if {$bond_net eq "NULL"} { error "[$pad getName]: pad pin is on no net" }
        set ports [$bond_net getBTerms]
        if {[llength $ports] != 1} { error "[$pad getName]: net [$bond_net getName] has [llength $ports] ports" }
        set port [lindex $ports 0]
        set name [$port getName]

        # Direction from the cell's class, which must agree with the port
        set direction [dict get {PAD_INPUT in PAD_OUTPUT out PAD_INOUT inout} [$master getType]]
        set port_direction [dict get {INPUT in OUTPUT out INOUT inout} [$port getIoType]]
        if {$direction ne $port_direction} {
            error "$name: port is $port_direction but its pad $cell is $direction"
        }
        if {$direction eq "out" && [$master findMTerm c2p_en] ne "NULL"} { set direction "out, tri-state" }

        set supplies {}
        foreach pin {iovdd iovss vdd vss} {
            set net [net_of $pad $pin]
            if {$net eq "NULL"} { error "$name: pad pin $pin is on no net" }
            lappend supplies [$net getName]
        }
        set domain [format "%s/%s, core side %s/%s" {*}$supplies]
    }

    # The bond pad abuts the pad cell's outer edge and carries the same net.
    set found {}
    foreach bond $bond_pads {
        set bond_box [$bond getBBox]
        if {[$bond_box xMin] > [$box xMax] || [$bond_box xMax] < [$box xMin]
            || [$bond_box yMin] > [$box yMax] || [$bond_box yMax] < [$box yMin]} continue
        if {[net_of $bond pad] ne $bond_net} continue
        lappend found $bond
    }
    if {[llength $found] != 1} {
        error "$name ([$pad getName]): [llength $found] bond pads on its net touch the pad cell, expected 1"
    }
    set bond [lindex $found 0]
    if {[lsearch -exact $used_bond_pads $bond] >= 0} { error "$name: bond pad [$bond getName] serves two pads" }
    lappend used_bond_pads $bond
    set bond_box [$bond getBBox]
    set bond_x [microns [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]]
    set bond_y [microns [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]]

    # Counter-clockwise from the top of the west edge, on the edge nearest the pad
    set edges [list [list [expr {$centre_x - $die_x0}] west] [list [expr {$centre_y - $die_y0}] south] \
        [list [expr {$die_x1 - $centre_x}] east] [list [expr {$die_y1 - $centre_y}] north]]
    set side [lindex [lsort -real -index 0 $edges] 0 1]
    switch $side {
        west  { set position [expr {$die_y1 - $centre_y}] }
        south { set position [expr {$die_height + $centre_x - $die_x0}] }
        east  { set position [expr {$die_height + $die_width + $centre_y - $die_y0}] }
        north { set position [expr {2 * $die_height + $die_width + $die_x1 - $centre_x}] }
    }
    lappend rows [list $position $side $name $cell $direction $domain $bond_x $bond_y [$bond getMaster]]
}
set rows [lsort -real -index 0 $rows]
foreach bond $bond_pads {
    if {[lsearch -exact $used_bond_pads $bond] < 0} { error "bond pad [$bond getName] serves no pad" }
}

# Function in test mode, from the specification

set test_functions {
    clk        "scan clock at 25 MHz, clocks every domain"
    rst_n      "the only reset"
    test_mode  "high for scan"
    scan_en    "high to shift, low to capture"
    spi_sclk   "memory BIST over SPI, test_mode low"
    spi_cs_n   "memory BIST over SPI, test_mode low"
    spi_mosi   "memory BIST over SPI, test_mode low"
    spi_miso   "memory BIST over SPI, test_mode low"
    spi_irq    "BIST_DONE interrupt, test_mode low"
    tdm_bclk   "unused, its domain runs on clk"
    tdm_fsync  "none"
    core_run   "none"
}
set table {}
set number 0
foreach row $rows {
    lassign $row position side name cell direction domain bond_x bond_y
    incr number
    if {$direction eq "supply"} {
        set test ""
    } elseif {[regexp {^gpio\[(\d+)\]$} $name -> bit]} {
        set test [expr {$bit < 6 ? "scan in, chain $bit" : "scan out, chain [expr {$bit - 6}]"}]
    } elseif {[regexp {^tdm_d(in|out)\[\d+\]$} $name]} {
        set test "none"
    } elseif {[dict exists $test_functions $name]} {
        set test [dict get $test_functions $name]
    } else {
        error "$name: no function in test mode is listed for this port"
    }
    lappend table [list $number $side $name $cell $direction $domain $test \
        [grouped $bond_x 2] [grouped $bond_y 2]]
}

# Counts by kind

set kinds [dict create signal 0 io_supply 0 core_VDD 0 core_VSS 0]
foreach row $rows {
    lassign $row position side name cell direction domain
    switch -glob $domain {
        "I/O *" { dict incr kinds io_supply }
        "core *" { dict incr kinds core_$name }
        default { dict incr kinds signal }
    }
}
set expected [dict create signal 32 io_supply 12 core_VDD 6 core_VSS 6]
if {$kinds ne $expected} { error "pad kinds are $kinds, expected $expected" }

# Bond pad size and least pitch between neighbours on one side

set bond_master [lindex [lindex $rows 0] 8]
foreach row $rows {
    if {[lindex $row 8] ne $bond_master} { error "bond pads of more than one master: [$bond_master getName], [[lindex $row 8] getName]" }
}
set least_pitch ""
for {set index 1} {$index < [llength $table]} {incr index} {
    set here [lindex $rows $index]
    set before [lindex $rows [expr {$index - 1}]]
    if {[lindex $here 1] ne [lindex $before 1]} continue
    set pitch [expr {hypot([lindex $here 6] - [lindex $before 6], [lindex $here 7] - [lindex $before 7])}]
    if {$least_pitch eq "" || $pitch < $least_pitch} {
        set least_pitch $pitch
        set least_between [list $index [expr {$index + 1}] [lindex $here 1]]
    }
}

# The table

set header {No. Side Name "I/O cell" Direction "Supply domain" "Test function" "Bond pad x um" "Bond pad y um"}
set widths [lmap column $header { string length $column }]
foreach line $table {
    set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
proc table_line {widths cells} {
    return [string trimright [join [lmap width $widths cell $cells { format "%-${width}s" $cell }] "  "]]
}
set rule [table_line $widths [lmap width $widths { string repeat = $width }]]

set source $def_file
if {[string first "$::env(BUILD_DIR)/" $source] == 0} {
    set source [string range $source [string length "$::env(BUILD_DIR)/"] end]
}
set bond_name [$bond_master getName]
set text [list \
    ".. Generated by make pad-list (scripts/pad_list.tcl) from the layout. Do not edit." \
    "" \
    "Pad list" \
    "========" \
    "" \
    "The pads are read from the routed layout ($source of the build folder) and counted" \
    "counter-clockwise from the top of the west edge. Bond pad centres are in die coordinates, from the" \
    "die's lower left corner." \
    "" \
    "=====================  ==================================================" \
    "Item                   Value" \
    "=====================  ==================================================" \
    [format "%-21s  %s x %s um" Die [grouped $die_width 2] [grouped $die_height 2]] \
    [format "%-21s  %d %s, %s x %s um" "Bond pads" [llength $rows] $bond_name \
        [grouped [microns [$bond_master getWidth]] 1] [grouped [microns [$bond_master getHeight]] 1]] \
    [format "%-21s  %s um, pads %d and %d (%s side)" "Least bond pad pitch" [grouped $least_pitch 2] {*}$least_between] \
    [format "%-21s  %d signal, %d I/O supply, %d VDD, %d VSS" Pads [dict get $kinds signal] \
        [dict get $kinds io_supply] [dict get $kinds core_VDD] [dict get $kinds core_VSS]] \
    "=====================  ==================================================" \
    "" \
    $rule \
    [table_line $widths $header] \
    $rule]
foreach line $table { lappend text [table_line $widths $line] }
lappend text $rule

set channel [open $::env(PAD_LIST) w]
puts $channel [join $text "\n"]
close $channel
puts [format "pad_list: %d pads, least bond pad pitch %.2f um, written to %s" [llength $rows] $least_pitch $::env(PAD_LIST)]
