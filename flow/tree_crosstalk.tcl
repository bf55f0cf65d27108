# The router's own crosstalk check on a routed database with its extracted parasitics: by default
# the final database, which the ECO's first round starts from, for scripts/tree_drivers.py, and with
# CROSSTALK_FROM and CROSSTALK_ONCE the ECO's result, judged once and left as it is

source flow/corners.tcl
source flow/clock_network.tcl
set source [expr {[info exists ::env(CROSSTALK_FROM)] ? $::env(CROSSTALK_FROM) : "$build/final"}]
set once [expr {[info exists ::env(CROSSTALK_ONCE)] && $::env(CROSSTALK_ONCE)}]
read_db $source/algieba.odb
set block [ord::get_db_block]
source flow/modes.tcl
source flow/regions.tcl
foreach {scene corner} {slow slow shift_slow slow fast fast shift_fast fast} {
    read_spef -corner $scene $source/$corner.spef
}

# The hook gives router_crosstalk_check, which returns the count of nets that the router's check
# finds before its repair, the count that it flags after the repair, and the one net that it names
# with its share of the supply. Only a session's first check judges the nets: a second one in the
# same session flagged none of the 39 nets that the first had flagged. So each session applies the
# sizings found so far, asks once, and sizes up the named net's driver by one step and every driver
# above it in the tree to 8 at least, and make runs it again until none is flagged or nothing on
# that path can grow. Sizing the named driver alone had left 32 of 39 nets flagged after 16 steps,
# since a glitch is judged where it arrives; along the path, 66 sizings left 5. Without the hook the
# file says that the check was not run.
source_hook tree_crosstalk

set result_file [expr {[info exists ::env(TREE_CROSSTALK)] ? $::env(TREE_CROSSTALK) : "$build/tree_crosstalk.txt"}]
set lines {}
if {[file exists $result_file]} {
    set stream [open $result_file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
}
if {![llength [info procs router_crosstalk_check]]} {
    set lines {"not run"}
} else {
    foreach line $lines {
        if {[lindex $line 0] ne "resize"} continue
        set driver [$block findInst [lindex $line 1]]
        if {$driver eq "NULL"} { error "tree crosstalk: no instance [lindex $line 1]" }
        $driver setDoNotTouch 0
        replace_cell [$driver getName] [lindex $line 2]
        $driver setDoNotTouch 1
    }
    lassign [router_crosstalk_check] found flagged worst
    set name [string map {\\ {}} [lindex $worst 0]]
    if {![llength $lines]} {
        lappend lines "found $found" "flagged $flagged"
        if {$flagged > 0} { lappend lines "worst $name [lindex $worst 1]" }
    }
    set master {}
    if {$flagged > 0 && !$once} {
        set clock_net_ids [dict create]
        foreach net [clock_nets] { dict set clock_net_ids [$net getId] 1 }
        set net [$block findNet $name]
        set depth 0
        while {$net ne "NULL" && ![dict exists $clock_net_ids [$net getId]] && $depth < 60} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> family size]} break
            set wanted [expr {$depth == 0 ? min(16, 2 * $size) : max(8, $size)}]
            if {$wanted > $size} {
                set master sg13g2_${family}_$wanted
                lappend lines "resize [$driver getName] $master $name [lindex $worst 1]"
            }
            set net [[$driver findITerm A] getNet]
            incr depth
        }
    }
    if {$master eq ""} {
        lappend lines "left $flagged[expr {$flagged > 0 ? " $name [lindex $worst 1]" : ""}]"
    }
}
set stream [open $result_file w]
puts $stream [join $lines "\n"]
close $stream
puts "Tree crosstalk: [lindex $lines end]"
