# Metal-only ECO tx_underrun: the lane step of the TDM transmitter on a spare AND2, routed in a
# scratch session in which every other wire is held

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set out $build/tx_underrun
set_thread_count $::env(THREADS)
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_lef $platform/lef/$lef.lef
}

# The release's DEF is read, not its database: the router stops on special wires made in a
# session that was started from the database.
read_def $build/eco/algieba.def
set block [ord::get_db_block]

proc expect {what value wanted} {
    if {$value ne $wanted} { error "tx_underrun: $what is $value, expected $wanted" }
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

# The patch
#
# The lane register steps on action && !head_late through _34580_, a NAND2B whose inverted input
# is !action and whose B input is _07821_ (!head_late). The new rule adds !empty to that term, and
# _03877_ is the FIFO's !empty (NAND4 of the pointer compare). A spare AND2 of the cluster at the
# transmitter now drives B with _07821_ & _03877_, so the lane holds at an empty FIFO.

set spare [$block findInst spare_00_and2_0]
set step_gate [$block findInst _34580_]
set head_ok [$block findNet _07821_]
set not_empty [$block findNet _03877_]
set tie [$block findNet spare_00_tie_1]

expect "the spare's master" [[$spare getMaster] getName] sg13g2_and2_1
expect "the step gate's master" [[$step_gate getMaster] getName] sg13g2_nand2b_1
expect "the step gate's B" [pin_net $step_gate B] _07821_
expect "the step gate's A_N driver" [[[[[$step_gate findITerm A_N] getNet] getFirstOutput] getInst] getName] _21369_
expect "the !empty driver" [[[$not_empty getFirstOutput] getInst] getName] _21367_
expect "the spare's A" [pin_net $spare A] spare_00_tie_1
expect "the spare's B" [pin_net $spare B] spare_00_tie_1
expect "the spare's X" [pin_net $spare X] ""

$spare setDoNotTouch 0
$tie setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
[$step_gate findITerm B] disconnect
[$spare findITerm A] connect $head_ok
[$spare findITerm B] connect $not_empty
set step [odb::dbNet_create $block tx_underrun_lane_step]
$step setSigType SIGNAL
[$spare findITerm X] connect $step
[$step_gate findITerm B] connect $step

set touched [list $head_ok $not_empty $tie $step]
set names {}
foreach net $touched { lappend names [$net getName] }

set file [open $out/touched_nets.txt w]
puts $file [join $names \n]
close $file

set file [open $out/spares_used.txt w]
puts $file "# Spares connected by the ECO tx_underrun"
puts $file [$spare getName]
close $file

# Held wiring
#
# Every other routed net becomes a special net whose wires are special wires, so that the router
# sees them as fixed shapes and leaves them as they are. Only the touched nets are routed.

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "tx_underrun: [$net getName] has pins but no wires in the release's layout"
        }
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "tx_underrun: [llength $held] nets held, [llength $touched] nets routed: $names"

# Routing below Metal5
#
# Metal5 and the top metals with their vias stay as released, so the touched nets keep to
# Metal2 to Metal4.

set_routing_layers -signal Metal2-Metal4
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "tx_underrun: routing violations $violations"
check_antennas -report_file $out/antenna.rpt

# Only the touched nets are taken from this session. The held nets' special wires are dropped
# before the DEF is written, since some of their shapes have no DEF path form.
foreach net $held {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $out/scratch.def
if {$violations != 0} { error "tx_underrun: the routing left $violations violations" }
