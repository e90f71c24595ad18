source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/guides.tcl
source $root/flow/corner_rc.tcl
source $root/flow/halmahera_dmc/clock.tcl
source $root/flow/clock_balance.tcl

# The first round repairs the routed database on its extraction. The second
# (ECO_ROUND=2) repairs the first round's database on that round's own
# extraction, where the nets that the first round rerouted read as routed.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
    set input_db $build/route/route.odb
    set output_dir $build/eco
    set input_spef $output_dir/route.spef
} elseif {$round == 2} {
    set input_db $build/eco/eco.odb
    set output_dir $build/eco2
    set input_spef $output_dir/input.spef
    file mkdir $output_dir
    file copy -force $build/eco/eco.spef $input_spef
} else {
    error "eco: no round $round"
}

set corners {slow fast}
set_thread_count 12
read_timing_libraries
read_db $input_db
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_estimates
file mkdir $output_dir
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# Parasitics of the routed wires, extracted in a session of their own and
# read once for each corner with its capacitance scaled as sign-off scales
# it (flow/corner_rc.tcl). The placement estimate comes after every database
# edit of this block and before the SPEF, since the estimator refuses repair
# with edits pending (EST-0104). It serves the shift phase trim below, and
# repair waits for the round's own global route: an incremental route on the
# stored guides in a new session stopped on the first net that repair
# touched (GRT-0703, runs eco-9b and eco-12e).
remove_fillers
estimate_parasitics -placement
read_corner_spefs $input_spef

# shift phase registers trimmed at the fast corner
# The tree stage balances their delay chain at slow on placement estimates,
# and its buf_2 stages slow down more from fast to slow than the tree does.
# At fast they were then clocked 0.105 ns ahead of the registers that the
# shift ports feed, and shift input hold failed there (design review P23).
# On the extracted routes, stages are added until they are no earlier than
# the core groups' mean at fast, where the port hold checks are tightest.
proc mean_clk_latency {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set at_pin [pin_latencies $pin $corner]
        if {![dict exists $at_pin clk]} {
            error "eco: clk does not reach $pin"
        }
        set sum [expr {$sum + [dict get $at_pin clk]}]
    }
    return [expr {$sum / [llength $pins]}]
}

