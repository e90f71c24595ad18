# lone early registers
# The tree stage can leave a register alone on a trunk net far from the rest
# of its group, with fewer stages than its group. On route-19 the core 2
# register datapath.decode_low.data[15] hung on strip root 35, 1 mm away,
# and arrived 0.09 ns ahead of every other core 2 register, 0.176 ns under
# the group's mean at slow, which took the spread over clk to 0.419 ns
# against 0.40 (run checks-19b). A register more than clock_trim_lead under
# its group's mean at slow gets one clock_skew_buffer stage at its clock pin,
# if every check at the register keeps clock_trim_margin after a stage of
# clock_skew_stage. The later capture takes that from its hold and removal
# checks, and the later launch from the setup of the paths it starts. No
# timing repair follows in this stage, so a register that fails the test is
# left as it is and reported.
set clock_trim_lead 0.15
set clock_trim_margin 0.05

# register clock pins below each group gate with their latency at one corner
proc group_sink_latencies {corner} {
    global block group_gate_output
    set groups {}
    foreach inst [$block getInsts] {
        if {![group_gate $inst]} {
            continue
        }
        set clock [group_clock [$inst getName]]
        set latencies {}
        foreach iterm [tree_sinks [[$inst findITerm $group_gate_output] getNet]] {
            set at_pin [pin_latencies [pin_name $iterm] $corner]
            if {![dict exists $at_pin $clock]} {
                error "clock_trim: $clock does not reach [pin_name $iterm]"
            }
            lappend latencies [list $iterm [dict get $at_pin $clock]]
        }
        if {[llength $latencies] == 0} {
            error "clock_trim: no register below [$inst getName]"
        }
        lappend groups [$inst getName] $clock $latencies
    }
    return $groups
}

proc report_clock_groups {label} {
    foreach corner {slow fast} {
        set domains [dict create]
        foreach {gate clock latencies} [group_sink_latencies $corner] {
            set values [lmap entry $latencies { lindex $entry 1 }]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "clock_trim: %s, %s, %-50s %s %.3f to %.3f ns, mean %.3f, spread %.3f" $label $corner $gate $clock \
                $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
            dict lappend domains $clock {*}$values
        }
        dict for {clock values} $domains {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts [format "clock_trim: %s, %s, over %s %.3f to %.3f ns, spread %.3f" $label $corner $clock $low $high [expr {$high - $low}]]
        }
    }
}

# worst slack of the checks that a later clock at the register costs
proc trim_slack {iterm} {
    set inst [$iterm getInst]
    set worst {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND} || $pin eq $iterm} {
            continue
        }
        set sta_pin [get_pins [pin_name $pin]]
        set slack [get_property $sta_pin [expr {[$pin isOutputSignal] ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || $slack > 1e20} {
            continue
        }
        lappend worst $slack
    }
    return [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : 1e30}]
}

# Candidates are chosen on the unedited network and buffered afterwards.
proc trim_early_sinks {} {
    global clock_trim_lead clock_trim_margin clock_skew_buffer clock_skew_stage
    set chosen {}
    foreach {gate clock latencies} [group_sink_latencies slow] {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 1 }]] / [llength $latencies]}]
        foreach entry $latencies {
            lassign $entry iterm latency
            if {$mean - $latency <= $clock_trim_lead} {
                continue
            }
            set slack [trim_slack $iterm]
            if {$slack < $clock_skew_stage + $clock_trim_margin} {
                puts [format "clock_trim: %s %.3f ns under the mean of %s, left untrimmed, since a check at the register has %.3f ns" \
                    [pin_name $iterm] [expr {$mean - $latency}] $gate $slack]
                continue
            }
            puts [format "clock_trim: %s at %.3f ns, %.3f ns under the mean of %s, worst check at the register %.3f ns, %s at its clock pin" \
                [pin_name $iterm] $latency [expr {$mean - $latency}] $gate $slack $clock_skew_buffer]
            lappend chosen $iterm
        }
    }
    foreach iterm $chosen {
        buffer_loads $clock_skew_buffer [$iterm getNet] [list $iterm] [pin_location $iterm] clock_trim
    }
    return [lmap iterm $chosen { pin_name $iterm }]
}

