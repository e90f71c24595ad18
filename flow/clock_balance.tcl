proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "clock: [pin_name $iterm] has no shape"
    }
    return [list [microns $x] [microns $y]]
}

proc group_gate {inst} {
    global group_gate_patterns
    foreach pattern $group_gate_patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc driver_of {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock: the net of [pin_name $iterm] has no driver"
    }
    return [$driver getInst]
}

# clock latencies at a pin at one corner, by clock, midway between early and late
proc pin_latencies {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set found [dict create]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
                continue
            }
            if {$path_corner ne $corner} {
                continue
            }
            set value [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            if {![dict exists $found $clock $side] || $value > [dict get $found $clock $side]} {
                dict set found $clock $side $value
            }
        }
        $paths finish
    }
    return [dict map {clock sides} $found {
        if {[dict size $sides] != 2} { continue }
        expr {([dict get $sides min] + [dict get $sides max]) / 2}
    }]
}

# Latency of a group's functional clock at a pin below its gate, at the slow
# corner. A clock defined on the gate output, such as a shift clock, stops the
# functional clock there. The part below the gate is then measured on a clock
# that reaches both the gate output and the pin, and added to the functional
# clock's latency at the gate input. The gate's own delay is left out, since
# every group gate is the same cell with the same load.
proc functional_latency {pin gate_name clock} {
    global group_gate_output
    set at_pin [pin_latencies $pin slow]
    if {[dict exists $at_pin $clock]} {
        return [dict get $at_pin $clock]
    }
    set at_input [pin_latencies $gate_name/CLK slow]
    set at_output [pin_latencies $gate_name/$group_gate_output slow]
    if {![dict exists $at_input $clock]} {
        error "clock: $clock does not reach $gate_name/CLK"
    }
    foreach below [dict keys $at_pin] {
        if {[dict exists $at_output $below]} {
            return [expr {[dict get $at_input $clock] + [dict get $at_pin $below] - [dict get $at_output $below]}]
        }
    }
    error "clock: no clock reaches both $pin and the output of $gate_name"
}

# register clock pins below a clock net, through buffers and clock gates
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            switch -glob -- [$master getName] {
                sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
                    set output [[lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else { continue } }] 0] getNet]
                }
                sg13g2_antennanp {
                    continue
                }
                sg13g2_slgcp_* {
                    if {[[$iterm getMTerm] getName] ne "CLK"} {
                        continue
                    }
                    set output [[$inst findITerm GCLK] getNet]
                }
                default {
                    lappend sinks $iterm
                    continue
                }
            }
            # the tree builder's dummy loads drive nothing
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $sinks
}

proc input_iterms {net {except {}}} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ni $except} { set iterm } else { continue }
    }]
}

