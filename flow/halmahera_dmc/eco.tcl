# Repair on the extracted database, each corner's wire capacitance scaled as
# sign-off scales it, with every net that repair makes or changes estimated on
# its global route. Nets that repair leaves alone keep the route stage's
# guides. On route-12 the global-route estimate read -0.10 ns where the
# extraction read -0.26, and the setup margin covers that gap for the changed
# nets. The slew and capacitance margins leave room for the same gap. The
# second round reads every net that the first round rerouted as extracted,
# so it repairs setup to zero slack. On eco-14 three pins on such nets were
# over their limits at sign-off (runs/signoff-14.rst) after the first
# round's view had read them inside.
set eco_edit 1
set eco_setup_margin [expr {$round == 1 ? 0.2 : 0.0}]
set eco_hold_margin 0.08
set eco_slew_margin 15
set eco_cap_margin 15

# Stages that repair leaves slow. On eco-13 the grant path kept three
# single-load stages where a gate with no larger size in the kit drives a
# long wire (a nand4_1 into 44 fF for 0.755 ns, an a21oi_2 into 104 fF for
# 0.622 ns, a nand4_1 into 67 fF for 1.04 ns; runs/signoff-13.rst), and
# sizing cannot help them. A buf_4 beside each of those drivers gained
# 0.41 ns at dfi_address[3] in a trial on placement estimates. Every path at
# slow under the setup margin is read, and each gate (not a buffer, inverter
# or delay cell) whose stage takes at least eco_stage_limit ns into at least
# eco_stage_cap pF gets a buffer beside it for all its loads.
set eco_stage_limit 0.3
set eco_stage_cap 0.02
set eco_stage_buffer sg13g2_buf_4
set eco_plain_cells {^sg13g2_(buf|inv|dlygate|dly|clkbuf|clkinv)}

# SRAM pins that repair leaves over their limits. On eco-13 the core 3 write
# buffer's A_DOUT[63] read 72.7 fF against 64 into a buffer 237 um away and
# its A_ADDR[2] 0.674 ns against 0.595 from an a21oi_1 72 um away, after
# repair on the same view had read both over. The SRAM Liberty views give
# every output 0.064 pF and every input 0.5952 ns at slow; an output from
# eco_macro_cap_margin of that gets a buffer at the pin for all its loads,
# an input from eco_macro_slew_margin a buffer at the pin for itself alone.
# The last round's routes are the ones signed off. From eco-14's extraction
# to that of eco2-15, the SRAM outputs that neither round changed grew by up
# to 14.2 fF (A_DOUT[32] of the core 1 read buffer, 50.8 to 65.0 fF, over
# its limit at signoff-15, and A_DOUT[28] beside it, 47.8 to 60.5 fF),
# while their inputs grew by up to 0.057 ns. So the second round buffers
# outputs from 70% of the limit (44.8 fF), 49 of them on eco-14's
# extraction; the first round, which the second one follows, keeps 85%.
set eco_macro_cap_limit 0.064
set eco_macro_slew_limit 0.5952
set eco_macro_cap_margin [expr {$round == 1 ? 0.85 : 0.70}]
set eco_macro_slew_margin 0.85
set eco_macro_buffer sg13g2_buf_4
# a driver still over its capacitance limit gets this buffer at its pin
set eco_heavy_buffer sg13g2_buf_8

# test_clk meets the core and the register domain's clock muxes, two cells
# with no buffer between them and the port, and sign-off wants one buffer or
# pad at each port that switches (signoff-13, port_buffers); clk and reg_clk
# meet one mux each. One buffer at the port drives both muxes, so every
# test_clk register moves by the same delay: 0.072 ns at slow and 0.038 ns at
# fast on eco-13's extraction, where every test_clk port check kept its slack
# within 0.01 ns (design review P25 to P27).
set eco_clock_port test_clk
set eco_clock_port_buffer sg13g2_buf_8

