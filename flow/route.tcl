source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

set corners {slow fast}
set_thread_count 8
read_timing_libraries
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimates
set output_dir $build/route
file mkdir $output_dir

# ties and repair before routing
# The tree stage moves the group clock gates among their groups, so their
# enables now cross the die from the shift phase counter and need buffers.
tie_macro_pins
remove_idle_ties
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# global route
set route_setup_margin 0.1
set route_hold_margin 0.08
# Metal2 is kept sparse because crowding it slows detailed routing most. The
# horizontal layers keep more of their tracks, since the channels inside the
# south stacks and their ends overflowed on Metal3 and Metal5 at 0.5 and 0.15.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Without -allow_congestion the router stops here on any overflow left.
global_route -congestion_iterations 50 -congestion_report_file $output_dir/congestion.rpt -verbose

write_db $output_dir/global_route.odb

estimate_parasitics -global_routing
puts "route: timing at global route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Clock balance on the global routes
# The tree stage balances on placement estimates, which miss the clock nets
# that detour round the macro stacks (run signoff-8: 0.25 to 0.62 ns of skew
# within a group at slow on the routed layout, against 0.22 ns before routing).
# Early leaves are delayed against their group's latest, the groups are brought
# together at their gates, and the macro offsets are trimmed again, each round
# measured on the global routes.
source $root/flow/halmahera_dmc/clock.tcl
source $root/flow/clock_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc route_latencies {} {
    estimate_parasitics -global_routing
    sta::find_timing
}

