source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/corner_rc.tcl

# one corner, the layout, its SDC and, for a routed layout, its SPEF
proc open_timing_session {database corner sdcs spef} {
    global corners
    set corners [list $corner]
    read_timing_libraries
    if {[file extension $database] eq ".def"} {
        read_physical_libraries
        read_def $database
    } else {
        read_db $database
    }
    # port budgets from the tree's mean arrival
    set ::clock_tree_built 1
    foreach sdc $sdcs {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    set scale [expr {$corner eq "typical" ? 1.0 : [corner_scale $corner]}]
    if {$spef ne ""} {
        read_scaled_spef $spef $scale
        return "$spef, capacitance*$scale"
    }
    set_estimates
    estimate_parasitics -placement
    return "placement estimates"
}


proc require_env {script names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "$script: FAIL: $name is not set"
            exit 1
        }
    }
}

# The common start of a check: its environment, one corner's session and a
# header naming what was read. Returns the corner.
proc open_check {script} {
    require_env $script {CHECK_DB CHECK_CORNER CHECK_SDC}
    set corner $::env(CHECK_CORNER)
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    set_thread_count 4
    set parasitics [open_timing_session $::env(CHECK_DB) $corner $::env(CHECK_SDC) $spef]
    puts "database [file normalize $::env(CHECK_DB)]"
    puts "corner $corner, parasitics $parasitics, SDC $::env(CHECK_SDC)"
    return $corner
}
