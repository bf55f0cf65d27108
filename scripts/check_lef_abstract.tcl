# LEF abstract against the ECO layout: size, bond pad pins and obstructions. Run from the project's
# root with DB (the layout) and LEF (the abstract).

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
read_lef -library $::env(LEF)
set abstract [[ord::get_db] findMaster [$block getName]]
if {$abstract eq "NULL"} { error "$::env(LEF) has no macro [$block getName]" }

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc microns {value} { format %.3f [expr {double($value) / $::units}] }

# Size

set die [$block getDieArea]
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    fail "size [microns [$abstract getWidth]] x [microns [$abstract getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"
}

# Bond pads of the layout

# A bond pad belongs to the pad cell that it touches, and carries the net of that pad's pin that
# reaches it: the pad pin of a signal pad, the supply pin of a supply pad. The expected pin is the
# bond pad's metal on its top layer, centred on the bond pad.
proc touches {first second} {
    expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
          [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}
}
proc placed_box {inst box} {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    [$inst getTransform] apply $rect
    return $rect
}

set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} { lappend pads $inst }
    if {[$master getType] eq "COVER"} { lappend bond_pads $inst }
}
set expected {}
foreach bond_pad $bond_pads {
    set bond_box [$bond_pad getBBox]
    set nets {}
    foreach pad $pads {
        if {![touches [$pad getBBox] $bond_box]} continue
        foreach iterm [$pad getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[touches [placed_box $pad $box] $bond_box]} { dict set nets [[$iterm getNet] getName] 1 }
                }
            }
        }
    }
    if {[dict size $nets] != 1} {
        fail "bond pad [$bond_pad getName] reaches [dict size $nets] nets ([dict keys $nets])"
        continue
    }
    set top ""
    foreach mterm [[$bond_pad getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$top eq "" || [[$box getTechLayer] getRoutingLevel] > [[$top getTechLayer] getRoutingLevel]} { set top $box }
            }
        }
    }
    set metal [placed_box $bond_pad $top]
    dict lappend expected [lindex [dict keys $nets] 0] [list [[$top getTechLayer] getName] \
        [expr {([$metal xMin] + [$metal xMax]) / 2}] [expr {([$metal yMin] + [$metal yMax]) / 2}] $bond_pad]
}

# Every port and supply net of the layout must reach a bond pad.
foreach bterm [$block getBTerms] {
    if {![dict exists $expected [[$bterm getNet] getName]]} { fail "[$bterm getName] reaches no bond pad in the layout" }
}

# Pins of the abstract

# Pin centres count from the die's lower left corner, which is the abstract's origin.
set origin_x [$die xMin]
set origin_y [$die yMin]
set pin_boxes {}
set pins 0
dict for {net pads} $expected {
    set mterm [$abstract findMTerm $net]
    if {$mterm eq "NULL"} {
        fail "$net has no pin in the abstract"
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]]
            lappend pin_boxes $box
        }
    }
    foreach pad $pads {
        lassign $pad layer x y bond_pad
        set at [lsearch -exact $shapes [list $layer $x $y]]
        if {$at < 0} {
            fail "$net has no pin on $layer at the centre of [$bond_pad getName] ([microns $x], [microns $y])"
            continue
        }
        set shapes [lreplace $shapes $at $at]
        incr pins
    }
    foreach shape $shapes {
        lassign $shape layer x y
        fail "$net has a pin on $layer at ([microns $x], [microns $y]) where no bond pad of it lies"
    }
}
foreach mterm [$abstract getMTerms] {
    if {![dict exists $expected [$mterm getName]]} { fail "pin [$mterm getName] of the abstract is no port or supply net of the layout" }
}

# Obstructions

# Every routing layer is blocked, and no obstruction covers a pin.
set blocked {}
foreach obstruction [$abstract getObstructions] {
    dict set blocked [[$obstruction getTechLayer] getName] 1
    foreach pin $pin_boxes {
        if {[$pin getTechLayer] ne [$obstruction getTechLayer]} continue
        if {[$obstruction xMin] < [$pin xMax] && [$pin xMin] < [$obstruction xMax] &&
            [$obstruction yMin] < [$pin yMax] && [$pin yMin] < [$obstruction yMax]} {
            fail "an obstruction on [[$pin getTechLayer] getName] covers a pin at ([microns [$pin xMin]], [microns [$pin yMin]])"
        }
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 && ![dict exists $blocked [$layer getName]]} { fail "no obstruction on [$layer getName]" }
}

set summary "[dict size $expected] ports and supply nets, $pins pins on [llength $bond_pads] bond pads, [microns [$abstract getWidth]] x [microns [$abstract getHeight]] um"
if {[llength $failures]} {
    puts "lef abstract: FAIL, [llength $failures] fault[expr {[llength $failures] > 1 ? "s" : ""}]; $summary"
    exit 1
}
puts "lef abstract: PASS, $summary, obstructions on [dict size $blocked] layers"