proc report_group_skew {title} {
    global group_sinks
    dict for {gate_name pins} $group_sinks {
        set values [dict values [leaf_latencies $gate_name $pins]]
        puts [format "route: %s %-52s leaves %.3f to %.3f ns" $title $gate_name \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

proc gate_above {iterm} {
    set inst [driver_of $iterm]
    while {![group_gate $inst]} {
        set inst [driver_of [cell_input $inst]]
    }
    return $inst
}

set group_sinks [dict create]
foreach inst [$block getInsts] {
    if {[group_gate $inst]} {
        set net [[$inst findITerm $group_gate_output] getNet]
        dict set group_sinks [$inst getName] [lmap iterm [tree_sinks $net] { pin_name $iterm }]
    }
}

# macros, their group gates and their nearest registers
set neighbours [dict create]
set sram_gate [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $sram_clock_pin]
    set gate_name [[gate_above $clock_pin] getName]
    dict set sram_gate [$inst getName] $gate_name
    lassign [pin_location $clock_pin] x y
    set ranked [lsort -real -index 0 [lmap pin [dict get $group_sinks $gate_name] {
        lassign [pin_location [sta::sta_to_db_pin [get_pins $pin]]] sink_x sink_y
        list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $pin
    }]]
    dict set neighbours [$inst getName] [lmap entry [lrange $ranked 0 [expr {$sram_neighbours - 1}]] { lindex $entry 1 }]
}

proc route_sram_offsets {} {
    global neighbours sram_clock_pin sram_gate
    set offsets [dict create]
    dict for {name pins} $neighbours {
        set gate_name [dict get $sram_gate $name]
        set registers [mean_latency $gate_name $pins]
        set macro [mean_latency $gate_name [list $name/$sram_clock_pin]]
        dict set offsets $name [list [expr {$registers - $macro}] $macro $registers]
    }
    return $offsets
}

sta::find_timing
report_group_skew before
set leaf_target [dict map {gate_name pins} $group_sinks {
    tcl::mathfunc::max {*}[dict values [leaf_latencies $gate_name $pins]]
}]
for {set round 0} {$round < $route_clock_rounds} {incr round} {
    global_route -start_incremental
    set added 0
    dict for {gate_name pins} $group_sinks {
        set target [dict get $leaf_target $gate_name]
        dict for {net_name latency} [leaf_latencies $gate_name $pins] {
            set gap [expr {$target - $latency}]
            if {$round < $route_clock_rounds - 1} {
                set stages [expr {int($gap / $clock_skew_stage)}]
            } else {
                set stages [expr {int(round($gap / $clock_skew_stage))}]
            }
            if {$gap <= $clock_skew_tolerance || $stages < 1} {
                continue
            }
            delay_leaf [$block findNet $net_name] $stages
            incr added $stages
        }
    }
    detailed_placement
    global_route -end_incremental
    route_latencies
    puts "route: clock leaf round $round, $added buffers"
}
report_group_skew after

# groups together at their gates, the latest group or macro offset setting the target
set group_latency [dict map {gate_name pins} $group_sinks { mean_latency $gate_name $pins }]
set target [tcl::mathfunc::max {*}[dict values $group_latency]]
dict for {name gate_name} $sram_gate {
    set macro [mean_latency $gate_name [list $name/$sram_clock_pin]]
    set target [expr {max($target, $macro + $sram_offset)}]
}
set stage_delay [dict map {gate_name latency} $group_latency { expr {0.0} }]
for {set round 0} {$round < $route_balance_rounds} {incr round} {
    global_route -start_incremental
    set stage_count [dict create]
    dict for {gate_name latency} $group_latency {
        set gap [expr {$target - $latency}]
        if {$gap <= $clock_balance_tolerance} {
            continue
        }
        set delay [dict get $stage_delay $gate_name]
        set stages [expr {$delay > 0 ? max(1, int(round($gap / $delay))) : 1}]
        set output [[$block findInst $gate_name] findITerm $group_gate_output]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set net [$output getNet]
            buffer_loads $clock_balance_buffer $net [input_iterms $net] [pin_location $output] route_clock_balance
        }
        dict set stage_count $gate_name $stages
    }
    detailed_placement
    global_route -end_incremental
    if {[dict size $stage_count] == 0} {
        break
    }
    route_latencies
    dict for {gate_name stages} $stage_count {
        set latency [mean_latency $gate_name [dict get $group_sinks $gate_name]]
        dict set stage_delay $gate_name [expr {($latency - [dict get $group_latency $gate_name]) / $stages}]
        dict set group_latency $gate_name $latency
    }
}
dict for {gate_name latency} $group_latency {
    puts [format "route: clock group %-52s %.3f ns" $gate_name $latency]
}

# macro offsets, trimmed where the registers run late
for {set round 0} {$round < $route_trim_rounds} {incr round} {
    global_route -start_incremental
    set changes 0
    dict for {name values} [route_sram_offsets] {
        set excess [expr {[lindex $values 0] - $sram_offset}]
        if {$excess <= $sram_offset_tolerance} {
            continue
        }
        set stages [expr {max(1, int($excess / $clock_skew_stage))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set leaf_input [cell_input [driver_of [[$block findInst $name] findITerm $sram_clock_pin]]]
            buffer_loads $sram_trim_buffer [$leaf_input getNet] [list $leaf_input] [pin_location $leaf_input] route_sram_trim
        }
        incr changes
    }
    detailed_placement
    global_route -end_incremental
    if {$changes == 0} {
        break
    }
    route_latencies
}
set channel [open $output_dir/sram_offset.rpt w]
puts $channel [format "%-44s %9s %9s %9s" macro offset macro registers]
dict for {name values} [route_sram_offsets] {
    puts $channel [format "%-44s %9.3f %9.3f %9.3f" $name {*}$values]
}
close $channel
report_group_skew final
puts "route: timing at global route after clock balance"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair on the global routes. A net between a macro stack's inner channel
# and the band below it detours round the stack's end, since no signal layer
# crosses a macro upright, so placement estimates miss its length.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $output_dir/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: timing at global route after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas -report_file $output_dir/antenna_global.rpt

# fill, then the supplies of every added cell
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# detailed route
detailed_route -output_drc $output_dir/drc.rpt -verbose 1
check_antennas -report_file $output_dir/antenna.rpt

estimate_parasitics -global_routing
puts "route: timing after detailed route, global-route parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $output_dir/route.odb