sta::find_timing
set dbu [$block getDbUnitsPerMicron]
set core_pins {}
foreach inst [$block getInsts] {
    if {[group_gate $inst] && [group_clock [$inst getName]] eq "clk"} {
        lappend core_pins {*}[lmap iterm [tree_sinks [[$inst findITerm $group_gate_output] getNet]] { pin_name $iterm }]
    }
}
set phase_iterms {}
foreach inst [$block getInsts] {
    if {[string match clock_control.shift_phase* [$inst getName]]} {
        lappend phase_iterms [$inst findITerm CLK]
    }
}
if {[llength $core_pins] == 0 || [llength $phase_iterms] != 2 || "NULL" in $phase_iterms} {
    error "eco: [llength $core_pins] core register clock pins and [llength $phase_iterms] shift phase clock pins"
}
set phase_pins [lmap iterm $phase_iterms { pin_name $iterm }]
set last_stage [driver_of [lindex $phase_iterms 0]]
if {![string match shift_phase_delay_* [$last_stage getName]]} {
    error "eco: the shift phase registers are clocked by [$last_stage getName], not by the tree stage's delay chain"
}
set offsets {}
foreach corner {slow fast} {
    dict set offsets $corner [expr {[mean_clk_latency $phase_pins $corner] - [mean_clk_latency $core_pins $corner]}]
}
set stage_delay [expr {[mean_clk_latency $phase_pins fast] - [mean_clk_latency [list [pin_name [cell_input $last_stage]]] fast]}]
set phase_stages [expr {[dict get $offsets fast] < 0 ? int(ceil(-[dict get $offsets fast] / $stage_delay)) : 0}]
set points [lmap iterm $phase_iterms { pin_location $iterm }]
set phase_location [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
set phase_cells {}
for {set stage 0} {$stage < $phase_stages} {incr stage} {
    lappend phase_cells [buffer_loads $clock_skew_buffer [[lindex $phase_iterms 0] getNet] $phase_iterms $phase_location shift_phase_delay]
}
puts [format "eco: shift phase registers %+.3f ns from the core groups at slow, %+.3f ns at fast; %d stages of %.3f ns at fast added" \
    [dict get $offsets slow] [dict get $offsets fast] $phase_stages $stage_delay]
if {$phase_stages > 0} {
    estimate_parasitics -placement
    read_corner_spefs $input_spef
    sta::find_timing
    puts [format "eco: shift phase registers %+.3f ns from the core groups at slow, %+.3f ns at fast, new nets estimated" \
        [expr {[mean_clk_latency $phase_pins slow] - [mean_clk_latency $core_pins slow]}] \
        [expr {[mean_clk_latency $phase_pins fast] - [mean_clk_latency $core_pins fast]}]]
}

puts "eco: before the edits, extracted parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

source $root/flow/halmahera_dmc/eco.tcl
report_checks -path_delay max -format end -group_path_count 5 > $output_dir/setup_before.rpt
report_checks -path_delay min -format end -group_path_count 5 > $output_dir/hold_before.rpt
if {!$eco_edit && !$phase_stages} {
    puts "eco: no edits in round $round, its database is passed on"
    file copy -force $input_db $output_dir/eco.odb
    # the copy keeps the input database's date, older than this stage's stamp
    file mtime $output_dir/eco.odb [clock seconds]
    exit
}

# every cell as routed, the pins of every net and the route stage's guides
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# The shift phase stages count as new cells, so that they are legalized and
# their nets routed. Held where they were put, the stage of run eco-17
# overlapped the phase register it drives (DPL-0033).
foreach cell $phase_cells {
    dict unset before [$cell getName]
}
set pins_before [dict create]
set route_guides [dict create]
foreach net [signal_nets $block] {
    dict set pins_before [$net getName] [net_pins $net]
    dict set route_guides [$net getName] [saved_guides $net]
}

# Every signal and clock wire and guide is removed and the nets are routed
# globally from scratch, so that repair sees the global route of each net it
# makes or changes. A new net between a stack's inner channel and the band
# below it detours round the stack's end, and its placement estimate missed
# that: the round of eco-12b inserted wire22879 on such a net, which then
# read 0.258 pF at slow with its two pins 418 um apart.
# Keeping the wires of the nets that repair does not change stopped the
# detailed router in pin access (DRT-1231, run eco-9b) or in its
# connectivity check (DRT-0206, run eco-12d), so every wire goes.
set destroyed 0
foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
puts "eco: wires and guides of $destroyed nets removed"

# global route with the route stage's settings
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 50

# Nets keep their extracted values and repair estimates each net that it
# changes on its global route.
estimate_parasitics -global_routing
read_corner_spefs $input_spef
puts "eco: extracted parasitics, global routes for changed nets"
report_worst_slack -max
report_tns -max
report_worst_slack -min

eco_edits

# Only new and resized cells move in legalization; the rest are held.
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_route -start_incremental
detailed_placement
check_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "eco: after the edits, extracted parasitics, global routes for changed nets"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $output_dir/electrical_repaired.rpt

# A net on a new, resized or moved cell, or one whose pins changed in
# repair (pin swaps among them), keeps its new global route. Every other net
# takes back the route stage's guides, so that its detailed route follows
# the path that was extracted and timed. With every net routed afresh, 642
# nets read more than 0.02 pF apart between the extractions of route-12 and
# eco-12b, up to 0.23 pF. A net whose pins changed would follow guides to
# loads that it no longer drives, into shorts over a macro (net17336, run
# eco-11), so it keeps its new global route.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set restored 0
foreach net [signal_nets $block] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
        continue
    }
    restore_guides $net [dict get $route_guides $name]
    incr restored
}
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets on new global routes, $restored nets on the route stage's guides"

# The route stage's diodes stay. Diodes on the new guides ahead of the
# detailed route (749 of them) left the incremental global route of the
# antenna repair in maze routing for over 45 minutes (run eco-10a), so the
# antennas are repaired on the detailed routes below.
detailed_route -output_drc $output_dir/drc.rpt -verbose 1
write_db $output_dir/eco_detailed.odb

# every net routed on guides of its own
set astray [nets_off_guides $block 20]
if {[llength $astray]} {
    error "eco: [llength $astray] nets without guides or with guides that miss their pins: [lrange $astray 0 9]"
}

# Antennas left by this round's routes get diodes and another detailed
# route, up to three times. One round took 34 nets to 3 (run eco-10), so
# check_antennas does return its count of nets here.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
    detailed_route -output_drc $output_dir/drc.rpt -verbose 1
}
check_antennas -report_file $output_dir/antenna.rpt
filler_placement $fill_cells
global_connect

write_db $output_dir/eco.odb
write_def $output_dir/eco.def

# Extraction rewrites the wires, so it comes after the database is written.
# Its parasitics reach the timer only once written and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output_dir/eco.spef
read_corner_spefs $output_dir/eco.spef
puts "eco: after the edits, extracted parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_checks -path_delay max -format end -group_path_count 5 > $output_dir/setup.rpt
report_checks -path_delay min -format end -group_path_count 5 > $output_dir/hold.rpt
