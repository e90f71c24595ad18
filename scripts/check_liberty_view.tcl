source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

set misses 0
proc miss {text} {
    incr ::misses
    puts "miss: $text"
}
proc fail {text} {
    puts "check_liberty_view: FAIL: $text"
    exit 1
}

foreach name {CHECK_DB CHECK_LIBERTY CHECK_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        fail "no file in $name"
    }
}
foreach name {CHECK_MODE CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set model $::env(CHECK_LIBERTY)
set tolerance 0.020
if {[info exists ::env(CHECK_TOLERANCE)]} {
    set tolerance $::env(CHECK_TOLERANCE)
}
if {[info exists ::env(CHECK_THREADS)]} {
    set threads $::env(CHECK_THREADS)
}
if {$corner ni $corners || ![file isfile $root/constraints/$mode.sdc]} {
    fail "no corner $corner or no mode $mode"
}
puts "model [file normalize $model]"
puts "database [file normalize $::env(CHECK_DB)], parasitics [file normalize $::env(CHECK_SPEF)]"
puts "$mode mode, $corner corner, tolerance $tolerance ns"

# model
# Each line that write_timing_model writes opens a group, sets an attribute or
# closes a group. Any other line fails the check.
set model_pins [dict create]
set arcs {}
set stack {}
set cell {}
set number 0
set input [open $model]
foreach line [split [read $input] "\n"] {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
        continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^"\)]*)"?\s*\)\s*\{$} $text -> group argument]} {
        lappend stack [list $group $argument]
        switch -- $group {
            cell {
                set cell $argument
            }
            pin {
                set pin $argument
                dict set model_pins $pin {}
            }
            timing {
                set arc [dict create pin $pin related {} type {} tables {}]
            }
            default {
                set table $group
            }
        }
        continue
    }
    if {$text eq "\}"} {
        if {![llength $stack]} {
            fail "$model:$number: unbalanced brace"
        }
        if {[lindex $stack end 0] eq "timing"} {
            lappend arcs $arc
        }
        set stack [lrange $stack 0 end-1]
        continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $text -> attribute value]} {
        set where [lindex $stack end 0]
        if {$where eq "pin"} {
            dict set model_pins $pin $attribute $value
        } elseif {$where eq "timing" && $attribute eq "related_pin"} {
            dict set arc related $value
        } elseif {$where eq "timing" && $attribute eq "timing_type"} {
            dict set arc type $value
        }
        continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> attribute value]} {
        if {[lindex $stack end-1 0] eq "timing" && $attribute in {index_1 values}} {
            set numbers [lmap item [split [string map {\" ""} $value] ,] { string trim $item }]
            dict set arc tables $table $attribute $numbers
        }
        continue
    }
    fail "$model:$number: unread line: $text"
}
close $input
if {[llength $stack] || $cell eq "" || ![dict size $model_pins]} {
    fail "$model holds no complete cell"
}
puts "model cell $cell: [dict size $model_pins] pins, [llength $arcs] arcs"

# value of a table at a load, by linear interpolation as the timer does, or
# the table's one value
proc table_value {tables table load} {
    if {![dict exists $tables $table values]} {
        return {}
    }
    set values [dict get $tables $table values]
    if {![dict exists $tables $table index_1]} {
        return [lindex $values 0]
    }
    set index [dict get $tables $table index_1]
    set last [expr {[llength $index] - 1}]
    set at 0
    while {$at < $last - 1 && $load > [lindex $index [expr {$at + 1}]]} {
        incr at
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# model arcs by port, kind, clock port and data edge
set model_values [dict create]
foreach arc $arcs {
    set pin [dict get $arc pin]
    set type [dict get $arc type]
    set related [dict get $arc related]
    switch -glob -- $type {
        setup_* - hold_* {
            lassign [split $type _] kind edge
            foreach {table data_edge} {rise_constraint rise fall_constraint fall} {
                set value [table_value [dict get $arc tables] $table 0]
                if {$value ne ""} {
                    dict set model_values [list $pin $kind $related $edge $data_edge] $value
                }
            }
        }
        rising_edge - falling_edge {
            set edge [lindex [split $type _] 0]
            dict set model_values [list $pin output $related $edge] [dict get $arc tables]
        }
        min_clock_tree_path - max_clock_tree_path {}
        default {
            miss "$pin: arc type $type from $related is not compared"
        }
    }
}

# block timing
# The block is timed as the model was made: no driving cell, no derate and no
# clock uncertainty, since the top applies its own.
set_thread_count $threads
read_timing_libraries [list $corner]
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
proc set_driving_cell {args} {}

# each generated clock's master port, recorded as the SDC creates it
set clock_port [dict create]
rename create_generated_clock create_generated_clock_as_read
proc create_generated_clock {args} {
    set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    set source [lindex $args [expr {[lsearch -exact $args -source] + 1}]]
    dict set ::clock_port $name [get_full_name [lindex $source 0]]
    uplevel 1 [list create_generated_clock_as_read {*}$args]
}
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        dict set clock_port [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
    }
}
set clock_ports [lsort -unique [dict values $clock_port]]
puts "clocks: [join [lmap {name port} $clock_port { string cat $name " at " $port }] {, }]"

# the data edge and the clock edge of a path, from its tag
proc tag_edges {path} {
    if {![regexp {^\S+ \S+ ([v^])\S*(?: (\S+) ([v^]) )?} [$path tag] -> data clock mark]} {
        return {}
    }
    list [expr {$data eq "^" ? "rise" : "fall"}] $clock [expr {$mark eq "^" ? "rising" : "falling"}]
}

# setup and hold at each input, as the worst path end of each clock and edge
# Each search frees the path ends of the one before, so they are read at once.
set block_values [dict create]
set searches {}
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port ni $clock_ports} {
        lappend searches $port -rise_from $port -fall_from
    }
}
set inputs [expr {[llength $searches] / 4}]
foreach {port from} $searches {
    foreach end [find_timing_paths $from [get_ports $port] -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end is_output_delay]} {
            continue
        }
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL" || $clock_edge eq ""} {
            continue
        }
        # The path's own arrivals leave out the offset of the launching cycle,
        # which the path end's data arrival counts.
        set path [$end path]
        set start [$path start_path]
        set data_edge [lindex [tag_edges $start] 0]
        if {$data_edge eq ""} {
            fail "unread path tag at $port: [$start tag]"
        }
        set data [expr {[$path arrival] - [$start arrival]}]
        set clock [get_name [$clock_edge clock]]
        set latency [$end target_clk_delay]
        set margin [$end margin]
        if {[$end min_max] eq "max"} {
            set kind setup
            set value [expr {$data - $latency + $margin}]
        } else {
            set kind hold
            set value [expr {$latency - $data + $margin}]
        }
        set clock_mark [expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]
        set key [list $port $kind [dict get $clock_port $clock] $clock_mark $data_edge]
        set value [sta::time_sta_ui $value]
        if {![dict exists $block_values $key] || $value > [dict get $block_values $key]} {
            dict set block_values $key $value
        }
    }
}

