source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

# VIEW is abstract (abstract and netlist), sdc (stand-alone constraints of
# MODE) or model (timing model of MODE at CORNER)
if {![info exists ::env(VIEW)] || $::env(VIEW) ni {abstract sdc model}} {
    error "views: VIEW must be abstract, sdc or model"
}
set view $::env(VIEW)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$mode ni {func shift capture} || $corner ni $corners} {
    error "views: no mode $mode or no corner $corner"
}
set mode_sdc $root/constraints/$mode.sdc

set database $build/final/final.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database [file normalize $::env(VIEWS_DB)]
}
set output_dir $build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set output_dir [file normalize $::env(VIEWS_DIR)]
}
file mkdir $output_dir
if {[info exists ::env(VIEWS_THREADS)]} {
    set threads $::env(VIEWS_THREADS)
}
set_thread_count $threads

# parasitics, extracted by the func model of each corner and read by the other sessions
set spef $output_dir/$corner.spef
if {$view eq "sdc"} {
    set spef $output_dir/slow.spef
}
set extract [expr {$view eq "model" && $mode eq "func"}]
if {$view ne "abstract" && !$extract && ![file isfile $spef]} {
    error "views: no parasitics in $spef"
}

if {$view eq "abstract"} {
    read_db $database
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
    # the scan-inserted netlist without and with the supply pins, which
    # connect the cells' and the macros' VDD, VDDARRAY and VSS to the ports
    write_verilog -remove_cells $fill_cells $output_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $output_dir/${design}_pg.v

    # Every layer that the block draws on is obstructed over the whole outline,
    # which covers the macros, the routing and the keep-out through TopMetal1.
    # TopMetal2 is then obstructed over the landing bars alone, less the tap
    # sites, so that the chip can route its own TopMetal2 across the block and
    # land on the supply pins.
    set abstract $output_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract.full

    set bars {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend bars [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set sites {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend sites [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {![llength $bars] || ![llength $sites]} {
        error "views: [llength $bars] TopMetal2 bars and [llength $sites] TopMetal2 pins in $database"
    }

    # what is left of a box once a cut is taken out, as up to four boxes
    proc box_minus {box cut} {
        lassign $box x0 y0 x1 y1
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            return [list $box]
        }
        set pieces {}
        set mid_y0 [expr {max($y0, $cy0)}]
        set mid_y1 [expr {min($y1, $cy1)}]
        if {$cy0 > $y0} {
            lappend pieces [list $x0 $y0 $x1 $cy0]
        }
        if {$cy1 < $y1} {
            lappend pieces [list $x0 $cy1 $x1 $y1]
        }
        if {$cx0 > $x0} {
            lappend pieces [list $x0 $mid_y0 $cx0 $mid_y1]
        }
        if {$cx1 < $x1} {
            lappend pieces [list $cx1 $mid_y0 $x1 $mid_y1]
        }
        return $pieces
    }
    set pieces $bars
    foreach site $sites {
        set cut {}
        foreach piece $pieces {
            lappend cut {*}[box_minus $piece $site]
        }
        set pieces $cut
    }

    set input [open $abstract.full]
    set lines [split [read $input] "\n"]
    close $input
    set output [open $abstract w]
    set in_obs 0
    set skip 0
    set replaced 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [lindex $words 0] eq "END"} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
            set skip [expr {[lindex $words 1] eq "TopMetal2"}]
            if {$skip} {
                puts $output $line
                foreach piece $pieces {
                    puts $output [format "     RECT  %s %s %s %s ;" {*}[lmap value $piece {
                        expr {double($value) / $dbu}
                    }]]
                }
                incr replaced
                continue
            }
        }
        if {!$skip} {
            puts $output $line
        }
    }
    close $output
    file delete $abstract.full
    if {$replaced != 1} {
        error "views: $replaced TopMetal2 obstructions in the abstract, not one"
    }
    puts "views: abstract with [llength $pieces] TopMetal2 obstructions around [llength $sites] tap sites"
    exit
}

# One corner a session, since with several corners loaded the fast model
# gets the slow corner's clock-to-output.
read_timing_libraries [list $corner]
read_db $database
set ::clock_tree_built 1