proc buffer_clock_port {} {
    global block eco_clock_port eco_clock_port_buffer
    set bterm [$block findBTerm $eco_clock_port]
    if {$bterm eq "NULL"} {
        error "eco: no port $eco_clock_port"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { pin_name $iterm }]
    if {[llength $loads] == 1 && [string match clock_port_buffer* [lindex [split [lindex $loads 0] /] 0]]} {
        puts "eco: $eco_clock_port meets its port buffer already"
        return
    }
    if {[llength $loads] < 2} {
        error "eco: $eco_clock_port meets [llength $loads] cells, the buffer is for a port that meets several"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        error "eco: $eco_clock_port has no pin shape"
    }
    set core [$block getCoreArea]
    set location [list [microns [expr {min(max($x, [$core xMin]), [$core xMax])}]] \
        [microns [expr {min(max($y, [$core yMin]), [$core yMax])}]]]
    insert_buffer -buffer_cell $eco_clock_port_buffer -net [get_nets $eco_clock_port] \
        -load_pins [get_pins $loads] -location $location -buffer_name clock_port_buffer -net_name clock_port_net
    puts "eco: $eco_clock_port meets $eco_clock_port_buffer at [format {%.1f %.1f} {*}$location], which drives [join $loads {, }]"
}

# The fields of each point of the data paths in a JSON timing report.
proc path_points {report} {
    set paths {}
    set sources {}
    set source {}
    set inside 0
    foreach line [split $report \n] {
        if {[regexp {^\s*"source_path": \[$} $line]} {
            set inside 1
            set source {}
        } elseif {$inside && [regexp {^\s*\],?$} $line]} {
            set inside 0
            lappend sources $source
        } elseif {$inside} {
            append source $line \n
        }
    }
    if {$inside} {
        error "eco: the timing report ends inside a path"
    }
    foreach source $sources {
        set points {}
        foreach point [regexp -all -inline {\{[^{}]*\}} $source] {
            set fields [dict create]
            foreach {- key value} [regexp -all -inline {"(\w+)": ("[^"]*"|[-+0-9.eE]+)} $point] {
                dict set fields $key [string trim $value \"]
            }
            foreach key {instance cell pin arrival} {
                if {![dict exists $fields $key]} {
                    error "eco: a path point without $key: $point"
                }
            }
            lappend points $fields
        }
        if {[llength $points] == 0} {
            error "eco: a path without points in the timing report"
        }
        lappend paths $points
    }
    return $paths
}

# Output pins of the slow stages on every path at slow under slack_limit,
# as a dict of pin to {cell delay_ns load_pf}.
proc slow_stages {slack_limit} {
    global eco_stage_limit eco_stage_cap eco_plain_cells
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -slack_max $slack_limit \
        -group_path_count 10000 -endpoint_path_count 1 -format json
    set report [sta::redirect_string_end]
    set paths [path_points $report]
    # a set_max_delay path, such as a reset tree's bound, is reported as a path_delay
    set expected [llength [regexp -all -inline {"type": "(?:check|path_delay)"} $report]]
    if {[llength $paths] != $expected} {
        error "eco: [llength $paths] data paths read from $expected checks"
    }
    set stages [dict create]
    foreach points $paths {
        set previous {}
        foreach fields $points {
            if {$previous ne {} && [dict exists $fields capacitance] && [dict get $fields instance] ne ""
                && [dict get $fields instance] eq [dict get $previous instance]
                && ![regexp $eco_plain_cells [dict get $fields cell]]} {
                set delay [expr {([dict get $fields arrival] - [dict get $previous arrival]) * 1e9}]
                set load [expr {[dict get $fields capacitance] * 1e12}]
                if {$delay >= $eco_stage_limit && $load >= $eco_stage_cap} {
                    dict set stages [dict get $fields pin] [list [dict get $fields cell] $delay $load]
                }
            }
            set previous $fields
        }
    }
    puts [format "eco: %d paths at slow under %.2f ns read, %d slow stages" [llength $paths] $slack_limit [dict size $stages]]
    return $stages
}

# A buffer beside a driver for all the net's cell loads, or beside one load.
proc buffer_driver {pin_name cell} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} {
        error "eco: $pin_name drives no cell"
    }
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
        -location [pin_location [sta::sta_to_db_pin $pin]] -buffer_name eco_drive -net_name eco_drive_net
}
proc buffer_load {pin_name cell} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] \
        -location [pin_location [sta::sta_to_db_pin $pin]] -buffer_name eco_load -net_name eco_load_net
}