# clock-to-output at each output, as the latest and the earliest arrival from
# each clock and edge, with the SDC's load
set searches {}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    lappend searches $port -rise_to $port -fall_to
    dict set block_values [list $port load] [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
}
set outputs [expr {[llength $searches] / 4}]
foreach {port to} $searches {
    foreach end [find_timing_paths $to [get_ports $port] -path_delay min_max \
            -group_path_count 10 -endpoint_path_count 10] {
        if {[$end is_unconstrained]} {
            continue
        }
        set path [$end path]
        lassign [tag_edges $path] data_edge clock clock_mark
        if {$data_edge eq ""} {
            fail "unread path tag at $port: [$path tag]"
        }
        if {![dict exists $clock_port $clock]} {
            continue
        }
        set launch [[sta::find_clock $clock] time [expr {$clock_mark eq "rising" ? "rise" : "fall"}]]
        set value [sta::time_sta_ui [expr {[$path arrival] - $launch}]]
        set min_max [$end min_max]
        set key [list $port output [dict get $clock_port $clock] $clock_mark $data_edge $min_max]
        if {![dict exists $block_values $key]
            || ($min_max eq "max" && $value > [dict get $block_values $key])
            || ($min_max eq "min" && $value < [dict get $block_values $key])} {
            dict set block_values $key $value
        }
    }
}
puts "block: $inputs inputs and $outputs outputs timed"

