source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/corner_rc.tcl

set corners {slow fast}
set_thread_count 12
read_timing_libraries
read_db $build/cts/cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_estimates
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

# Repair on the global routes. A net between a macro stack's inner channel
# and the band below it detours round the stack's end, since no signal layer
# crosses a macro upright, so placement estimates miss its length.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $route_hold_margin
# Every net is routed again after repair. An incremental route of the
# repaired nets left overflow that its few passes could not remove, where
# the full route's extra iterations clear it.
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $output_dir/congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: timing at global route after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $output_dir/global_route_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 \
    > $output_dir/global_route_paths.rpt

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