# late registers
# On signoff-22 four core 2 write-buffer registers arrived 0.394 ns over
# their group's mean at slow, behind a root delay that took 0.472 ns once
# routed and two skew buffers that the tree stage had added on placement
# estimates (design review S10). A skew buffer whose registers all lie more
# than clock_trim_lead over their group's mean is taken out, one
# clock_skew_stage each and no further than the mean, if every check that an
# earlier clock costs at those registers keeps clock_trim_margin after it and
# the net ahead stays within the fanout limit.

# Worst slack at one corner of the checks that an earlier clock at the
# register costs: hold of the paths it launches and setup of those it
# captures.
proc early_slack {iterm corner} {
    set cell [get_cells [[$iterm getInst] getName]]
    set worst 1e30
    foreach {direction delay} {-from min -to max} {
        foreach path [find_timing_paths $direction $cell -path_delay $delay -corner $corner -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc trim_late_sinks {} {
    global block clock_trim_lead clock_trim_margin clock_skew_stage clock_fanout_limit
    # a stage at fast, scaled from the slow stage by the tree's latency
    set latency [dict create]
    foreach corner {slow fast} {
        set values {}
        foreach {gate clock latencies} [group_sink_latencies $corner] {
            lappend values {*}[lmap entry $latencies { lindex $entry 1 }]
        }
        dict set latency $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set stage [dict create slow $clock_skew_stage fast [expr {$clock_skew_stage * [dict get $latency fast] / [dict get $latency slow]}]]

    set at_sink [dict create]
    foreach {gate clock latencies} [group_sink_latencies slow] {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 1 }]] / [llength $latencies]}]
        foreach entry $latencies {
            lassign $entry iterm latency
            dict set at_sink [pin_name $iterm] [list $gate $mean $latency]
        }
    }

    # skew buffers over late registers, grouped by the registers they serve
    set chains [dict create]
    foreach inst [$block getInsts] {
        if {![string match clock_skew_* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set sinks [lsort [lmap iterm [tree_sinks [$output getNet]] { pin_name $iterm }]]
        if {![llength $sinks] || [llength [lmap pin $sinks { if {[dict exists $at_sink $pin]} { continue } else { set pin } }]]} {
            continue
        }
        set gates [lsort -unique [lmap pin $sinks { lindex [dict get $at_sink $pin] 0 }]]
        if {[llength $gates] != 1} {
            continue
        }
        set mean [lindex [dict get $at_sink [lindex $sinks 0]] 1]
        set earliest [tcl::mathfunc::min {*}[lmap pin $sinks { lindex [dict get $at_sink $pin] 2 }]]
        if {$earliest - $mean <= $clock_trim_lead} {
            continue
        }
        dict lappend chains $sinks [list $inst [expr {$earliest - $mean}]]
    }

    set trimmed {}
    dict for {sinks buffers} $chains {
        set excess [lindex $buffers 0 1]
        set count [expr {min([llength $buffers], int($excess / $clock_skew_stage))}]
        if {$count == 0} {
            continue
        }
        set short {}
        foreach corner {slow fast} {
            set slack [tcl::mathfunc::min {*}[lmap pin $sinks { early_slack [sta::sta_to_db_pin [get_pins $pin]] $corner }]]
            dict set worst $corner $slack
            if {$slack < $count * [dict get $stage $corner] + $clock_trim_margin} {
                lappend short $corner
            }
        }
        set slack [format "%.3f ns at slow and %.3f ns at fast" [dict get $worst slow] [dict get $worst fast]]
        if {[llength $short]} {
            puts [format "clock_trim: %d registers %.3f ns over the mean, left untrimmed, since the checks at them have %s" \
                [llength $sinks] $excess $slack]
            continue
        }
        set removed 0
        foreach entry [lrange $buffers 0 [expr {$count - 1}]] {
            set inst [lindex $entry 0]
            set input [[cell_input $inst] getNet]
            set output [[$inst findITerm X] getNet]
            set loads [input_iterms $output]
            if {[llength [input_iterms $input]] - 1 + [llength $loads] > $clock_fanout_limit} {
                continue
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input
            }
            puts [format "clock_trim: %s taken out ahead of %d registers %.3f ns over the mean (%s), worst checks at them %s" \
                [$inst getName] [llength $sinks] $excess [lindex $sinks 0] $slack]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
        if {$removed} {
            lappend trimmed {*}$sinks
        }
    }
    return $trimmed
}
