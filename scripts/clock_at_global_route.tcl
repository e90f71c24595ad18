# Clock leaf latencies of a tree-stage database on placement estimates and
# on global routes made with the route stage's layer settings, at slow.
# Usage: JUDGE_DB=build/halmahera_dmc/cts/cts.odb openroad -exit scripts/clock_at_global_route.tcl
source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/halmahera_dmc/clock.tcl
source $root/flow/clock_balance.tcl
set corners {slow}
set_thread_count 6
read_timing_libraries
if {![info exists ::env(JUDGE_DB)] || ![file exists $::env(JUDGE_DB)]} {
    error "clock_at_global_route: JUDGE_DB names no database"
}
read_db $::env(JUDGE_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_estimates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
sta::find_timing
set sinks [dict create]
foreach inst [$block getInsts] {
  if {[group_gate $inst]} {
    set net [[$inst findITerm $group_gate_output] getNet]
    dict set sinks [$inst getName] [lmap iterm [tree_sinks $net] { pin_name $iterm }]
  }
}
proc summary {label} {
  global sinks
  dict for {gate pins} $sinks {
    set values [dict values [leaf_latencies $gate $pins]]
    puts [format "%s %-50s leaves %4d latency %.3f to %.3f mean %.3f" $label $gate [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_latency $gate $pins]]
  }
}
summary placement
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set start [clock seconds]
global_route -congestion_iterations 50 -verbose
puts "global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
sta::find_timing
summary global_route
report_worst_slack -max
report_worst_slack -min
