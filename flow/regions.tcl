# Placement regions

# The global placer lets any cell into a region, but the legalizer keeps cells that are not in
# the region's group out of it and pushed the register file's neighbours (bypass, repair buffers)
# up to 250 um to its edges. Before each legalization, every cell that stands inside a region
# joins that region's group, so that it is legalized where it was placed.
proc adopt_region_cells {} {
    set block [ord::get_db_block]
    set adopted 0
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq "" || $group eq "NULL"} continue
        foreach box [$region getBoundaries] {
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCore] || [$inst isFixed]} continue
                set bbox [$inst getBBox]
                set cx [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set cy [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
    }
    puts "Region cells: $adopted cells inside a region joined its group"
}
