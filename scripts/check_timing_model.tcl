# Liberty model of the chip against flat timing of the same corner at pad paths
# Run twice from the project's root: SIDE=flat times the ECO database (DB, SPEF) and writes FIGURES
# and WRAPPER; SIDE=model times MODEL inside WRAPPER and compares. CORNER as in flow/views/corner.tcl.

set side $::env(SIDE)
set ::env(MODE) func

# Pad paths: name, port, the clock of its delay, what is timed and how the model is judged.
# A clock-to-output path starts inside the chip, and the path from spi_cs_n to spi_miso is the
# pad's turn-on, which starts at the port.
set pad_paths {
    {tdm_din_setup     tdm_din[0]  tdm_bclk {-from tdm_din[0] -path_delay max}  any    exact}
    {tdm_din_hold      tdm_din[0]  tdm_bclk {-from tdm_din[0] -path_delay min}  any    exact}
    {tdm_fsync_setup   tdm_fsync   tdm_bclk {-from tdm_fsync -path_delay max}   any    exact}
    {tdm_fsync_hold    tdm_fsync   tdm_bclk {-from tdm_fsync -path_delay min}   any    exact}
    {spi_mosi_setup    spi_mosi    spi_sclk {-from spi_mosi -path_delay max}    any    exact}
    {spi_mosi_hold     spi_mosi    spi_sclk {-from spi_mosi -path_delay min}    any    exact}
    {tdm_dout_late     tdm_dout[0] tdm_bclk {-to tdm_dout[0] -path_delay max}   inside exact}
    {tdm_dout_early    tdm_dout[0] tdm_bclk {-to tdm_dout[0] -path_delay min}   inside exact}
    {spi_miso_late     spi_miso    spi_sclk {-to spi_miso -path_delay max}      inside exact}
    {spi_miso_early    spi_miso    spi_sclk {-to spi_miso -path_delay min}      inside exact}
    {spi_miso_turn_on  spi_cs_n    spi_sclk {-from spi_cs_n -to spi_miso -path_delay max} port exact}
    {spi_miso_turn_on_early spi_cs_n spi_sclk {-from spi_cs_n -to spi_miso -path_delay min} port exact}
    {gpio_input_setup  gpio[3]     clk      {-from gpio[3] -path_delay max}     any    bound}
    {gpio_input_hold   gpio[3]     clk      {-from gpio[3] -path_delay min}     any    bound}
}

# Largest difference in slack between model and flat timing on an exact path, in ns: a tenth of
# the setup uncertainty
set tolerance 0.025

# Worst slack of the paths that a filter finds, or "none". Where the path must start inside the
# chip or at a port, the others are passed over.
proc worst_slack {filter start} {
    set ends [find_timing_paths {*}$filter -group_path_count 100 -endpoint_path_count 100]
    set worst none
    foreach end $ends {
        set inside [string match */* [get_full_name [get_property $end startpoint]]]
        if {($start eq "inside" && !$inside) || ($start eq "port" && $inside)} continue
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Both sides time the same constraints: the mode's SDC, as sign-off reads it, with each compared
# port's own delay set to 0 from its clock edge. A budget counted from the tree's mean arrival
# (sign-off's helper) names a register pin, which the model lacks, so it is taken out here.
proc port_delays {} {
    foreach entry $::pad_paths {
        lassign $entry name port clock
        set object [get_ports $port]
        if {[get_property $object direction] in {input inout}} { set_input_delay 0 -clock $clock $object }
        if {[get_property $object direction] in {output inout}} { set_output_delay 0 -clock $clock $object }
    }
}

if {$side eq "flat"} {
    source flow/views/corner.tcl
    read_db $::env(DB)
    read_spef $::env(SPEF)
    source flow/views/read_constraints.tcl
    port_delays

    set out [open $::env(FIGURES) w]
    foreach entry $pad_paths {
        lassign $entry name port clock filter start
        puts $out [list $name [worst_slack $filter $start]]
    }
    close $out

    # The board side: one instance of the model, with the chip's ports
    set ports {}
    set declarations {}
    set buses {}
    set bus_direction {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { dict lappend buses $bus $bit; dict set bus_direction $bus $direction; continue }
        lappend ports $name
        lappend declarations "  $direction $name;"
    }
    dict for {bus bits} $buses {
        lappend ports $bus
        lappend declarations "  [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $bus;"
    }
    set out [open $::env(WRAPPER) w]
    puts $out "module algieba_board ([join $ports {, }]);"
    puts $out [join $declarations \n]
    puts $out "  algieba u_chip ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $out "endmodule"
    close $out
    puts "Flat figures of [llength $pad_paths] pad paths written to $::env(FIGURES)"
    exit 0
}

if {$side ne "model"} { error "SIDE must be flat or model" }

# The model with the same constraints. The mode's SDC finds none of its register and pad pins
# here, so exceptions that name them drop out, as they do in the model's writer.
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design algieba_board
source flow/views/read_constraints.tcl
port_delays

set file [open $::env(FIGURES)]
set flat [read $file]
close $file
if {[dict size $flat] != [llength $pad_paths]} { error "$::env(FIGURES) holds [dict size $flat] figures" }

# Exact paths must agree within the tolerance. On a bound path the SDC's exception through the
# pad pins is out of the model, so the model may be tighter than the flat timing, never looser.
set failed 0
set tighter {}
set worst_difference 0.0
puts [format "%-22s %10s %10s %10s  %s" path flat model difference verdict]
foreach entry $pad_paths {
    lassign $entry name port clock filter start rule
    set flat_slack [dict get $flat $name]
    set model_slack [worst_slack $filter $start]
    set difference ""
    if {$model_slack eq "none" && $flat_slack eq "none"} {
        set verdict "FAIL no path on either side"
    } elseif {$model_slack eq "none"} {
        set verdict "FAIL the model has no path"
    } elseif {$flat_slack eq "none"} {
        set verdict [expr {$rule eq "bound" ? "PASS unconstrained in flat timing" : "FAIL flat timing has no path"}]
    } else {
        set difference [format %.3f [expr {round(($model_slack - $flat_slack) * 1000) / 1000.0}]]
        if {$rule eq "exact"} {
            set worst_difference [expr {max($worst_difference, abs($difference))}]
            set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        } else {
            set verdict [expr {$difference <= $tolerance ? "PASS model is not looser" : "FAIL the model is looser"}]
        }
    }
    if {[string match FAIL* $verdict]} { incr failed }
    if {$rule eq "bound" && $model_slack ne "none" && $model_slack < 0} { lappend tighter $name }
    set shown {}
    foreach value [list $flat_slack $model_slack] {
        if {$value ne "none"} { set value [format %.3f $value] }
        lappend shown $value
    }
    puts [format "%-22s %10s %10s %10s  %s" $name {*}$shown $difference $verdict]
}
foreach name $tighter {
    puts "note: $name misses in the model alone, which lacks the SDC's bound through the pad pins"
}

set summary [format "%d pad paths, worst difference %.3f ns on exact paths (tolerance %.3f ns)" \
    [llength $pad_paths] $worst_difference $tolerance]
if {$failed} {
    puts "timing model $::env(CORNER): FAIL, $failed of $summary"
    exit 1
}
puts "timing model $::env(CORNER): PASS, $summary"
