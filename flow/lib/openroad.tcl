proc read_physical_libraries {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc read_timing_libraries {{names {}}} {
    global corners corner_libs
    if {![llength $names]} {
        set names $corners
    }
    define_corners {*}$names
    foreach corner $names {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_estimates {} {
    global rc_script signal_layers dont_use
    source $rc_script
    set_routing_layers -signal $signal_layers
    set_dont_use $dont_use
}

proc open_stage {stage {names {}}} {
    global threads stage_db
    set_thread_count $threads
    read_timing_libraries $names
    read_db $stage_db($stage)
}
