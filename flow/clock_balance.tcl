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

# The strips of core between the macros of each macro column, where a column
# is the macros that share one x span. No signal layer crosses a macro
# upright, so a net between two strips of one column detours round the
# column's end, while a net that reaches a strip from its end does not.
proc macro_strips {} {
    global block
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
    dict for {span spans} $columns {
        lassign $span x0 x1
        set bottom [$core yMin]
        foreach macro [lsort -integer -index 0 $spans] {
            lassign $macro y0 y1
            if {$y0 - $bottom > 5 * $row_height} {
                lappend strips [list $x0 $x1 $bottom $y0]
            }
            set bottom $y1
        }
        if {[$core yMax] - $bottom > 5 * $row_height} {
            lappend strips [list $x0 $x1 $bottom [$core yMax]]
        }
    }
    return $strips
}

proc strip_at {strips x y} {
    set index 0
    foreach strip $strips {
        lassign $strip x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $index
        }
        incr index
    }
    return -1
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# where a clock buffer serving loads in one strip stands: at the strip's end
# nearer to where it was, two rows clear of the macros
proc strip_entry {strip x y} {
    global block
    lassign $strip x0 x1 y0 y1
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set entry_x [expr {$x - $x0 < $x1 - $x ? $x0 + $margin : $x1 - 3 * $margin}]
    set entry_y [expr {min(max($y, $y0 + 2 * $row_height), $y1 - 3 * $row_height)}]
    return [list $entry_x $entry_y]
}

# Every clock buffer is moved to, or copied into, the strip of its loads, so
# that no clock net joins two strips of one column and placement estimates
# see the clock wires as they route. Nets are taken deepest first, so that a
# buffer's loads stand where they end up before the buffer is placed.
proc keep_clock_to_strips {} {
    global block
    set strips [macro_strips]
    set depth [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set levels 0
        set inst [$driver getInst]
        while {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $levels < 100} {
            set above [[cell_input $inst] getNet]
            if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} {
                break
            }
            set inst [[$above getFirstOutput] getInst]
            incr levels
        }
        dict set depth [$net getName] $levels
    }

    set moved 0
    set copied 0
    foreach entry [lsort -integer -decreasing -index 1 [lmap {name levels} $depth { list $name $levels }]] {
        set net [$block findNet [lindex $entry 0]]
        set driver [[$net getFirstOutput] getInst]
        lassign [inst_center $driver] driver_x driver_y
        set own [strip_at $strips $driver_x $driver_y]
        set groups [dict create]
        set macro_leaf 0
        foreach iterm [input_iterms $net] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_leaf 1
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [inst_center [$iterm getInst]] x y
            }
            dict lappend groups [strip_at $strips $x $y] $iterm
        }
        # a macro's leaf buffer stands at its clock pin
        if {$macro_leaf || [dict size $groups] == 0 || ([dict size $groups] == 1 && [dict exists $groups $own])} {
            continue
        }

        # the driver keeps its own strip's loads, or else the largest group
        if {[dict exists $groups $own]} {
            set kept $own
        } else {
            set kept [lindex [lsort -integer -decreasing -index 1 [lmap {strip loads} $groups { list $strip [llength $loads] }]] 0 0]
            if {$kept >= 0} {
                lassign [strip_entry [lindex $strips $kept] $driver_x $driver_y] x y
            } else {
                lassign [[lindex [dict get $groups $kept] 0] getAvgXY] - x y
            }
            $driver setLocation $x $y
            incr moved
        }
        dict for {strip loads} $groups {
            if {$strip == $kept} {
                continue
            }
            if {$strip >= 0} {
                set location [strip_entry [lindex $strips $strip] $driver_x $driver_y]
            } else {
                lassign [[lindex $loads 0] getAvgXY] - x y
                set location [list $x $y]
            }
            set input_net [[cell_input $driver] getNet]
            set copy [buffer_loads [[$driver getMaster] getName] $input_net {} {0 0} clock_strip]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect [[lindex [lmap pin [$copy getITerms] { if {[$pin isOutputSignal]} { set pin } else { continue } }] 0] getNet]
            }
            lassign $location x y
            $copy setLocation $x $y
            incr copied
        }
    }
    puts "clock: [llength $strips] strips between macros, $moved clock buffers moved to their loads' strip, $copied copied into another"
}
