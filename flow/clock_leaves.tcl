# Clock leaf balancing on the final database, before the ECO

source flow/corners.tcl
source flow/clock_network.tcl
read_db $build/final/algieba.odb
source flow/modes.tcl

# The trials of the moves below come from the router's hook
source_hook trial
if {![llength [info procs trial_begin]]} { error "clock leaves: no trial_begin and trial_undo (tools/hooks/trial.tcl)" }
set block [ord::get_db_block]

# clk's spread is judged in four scenes, func and shift at the slow and the fast corner, each with
# the views and parasitics of its own corner (memory BIST takes func's constraints). A session with
# both corners mixes them in the latency of a generated clock, but clk has none, and the spreads
# here equal those of the clock tree report's one-corner sessions.
set scene_corners {slow slow fast fast shift_slow slow shift_fast fast}
dict for {scene corner} $scene_corners {
    read_spef -corner $scene $build/final/$corner.spef
}

# Insertion is the tree's own delay, as the clock tree report takes it
foreach mode {func shift} {
    set_mode $mode
    unset_timing_derate
}

# The ECO's repairs and rerouting moved the fast spread by 1 ps in release 1.3, so the bounds keep
# 10 ps under clk's fast target (0.15 ns) and 25 ps under the slow one (0.35 ns), where delays are
# about 2.3 times as long. LEAF_CLOCK=spi_sclk balances spi_sclk instead, in func alone, where it
# is a clock of its own, 10 ps under its target of 0.057 ns. That session runs first, and clk's
# session applies its list (LEAF_EARLIER) before it starts, so that clk's shift scenes, where clk
# reaches the same registers through the SPI clock mux, see its moves.
set clock [expr {[info exists ::env(LEAF_CLOCK)] ? $::env(LEAF_CLOCK) : "clk"}]
switch -- $clock {
    clk {
        set bounds {slow 0.325 fast 0.140}
        set fewest_sinks 3000
        set leaf_list $build/clock_leaves.txt
    }
    spi_sclk {
        set bounds {slow 0.047 fast 0.047}
        set fewest_sinks 250
        set leaf_list $build/clock_leaves_spi_sclk.txt
        set scene_corners {slow slow fast fast}
    }
    default { error "clock leaves: no bounds for $clock" }
}
set rounds 48

# The earlier session's moves, applied before the sinks and the network are read
set earlier_changes {}
if {[info exists ::env(LEAF_EARLIER)]} {
    set leaf_changes_file $::env(LEAF_EARLIER)
    source flow/clock_leaves_apply.tcl
    foreach change $leaf_changes {
        if {$change ne ""} { lappend earlier_changes $change }
    }
}
set delay_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}

# Sinks of clk

# Register and SRAM clock pins below clk's pad, through the test clock muxes too, which are the
# sinks that the clock tree report counts in shift. Those that func also clocks are told apart
# by their arrivals. Only rising arrivals are read, so an inverter in the tree stops the session.
set network [dict create]
set sinks {}
foreach net [clock_nets [list $clock]] {
    dict set network [$net getName] 1
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_inv} [$master getName]]} {
            error "clock leaves: $clock's tree holds the inverter [[$iterm getInst] getName]"
        }
        if {![$iterm isInputSignal] || ![clock_sink $iterm]} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock] || ([$master isBlock] && [get_property $pin is_clock])} {
            lappend sinks $pin
        }
    }
}
if {[llength $sinks] < $fewest_sinks} { error "clock leaves: only [llength $sinks] sinks of $clock found" }

# Arrival of clk's rising edge at each sink, by scene. A path's tag names its scene and clock, as in
# "0 shift_fast ^max clk ^ (clock prop)".
proc arrivals_of {pin} {
    global clock
    set found [dict create]
    set paths [[$pin vertices] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \^max (\S+) \^} [$path tag] -> scene source] || $source ne $clock} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $scene] || [dict get $found $scene] < $arrival} { dict set found $scene $arrival }
    }
    $paths finish
    return $found
}

proc arrivals {} {
    global sinks
    set found [dict create]
    foreach pin $sinks {
        dict for {scene arrival} [arrivals_of $pin] { dict set found $scene $pin $arrival }
    }
    return $found
}

