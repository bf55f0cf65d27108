# The netlist with supply pins against the one without, cell for cell and pin for pin:
# tclsh scripts/check_netlists.tcl PLAIN POWERED

lassign $argv plain_file powered_file
set supplies {IOVDD IOVSS VDD VSS}

# Ports, declarations and cells of a netlist as the layout tool writes it: one module, each
# statement ending in a semicolon. A cell keeps its master and its connections as text, less those
# to the supply nets, which are counted. Connections are separated by ", ." even where a
# concatenation in braces holds commas.
proc read_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set netlist [dict create ports {} declarations {} assigns {} cells {} supply_pins 0 unpowered 0]
    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim [string map {"\n" " "} $statement]]
        regsub -all {  +} $statement " " statement
        if {$statement eq "" || $statement eq "endmodule"} continue
        if {[regexp {^module (\S+) \((.*)\)$} $statement -> name ports]} {
            incr modules
            dict set netlist ports [lmap port [split $ports ,] { string trim $port }]
        } elseif {[regexp {^(input|output|inout)( \[\d+:\d+\])? (\S+)$} $statement -> direction range name]} {
            dict set netlist declarations $name "$direction$range"
        } elseif {[string match "wire *" $statement]} {
            continue
        } elseif {[string match "assign *" $statement]} {
            dict lappend netlist assigns $statement
        } elseif {[read_cell $statement master name connections]} {
            set signals {}
            set supplied 0
            if {$connections ne ""} {
                foreach connection [split [string map {", ." "\x01."} $connections] \x01] {
                    if {[regexp {\(([^()]*)\)$} $connection -> net] && $net in $::supplies} {
                        incr supplied
                    } else {
                        lappend signals $connection
                    }
                }
            }
            dict incr netlist supply_pins $supplied
            if {!$supplied} { dict incr netlist unpowered }
            dict set netlist cells [string trim $name] [list $master [join $signals ", "]]
        } else {
            error "$path: statement not understood: [string range $statement 0 120]"
        }
    }
    if {$modules != 1} { error "$path holds $modules modules" }
    return $netlist
}

# MASTER NAME (CONNECTIONS), where an escaped name ends in a space. Split by hand, as a regular
# expression takes seconds over the whole netlist.
proc read_cell {statement master_name name_name connections_name} {
    upvar $master_name master $name_name name $connections_name connections
    set end [string first " " $statement]
    if {$end < 1} { return 0 }
    set master [string range $statement 0 [expr {$end - 1}]]
    set rest [string range $statement [expr {$end + 1}] end]
    if {[string index $rest 0] eq "\\"} {
        set end [string first " " $rest]
    } else {
        set end [string first "(" $rest]
    }
    if {$end < 1} { return 0 }
    set name [string trim [string range $rest 0 [expr {$end - 1}]]]
    set rest [string trim [string range $rest $end end]]
    if {[string index $rest 0] ne "(" || [string index $rest end] ne ")"} { return 0 }
    set connections [string range $rest 1 end-1]
    return 1
}

set plain [read_netlist $plain_file]
set powered [read_netlist $powered_file]
set failures 0
proc fail {text} { incr ::failures; if {$::failures <= 20} { puts "FAIL $text" } }

# Ports

foreach port [dict get $plain ports] {
    if {$port ni [dict get $powered ports]} { fail "port $port is missing with supply pins" }
    if {$port in $supplies} { fail "port $port is a supply without supply pins" }
}
set extra {}
foreach port [dict get $powered ports] {
    if {$port ni [dict get $plain ports]} { lappend extra $port }
}
if {[lsort $extra] ne $supplies} { fail "the netlist with supply pins adds the ports [lsort $extra], not $supplies" }
dict for {port declaration} [dict get $plain declarations] {
    if {![dict exists $powered declarations $port] || [dict get $powered declarations $port] ne $declaration} {
        fail "port $port is declared differently"
    }
}
if {[dict get $plain assigns] ne [dict get $powered assigns]} { fail "the assignments differ" }

# Cells: the same names, masters and signal connections, and supply pins on every cell

if {[dict get $plain supply_pins]} { fail "[dict get $plain supply_pins] connections to supply nets without supply pins" }
dict for {name cell} [dict get $plain cells] {
    if {![dict exists $powered cells $name]} { fail "cell $name is missing with supply pins"; continue }
    lassign $cell master connections
    lassign [dict get $powered cells $name] powered_master powered_connections
    if {$master ne $powered_master} { fail "cell $name is $master without supply pins and $powered_master with them" }
    if {$connections ne $powered_connections} { fail "cell $name is connected differently: ($connections) against ($powered_connections)" }
}
dict for {name cell} [dict get $powered cells] {
    if {![dict exists $plain cells $name]} { fail "cell $name is only in the netlist with supply pins" }
}
if {[dict get $powered unpowered]} { fail "cells without a supply pin: [dict get $powered unpowered]" }

set summary "[dict size [dict get $plain cells]] cells, [dict get $powered supply_pins] supply connections to [join $supplies {, }]"
if {$failures} {
    puts "netlists: FAIL, $failures fault[expr {$failures > 1 ? "s" : ""}]; $summary"
    exit 1
}
puts "netlists: PASS, $summary; names, masters and signal connections match"