# Buffer some loads of a net and return the new buffer. The database is edited
# directly, since insert_buffer is too slow for the thousands of leaf delays.
set buffer_count 0
proc buffer_loads {cell net loads location name} {
    global block dbu buffer_count
    incr buffer_count
    while {[$block findInst ${name}_$buffer_count] ne "NULL" || [$block findNet ${name}_net_$buffer_count] ne "NULL"} {
        incr buffer_count
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$buffer_count]
    set output [odb::dbNet_create $block ${name}_net_$buffer_count]
    if {$inst eq "NULL" || $output eq "NULL"} {
        error "clock: ${name}_$buffer_count is already in the design"
    }
    $output setSigType [$net getSigType]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc group_clock {gate_name} {
    global group_clocks
    dict for {pattern clock} $group_clocks {
        if {[string match $pattern $gate_name]} {
            return $clock
        }
    }
    error "clock: no clock is named for group gate $gate_name"
}

proc mean_latency {gate_name pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [functional_latency $pin $gate_name [group_clock $gate_name]]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# mean clock latency of each leaf net among the given register pins
proc leaf_latencies {gate_name pins} {
    set clock [group_clock $gate_name]
    set nets [dict create]
    foreach pin $pins {
        set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
        dict lappend nets [$net getName] [functional_latency $pin $gate_name $clock]
    }
    return [dict map {name values} $nets { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no input"
}

proc tree_cell {inst} {
    foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_*} {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Delay the registers of one leaf net by a number of buffers. Where the net also
# feeds further tree buffers, only its registers are moved behind the delay.
proc delay_leaf {net stages} {
    global clock_skew_buffer clock_leaf_buffer
    set driver [$net getFirstOutput]
    set sinks [lmap iterm [input_iterms $net] { if {[tree_cell [$iterm getInst]]} { continue } else { set iterm } }]
    if {[llength $sinks] == [llength [input_iterms $net]] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [cell_input [$driver getInst]]
    } else {
        set points [lmap iterm $sinks { pin_location $iterm }]
        set center [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        set buffer [buffer_loads $clock_leaf_buffer $net $sinks $center clock_skew]
        set input [cell_input $buffer]
        incr stages -1
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [buffer_loads $clock_skew_buffer [$input getNet] [list $input] [pin_location $input] clock_skew]
        set input [cell_input $buffer]
    }
}

# The strip of a clock sink at (x, y) in microns. A sink beside a column's
# macros or outside every column belongs to the nearest strip of the nearest
# column, which it reaches without crossing a macro upright.
proc clock_strip {strips x y} {
    global dbu
    set best -1
    set best_distance {}
    set index 0
    foreach strip $strips {
        lassign [lmap value $strip { expr {double($value) / $dbu} }] x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
        # the column comes first: a strip of another column counts as far
        set distance [list $dx $dy]
        if {$best < 0 || [lindex $distance 0] < [lindex $best_distance 0]
                || ([lindex $distance 0] == [lindex $best_distance 0] && [lindex $distance 1] < [lindex $best_distance 1])} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

# A tree for each group and strip, rooted at the strip's end nearer the
# group gate, and a spine of taps beside the columns that joins the strip
# roots to the gate. Functional clock gates get a root in each further strip
# that their registers occupy. The tree builder is then given only the roots'
# nets, so that no tree net joins two strips of a column (run clk-9: a tree
# buffer in a stack's inner channel drove leaves in the band below, 1.3 ns
# late once routed). Returns the nets for the tree builder.
proc build_strip_roots {gate_insts} {
    global block clock_spine_buffer clock_spine_fanout clock_spine_spacing group_spine_x strip_tree_cells clock_root_buffer
    set strips [macro_strips $block]
    set strip_tree_cells {}
    # the nets built here inherit the type, so that the fanout split after
    # the tree builder sees them
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                $gated setSigType CLOCK
            }
        }
    }
    set tree_nets {}
    set root_count 0
    set tap_count 0
    foreach gate $gate_insts {
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [strip_roots $strips $output 0] roots outside nets
        if {![llength $roots]} {
            continue
        }
        lappend tree_nets {*}$nets
        incr root_count [llength $roots]

        # taps on a spine beside the columns, at the mean of the points just
        # outside the strip ends, each for up to clock_spine_fanout roots in
        # order of height
        set spine_x [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
        dict set group_spine_x [$gate getName] $spine_x
        lassign [pin_location $output] gate_x gate_y
        set sorted [lsort -real -index 0 $roots]
        set chunks [expr {int(ceil(double([llength $sorted]) / $clock_spine_fanout))}]
        set size [expr {int(ceil(double([llength $sorted]) / $chunks))}]
        for {set first 0} {$first < [llength $sorted]} {incr first $size} {
            set chunk [lrange $sorted $first [expr {$first + $size - 1}]]
            set tap_y [expr {[tcl::mathop::+ {*}[lmap root $chunk { lindex $root 0 }]] / [llength $chunk]}]
            set loads [lmap root $chunk { cell_input [lindex $root 2] }]

            # a tap and repeaters back along the spine to the gate
            set path [list [list $gate_x $gate_y] [list $spine_x $gate_y] [list $spine_x $tap_y]]
            set length [path_length $path]
            set stages [expr {max(1, int(ceil($length / $clock_spine_spacing)))}]
            for {set stage $stages} {$stage >= 1} {incr stage -1} {
                set tap [buffer_loads $clock_spine_buffer $net $loads [path_point $path [expr {$length * $stage / $stages}]] clock_spine_tap]
                set loads [list [cell_input $tap]]
                lappend strip_tree_cells $tap
                incr tap_count
            }
        }
        lappend strip_tree_cells {*}[lmap root $roots { lindex $root 2 }]
    }

    set gated 0
    set gate_drivers 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [group_gate $inst]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL" || ![llength [input_iterms [$output getNet]]]} {
            continue
        }
        lassign [strip_roots $strips $output 1] roots outside nets
        lappend tree_nets {*}$nets
        incr root_count [llength $roots]
        lappend strip_tree_cells {*}[lmap root $roots { lindex $root 2 }]
        incr gated
        # A functional gate is a weak cell, and the roots of its loads in
        # other strips lie at those strips' ends, so a strong buffer beside
        # the gate drives them, as at the group gates. Driven by the gate
        # itself, the net to the roots reached 0.99 ns of slew at slow on
        # the routed layout and set each group's latest leaves (run clk-11).
        if {[llength $roots]} {
            set net [$output getNet]
            lappend strip_tree_cells [buffer_loads $clock_root_buffer $net [input_iterms $net] [pin_location $output] clock_gate_driver]
            incr gate_drivers
        }
    }
    puts "clock: [llength $strips] strips, $root_count strip roots ($tap_count spine taps and repeaters) under [llength $gate_insts] group gates and $gated functional gates ($gate_drivers with a driver beside them), [llength $tree_nets] nets for the tree builder"
    return $tree_nets
}

# Roots for the loads of one clock output, one for each strip, at the strip's
# end nearer the driver. With keep_own, loads all in the driver's strip stay
# on its net. Returns the roots as {y x inst}, the points just outside their
# strip ends, and the nets for the tree builder.
proc strip_roots {strips output keep_own} {
    global dbu clock_strip_buffer clock_strip_inset
    set net [$output getNet]
    lassign [pin_location $output] driver_x driver_y
    set own [clock_strip $strips $driver_x $driver_y]
    set by_strip [dict create]
    set gates_by_strip [dict create]
    foreach iterm [input_iterms $net] {
        lassign [pin_location $iterm] x y
        set index [clock_strip $strips $x $y]
        if {!$keep_own && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
            dict lappend gates_by_strip $index $iterm
        } else {
            dict lappend by_strip $index $iterm
        }
    }
    if {$keep_own && [dict keys $by_strip] eq [list $own]} {
        return [list {} {} [list [$net getName]]]
    }

    set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
    set roots {}
    set outside {}
    set nets {}
    dict for {index loads} $by_strip {
        lassign [lmap value [lindex $strips $index] { expr {double($value) / $dbu} }] x0 y0 x1 y1
        if {$keep_own && $index == $own} {
            lassign [list $driver_x $driver_y] x y
        } else {
            if {abs($x0 - $driver_x) < abs($x1 - $driver_x)} {
                set x [expr {$x0 + $clock_strip_inset}]
                lappend outside [expr {$x0 - $clock_strip_inset}]
            } else {
                set x [expr {$x1 - $clock_strip_inset}]
                lappend outside [expr {$x1 + $clock_strip_inset}]
            }
            set mean_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [pin_location $iterm] 1 }]] / [llength $loads]}]
            set y [expr {min(max($mean_y, $y0 + 2 * $row_height), $y1 - 3 * $row_height)}]
        }
        set root [buffer_loads $clock_strip_buffer $net $loads [list $x $y] clock_strip_root]
        lappend roots [list $y $x $root]
        lappend nets [[[$root findITerm X] getNet] getName]
        # Functional clock gates hang on a root of their own beside the
        # strip's register root, outside the tree builder's clusters, so that
        # their registers come no later than the rest (run clk-10: 0.8 to
        # 1.3 ns later behind a gate clocked at a leaf).
        if {[dict exists $gates_by_strip $index]} {
            set feed [buffer_loads $clock_strip_buffer $net [dict get $gates_by_strip $index] [list $x $y] clock_strip_root_gates]
            lappend roots [list $y $x $feed]
            dict unset gates_by_strip $index
        }
    }
    # gates in a strip without other loads
    dict for {index loads} $gates_by_strip {
        lassign [lmap value [lindex $strips $index] { expr {double($value) / $dbu} }] x0 y0 x1 y1
        set x [expr {abs($x0 - $driver_x) < abs($x1 - $driver_x) ? $x0 + $clock_strip_inset : $x1 - $clock_strip_inset}]
        lappend outside [expr {abs($x0 - $driver_x) < abs($x1 - $driver_x) ? $x0 - $clock_strip_inset : $x1 + $clock_strip_inset}]
        set y [expr {min(max([lindex [pin_location [lindex $loads 0]] 1], $y0 + 2 * $row_height), $y1 - 3 * $row_height)}]
        set feed [buffer_loads $clock_strip_buffer $net $loads [list $x $y] clock_strip_root_gates]
        lappend roots [list $y $x $feed]
    }
    return [list $roots $outside $nets]
}