# Per scene: sinks, earliest and latest insertion, the earliest sink and the spread over its bound
proc spreads {} {
    global scene_corners bounds
    set found [arrivals]
    set figures [dict create]
    dict for {scene corner} $scene_corners {
        if {![dict exists $found $scene]} { error "clock leaves: no sink has an arrival in $scene" }
        set min 1e9
        set max -1e9
        dict for {pin arrival} [dict get $found $scene] {
            if {$arrival < $min} { set min $arrival; set first $pin }
            if {$arrival > $max} { set max $arrival; set last $pin }
        }
        dict set figures $scene [list [dict size [dict get $found $scene]] $min $max $first \
            [expr {$max - $min - [dict get $bounds $corner]}] $last]
    }
    return $figures
}

proc worst_scene {figures} {
    set worst ""
    dict for {scene figure} $figures {
        if {$worst eq "" || [lindex $figure 4] > [lindex [dict get $figures $worst] 4]} { set worst $scene }
    }
    return $worst
}

proc report_spreads {figures} {
    global scene_corners bounds
    dict for {scene figure} $figures {
        lassign $figure count min max
        set corner [dict get $scene_corners $scene]
        puts [format "Clock leaves: %-5s %-4s %4d sinks, insertion %.3f to %.3f ns, spread %.3f ns (bound %.3f)" \
            [expr {[string match shift_* $scene] ? "shift" : "func"}] $corner $count $min $max \
            [expr {$max - $min}] [dict get $bounds $corner]]
    }
}

# A move stands if it delays the earliest sink of the worst scene, takes no scene over its bound,
# and leaves no scene that is over it more than 0.5 ps worse. A smaller leaf also speeds up its
# neighbours a little, by its smaller input, so a strict rule stopped short where a few leaves
# start together.
proc acceptable {before after scene pin} {
    set tolerance 0.0005
    set found [arrivals_of $pin]
    if {![dict exists $found $scene] || [dict get $found $scene] <= [lindex [dict get $before $scene] 1]} { return 0 }
    dict for {name figure} $after {
        set was [lindex [dict get $before $name] 4]
        set now [lindex $figure 4]
        if {$was <= 0 ? $now > 0 : $now > $was + $tolerance} { return 0 }
    }
    return 1
}

# A larger leaf stands if it makes the latest sink of the worst scene earlier, on the same terms
proc acceptable_earlier {before after scene pin} {
    set tolerance 0.0005
    set found [arrivals_of $pin]
    if {![dict exists $found $scene] || [dict get $found $scene] >= [lindex [dict get $before $scene] 2]} { return 0 }
    dict for {name figure} $after {
        set was [lindex [dict get $before $name] 4]
        set now [lindex $figure 4]
        if {$was <= 0 ? $now > 0 : $now > $was + $tolerance} { return 0 }
    }
    return 1
}

proc overshoot {figures} {
    set total 0.0
    dict for {scene figure} $figures { set total [expr {$total + max([lindex $figure 4], 0.0)}] }
    return $total
}

# Moves

# The driver of a sink's net, and the input that carries clk into a cell of the tree
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_input {inst} {
    global network
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $network [[$iterm getNet] getName]]} {
            return $iterm
        }
    }
    return ""
}

# The clk input of the nearest test clock mux above a sink, if there is one
proc mux_leg {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad]} break
        set input [clock_input $inst]
        if {$input eq ""} break
        if {[regexp {^sg13g2_mux} [[$inst getMaster] getName]]} { return $input }
        set net [$input getNet]
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A delay cell ahead of a clock input, placed at that input and named exactly, since insert_buffer
# adds a number to the names that it is given. Its net takes the name with _net added, because a
# net and a cell of one name cannot stand in a Verilog netlist.
proc put_delay {iterm cell name} {
    global network
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "clock leaves: [pin_name $iterm] has no shape" }
    set inst [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst rename $name
    [$iterm getNet] rename ${name}_net
    dict set network ${name}_net 1
}

proc apply_move {move} {
    lassign $move kind target cell name
    if {$kind eq "resize"} {
        replace_cell [sta::db_to_sta_inst [[ord::get_db_block] findInst $target]] $name
    } else {
        put_delay $target $cell $name
    }
}