# comparison
set compared 0
dict for {key value} $block_values {
    lassign $key port kind related edge data_edge min_max
    if {$kind in {setup hold}} {
        incr compared
        set model_key [list $port $kind $related $edge $data_edge]
        if {![dict exists $model_values $model_key]} {
            miss "$port $kind ${data_edge} to $related $edge: block [format %.3f $value] ns, no arc in the model"
            continue
        }
        set modelled [dict get $model_values $model_key]
        if {abs($modelled - $value) > $tolerance} {
            miss "$port $kind ${data_edge} to $related $edge: model [format %.3f $modelled] ns, block [format %.3f $value] ns"
        }
    } elseif {$kind eq "output" && $min_max ne ""} {
        incr compared
        set model_key [list $port output $related $edge]
        if {![dict exists $model_values $model_key]} {
            miss "$port clock-to-output $data_edge ($min_max) from $related $edge: block [format %.3f $value] ns, no arc in the model"
            continue
        }
        # the timer at the top adds the pin's own capacitance to the load
        set load [expr {[dict get $block_values [list $port load]] + [dict get $model_pins $port capacitance]}]
        set table [expr {$data_edge eq "rise" ? "cell_rise" : "cell_fall"}]
        set modelled [table_value [dict get $model_values $model_key] $table $load]
        if {$modelled eq ""} {
            miss "$port clock-to-output $data_edge from $related $edge: no $table table"
        } elseif {abs($modelled - $value) > $tolerance} {
            miss "$port clock-to-output $data_edge ($min_max) from $related $edge: model [format %.3f $modelled] ns\
                at [format %.4f $load] pF, block [format %.3f $value] ns"
        }
    }
}

# arcs of the model that the block does not have
dict for {model_key value} $model_values {
    lassign $model_key port kind related edge data_edge
    if {$kind eq "output"} {
        set found 0
        foreach block_edge {rise fall} {
            foreach min_max {max min} {
                if {[dict exists $block_values [list $port output $related $edge $block_edge $min_max]]} {
                    set found 1
                }
            }
        }
    } else {
        set found [dict exists $block_values $model_key]
    }
    if {!$found} {
        miss "$port $kind $data_edge to $related $edge: in the model, no such path in the block"
    }
}

# pin capacitance on every port, above zero at every input that reaches a cell
set block [ord::get_db_block]
set unconnected {}
foreach port [concat [lmap port [all_inputs] { get_full_name $port }] [lmap port [all_outputs] { get_full_name $port }]] {
    set net [[$block findBTerm $port] getNet]
    set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    if {!$connected} {
        lappend unconnected $port
    }
    if {![dict exists $model_pins $port]} {
        miss "$port: no pin in the model"
    } elseif {![dict exists $model_pins $port capacitance]} {
        miss "$port: no capacitance in the model"
    } elseif {$connected && [dict get $model_pins $port direction] eq "input" && [dict get $model_pins $port capacitance] <= 0} {
        miss "$port: capacitance [dict get $model_pins $port capacitance] pF in the model"
    }
}
puts "ports that reach no cell: [expr {[llength $unconnected] ? $unconnected : "none"}]"
foreach pin [dict keys $model_pins] {
    if {[get_ports -quiet $pin] eq ""} {
        miss "$pin: pin in the model, no port of the block"
    }
}

set timed [dict create]
foreach key [concat [dict keys $block_values] [dict keys $model_values]] {
    if {[lindex $key 1] ne "load"} {
        dict set timed [lindex $key 0] 1
    }
}
set untimed {}
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port ni $clock_ports && ![dict exists $timed $port]} {
        lappend untimed $port
    }
}
puts "ports without timing in the block and without arcs in the model: [expr {[llength $untimed] ? $untimed : "none"}]"
puts "compared $compared arcs of the block"
if {$misses} {
    puts "check_liberty_view: FAIL ($misses misses)"
    exit 1
}
puts "check_liberty_view: PASS"
