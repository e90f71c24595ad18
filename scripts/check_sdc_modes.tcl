source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

set script [file normalize [info script]]
set signoff_config $root/signoff/$design.toml
set check_corners {slow fast}
set hold_tolerance 0.020

proc fail {message} {
    puts "check_sdc_modes: FAIL: $message"
    exit 1
}

proc environment {name {default {}}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A database has a built tree when most register clock pins hang on tree
# buffers rather than on the group gates and muxes of the netlist.
proc clock_tree_built {} {
    set total 0
    set buffered 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
                continue
            }
            incr total
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
                incr buffered
            }
        }
    }
    return [list [expr {2 * $buffered > $total}] $buffered $total]
}

# One mode at one corner per session, as at sign-off. This OpenROAD cannot
# switch back to a mode once another exists, and with several corners a
# generated clock takes its source latency from the extreme corner.
proc run_session {mode corner sdc_files table} {
    global threads
    set_thread_count [environment CHECK_THREADS $threads]
    read_timing_libraries [list $corner]
    set database [environment CHECK_DB]
    if {$database eq "" || ![file isfile $database]} {
        fail "no database in CHECK_DB"
    }
    read_db $database
    set_estimates
    estimate_parasitics -placement

    lassign [clock_tree_built] built buffered total
    puts "clock tree: [expr {$built ? "built" : "not built"}], $buffered of $total register clock pins behind tree buffers"
    set ::clock_tree_built $built
    foreach file $sdc_files {
        read_sdc $file
    }
    if {$built} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement

    set channel [open $table.partial w]
    set count 0
    foreach pin [sta::endpoints] {
        puts $channel [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
        incr count
    }
    close $channel
    file rename -force $table.partial $table
    puts "$mode $corner: $count endpoints written to $table"
}

if {[info exists ::env(CHECK_SESSION)]} {
    lassign $::env(CHECK_SESSION) mode corner table
    if {[catch {run_session $mode $corner [lrange $::env(CHECK_SESSION) 3 end] $table} message]} {
        fail "$mode at $corner: $message"
    }
    exit 0
}

# sign-off modes and their SDC files
set channel [open $signoff_config]
set modes {}
set in_mode 0
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[string index $line 0] eq "\["} {
        set in_mode [expr {$line eq "\[\[mode\]\]"}]
        if {$in_mode} {
            lappend modes [dict create]
        }
        continue
    }
    if {!$in_mode} {
        continue
    }
    if {[regexp {^name\s*=\s*"([^"]+)"$} $line -> name]} {
        lset modes end [dict replace [lindex $modes end] name $name]
    } elseif {[regexp {^sdc\s*=\s*\[(.*)\]$} $line -> files]} {
        lset modes end [dict replace [lindex $modes end] sdc [lmap {- file} [regexp -all -inline {"([^"]+)"} $files] { set file }]]
    } else {
        fail "[file tail $signoff_config] line $line_number in a mode is not understood: $line"
    }
}
close $channel
if {![llength $modes]} {
    fail "no mode in [file tail $signoff_config]"
}
foreach entry $modes {
    if {![dict exists $entry name] || ![dict exists $entry sdc] || ![llength [dict get $entry sdc]]} {
        fail "a mode in [file tail $signoff_config] lacks a name or an SDC file"
    }
}

set flow_constraints [file normalize [environment CHECK_FLOW_SDC $flow_sdc]]
set reports [file normalize [environment CHECK_REPORTS $build/checks/sdc_modes]]
file mkdir $reports
puts "database [file normalize [environment CHECK_DB]]"
puts "flow SDC $flow_constraints"

# one session for the flow SDC and for each mode, at each corner
set sessions [list flow [list $flow_constraints]]
foreach entry $modes {
    lappend sessions [dict get $entry name] [lmap file [dict get $entry sdc] { file join $root $file }]
}
foreach corner $check_corners {
    foreach {mode files} $sessions {
        set table $reports/$mode.$corner.endpoints
        set log $reports/$mode.$corner.log
        file delete -force $table
        set ::env(CHECK_SESSION) [list $mode $corner $table {*}$files]
        puts "session $mode at $corner"
        set status [catch {exec openroad -exit -no_init -no_splash $script >& $log} message]
        unset ::env(CHECK_SESSION)
        if {$status || ![file isfile $table]} {
            catch {puts [exec tail -n 15 $log]}
            fail "the session of $mode at $corner did not finish (log $log)"
        }
    }
}

proc read_table {file} {
    set slacks [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 3} {
            fail "[file tail $file]: unparsed line: $line"
        }
        lassign $line pin max min
        dict set slacks $pin [list $max $min]
    }
    close $channel
    return $slacks
}

# an unconstrained or false endpoint reads INF
proc checked {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set failures 0
foreach corner $check_corners {
    set flow($corner) [read_table $reports/flow.$corner.endpoints]
}
foreach {mode files} [lrange $sessions 2 end] {
    set listing [open $reports/$mode.checks w]
    puts $listing [format "%-8s %-6s %-12s %-12s %s" check corner mode flow endpoint]
    set setup_count 0
    set hold_count 0
    set unchecked [dict create]
    set weaker {}
    foreach corner $check_corners {
        set slacks [read_table $reports/$mode.$corner.endpoints]
        dict for {pin values} $slacks {
            lassign $values max min
            if {[dict exists $flow($corner) $pin]} {
                lassign [dict get $flow($corner) $pin] flow_max flow_min
            } else {
                lassign {INF INF} flow_max flow_min
            }
            if {[checked $max]} {
                puts $listing [format "%-8s %-6s %-12s %-12s %s" setup $corner $max $flow_max $pin]
                if {$corner eq "slow"} {
                    incr setup_count
                }
                if {![checked $flow_max]} {
                    dict set unchecked [list $pin setup/recovery] 1
                }
            }
            if {[checked $min]} {
                puts $listing [format "%-8s %-6s %-12s %-12s %s" hold $corner $min $flow_min $pin]
                if {$corner eq "slow"} {
                    incr hold_count
                }
                if {![checked $flow_min]} {
                    dict set unchecked [list $pin hold/removal] 1
                } elseif {$min < $flow_min - $hold_tolerance} {
                    lappend weaker [list $corner $pin $min $flow_min]
                }
            }
        }
    }
    close $listing
    puts "$mode: $setup_count endpoints with a setup or recovery check, $hold_count with a hold or removal check (listed in $reports/$mode.checks)"
    if {!$setup_count || !$hold_count} {
        fail "$mode checks no endpoint"
    }
    foreach key [lsort [dict keys $unchecked]] {
        lassign $key pin kind
        puts "$mode: $pin: $kind checked by the mode, unchecked under the flow SDC"
        incr failures
    }
    foreach entry [lsort -index 1 $weaker] {
        lassign $entry corner pin min flow_min
        puts [format "%s: %s: hold slack %.3f ns at %s, %.3f ns under the flow SDC" $mode $pin $min $corner $flow_min]
        incr failures
    }
}

if {$failures} {
    puts "check_sdc_modes: FAIL: $failures endpoint checks of the sign-off modes are missing or weaker under the flow SDC"
    exit 1
}
puts "check_sdc_modes: PASS"
