# signal nets with no guides, or with a pin farther than the margin (um)
# from every guide of the net
proc nets_off_guides {block margin} {
    set reach [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set guides [lmap guide [$net getGuides] { $guide getBox }]
        if {![llength $guides]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend found [$net getName]
            }
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set near 0
            foreach guide $guides {
                if {$x >= [$guide xMin] - $reach && $x <= [$guide xMax] + $reach
                    && $y >= [$guide yMin] - $reach && $y <= [$guide yMax] + $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}
