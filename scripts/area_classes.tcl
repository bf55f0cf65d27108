# Standard cells of a routed DEF, each with the cause that put it there: DEF, CELLS, MASTERS

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
if {![file readable $::env(DEF)]} { error "no DEF $::env(DEF)" }
read_def $::env(DEF)
source flow/clock_network.tcl

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} { error "$::env(DEF) holds no cells" }

proc area_um2 {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Classes by name

# Each step's names as the stage databases show them. Repair names a tie cell after the pin that
# it feeds, so ties go by their master. Cells added inside the register file carry its path
# before a slash.
proc name_class {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set tail [lindex [split $name /] end]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        if {[string match sg13g2_decap_* $master]} { return decap }
        if {[string match sg13g2_fill_* $master]} { return fill }
        return "unknown spacer"
    }
    if {[string match spare_* $name]} { return spare }
    if {$master eq "sg13g2_antennanp"} { return antenna }
    if {$master in {sg13g2_tiehi sg13g2_tielo}} { return tie }
    if {[regexp {^hold[0-9]+$} $tail]} { return hold }
    if {[regexp {^rebuffer[0-9]+$} $tail]} { return "setup buffer" }
    if {[regexp {^remap[0-9]+$} $tail]} { return "setup remap" }
    if {[regexp {^(fanout|load_slew|max_cap)[0-9]+$} $tail]} { return electrical }
    if {[regexp {^clkdelay_[0-9]+$} $tail]} { return "leaf balancing" }
    if {[regexp {^(scan_en|rst_n)_root_delay_[0-9]+$} $tail]} { return "root delay" }
    if {[string match clkbuf_* $tail] || [string match *_inverter $tail]} { return tree }
    return synthesized
}

set class_of [dict create]
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    dict set class_of [$inst getName] [name_class $inst]
}

# Trees and hold groups

# A clock walk passes every cell but the sinks, as clock_nets does, so the cells behind clock
# gates and test clock muxes are its own. The functional clocks go first, since clk reaches the
# trees behind the test clock muxes in test mode alone. Reset and port walks pass buffers,
# inverters and delay cells only. A cell keeps the first tree or hold group that reaches it.
set tree_of [dict create]
set group_of [dict create]

proc walk {root label group all_cells} {
    global class_of tree_of group_of
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$all_cells} {
                if {[clock_sink $iterm]} continue
            } elseif {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $class_of $name]} {
                set class [dict get $class_of $name]
                if {$class eq "tree" && ![dict exists $tree_of $name]} { dict set tree_of $name $label }
                if {$class eq "hold" && ![dict exists $group_of $name]} { dict set group_of $name $group }
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
}

foreach port {tdm_bclk spi_sclk clk} {
    walk [port_core_net $port] $port clock 1
}

set resets 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*)[./]u_bypass$} $name -> path]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "$name drives no reset net" }
    walk [$output getNet] "reset $path" reset 0
    incr resets
}
if {$resets == 0} { error "no reset synchronizer bypass found" }

foreach port {scan_en test_mode rst_n} {
    walk [port_core_net $port] $port $port 0
}

# Cells and masters

set cells [open $::env(CELLS) w]
puts $cells "instance\tmaster\tarea_um2\tclass"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $class_of $name]} continue
    set class [dict get $class_of $name]
    if {$class eq "tree"} {
        set class [expr {[dict exists $tree_of $name] ? "tree [dict get $tree_of $name]" : "unknown tree cell"}]
    } elseif {$class eq "hold"} {
        set class "hold [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "data"}]"
    }
    set master [$inst getMaster]
    puts $cells [format "%s\t%s\t%.6f\t%s" $name [$master getName] [area_um2 $master] $class]
}
close $cells

set masters [open $::env(MASTERS) w]
puts $masters "master\ttype\tarea_um2"
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        puts $masters [format "%s\t%s\t%.6f" [$master getName] [$master getType] [area_um2 $master]]
    }
}
close $masters
puts "area classes: [dict size $class_of] cells, $resets reset trees"