# Pins over a slew or capacitance limit at any corner, as {check pin} pairs.
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    set found {}
    set check {}
    foreach line [split $report \n] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] - kind]} {
            set check $kind
        } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] - pin]} {
            if {$check eq {}} {
                error "eco: a violator before any check heading: $line"
            }
            lappend found [list $check $pin]
        } elseif {[string match *VIOLATED* $line]} {
            error "eco: unread line in the slew and capacitance report: $line"
        }
    }
    return $found
}

proc buffer_slow_stages {} {
    global eco_setup_margin eco_stage_buffer
    set stages [slow_stages $eco_setup_margin]
    dict for {pin stage} $stages {
        lassign $stage cell delay load
        puts [format "eco: %s (%s) %.3f ns into %.1f fF, %s beside it" $pin $cell $delay [expr {$load * 1e3}] $eco_stage_buffer]
        buffer_driver $pin $eco_stage_buffer
    }
    return [dict size $stages]
}

proc buffer_electrical_misses {} {
    global block eco_macro_cap_limit eco_macro_slew_limit eco_macro_cap_margin eco_macro_slew_margin eco_macro_buffer eco_heavy_buffer eco_stage_buffer
    set scene [sta::find_scene slow]
    set buffered [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set name [pin_name $iterm]
            if {[get_property [get_pins $name] is_clock]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set load [[get_nets -of_objects [get_pins $name]] capacitance $scene max]
                if {$load >= $eco_macro_cap_margin * $eco_macro_cap_limit * 1e-12} {
                    puts [format "eco: %s drives %.1f fF, %s at the pin" $name [expr {$load * 1e15}] $eco_macro_buffer]
                    buffer_driver $name $eco_macro_buffer
                    dict set buffered $name 1
                }
            } elseif {[$iterm isInputSignal]} {
                set slew [get_property [get_pins $name] slew_max]
                if {$slew >= $eco_macro_slew_margin * $eco_macro_slew_limit} {
                    puts [format "eco: %s slews in %.3f ns, %s at the pin" $name $slew $eco_macro_buffer]
                    buffer_load $name $eco_macro_buffer
                    dict set buffered $name 1
                }
            }
        }
    }
    foreach violation [electrical_violators] {
        lassign $violation check name
        if {[dict exists $buffered $name]} {
            continue
        }
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set cell [expr {$check eq "capacitance" ? $eco_heavy_buffer : $eco_stage_buffer}]
            puts "eco: $name over its $check limit, $cell at the driver"
            buffer_driver $name $cell
        } else {
            puts "eco: $name over its $check limit, $eco_macro_buffer at the pin"
            buffer_load $name $eco_macro_buffer
        }
        dict set buffered $name 1
    }
    return [dict size $buffered]
}

# Removal checks that hold repair leaves under its margin at fast get a
# delay cell at the clear pin. On signoff-21 hold repair read the register
# domain's reset at config_shadow.direct_rejected 0.011 ns inside the hold
# margin, moved nothing, and sign-off read -0.002 ns at fast; the reset of
# that register comes from the other clock, whose offset of up to 0.25 ns
# the constraints carry as uncertainty.
set eco_removal_delay sg13g2_dlygate4sd1_1
proc delay_removal_misses {} {
    global eco_hold_margin eco_removal_delay
    set delayed 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {![regexp {/(RESET_B|SET_B)$} $name]} {
            continue
        }
        puts [format "eco: removal at %s %.3f ns at fast, %s at the pin" $name [get_property $path slack] $eco_removal_delay]
        buffer_load $name $eco_removal_delay
        incr delayed
    }
    return $delayed
}

proc eco_edits {} {
    global eco_setup_margin eco_hold_margin eco_slew_margin eco_cap_margin
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    # insert_buffer ahead of any repair, with the global routes loaded,
    # stopped with signal 8 in the legalizer (eco-14a)
    buffer_clock_port
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    # Buffers where repair left a slow stage or an electrical miss; the
    # repairs after them keep every buffer, so that none of these is taken
    # out again as the route estimate of its nets changes.
    set stages [buffer_slow_stages]
    set pins [buffer_electrical_misses]
    set removals [delay_removal_misses]
    puts "eco: buffers beside $stages slow stages and at $pins pins near or over their limits, delay cells at $removals clear pins"
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    repair_timing -hold -hold_margin $eco_hold_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
