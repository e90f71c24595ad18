source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl
source $root/flow/guides.tcl
source $root/flow/corner_rc.tcl
source $root/flow/halmahera_dmc/clock.tcl
source $root/flow/clock_balance.tcl
source $root/flow/clock_trim.tcl
# the slow-stage search and the driver buffer of the ECO rounds, with the
# settings of the second round
set round 2
source $root/flow/halmahera_dmc/eco.tcl

# The second ECO round routes every net again after its repair, and the
# repair never sees those routes. On signoff-17 that reroute took the
# net of slice2.u_read_buffer.beat_data[5] from 253 to 300.4 fF against its
# 300 fF limit (runs/signoff-17.rst). This stage reads the extraction of the
# routed second round, buffers every pin near its slew or capacitance
# limit, and routes only the nets that it changes. Every other net keeps its
# wires unless the router moves it to clear the new ones (56 nets moved by
# more than 0.1 fF on eco-final-17), so the repair is repeated on the
# stage's own extraction. Its first pass also trims the clock of a register
# that arrives far ahead of its group (flow/clock_trim.tcl).
set input_db $build/eco2/eco.odb
set output_dir $build/eco_final
file mkdir $output_dir
set input_spef $output_dir/input.spef
file copy -force $build/eco2/eco.spef $input_spef

set corners {slow fast}
set_thread_count 12
read_timing_libraries
read_db $input_db
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_estimates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

remove_fillers
estimate_parasitics -placement
read_corner_spefs $input_spef

# Pins within these fractions of their limits are buffered. Only the
# changed nets are routed again, so the wires of every other net keep the
# values read here, apart from coupling to the new wires.
set final_cap_margin 0.05
set final_slew_margin 0.05
set final_driver_buffer sg13g2_buf_8

# Pins from the slew and capacitance reports, nearest their limits first,
# as a list of {check pin limit value}.
proc limit_pins {count} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count $count -digits 5
    set report [sta::redirect_string_end]
    set found {}
    set check {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {[regexp {^max (slew|capacitance)$} $line - kind]} {
            set check $kind
        } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line - pin limit value]} {
            if {$check eq {}} {
                error "eco_final: a pin before any check heading: $line"
            }
            lappend found [list $check $pin $limit $value]
        } elseif {[regexp {MET|VIOLATED} $line]} {
            error "eco_final: unread line in the slew and capacitance report: $line"
        }
    }
    foreach kind {slew capacitance} {
        if {[llength [lsearch -all -index 0 $found $kind]] == 0} {
            error "eco_final: no $kind pins in the report"
        }
    }
    return $found
}

proc near_limit_pins {} {
    global final_cap_margin final_slew_margin
    set near {}
    foreach entry [limit_pins 200] {
        lassign $entry check pin limit value
        set margin [expr {$check eq "capacitance" ? $final_cap_margin : $final_slew_margin}]
        if {$value >= (1.0 - $margin) * $limit} {
            lappend near $entry
        }
    }
    return $near
}

proc report_limits {label} {
    puts "eco_final: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach entry [lrange [limit_pins 10] 0 end] {
        lassign $entry check pin limit value
        puts [format "eco_final:   %-11s %-60s %.4f of %.4f" $check $pin $value $limit]
    }
}

sta::find_timing
report_limits "routed second round, extracted"
report_check_types -max_slew -max_capacitance -max_count 40 -digits 4 > $output_dir/electrical_before.rpt

