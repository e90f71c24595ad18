# Setup slack of the worst endpoints at global route against sign-off's
# extraction of the final layout, func mode at slow.
# usage: GROUTE_REPORT=... SIGNOFF_DIR=build/signoff/halmahera_dmc openroad -exit compare_route_slack.tcl
source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]

foreach name {GROUTE_REPORT SIGNOFF_DIR} {
    if {![info exists ::env($name)]} {
        error "compare: $name is not set"
    }
}
set corner_name slow_1p08V_125C
set signoff_dir $::env(SIGNOFF_DIR)
foreach path [list $::env(GROUTE_REPORT) $signoff_dir/layout/final.odb $signoff_dir/parasitics/$corner_name.spef] {
    if {![file exists $path]} {
        error "compare: no file $path"
    }
}

# endpoints of the clk group, as the route stage reported them
set endpoints {}
set group ""
set channel [open $::env(GROUTE_REPORT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^max_delay/setup group (\S+)} $line -> group]} {
        continue
    }
    if {$group ne "clk" || ![regexp {^\S+ \(sg13g2_} $line]} {
        continue
    }
    if {![regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required actual slack]} {
        error "compare: cannot read '$line'"
    }
    lappend endpoints $pin $slack
}
close $channel
if {![llength $endpoints]} {
    error "compare: no clk endpoint in $::env(GROUTE_REPORT)"
}

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $macros {
    read_liberty $build/lib/${macro}_$corner_name.lib
}
read_db $signoff_dir/layout/final.odb
read_spef $signoff_dir/parasitics/$corner_name.spef
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

puts [format "%-52s %12s %12s %10s" endpoint "global route" "sign-off" difference]
set differences {}
foreach {pin estimate} $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts [format "%-52s %12.3f %12s" $pin $estimate unconstrained]
        continue
    }
    set slack [get_property $path slack]
    lappend differences [expr {$slack - $estimate}]
    puts [format "%-52s %12.3f %12.3f %10.3f" $pin $estimate $slack [expr {$slack - $estimate}]]
}
puts [format "compare: %d endpoints, sign-off minus global route from %.3f to %.3f ns, mean %.3f ns" \
    [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
