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
