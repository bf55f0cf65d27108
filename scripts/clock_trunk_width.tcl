# Clock trunk width in a routed DEF: DEF=routed.def REPORT=file
#
# Every wire segment of the trunk nets of clk, tdm_bclk and spi_sclk, from each clock pad down to the
# nets that drive the leaf buffers, must be at least twice its layer's minimum width. The short
# stubs where a trunk wire leaves or enters a cell pin narrow to the pin's own width, as the router
# tapers them: narrow segments within one row height (3.78 um) of a connected cell's outline are
# pin stubs, counted apart and not judged.
# Ends with "clock_trunk_width: N passed, N failed, N pin stubs left out" and exits 1 on any
# failure or when a clock has no trunk wire.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)
source flow/clock_network.tcl

proc microns {value} { return [ord::dbu_to_microns $value] }

proc box_text {x0 y0 x1 y1} {
    return [format "(%.2f %.2f) - (%.2f %.2f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# The connected pin whose cell lies nearest to a box, as inst/pin
proc nearest_pin {net x0 y0 x1 y1} {
    set nearest ""
    set best 0
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set dx [expr {max(0, max([$box xMin] - $x1, $x0 - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y1, $y0 - [$box yMax]))}]
        set distance [expr {double($dx) ** 2 + double($dy) ** 2}]
        if {$nearest eq "" || $distance < $best} {
            set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set best $distance
        }
    }
    return $nearest
}

# Segments per clock and per net

set failures {}
set passed 0
set stubs_total 0
set summary {}
set net_lines {}
foreach clock {clk tdm_bclk spi_sclk} {
    set nets [clock_trunk_nets $clock]
    set segments 0
    set judged 0
    set length 0.0
    set stubs 0
    set narrow 0
    set least ""
    set longest ""
    foreach net $nets {
        set found [wire_segments $net]
        if {![llength $found]} {
            lappend failures "$clock: trunk net [$net getName] has no wire"
            lappend net_lines [format "%-10s %-44s %8d %7d %6d %9s %9s" $clock [$net getName] 0 0 0 - -]
            continue
        }
        set net_judged 0
        set net_stubs 0
        set net_least ""
        foreach segment $found {
            lassign $segment layer width needed at_pin x0 y0 x1 y1
            incr segments
            set span [expr {max($x1 - $x0, $y1 - $y0) - $width}]
            set length [expr {$length + [microns $span]}]

            if {$width < $needed && $at_pin} {
                incr stubs
                incr net_stubs
                if {$longest eq "" || $span > [lindex $longest 0]} {
                    set longest [list $span $layer $net $x0 $y0 $x1 $y1]
                }
                continue
            }

            # Judged segments, the least margin taken as a ratio because the needed width differs by layer
            incr judged
            incr net_judged
            set ratio [expr {double($width) / $needed}]
            if {$least eq "" || $ratio < [lindex $least 0]} { set least [list $ratio $width $needed $layer] }
            if {$net_least eq "" || $ratio < [lindex $net_least 0]} { set net_least [list $ratio $width $needed] }
            if {$width >= $needed} continue
            incr narrow
            lappend failures [format "%s: net %s, %s segment %.2f um wide at %s, needs %.2f um" \
                $clock [$net getName] $layer [microns $width] [box_text $x0 $y0 $x1 $y1] [microns $needed]]
        }
        set widths {- -}
        if {$net_least ne ""} {
            set widths [list [format %.2f [microns [lindex $net_least 1]]] [format %.2f [microns [lindex $net_least 2]]]]
        }
        lappend net_lines [format "%-10s %-44s %8d %7d %6d %9s %9s" $clock [$net getName] \
            [llength $found] $net_judged $net_stubs {*}$widths]
    }
    if {$segments == 0} { lappend failures "$clock: no trunk wire found" }
    incr passed [expr {$judged - $narrow}]
    incr stubs_total $stubs
    lappend summary [list $clock [llength $nets] $segments $judged $length $least $narrow $stubs $longest]
}

# Report

file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report "Clock trunk width in [file normalize $::env(DEF)]"
puts $report "Needed: twice the layer's minimum width. Pin stubs: narrower segments within 3.78 um of a connected cell, not judged."
puts $report ""
puts $report [format "%-10s %6s %9s %7s %10s %9s %10s %-9s %7s" \
    clock nets segments judged "length um" "least um" "needed um" layer narrow]
foreach line $summary {
    lassign $line clock nets segments judged length least narrow
    if {$least eq ""} {
        puts $report [format "%-10s %6d %9d %7d %10.1f %9s %10s %-9s %7d" $clock $nets $segments $judged $length - - - $narrow]
        continue
    }
    lassign $least ratio width needed layer
    puts $report [format "%-10s %6d %9d %7d %10.1f %9.2f %10.2f %-9s %7d" $clock $nets $segments $judged $length \
        [microns $width] [microns $needed] $layer $narrow]
}

puts $report ""
puts $report "Pin stubs left out, and the longest of each clock"
puts $report [format "%-10s %6s %10s %-8s %-44s %-38s %s" clock stubs "longest um" layer net place "nearest pin"]
foreach line $summary {
    lassign $line clock nets segments judged length least narrow stubs longest
    if {$longest eq ""} {
        puts $report [format "%-10s %6d %10s" $clock $stubs -]
        continue
    }
    lassign $longest span layer net x0 y0 x1 y1
    puts $report [format "%-10s %6d %10.2f %-8s %-44s %-38s %s" $clock $stubs [microns $span] $layer [$net getName] \
        [box_text $x0 $y0 $x1 $y1] [nearest_pin $net $x0 $y0 $x1 $y1]]
}

puts $report ""
puts $report "Trunk nets"
puts $report [format "%-10s %-44s %8s %7s %6s %9s %9s" clock net segments judged stubs "least um" "needed um"]
foreach line $net_lines { puts $report $line }

puts $report ""
foreach failure $failures { puts $report $failure }
set failed [llength $failures]
set verdict "clock_trunk_width: $passed passed, $failed failed, $stubs_total pin stubs left out"
puts $report $verdict
close $report
puts $verdict
foreach failure [lrange $failures 0 9] { puts $failure }
if {$failed} { exit 1 }
