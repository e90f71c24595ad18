source [file join [file dirname [info script]] .. .. flow halmahera_dmc setup.tcl]

foreach setting {IR_DB IR_MODE IR_SETTINGS IR_OUT} {
    if {![info exists ::env($setting)] || $::env($setting) eq ""} {
        error "ir: $setting is not set (flow/ir.mk)"
    }
}
foreach setting {IR_DB IR_MODE IR_SETTINGS} {
    if {![file exists $::env($setting)]} {
        error "ir: $setting names $::env($setting), which does not exist"
    }
}
set output_dir $::env(IR_OUT)
file mkdir $output_dir
source $::env(IR_SETTINGS)

# design at the typical corner
set_thread_count $threads
define_corners typical
foreach lib $corner_libs(typical) {
    read_liberty -corner typical $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
puts "ir: database $::env(IR_DB)"

# outlines for the maps
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "ir: die %.2f %.2f %.2f %.2f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "ir: macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts [format "ir: keepout %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# supply pins
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach net_name $supply_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
        error "ir: no supply net $net_name"
    }
    set taps(north) 0
    set taps(south) 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                if {$layer ne $feed_layer || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
                    error [format "ir: %s pin at %.2f %.2f on %s is not a placed %s tap" $net_name $x $y $layer $feed_layer]
                }
                incr taps([expr {[$box yMin] > $middle ? "north" : "south"}])
                puts [format "ir: %s feed %s %.2f %.2f" $net_name $layer $x $y]
            }
        }
    }
    foreach edge {north south} {
        if {$taps($edge) != $taps_per_edge} {
            error "ir: $net_name has $taps($edge) $feed_layer taps on the $edge edge, not $taps_per_edge"
        }
    }
}

# kit resistances
# The flow's set_layer_rc values are stored in the database's layers, so the
# grid would be solved with them. The sheet and cut resistances are read again
# from the kit's technology LEF.
set channel [open $tech_lef]
set layer_name ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
        set layer_name ""
    } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
        set kit_resistance($layer_name) $value
    }
}
close $channel
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ni {ROUTING CUT}} {
        continue
    }
    if {![info exists kit_resistance($name)]} {
        error "ir: $tech_lef gives no resistance for $name"
    }
    $layer setResistance $kit_resistance($name)
}

# parasitics
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    # Only the wire estimates of the RC script are taken, because its layer
    # values would replace the kit's resistances in the grid analysis.
    set channel [open $rc_script]
    set wire_settings [lsearch -all -inline [split [read $channel] "\n"] "set_wire_rc *"]
    close $channel
    if {[llength $wire_settings] == 0} {
        error "ir: $rc_script sets no wire estimate"
    }
    foreach setting $wire_settings {
        eval $setting
    }
    estimate_parasitics -placement
}

# mode and activity
source $::env(IR_MODE)

# A tie cell's output has no fanin, so OpenSTA gives it the default input
# activity. Their outputs are held still here.
foreach {tie duty} [list $tie_high 1.0 $tie_low 0.0] {
    lassign $tie cell pin
    set ties [get_cells -quiet -filter "ref_name == $cell" *]
    if {$ties ne ""} {
        set_power_activity -pins [get_pins -of_objects $ties -filter "lib_pin_name == $pin"] -density 0.0 -duty $duty
    }
}
report_activity_annotation
report_power -corner typical
report_power -corner typical > $output_dir/power.rpt

# drop per rail
foreach net_name $supply_nets {
    analyze_power_grid -net $net_name -corner typical -voltage_file $output_dir/$net_name.voltage.csv
}
