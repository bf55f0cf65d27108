# LEF abstract of the chip from the ECO database: DB, LEF

read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Bond pad pins

# Each port and supply net gets a pin on every bond pad of its net, on the bond pad's top metal,
# where the package bonds. The signal ports of the layout stand on the pad cells' pins instead,
# so their terminals are replaced here. The database is not written back.
set pin_boxes {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach iterm [[$bterm getNet] getITerms] {
        set bond_pad [$iterm getInst]
        if {[[$bond_pad getMaster] getType] ne "COVER"} continue
        set top ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$top eq "" || [$layer getRoutingLevel] > [[lindex $top 0] getRoutingLevel]} {
                    set top [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lassign $top layer x0 y0 x1 y1
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        [$bond_pad getTransform] apply $rect
        lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {![llength $boxes]} { error "[$bterm getName] reaches no bond pad" }

    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        dict lappend pin_boxes [$layer getName] [lrange $box 1 end]
    }
}
puts "Pins: [llength [$block getBTerms]] ports and supply nets on [llength [concat {*}[dict values $pin_boxes]]] bond pads"

# Every layer in use is blocked, written first to a file of its own
set raw $::env(LEF).raw
write_abstract_lef -bloat_occupied_layers $raw

# Pin openings

# The obstruction on the bond pads' layer must leave the pins open, so that a reader of the
# abstract can reach them. It is found in the written file and cut into bands between the pins'
# lower and upper edges. In each band the pins that span it are taken out, and a piece joins the
# one below where both line up.
if {[dict size $pin_boxes] != 1} { error "pins on more than one layer: [dict keys $pin_boxes]" }
set pin_layer [lindex [dict keys $pin_boxes] 0]
set pins [lsort -integer -index 0 [dict get $pin_boxes $pin_layer]]
set file [open $raw]
set lines [split [read $file] \n]
close $file
set section ""
set layer ""
set found {}
set index -1
foreach line $lines {
    incr index
    if {[regexp {^\s*(OBS|END)\s*$} $line -> word]} { set section $word }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$section eq "OBS" && $layer eq $pin_layer && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lappend found $index
        set area [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
    }
}
if {[llength $found] != 1} { error "[llength $found] obstructions on $pin_layer in $raw, where one was expected" }

lassign $area area_x0 area_y0 area_x1 area_y1
set edges [list $area_y0 $area_y1]
foreach box $pins { lappend edges [lindex $box 1] [lindex $box 3] }
set edges [lsort -integer -unique [lmap y $edges { expr {min(max($y, $area_y0), $area_y1)} }]]
set pieces {}
set open {}
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set spans {}
    set x $area_x0
    foreach box $pins {
        lassign $box x0 y0 x1 y1
        if {$y0 > $bottom || $y1 < $top} continue
        if {$x0 > $x} { lappend spans [list $x [expr {min($x0, $area_x1)}]] }
        set x [expr {max($x, $x1)}]
    }
    if {$x < $area_x1} { lappend spans [list $x $area_x1] }
    set next {}
    foreach span $spans {
        dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
    }
    dict for {span start} $open {
        if {![dict exists $next $span]} { lappend pieces [list [lindex $span 0] $start [lindex $span 1] $bottom] }
    }
    set open $next
}
dict for {span start} $open { lappend pieces [list [lindex $span 0] $start [lindex $span 1] $area_y1] }

set rects [lmap piece $pieces {
    string cat $indent "RECT " [join [lmap value $piece { format %.3f [expr {double($value) / $units}] }]] " ;"
}]
set file [open $::env(LEF) w]
puts -nonewline $file [join [lreplace $lines $found $found {*}$rects] \n]
close $file
file delete $raw
puts "Obstruction on $pin_layer cut into [llength $pieces] pieces around [llength $pins] pins"
