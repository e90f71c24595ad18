source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/halmahera_dmc/clock.tcl

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree: $name is not set"
    }
}
set corners [list $::env(CLOCK_CORNER)]
set_thread_count 4
read_timing_libraries
if {[file extension $::env(CLOCK_DB)] eq ".def"} {
    read_physical_libraries
    read_def $::env(CLOCK_DB)
} else {
    read_db $::env(CLOCK_DB)
}

# Record every clock-path slew limit that the SDC sets, then pass the call on.
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lmap word $args { if {[string is double -strict $word]} { set word } else { continue } }] 0]
        set target [lindex $args end]
        set clocks [lmap clock [get_clocks -quiet $target] { get_name $clock }]
        puts "LIMIT $value [expr {[llength $clocks] ? $clocks : "*"}]"
    }
    sdc_set_max_transition {*}$args
}

# every SDC file read, the sourced ones included
proc report_source {command operation} {
    puts "SDC [file normalize [lindex $command end]]"
}
foreach sdc $::env(CLOCK_SDC) {
    puts "SDC [file normalize $sdc]"
    trace add execution source enter report_source
    read_sdc $sdc
    trace remove execution source enter report_source
}
if {[info exists ::env(CLOCK_TASK)] && $::env(CLOCK_TASK) eq "limits"} {
    puts "END"
    exit
}
set_propagated_clock [all_clocks]

# The SPEF is extracted with the kit's nominal rules, and sign-off scales its
# capacitance at the slow and fast corners, so the session reads a copy scaled
# the same way.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    source $root/flow/corner_rc.tcl
    set scale [expr {$::env(CLOCK_CORNER) eq "typical" ? 1.0 : [corner_scale $::env(CLOCK_CORNER)]}]
    read_scaled_spef $::env(CLOCK_SPEF) $scale
    puts "PARASITICS [file normalize $::env(CLOCK_SPEF)] capacitance*$scale"
} else {
    # The tree stage balances on its own clock wire, so a tree database is
    # read with that wire too (design review P33). With the kit's clock wire
    # the tree of cts-16 read 0.474 ns over clk, against 0.330 ns routed.
    source $root/flow/corner_rc.tcl
    set_estimates
    set scale [expr {$::env(CLOCK_CORNER) eq "typical" ? 1.0 : [corner_scale $::env(CLOCK_CORNER)]}]
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance [expr {$clock_wire_capacitance * $scale}]
    estimate_parasitics -placement
    puts "PARASITICS placement, the tree stage's clock wire with capacitance*$scale"
}
sta::find_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc value {pin property} {
    set result [get_property [get_pins $pin] $property]
    return [expr {$result eq "" ? "none" : $result}]
}

# every pin of the clock network from the clock ports, through buffers, delay
# cells, muxes and gates down to the register and macro clock pins
set visited [dict create]
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend pending [$port getNet]
        }
    }
}
set tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_mux2_* sg13g2_slgcp_*}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [pin_name $iterm]
        set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
        puts "PIN $pin [value $pin slew_max] $clocks"
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through 0
        foreach pattern $tree_cells {
            if {[string match $pattern $master]} {
                set through 1
            }
        }
        if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] ne "CLK"} {
            set through 0
        }
        if {$through} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}

# sinks of each group gate, with their early and late latency
set gate_sinks [dict create]
foreach inst [$block getInsts] {
    set group_gate 0
    foreach pattern $group_gate_patterns {
        if {[string match $pattern [$inst getName]]} {
            set group_gate 1
        }
    }
    if {!$group_gate} {
        continue
    }
    set sinks {}
    set pending [list [[$inst findITerm $group_gate_output] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pending [output_net $cell]
                }
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [output_net $cell]
            } elseif {[[$cell getMaster] isBlock]} {
                dict set sram_gate [$cell getName] [$inst getName]
            } elseif {[string match sg13g2_antennanp* $master]} {
                # antenna diodes load the tree but clock nothing
                continue
            } else {
                lappend sinks $iterm
                set pin [pin_name $iterm]
                set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
                puts "SINK [$inst getName] $pin [value $pin arrival_min_rise] [value $pin arrival_max_rise] $clocks"
            }
        }
    }
    dict set gate_sinks [$inst getName] $sinks
}

# each macro and the registers of its group nearest its clock pin
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![info exists sram_gate] || ![dict exists $sram_gate $name]} {
        puts "SRAM $name none none none"
        continue
    }
    set gate [dict get $sram_gate $name]
    set clock_pin [$inst findITerm $sram_clock_pin]
    lassign [$clock_pin getAvgXY] - x y
    puts "SRAM $name $gate [value $name/$sram_clock_pin arrival_min_rise] [value $name/$sram_clock_pin arrival_max_rise]"
    set ranked [lsort -integer -index 0 [lmap iterm [dict get $gate_sinks $gate] {
        lassign [$iterm getAvgXY] - sink_x sink_y
        list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] [pin_name $iterm]
    }]]
    foreach entry [lrange $ranked 0 [expr {$sram_neighbours - 1}]] {
        puts "NEIGHBOUR $name [lindex $entry 1]"
    }
}
puts "END"