# Each answer of the noise estimate is kept. It reads the final DEF and parasitics, which the moves
# here do not change, so the same question always gets the same answer.
set noise_script [expr {[info exists ::env(NOISE_SCRIPT)] ? $::env(NOISE_SCRIPT) : "scripts/noise_report.py"}]
set noise_thresholds [expr {[info exists ::env(NOISE_THRESHOLDS)] ? $::env(NOISE_THRESHOLDS) : "$build/noise/thresholds.tsv"}]
# Checked before any move, since a layout that needs no downsizing never asks the estimate
if {![file readable $noise_thresholds] || [file size $noise_thresholds] == 0} {
    error "clock leaves: no noise thresholds in $noise_thresholds"
}
set noise_command [list python3 $noise_script --def $build/final/algieba.def --thresholds $noise_thresholds \
    --spef slow=$build/final/slow.spef --spef fast=$build/final/fast.spef]
set noise_answers [dict create]

proc noise_allows {net cell} {
    global noise_command noise_answers
    if {[dict exists $noise_answers $net $cell]} { return [dict get $noise_answers $net $cell] }
    set status 0
    if {[catch {exec {*}$noise_command --probe $net=$cell 2>@1} output options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS"} { error "clock leaves: the noise estimate did not run: $output" }
        set status [lindex $code 2]
    }
    set lines 0
    foreach line [split $output "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lrange $fields 0 2] ne [list probe $net $cell]} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
            error "clock leaves: unparsed noise estimate line: $line"
        }
        puts "Clock leaves: noise $line"
        incr lines
    }
    if {$status > 1 || !$lines} { error "clock leaves: the noise estimate failed on $net=$cell (exit $status): $output" }
    dict set noise_answers $net $cell [expr {$status == 0}]
    return [expr {$status == 0}]
}

# The moves for a sink, in the order they are tried. Where a test clock mux feeds it, a delay cell
# on the mux's clk leg. On clk's own leaves, the leaf buffer one size smaller if the noise estimate
# keeps its net under the threshold, and else a delay cell ahead of that buffer, which leaves the
# buffer's drive as it is.
proc moves_for {pin} {
    global block delay_cells delay_count clock
    set moves {}
    # Every sink of spi_sclk lies behind the SPI clock mux, whose leg would delay them all
    set target [expr {$clock eq "clk" ? [mux_leg $pin] : ""}]
    if {$target eq ""} {
        set driver [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} { return {} }
        set leaf [$driver getInst]
        set master [[$leaf getMaster] getName]
        if {[string match clkbuf_* [$leaf getName]] && [regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size >= 2} {
            set smaller sg13g2_buf_[expr {$size / 2}]
            set net [string map {\\ {}} [[$driver getNet] getName]]
            if {[noise_allows $net $smaller]} {
                lappend moves [list resize [$leaf getName] $master $smaller]
            } else {
                puts "Clock leaves: $smaller would take $net over the noise threshold, so [$leaf getName] keeps $master"
            }
        }
        set target [clock_input $leaf]
        if {$target eq ""} { return $moves }
    }
    set number [expr {$delay_count + 1}]
    while {[$block findInst clkdelay_$number] ne "NULL" || [$block findNet clkdelay_$number] ne "NULL"} { incr number }
    foreach cell $delay_cells {
        lappend moves [list delay $target $cell clkdelay_$number]
    }
    return $moves
}

# Where no move on the earliest sink stands, a buffer above the latest sink one size larger, from
# its leaf up. This is tried for spi_sclk alone, whose delay cells are coarse against its bound: a
# buf_1 ahead of a leaf took its registers from the earliest to past the latest.
proc speed_moves_for {pin} {
    set moves {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match clkbuf_* [$cell getName]] || ![regexp {^sg13g2_buf_(\d+)$} $master -> size]} break
        if {$size < 16} { lappend moves [list resize [$cell getName] $master sg13g2_buf_[expr {$size * 2}]] }
        set input [clock_input $cell]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return $moves
}

proc describe {move} {
    lassign $move kind target cell name
    if {$kind eq "resize"} { return "$target $cell -> $name" }
    return "$cell $name ahead of [pin_name $target]"
}