# gate clock pins in clusters of at most clock_fanout_limit, each within half
# of clock_buffer_distance of its leftmost pin
proc gate_clusters {loads} {
    global clock_fanout_limit clock_buffer_distance
    set pending [lsort -real -index 1 [lmap iterm $loads { list $iterm {*}[pin_location $iterm] }]]
    set clusters {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] - seed_x seed_y
        set near [lsort -real -index 0 [lmap entry $pending {
            lassign $entry - x y
            set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$distance > $clock_buffer_distance / 2.0} { continue }
            list $distance $entry
        }]]
        set members [lmap entry [lrange $near 0 [expr {$clock_fanout_limit - 1}]] { lindex $entry 1 }]
        lappend clusters [lmap entry $members { lindex $entry 0 }]
        set pending [lmap entry $pending { if {$entry in $members} { continue } else { set entry } }]
    }
    return $clusters
}

# the point at a distance along a path of points, in microns
proc path_point {points distance} {
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length && $length > 0} {
            set share [expr {$distance / $length}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $length}]
        set previous $point
    }
    return $previous
}

proc path_length {points} {
    set length 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    return $length
}

# the strip root above a clock pin, or "" for a pin that hangs on no root
proc strip_root_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clock_strip_root_* [$inst getName]]} {
            return $inst
        }
        if {[group_gate $inst]} {
            return ""
        }
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[cell_input $inst] getNet]
        }
    }
    return ""
}

