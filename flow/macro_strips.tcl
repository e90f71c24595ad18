# The strips of core between the macros of each macro column, where a column
# is the macros that share one x span. No signal layer crosses a macro
# upright, so a net between two strips of one column detours round the
# column's end, while a net that stays in one strip does not. Shared by the
# placement stage (scan order) and the tree stage.

# every strip as {x0 y0 x1 y1} in database units, ordered by column and then
# from south to north; a gap under five rows is no strip
proc macro_strips {block} {
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set columns [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend columns [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
        }
    }
    set strips {}
    foreach span [lsort -integer -index 0 [dict keys $columns]] {
        lassign $span x0 x1
        set bottom [$core yMin]
        foreach macro [lsort -integer -index 0 [dict get $columns $span]] {
            lassign $macro y0 y1
            if {$y0 - $bottom > 5 * $row_height} {
                lappend strips [list $x0 $bottom $x1 $y0]
            }
            set bottom $y1
        }
        if {[$core yMax] - $bottom > 5 * $row_height} {
            lappend strips [list $x0 $bottom $x1 [$core yMax]]
        }
    }
    return $strips
}

# index of the strip that holds the point, or -1 outside every strip
proc strip_at {strips x y} {
    set index 0
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
        incr index
    }
    return -1
}
