source [file join [file dirname [info script]] timing_session.tcl]

set corner [open_check check_reset_clear]

# reset synchronizers by domain
set domains {core core_reset register register_reset}
set clear_pin_names {RESET_B SET_B}

proc instance_of {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

# The clear and preset pins that each synchronizer's flops drive, found with
# the clear arcs still off so that the search stops at them, and the
# registers that those pins reset.
set failed 0
foreach {domain prefix} $domains {
    set flops [lmap flop [all_registers -cells] {
        if {![string match $prefix.* [get_full_name $flop]]} continue
        set flop
    }]
    if {![llength $flops]} {
        puts "check_reset_clear: FAIL: no flop of the $domain reset synchronizer ($prefix.*)"
        exit 1
    }
    set clear_pins($domain) {}
    set reset_registers($domain) [dict create]
    foreach flop $flops {
        foreach output [get_pins -quiet -of_objects $flop -filter "direction == output"] {
            foreach pin [sta::get_fanout -from $output -endpoints_only -flat] {
                if {[get_property $pin lib_pin_name] ni $clear_pin_names} {
                    continue
                }
                lappend clear_pins($domain) $pin
                dict set reset_registers($domain) [instance_of $pin] 1
            }
        }
    }
    set count [dict size $reset_registers($domain)]
    puts "$domain: [llength $flops] synchronizer flops, $count registers reset"
    if {!$count} {
        puts "check_reset_clear: FAIL: the $domain synchronizer resets no register"
        exit 1
    }
}

# A clear arc carries the reset's assertion to the register output within the
# cycle. The PHY, the AXI4 and AXI4-Lite masters and the other domain's
# registers keep running and sample it at the next edge, so every path from a
# synchronizer flop through a clear arc to one of them is timed. The scan
# outputs and the scan data inputs of the flops are idle in func, and the
# registers that the same reset clears take no value from it.
set ::sta_preset_clear_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
    puts "check_reset_clear: FAIL: the clear arcs could not be enabled"
    exit 1
}
sta::find_timing

set running_ports {dfi_* axi0_* axi1_* axi2_* axi3_* axil_* irq}
set other_clock {core reg_clk register clk}
foreach {domain prefix} $domains {
    foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -through $clear_pins($domain) \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        set kept 0
        set classes [dict create]
        foreach path $paths {
            set endpoint [get_property $path endpoint]
            set name [get_full_name $endpoint]
            if {[string first / $name] < 0} {
                set class port
                set running 0
                foreach pattern $running_ports {
                    if {[string match $pattern $name]} {
                        set running 1
                    }
                }
                if {!$running} {
                    continue
                }
            } else {
                set class [dict get $other_clock $domain]
                set clock [get_property $path endpoint_clock]
                if {$clock eq "" || [get_name $clock] ne $class} {
                    continue
                }
                if {[dict exists $reset_registers($domain) [instance_of $endpoint]]
                    || [get_property $endpoint lib_pin_name] eq "SCD"} {
                    continue
                }
            }
            set start [get_full_name [get_property $path startpoint]]
            set source [lindex [split [lindex [split $start .] 1] /] 0]
            set key "$class from [regsub {\$.*} $source ""]"
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} {
                puts "check_reset_clear: FAIL: $domain $delay path to $name has no slack"
                exit 1
            }
            incr kept
            if {![dict exists $classes $key] || $slack < [lindex [dict get $classes $key] 0]} {
                dict set classes $key [list $slack $name]
            }
            if {$slack < 0} {
                incr failed
                puts [format "violated %s %s %.3f ns %s -> %s" $domain $delay $slack $start $name]
            }
        }
        if {!$kept} {
            puts "check_reset_clear: FAIL: no $delay path from the $domain reset through a clear arc to a running endpoint"
            exit 1
        }
        puts [format "%-8s %-3s %6d endpoints" $domain $delay $kept]
        foreach key [lsort [dict keys $classes]] {
            lassign [dict get $classes $key] slack name
            puts [format "    %-32s worst %8.3f ns at %s" $key $slack $name]
        }
    }
}

if {$failed} {
    puts "check_reset_clear: FAIL: $failed endpoints with negative slack"
    exit 1
}
puts "check_reset_clear: PASS"
