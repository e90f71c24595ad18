source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/halmahera_dmc/clock.tcl
source $root/flow/clock_balance.tcl
source $root/flow/macro_strips.tcl
source $root/flow/corner_rc.tcl

# repair sees both ends of the corner range together
set corners {slow fast}
open_stage place
set_thread_count 8
read_sdc $flow_sdc
set_estimates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_dir $build/cts
file mkdir $output_dir

proc update_latencies {} {
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing
}

# clock offset of each macro against its neighbouring registers
proc sram_offsets {} {
    global neighbours sram_clock_pin sram_gate
    update_latencies
    set offsets [dict create]
    dict for {name pins} $neighbours {
        set gate_name [dict get $sram_gate $name]
        set registers [mean_latency $gate_name $pins]
        set macro [mean_latency $gate_name [list $name/$sram_clock_pin]]
        dict set offsets $name [list [expr {$registers - $macro}] $macro $registers]
    }
    return $offsets
}

# sram clock pins off their group clocks, so that the tree builder leaves them out
set sram_groups [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm $sram_clock_pin]
    set gate [driver_of $clock_pin]
    if {![group_gate $gate]} {
        error "cts: [$inst getName] is clocked by [$gate getName], not by a group gate"
    }
    dict lappend sram_groups [$gate getName] $inst
    dict set sram_gate [$inst getName] [$gate getName]
    $clock_pin disconnect
}
puts "cts: [llength [concat {*}[dict values $sram_groups]]] sram clock pins on [dict size $sram_groups] group gates taken off the tree"

# register trees, one for each group and strip
set group_spine_x [dict create]
set strip_tree_cells {}
set tree_nets [build_strip_roots [lmap inst [$block getInsts] { if {[group_gate $inst]} { set inst } else { continue } }]]
# The tree builder moves the driver of each net that it is given to the
# centre of the net's loads (design review P16), so the roots and taps are
# held where they stand.
foreach inst $strip_tree_cells {
    $inst setPlacementStatus FIRM
}
clock_tree_synthesis \
    -clk_nets [join $tree_nets] \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets

foreach inst $strip_tree_cells {
    $inst setPlacementStatus PLACED
}

# The tree builder moves each functional gate to its registers, so the gate
# feeds are split only now, on the gates' final positions. A feed root whose
# gates are too many or too far apart stays at its strip end and drives a
# root for each cluster of them, placed among the gates in the nearest strip,
# so that every gate of the feed is one stage later and the spine tap net
# keeps to the strip end. Cluster roots hung on the tap net itself spanned up
# to 1,100 um and put nine clock pins at 0.15 to 0.20 ns at typical (trial
# route-16b).
set strips [macro_strips $block]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set feed_roots [lmap inst [$block getInsts] { if {[string match clock_strip_root_gates_* [$inst getName]]} { set inst } else { continue } }]
set split 0
set added 0
foreach root $feed_roots {
    set output [[$root findITerm X] getNet]
    set loads [input_iterms $output]
    if {![llength $loads]} {
        continue
    }
    lassign [pin_location [$root findITerm X]] root_x root_y
    set reach [tcl::mathfunc::max {*}[lmap iterm $loads {
        lassign [pin_location $iterm] x y
        expr {abs($x - $root_x) + abs($y - $root_y)}
    }]]
    if {[llength $loads] <= $clock_fanout_limit && $reach <= $clock_buffer_distance} {
        continue
    }
    foreach cluster [gate_clusters $loads] {
        set points [lmap iterm $cluster { pin_location $iterm }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        lassign [lmap value [lindex $strips [clock_strip $strips $x $y]] { microns $value }] x0 y0 x1 y1
        set x [expr {min(max($x, $x0 + $clock_strip_inset), $x1 - $clock_strip_inset)}]
        set y [expr {min(max($y, $y0 + 2 * $row_height), $y1 - 3 * $row_height)}]
        buffer_loads $clock_strip_buffer $output $cluster [list $x $y] clock_strip_root_gates
        incr added
    }
    $root swapMaster [[ord::get_db] findMaster $clock_spine_buffer]
    incr split
}
puts "cts: $split of [llength $feed_roots] gate feed roots split, $added cluster roots behind them"

# clock wire fitted to the routed tree, scaled at each corner as sign-off
# scales the extracted capacitance
foreach corner $corners {
    set_wire_rc -clock -corner $corner -resistance $clock_wire_resistance \
        -capacitance [expr {$clock_wire_capacitance * [corner_scale $corner]}]
}

# The tree builder can leave a buffer above the kit's fanout limit on a small
# gated tree. Its loads are split by position among new leaf buffers.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [input_iterms $net]
    set count [llength $loads]
    if {$count <= $clock_fanout_limit} {
        continue
    }
    set chunks [expr {int(ceil(double($count) / $clock_fanout_limit))}]
    set size [expr {int(ceil(double($count) / $chunks))}]
    set sorted [lmap entry [lsort -real -index 0 [lmap iterm $loads { list [lindex [pin_location $iterm] 0] $iterm }]] { lindex $entry 1 }]
    for {set first 0} {$first < $count} {incr first $size} {
        set chunk [lrange $sorted $first [expr {$first + $size - 1}]]
        set points [lmap iterm $chunk { pin_location $iterm }]
        set center [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        buffer_loads $clock_leaf_buffer $net $chunk $center clock_fanout
    }
    incr split
}
puts "cts: $split clock nets over the fanout limit of $clock_fanout_limit split"

# The tree builder can hang registers far apart on one small net. On
# signoff-21 clkbuf_1_0_0_clock_strip_root_net_96, a buf_16, drove two
# registers 446 and 526 um away on either side of it, and the farther clock
# pin slewed 166.78 ps at typical against 150. Each pin of a tree buffer's
# net farther than clock_pin_reach from it gets a leaf buffer halfway along;
# the balancing below then treats the new net as any other leaf.
set far_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }]
    if {[llength $drivers] != 1 || ![string match clkbuf_* [[[lindex $drivers 0] getInst] getName]]} {
        continue
    }
    lassign [pin_location [lindex $drivers 0]] driver_x driver_y
    foreach iterm [input_iterms $net] {
        lassign [pin_location $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_pin_reach} {
            lappend far_pins [list $net $iterm [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]]
        }
    }
}
foreach far $far_pins {
    lassign $far net iterm x y
    buffer_loads $clock_leaf_buffer $net [list $iterm] [list $x $y] clock_reach
}
puts "cts: [llength $far_pins] clock pins beyond $clock_pin_reach um of their tree buffer buffered halfway"

