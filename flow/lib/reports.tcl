proc report_clock_slack {corner file} {
    set channel [open $file w]
    puts $channel [format "%-12s %10s %10s %10s" clock wns_ns tns_ns failing]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set worst [find_timing_paths -path_group $clock -corner $corner -sort_by_slack -group_path_count 1]
        if {![llength $worst]} {
            puts $channel [format "%-12s %10s" $clock "no paths"]
            continue
        }
        # a later search frees the paths of this one
        set worst [get_property [lindex $worst 0] slack]
        set failing [find_timing_paths -path_group $clock -corner $corner -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts $channel [format "%-12s %10.3f %10.3f %10d" $clock $worst $total [llength $failing]]
    }
    close $channel
}

# the module instance that holds a pin's cell, or the port itself
proc pin_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return $name
    }
    set cell [file dirname $name]
    set dot [string last . $cell]
    return [expr {$dot < 0 ? "top" : [string range $cell 0 [expr {$dot - 1}]]}]
}

# worst slack and count of endpoints under a margin, by the units at both ends
proc report_unit_slack {corner margin file} {
    set paths [find_timing_paths -corner $corner -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
    set units {}
    foreach path $paths {
        set key [list [pin_unit [get_property $path startpoint]] [pin_unit [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {![dict exists $units $key]} {
            dict set units $key [list $slack 0]
        }
        lassign [dict get $units $key] worst count
        dict set units $key [list [expr {min($worst, $slack)}] [incr count]]
    }
    set rows {}
    dict for {key value} $units {
        lappend rows [concat $value $key]
    }
    set channel [open $file w]
    puts $channel [format "%10s %8s  %s" worst_ns "< $margin" "from unit -> to unit"]
    foreach row [lsort -real -index 0 $rows] {
        lassign $row worst count from to
        puts $channel [format "%10.3f %8d  %s -> %s" $worst $count $from $to]
    }
    close $channel
}
