source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/guides.tcl
source $root/flow/corner_rc.tcl
source $root/flow/halmahera_dmc/clock.tcl
source $root/flow/clock_balance.tcl

set corners {slow fast}
set_thread_count 8
read_timing_libraries
read_db $build/route/route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_estimates
set output_dir $build/eco
file mkdir $output_dir
set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# Parasitics of the routed wires, extracted in a session of their own and
# read once for each corner with its capacitance scaled as sign-off scales
# it (flow/corner_rc.tcl). The placement estimate comes after every database
# edit of this block and before the SPEF, since the estimator refuses repair
# with edits pending (EST-0104). Nets that repair changes are then estimated
# on Steiner trees of their pins, and every other net keeps its extracted
# values. The global
# router stays out of repair: the stored guides of many nets miss their pins
# in a new session, and an incremental route stopped on the first net that
# repair touched (GRT-0703, run eco-9b).
remove_fillers
estimate_parasitics -placement
read_corner_spefs $output_dir/route.spef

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
for {set stage 0} {$stage < $phase_stages} {incr stage} {
    buffer_loads $clock_skew_buffer [[lindex $phase_iterms 0] getNet] $phase_iterms $phase_location shift_phase_delay
}
puts [format "eco: shift phase registers %+.3f ns from the core groups at slow, %+.3f ns at fast; %d stages of %.3f ns at fast added" \
    [dict get $offsets slow] [dict get $offsets fast] $phase_stages $stage_delay]
if {$phase_stages > 0} {
    estimate_parasitics -placement
    read_corner_spefs $output_dir/route.spef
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
if {!$eco_edit} {
    puts "eco: no edits in this round, the routed database is passed on"
    file copy -force $build/route/route.odb $output_dir/eco.odb
    # the copy keeps the routed database's date, older than this stage's stamp
    file mtime $output_dir/eco.odb [clock seconds]
    exit
}

# every cell as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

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
detailed_placement
check_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# nets on a new, resized or moved cell lose their wires and are routed again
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
puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets on them"

# Every signal and clock wire and guide is removed, and the nets are routed
# globally and then in detail from the edited placement. With only the nets
# of changed cells cleared, and again with the nets of every cell within
# 2 um of a changed cell, the router stopped in pin access on pins of
# untouched cells (DRT-1231, run eco-9b). The global router leaves a net
# that still has its wire on the guides stored with the database, so after
# repair had buffered net17336 its two pins kept the guides of the three
# far loads it drove before, and the detailed route followed them over a
# macro into shorts with the macro's supply straps (run eco-11). With the
# guides cleared and the wires kept, only 1,079 guides came back (eco-11b).
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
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