# A group gate is a weak cell, so a strong buffer beside it drives the rest.
set group_root [dict create]
foreach inst [$block getInsts] {
    if {![group_gate $inst]} {
        continue
    }
    set output [$inst findITerm $group_gate_output]
    set net [$output getNet]
    set loads [expr {$net eq "NULL" ? {} : [input_iterms $net]}]
    if {![llength $loads]} {
        if {[dict exists $sram_groups [$inst getName]]} {
            error "cts: group gate [$inst getName] clocks macros and no register"
        }
        continue
    }
    set driver [buffer_loads $clock_root_buffer $net $loads [pin_location $output] clock_group_driver]
    dict set group_root [$inst getName] [[$driver findITerm X] getNet]
}

# The sram branches are left out of the tree builder's balancing. Each strip
# that macro pins face has its own trunk from the group root, along the
# group's spine and then along the strip, and a leaf buffer at every macro;
# buffers ahead of the leaves then set the offset. A trunk straight to the
# stack's middle crossed the stack to reach the queue macro (design review
# P9).
set sram_leaf [dict create]
set sram_trunk [dict create]
dict for {gate_name group_srams} $sram_groups {
    set root_net [dict get $group_root $gate_name]
    lassign [pin_location [[$block findInst $gate_name] findITerm $group_gate_output]] gate_x gate_y
    set spine_x [dict get $group_spine_x $gate_name]

    set strip_leaves [dict create]
    foreach inst $group_srams {
        set clock_pin [$inst findITerm $sram_clock_pin]
        $clock_pin connect $root_net
        lassign [pin_location $clock_pin] x y
        set box [$inst getBBox]
        if {abs($y - [microns [$box yMin]]) < abs($y - [microns [$box yMax]])} {
            set y [expr {$y - $sram_leaf_clearance}]
        } else {
            set y [expr {$y + $sram_leaf_clearance}]
        }
        set leaf [buffer_loads $sram_leaf_buffer $root_net [list $clock_pin] [list $x $y] sram_clock_leaf]
        dict set sram_leaf [$inst getName] $leaf
        dict lappend strip_leaves [clock_strip $strips $x $y] [list $x $y [$leaf findITerm A]]
    }

    # each trunk ends at its strip's leaf nearest the spine
    dict for {index leaves} $strip_leaves {
        set ranked [lsort -real -index 0 [lmap leaf $leaves { list [expr {abs([lindex $leaf 0] - $spine_x)}] {*}$leaf }]]
        lassign [lindex $ranked 0] - end_x end_y
        set path [list [list $gate_x $gate_y] [list $spine_x $gate_y] [list $spine_x $end_y] [list $end_x $end_y]]
        set length [path_length $path]
        set stages [expr {max(1, int(ceil($length / $sram_trunk_spacing)))}]
        set loads [lmap leaf $leaves { lindex $leaf 2 }]
        for {set stage $stages} {$stage >= 1} {incr stage -1} {
            set trunk [buffer_loads $sram_trunk_buffer $root_net $loads [path_point $path [expr {$length * $stage / $stages}]] sram_clock_trunk]
            set loads [list [$trunk findITerm A]]
        }
        dict lappend sram_trunk $gate_name [lindex $loads 0]
    }
}