# The router of a pass may move kept nets to clear the new ones, so each
# pass repairs on the extraction of the one before.
set final_passes 3
for {set pass 1} {$pass <= $final_passes} {incr pass} {
    # every cell and the pins of every net as routed
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set pins_before [dict create]
    set guides_before [dict create]
    foreach net [signal_nets $block] {
        dict set pins_before [$net getName] [net_pins $net]
        dict set guides_before [$net getName] [saved_guides $net]
    }

    set trimmed {}

    # A pin near its limit gets a buffer at its net's driver for every load.
    set near [near_limit_pins]
    set buffered [dict create]
    foreach entry $near {
        lassign $entry check name limit value
        set pin [get_pins $name]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                error "eco_final: $name has [llength $driver] drivers"
            }
        }
        set driver_name [get_full_name $driver]
        if {[dict exists $buffered $driver_name]} {
            continue
        }
        set net [get_nets -of_objects $driver]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 0} {
            error "eco_final: $driver_name drives no cell"
        }
        puts [format "eco_final: %s %.4f of %.4f %s, %s at %s for %d loads" $name $value $limit $check \
            $final_driver_buffer $driver_name [llength $loads]]
        insert_buffer -buffer_cell $final_driver_buffer -net $net -load_pins $loads \
            -location [pin_location [sta::sta_to_db_pin $driver]] -buffer_name eco_final -net_name eco_final_net
        dict set buffered $driver_name 1
    }
    # A path that still misses setup at slow gets a buffer beside each slow
    # stage on it, as in the ECO rounds. On signoff-21 the second round's
    # routes left an a21oi_1 driving 171 fF for 1.92 ns on the way to a read
    # buffer macro's A_MEN, -0.108 ns at slow, and no stage after it repaired
    # setup.
    dict for {pin stage} [slow_stages 0.0] {
        if {[dict exists $buffered $pin]} {
            continue
        }
        lassign $stage cell delay load
        puts [format "eco_final: %s (%s) %.3f ns into %.1f fF on a path under zero slack, %s beside it" \
            $pin $cell $delay [expr {$load * 1e3}] $eco_stage_buffer]
        buffer_driver $pin $eco_stage_buffer
        dict set buffered $pin 1
    }

    # The trims edit the database directly, which leaves the parasitics
    # estimate out of step for insert_buffer, so they come after every
    # buffer of the pass.
    if {$pass == 1} {
        report_clock_groups "second round"
        set trimmed [trim_early_sinks]
        set trimmed_pins $trimmed
        set late_pins [trim_late_sinks]
        lappend trimmed {*}$late_pins
    }

    if {[dict size $buffered] == 0 && [llength $trimmed] == 0 && $pass == 1} {
        puts "eco_final: no pin within the margins, the second round's database is passed on"
        file copy -force $input_db $output_dir/eco.odb
        file copy -force $build/eco2/eco.spef $output_dir/eco.spef
        file mtime $output_dir/eco.odb [clock seconds]
        exit
    }
    if {[dict size $buffered] == 0 && [llength $trimmed] == 0} {
        puts "eco_final: pass $pass, no pin within the margins"
        break
    }

    # Only the new cells move in legalization.
    set changed {}
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # The nets of the new cells and every net whose pins changed lose their
    # wires and get a global route. Every other net keeps its wires and guides.
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.25
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -congestion_iterations 50
    set restored 0
    foreach net [signal_nets $block] {
        set name [$net getName]
        if {[dict exists $touched $name]} {
            continue
        }
        restore_guides $net [dict get $guides_before $name]
        incr restored
    }
    puts "eco_final: pass $pass, [llength $changed] new cells, [dict size $touched] nets routed again ([join [dict keys $touched] {, }]), $restored nets keep their wires"

    # The detailed router reads the kept wires of the clock nets against their
    # tree rules (double spacing, default width) and found 1,038 spacing misses
    # on them to the rails and pins near their Metal1 and Metal2 vias, where the
    # route that drew them had none (trial on eco2-17f). Only the changed nets
    # need the rules, so the others go without them for this route and take
    # them back after it.
    set ruled [dict create]
    foreach net [signal_nets $block] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set ruled [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "eco_final: routing rules set aside on [dict size $ruled] kept nets"
    detailed_route -output_drc $output_dir/drc.rpt -verbose 1
    set astray [nets_off_guides $block 20]
    if {[llength $astray]} {
        error "eco_final: [llength $astray] nets without guides or with guides that miss their pins: [lrange $astray 0 9]"
    }
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas $antenna_diode -iterations 1 -ratio_margin 10
        detailed_route -output_drc $output_dir/drc.rpt -verbose 1
    }
    check_antennas -report_file $output_dir/antenna.rpt
    dict for {name rule} $ruled {
        [$block findNet $name] setNonDefaultRule $rule
    }
    filler_placement $fill_cells
    global_connect

    write_db $output_dir/eco.odb
    write_def $output_dir/eco.def

    # Extraction rewrites the wires of the database that it reads, and the
    # router of a later pass would read some of them back as diagonal
    # (DRT-1010), so it runs in a session of its own.
    exec openroad -no_init -no_splash -exit $root/flow/extract_final.tcl >@ stdout 2>@ stderr
    remove_fillers
    estimate_parasitics -placement
    read_corner_spefs $output_dir/eco.spef
    sta::find_timing
    report_limits "pass $pass, after the edits, extracted"
    if {[llength $late_pins]} {
        foreach pin $late_pins {
            set slack [expr {min([early_slack [sta::sta_to_db_pin [get_pins $pin]] slow], [early_slack [sta::sta_to_db_pin [get_pins $pin]] fast])}]
            puts [format "eco_final: %s after its clock trim, latency %s at slow, worst check at the register %.3f ns%s" \
                $pin [pin_latencies $pin slow] $slack [expr {$slack < 0 ? ", VIOLATED" : ""}]]
        }
    }
    if {[llength $trimmed_pins] || [llength $late_pins]} {
        report_clock_groups "pass $pass"
        foreach pin $trimmed_pins {
            set slack [trim_slack [sta::sta_to_db_pin [get_pins $pin]]]
            puts [format "eco_final: %s after its clock trim, latency %s at slow, worst check at the register %.3f ns%s" \
                $pin [pin_latencies $pin slow] $slack [expr {$slack < 0 ? ", VIOLATED" : ""}]]
        }
    }
}

report_check_types -max_slew -max_capacitance -max_count 40 -digits 4 > $output_dir/electrical.rpt
report_checks -path_delay max -format end -group_path_count 5 > $output_dir/setup.rpt
report_checks -path_delay min -format end -group_path_count 5 > $output_dir/hold.rpt
