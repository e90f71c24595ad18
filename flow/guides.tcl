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

proc signal_nets {block} {
    lmap net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set net
    }
}

proc net_pins {net} {
    lsort [concat [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
        [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# guides of a net as plain values, and back
proc saved_guides {net} {
    lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }
}

proc restore_guides {net guides} {
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
        set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
        $new_guide setIsJumper $jumper
        $new_guide setIsConnectedToTerm $to_term
    }
}