set_propagated_clock [all_clocks]

# registers of each group, and of each macro the registers nearest its clock pin
set group_sinks [dict create]
set neighbours [dict create]
dict for {gate_name root_net} $group_root {
    set sinks [tree_sinks $root_net]
    dict set group_sinks $gate_name [lmap iterm $sinks { pin_name $iterm }]
    if {![dict exists $sram_groups $gate_name]} {
        continue
    }
    foreach inst [dict get $sram_groups $gate_name] {
        lassign [pin_location [$inst findITerm $sram_clock_pin]] x y
        set ranked [lsort -real -index 0 [lmap iterm $sinks {
            lassign [pin_location $iterm] sink_x sink_y
            list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] [pin_name $iterm]
        }]]
        dict set neighbours [$inst getName] [lmap entry [lrange $ranked 0 [expr {$sram_neighbours - 1}]] { lindex $entry 1 }]
    }
}

balance_strip_roots $group_sinks $clock_root_rounds

# Within a group the tree builder leaves some leaf clusters late, mostly where
# a branch detours around the macro stacks. Every earlier leaf net gets delay
# buffers at its input until it is within the tolerance of the group's latest.
update_latencies
set leaf_target [dict map {gate_name pins} $group_sinks {
    tcl::mathfunc::max {*}[dict values [leaf_latencies $gate_name $pins]]
}]

# The targets stay fixed, and all but the last round round down, so that no
# leaf overshoots and moves the target of the rest.
for {set round 0} {$round < $clock_skew_rounds} {incr round} {
    set delayed 0
    set added 0
    dict for {gate_name pins} $group_sinks {
        set target [dict get $leaf_target $gate_name]
        dict for {net_name latency} [leaf_latencies $gate_name $pins] {
            set gap [expr {$target - $latency}]
            if {$round < $clock_skew_rounds - 1} {
                set stages [expr {int($gap / $clock_skew_stage)}]
            } else {
                set stages [expr {int(round($gap / $clock_skew_stage))}]
            }
            if {$gap <= $clock_skew_tolerance || $stages < 1} {
                continue
            }
            delay_leaf [$block findNet $net_name] $stages
            incr delayed
            incr added $stages
        }
    }
    puts "cts: skew round $round, $added buffers on $delayed leaf nets"
    update_latencies
}

# Every group tree, in both domains, is brought to one mean latency at the slow
# corner by a buffer chain at its root. The latest group, or the latest macro
# branch plus its offset, sets that latency.
update_latencies
set group_latency [dict map {gate_name pins} $group_sinks { mean_latency $gate_name $pins }]
set target [tcl::mathfunc::max {*}[dict values $group_latency]]
dict for {gate_name group_srams} $sram_groups {
    foreach inst $group_srams {
        set macro [mean_latency $gate_name [list [$inst getName]/$sram_clock_pin]]
        set target [expr {max($target, $macro + $sram_offset)}]
    }
}
puts [format "cts: register trees balanced to %.3f ns at the slow corner" $target]

set tree_feed $group_root
set balance_chain [dict create]
set stage_delay [dict map {gate_name latency} $group_latency { expr {0.0} }]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set changes 0
    dict for {gate_name latency} $group_latency {
        set gap [expr {$target - $latency}]
        if {$gap <= $clock_balance_tolerance} {
            continue
        }
        set delay [dict get $stage_delay $gate_name]
        set stages [expr {$delay > 0 ? max(1, int(round($gap / $delay))) : 1}]
        set except [expr {[dict exists $sram_trunk $gate_name] ? [dict get $sram_trunk $gate_name] : {}}]
        set location [pin_location [[$block findInst $gate_name] findITerm $group_gate_output]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set feed [dict get $tree_feed $gate_name]
            set buffer [buffer_loads $clock_balance_buffer $feed [input_iterms $feed $except] $location clock_balance]
            dict set tree_feed $gate_name [[$buffer findITerm X] getNet]
            dict lappend balance_chain $gate_name $buffer
        }
        dict set stage_count $gate_name $stages
        incr changes
    }
    if {$changes == 0} {
        break
    }
    update_latencies
    dict for {gate_name stages} $stage_count {
        set latency [mean_latency $gate_name [dict get $group_sinks $gate_name]]
        dict set stage_delay $gate_name [expr {($latency - [dict get $group_latency $gate_name]) / $stages}]
        dict set group_latency $gate_name $latency
    }
    set stage_count [dict create]
}