# Balance delay goes once on each strip root, ahead of it. A root's delay is
# limited by the latest registers of every root below it (behind functional
# gates), less the delay already put on the roots above, so that no root's
# registers pass the group's latest mean.
proc balance_strip_roots {group_sinks rounds} {
    global clock_skew_buffer clock_skew_stage clock_skew_tolerance
    for {set round 0} {$round < $rounds} {incr round} {
        update_latencies
        set added 0
        set delayed 0
        dict for {gate_name pins} $group_sinks {
            set clock [group_clock $gate_name]
            set by_root [dict create]
            foreach pin $pins {
                set root [strip_root_of [sta::sta_to_db_pin [get_pins $pin]]]
                if {$root ne ""} {
                    dict lappend by_root $root [functional_latency $pin $gate_name $clock]
                }
            }
            set means [dict map {root values} $by_root { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
            set target [tcl::mathfunc::max {*}[dict values $means]]

            # every root above a root with registers, with its room for delay
            set room [dict create]
            set parent [dict create]
            dict for {root mean} $means {
                set gap [expr {$target - $mean}]
                set current $root
                while {$current ne ""} {
                    if {![dict exists $room $current] || $gap < [dict get $room $current]} {
                        dict set room $current $gap
                    }
                    set above [strip_root_of [cell_input $current]]
                    dict set parent $current $above
                    set current $above
                }
            }
            set depth [dict create]
            dict for {root above} $parent {
                set levels 0
                while {$above ne ""} {
                    incr levels
                    set above [dict get $parent $above]
                }
                dict set depth $root $levels
            }

            set given [dict create]
            foreach root [lsort -command [list compare_depth $depth] [dict keys $room]] {
                set above [dict get $parent $root]
                set before [expr {$above eq "" ? 0.0 : [dict get $given $above]}]
                set stages [expr {int(([dict get $room $root] - $before) / $clock_skew_stage)}]
                if {[dict get $room $root] - $before <= $clock_skew_tolerance} {
                    set stages 0
                }
                set input [cell_input $root]
                for {set stage 0} {$stage < $stages} {incr stage} {
                    set buffer [buffer_loads $clock_skew_buffer [$input getNet] [list $input] [pin_location $input] clock_root_delay]
                    set input [cell_input $buffer]
                }
                dict set given $root [expr {$before + $stages * $clock_skew_stage}]
                if {$stages > 0} {
                    incr delayed
                    incr added $stages
                }
            }
        }
        puts "cts: root round $round, $added buffers ahead of $delayed strip roots"
    }
}

proc compare_depth {depth a b} {
    return [expr {[dict get $depth $a] - [dict get $depth $b]}]
}