if {$view eq "sdc"} {
    # Port delays count from a reference register's clock pin, the one nearest
    # the mean clock arrival. The integrator gets numbers from the ideal clock
    # edge instead, with that pin's arrival at the slow corner added to each
    # input delay and taken from each output delay. As in the timer, the
    # arrival is the late one, derate included, for a max delay and the early
    # one for a min delay.
    read_spef $spef
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $output_dir/$design.$mode.written.sdc

    set input [open $output_dir/$design.$mode.written.sdc]
    set lines [split [string trimright [read $input] "\n"] "\n"]
    close $input
    file delete $output_dir/$design.$mode.written.sdc

    set resolved {}
    set arrival [dict create]
    set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
    foreach line $lines {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[string first -reference_pin $line] < 0} {
            lappend resolved $line
            continue
        }
        if {![regexp $pattern $line -> command delay middle reference rest]
            || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $middle -> clock]} {
            error "views: unexpected reference pin in: $line"
        }
        set edge [expr {[string first -clock_fall $middle] < 0 ? "rise" : "fall"}]
        if {[regexp {(^| )-max( |$)} $middle]} {
            set side max
        } elseif {[regexp {(^| )-min( |$)} $middle]} {
            set side min
        } else {
            error "views: neither -min nor -max in: $line"
        }
        set key "$clock $side $edge $reference"
        if {![dict exists $arrival $key]} {
            dict set arrival $key [get_property [get_pins $reference] arrival_${side}_$edge]
        }
        set latency [dict get $arrival $key]
        if {$command eq "set_input_delay"} {
            set delay [expr {$delay + $latency}]
        } else {
            set delay [expr {$delay - $latency}]
        }
        lappend resolved [format "%s %.4f %s%s" $command $delay $middle $rest]
    }

    # named as given, since normalizing follows a linked build folder
    set layout [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : $database}]
    if {[string first $root/ $layout] == 0} {
        set layout [string range $layout [string length $root/] end]
    }
    set checksum [lindex [exec md5sum $database] 0]
    set output [open $output_dir/${design}_$mode.sdc w]
    puts $output "# generated by flow/views.tcl from constraints/$mode.sdc on $layout"
    puts $output "# (md5 $checksum), at the slow corner with its extracted parasitics"
    puts $output "# Each delay counts from the ideal edge of its clock. The clock arrival at the"
    puts $output "# register that the mode's SDC refers to, at the slow corner with its derates,"
    puts $output "# is added to every input delay and taken from every output delay, the late"
    puts $output "# arrival for a max delay and the early one for a min delay:"
    foreach key [lsort [dict keys $arrival]] {
        lassign $key clock side edge reference
        puts $output [format "#   %s %s %.4f ns (%s at %s)" $clock $side [dict get $arrival $key] $edge $reference]
    }
    puts $output [join $resolved "\n"]
    close $output
    puts "views: $mode constraints with [dict size $arrival] reference arrivals resolved"
    exit
}

# The timing model would count the clock port's driving cell into every
# arc, so the SDC is read here with set_driving_cell turned into a no-op.
# The port loads go too. The timer keeps the parasitics as reduced with the
# loads present when the SPEF was read, so a load that write_timing_model takes
# off stays in the clock-to-output and the model counts it twice.
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc $mode_sdc

# The shift clocks are generated at the group gates inside the block, where a
# model has no pin to relate them to, so they are deleted and every group is
# timed on test_clk through its gate. A generated clock's latency counts from
# its master, so the arcs keep their values, but the top then checks every
# test_clk edge and not each group's own.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![$source is_top_level_port]} {
            if {![get_property $clock is_generated]} {
                error "views: clock [get_name $clock] starts at [get_full_name $source] inside the block"
            }
            puts "views: generated clock [get_name $clock] deleted"
            delete_generated_clock $clock
            break
        }
    }
}
set_propagated_clock [all_clocks]

# Extracted parasitics reach the timer only once written and read back.
if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef.new
    read_spef $spef.new
} else {
    read_spef $spef
}

puts "views: $corner corner, $mode mode"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

set model_name ${design}_$corner
if {$mode ne "func"} {
    set model_name ${design}_${mode}_$corner
}
write_timing_model -library_name $model_name -cell_name $design $output_dir/$model_name.lib

# put in place after the model, so that make finds the parasitics no older than it
if {$extract} {
    file rename -force $spef.new $spef
    file mtime $spef [clock seconds]
}