# Whole stages can leave a group up to half a stage past the target, and a
# late group sets the insertion delay. A group more than half its stage delay
# over loses its last stage. That stage is on the registers alone, so it also
# lowers the offset of every macro on the group, which the macro trim below
# cannot raise again. A group whose lowest offset would fall under the floor
# keeps its stage.
set trimmed 0
dict for {gate_name latency} $group_latency {
    set excess [expr {$latency - $target}]
    if {$excess <= $clock_balance_tolerance || ![dict exists $balance_chain $gate_name]} {
        continue
    }
    set delay [dict get $stage_delay $gate_name]
    if {$delay <= 0} {
        set delay $clock_skew_stage
    }
    if {$excess < $delay / 2} {
        puts [format "cts: %s %.3f ns over the target, under half of its %.3f ns stage, not trimmed" $gate_name $excess $delay]
        continue
    }
    if {[dict exists $sram_groups $gate_name]} {
        if {![info exists offsets_before_trim]} {
            set offsets_before_trim [sram_offsets]
        }
        set lowest [tcl::mathfunc::min {*}[lmap inst [dict get $sram_groups $gate_name] {
            lindex [dict get $offsets_before_trim [$inst getName]] 0
        }]]
        if {$lowest - $delay < $sram_offset_floor} {
            puts [format "cts: %s %.3f ns over the target, not trimmed, since its lowest macro offset %.3f ns would fall under %.2f ns" \
                $gate_name $excess $lowest $sram_offset_floor]
            continue
        }
    }
    set last [lindex [dict get $balance_chain $gate_name] end]
    set input [[cell_input $last] getNet]
    set output [[$last findITerm X] getNet]
    foreach iterm [input_iterms $output] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    dict set tree_feed $gate_name $input
    dict set balance_chain $gate_name [lrange [dict get $balance_chain $gate_name] 0 end-1]
    puts [format "cts: %s %.3f ns over the target, last balance stage of %.3f ns taken out" $gate_name $excess $delay]
    incr trimmed
}
if {$trimmed} {
    update_latencies
    dict for {gate_name latency} $group_latency {
        dict set group_latency $gate_name [mean_latency $gate_name [dict get $group_sinks $gate_name]]
    }
}
dict for {gate_name latency} $group_latency {
    puts [format "cts: %-52s %.3f ns, %+.3f ns from the target" $gate_name $latency [expr {$latency - $target}]]
}

# trim the macro offsets at the slow corner with buffers ahead of the leaves
set high [expr {$sram_offset + $sram_offset_tolerance}]
for {set round 0} {1} {incr round} {
    set offsets [sram_offsets]
    if {$round == $sram_trim_rounds} {
        break
    }
    set changes 0
    dict for {name values} $offsets {
        set excess [expr {[lindex $values 0] - $sram_offset}]
        if {$excess <= $sram_offset_tolerance} {
            continue
        }
        set stages [expr {max(1, int($excess / $clock_skew_stage))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set leaf_input [[dict get $sram_leaf $name] findITerm A]
            set trim [buffer_loads $sram_trim_buffer [$leaf_input getNet] [list $leaf_input] [pin_location $leaf_input] sram_clock_trim]
            dict set sram_leaf $name $trim
        }
        incr changes
    }
    if {$changes == 0} {
        break
    }
}

set channel [open $output_dir/sram_offset.rpt w]
puts $channel [format "%-44s %9s %9s %9s" macro offset macro registers]
dict for {name values} $offsets {
    puts $channel [format "%-44s %9.3f %9.3f %9.3f" $name {*}$values]
}
close $channel
puts "cts: sram clock offsets at the slow corner after $round trim rounds in $output_dir/sram_offset.rpt"

# The functional clocks and test_clk reach each domain's mux from different
# ports, so trees balanced on clk and reg_clk leave the domains apart on
# test_clk. Buffers on the earlier domain's test_clk input bring the two
# together in shift and capture without moving the functional clocks.
proc mux_offset {mux_name functional} {
    set at_output [pin_latencies $mux_name/X slow]
    foreach clock [list $functional test_clk] {
        if {![dict exists $at_output $clock]} {
            error "cts: $clock does not reach $mux_name/X"
        }
    }
    return [expr {[dict get $at_output test_clk] - [dict get $at_output $functional]}]
}

proc test_clock_input {mux_name} {
    global block
    foreach iterm [[$block findInst $mux_name] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "S"} {
            continue
        }
        if {[dict exists [pin_latencies [pin_name $iterm] slow] test_clk]} {
            return $iterm
        }
    }
    error "cts: test_clk reaches no data input of $mux_name"
}

