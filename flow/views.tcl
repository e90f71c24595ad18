source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

# One corner a session, since with several loaded every timing view gets the
# slow corner's clock-to-output. VIEW is a corner, or "abstract" for the
# abstract, netlist and SDC.
if {![info exists ::env(VIEW)]} {
    error "views: VIEW is not set"
}
set view $::env(VIEW)
set output_dir $build/views
file mkdir $output_dir
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

set_thread_count 8
if {$view eq "abstract"} {
    set corners {slow}
} elseif {$view in $corners} {
    set corners [list $view]
} else {
    error "views: VIEW $view is neither a corner of $corners nor abstract"
}
read_timing_libraries
read_db $build/final/final.odb

set ::clock_tree_built 1
if {$view eq "abstract"} {
    read_sdc $root/constraints/func.sdc
    write_sdc $output_dir/$design.sdc
    write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef
    write_verilog -remove_cells $fill_cells $output_dir/$design.v
} else {
    # The timing model would count the clock port's driving cell into every
    # arc, so the SDC is read here with set_driving_cell turned into a no-op.
    proc set_driving_cell {args} {}
    read_sdc $root/constraints/func.sdc
    set_propagated_clock [all_clocks]

    # parasitics from the kit's extraction rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output_dir/$view.spef

    puts "views: $view corner, func mode, extracted parasitics"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min

    write_timing_model -library_name ${design}_$view -cell_name $design $output_dir/${design}_$view.lib
}