# Balancing

proc score {figures} {
    return [list [lindex [dict get $figures [worst_scene $figures]] 4] [overshoot $figures]]
}

# Scores within 0.5 ps count as equal, so that moves which gain less are not kept
proc better {score than} {
    lassign $score worst over
    lassign $than than_worst than_over
    return [expr {$worst < $than_worst - 5e-4 || ($worst < $than_worst + 5e-4 && $over < $than_over - 5e-4)}]
}

set start [clock seconds]
set delay_count 0
set changes {}
foreach change $earlier_changes {
    lappend changes $change
    if {[regexp {^delay \S+ \S+ clkdelay_(\d+)$} $change -> number] && $number > $delay_count} { set delay_count $number }
}
set figures [spreads]
set history [list [list [llength $changes] $figures]]
puts "Clock leaves: [llength $sinks] sinks of $clock, before the moves:"
report_spreads $figures
for {set round 1} {$round <= $rounds} {incr round} {
    set scene [worst_scene $figures]
    lassign [dict get $figures $scene] count min max first excess
    if {$excess <= 0} break
    set early [get_full_name $first]
    set early_at $min

    # Every move is timed in a trial that is then taken back. A smaller leaf that stands is made at
    # once, and otherwise the delay cell that leaves the best spread.
    set best ""
    foreach move [moves_for $first] {
        trial_begin
        apply_move $move
        set after [spreads]
        set stands [acceptable $figures $after $scene $first]
        trial_undo
        if {!$stands} {
            puts "Clock leaves: [describe $move] refused, it does not narrow the spread"
            continue
        }
        if {$best eq "" || [better [score $after] $best_score]} {
            set best $move
            set best_score [score $after]
        }
        if {[lindex $move 0] eq "resize"} break
    }
    if {$best eq "" && $clock eq "spi_sclk"} {
        set last [lindex [dict get $figures $scene] 5]
        foreach move [speed_moves_for $last] {
            trial_begin
            apply_move $move
            set after [spreads]
            set stands [acceptable_earlier $figures $after $scene $last]
            trial_undo
            if {!$stands} {
                puts "Clock leaves: [describe $move] refused, it does not narrow the spread"
                continue
            }
            set best $move
            set early [get_full_name $last]
            set early_at $max
            break
        }
    }
    if {$best eq ""} {
        puts "Clock leaves: no move stands for the earliest sink $early in $scene"
        break
    }
    apply_move $best
    lassign $best kind target cell name
    if {$kind eq "resize"} {
        lappend changes [list resize $target $cell $name]
    } else {
        lappend changes [list delay [pin_name $target] $cell $name]
        regexp {(\d+)$} $name -> delay_count
    }
    set figures [spreads]
    lappend history [list [llength $changes] $figures]
    set worst [worst_scene $figures]
    lassign [dict get $figures $worst] count min max
    puts [format "Clock leaves: %s for %s at %.4f ns in %s; worst now %s, spread %.4f ns" \
        [describe $best] $early $early_at $scene $worst [expr {$max - $min}]]
}

# The moves up to the best state are kept, since the last ones may have stood within the tolerance
# and gained nothing
set kept [lindex $history 0]
foreach state $history {
    if {[better [score [lindex $state 1]] [score [lindex $kept 1]]]} { set kept $state }
}
lassign $kept count figures
if {$count < [llength $changes]} {
    puts "Clock leaves: the last [expr {[llength $changes] - $count}] moves are left out, as they did not narrow the spread"
    set changes [lrange $changes 0 [expr {$count - 1}]]
}
puts "Clock leaves: after the moves:"
report_spreads $figures

set out [open $leaf_list w]
foreach change $changes { puts $out [join $change " "] }
close $out
set resized [llength [lsearch -all -index 0 $changes resize]]
set worst [worst_scene $figures]
lassign [dict get $figures $worst] count min max
puts [format "Clock leaves: %d leaf buffers made smaller, %d delay cells put in; worst %s, spread %.3f ns (bound %.3f); %d s" \
    $resized [expr {[llength $changes] - $resized}] $worst [expr {$max - $min}] \
    [dict get $bounds [dict get $scene_corners $worst]] [expr {[clock seconds] - $start}]]