for {set round 0} {$round < $test_clock_rounds} {incr round} {
    update_latencies
    set gap [expr {[mux_offset $register_mux reg_clk] - [mux_offset $core_mux clk]}]
    puts [format "cts: test_clk reaches the register domain %.3f ns after the core domain" $gap]
    if {abs($gap) <= $test_clock_tolerance} {
        break
    }
    set mux_name [expr {$gap > 0 ? $core_mux : $register_mux}]
    set stages [expr {max(1, int(abs($gap) / $clock_skew_stage))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set input [test_clock_input $mux_name]
        buffer_loads $clock_skew_buffer [$input getNet] [list $input] [pin_location $input] test_clock_delay
    }
}
update_latencies
puts [format "cts: test_clk reaches the register domain %.3f ns after the core domain, after %d rounds" \
    [expr {[mux_offset $register_mux reg_clk] - [mux_offset $core_mux clk]}] $round]

# In shift, test_clk itself clocks only the shift phase registers, which sit
# on the core domain's clock mux output beside the group gates; every other
# register is behind a gate on a shift clock. Sign-off's test-port budgets
# count from the test_clk register nearest the mean arrival, so on the mux
# output they counted from 0.372 ns while the registers that the ports feed
# are clocked near 3.1 ns, and shift hold missed by up to 2.232 ns and
# removal by 1.889 ns (run signoff-11). A chain of buffers ahead of their clock
# pins brings them to the mean latency of the core groups' registers at the
# slow corner. Both sit below the same mux, so test_clk reaches them alike.
proc phase_latency {pins} {
    set sum 0.0
    foreach iterm $pins {
        set at_pin [pin_latencies [pin_name $iterm] slow]
        if {![dict exists $at_pin clk]} {
            error "cts: clk does not reach [pin_name $iterm]"
        }
        set sum [expr {$sum + [dict get $at_pin clk]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set phase_pins [lmap iterm [input_iterms [[[$block findInst $core_mux] findITerm X] getNet]] {
    if {[group_gate [$iterm getInst]]} { continue } else { set iterm }
}]
if {![llength $phase_pins]} {
    error "cts: no register on the output of $core_mux"
}
foreach iterm $phase_pins {
    if {[tree_cell [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]} {
        error "cts: [pin_name $iterm] on the output of $core_mux is not a register clock pin"
    }
}
update_latencies
set core_means {}
dict for {gate_name pins} $group_sinks {
    if {[group_clock $gate_name] eq "clk"} {
        lappend core_means [mean_latency $gate_name $pins]
    }
}
set phase_target [expr {[tcl::mathop::+ {*}$core_means] / [llength $core_means]}]
set points [lmap iterm $phase_pins { pin_location $iterm }]
set phase_location [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
set stage_delay $clock_skew_stage
set phase_stages 0
for {set round 0} {$round < $phase_rounds} {incr round} {
    set latency [phase_latency $phase_pins]
    set gap [expr {$phase_target - $latency}]
    puts [format "cts: shift phase registers at %.3f ns, core groups at %.3f ns" $latency $phase_target]
    if {$gap <= $phase_tolerance} {
        break
    }
    # all but the last round round down, though never below one stage
    if {$round < $phase_rounds - 1} {
        set stages [expr {max(1, int($gap / $stage_delay))}]
    } else {
        set stages [expr {max(1, int(round($gap / $stage_delay)))}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        buffer_loads $clock_skew_buffer [[lindex $phase_pins 0] getNet] $phase_pins $phase_location shift_phase_delay
    }
    incr phase_stages $stages
    update_latencies
    set stage_delay [expr {max(0.01, ([phase_latency $phase_pins] - $latency) / $stages)}]
}
puts [format "cts: %d shift phase registers on %d delay buffers at %.3f ns, core groups at %.3f ns" \
    [llength $phase_pins] $phase_stages [phase_latency $phase_pins] $phase_target]

# legalize the tree
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_checks -path_delay max -format end -group_path_count 1 > $output_dir/setup.rpt
report_checks -path_delay min -format end -group_path_count 1 > $output_dir/hold.rpt

write_db $output_dir/cts.odb
