source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source [file join $root flow lib openroad.tcl]

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "check_floorplan: $name is not set"
    }
    return $::env($name)
}

# settings against the specification
set layout [setting CHECK_LAYOUT]
set chains_file [setting CHECK_CHAINS]
if {[setting FLOORPLAN_UTILIZATION] != 0.52} {
    fail "FLOORPLAN_UTILIZATION is [setting FLOORPLAN_UTILIZATION], the target is 0.52"
}
if {[setting FLOORPLAN_ASPECT] != 1.2} {
    fail "FLOORPLAN_ASPECT is [setting FLOORPLAN_ASPECT], the target is 1.2"
}
set frozen [expr {[setting FLOORPLAN_OUTLINE] ne ""}]
if {[lindex [split $signal_layers -] end] ne "Metal5"} {
    fail "signal layers $signal_layers end above or below Metal5"
}
if {$scan_chains != 16 || $scan_groups != 4} {
    fail "$scan_chains scan chains in $scan_groups groups, the target is 16 in 4"
}

if {[file extension $layout] eq ".def"} {
    read_physical_libraries
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc covers {box x0 y0 x1 y1} {
    return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set aspect [expr {double($width) / $height}]
puts [format "outline %.2f x %.2f um, aspect %.4f" [microns $width] [microns $height] $aspect]
if {abs($aspect - 1.2) > 0.006} {
    fail [format "aspect %.4f, the target is 1.2 within 0.5%%" $aspect]
}
if {$frozen} {
    lassign [setting FLOORPLAN_OUTLINE] frozen_width frozen_height
    if {abs([microns $width] - $frozen_width) > 0.001 || abs([microns $height] - $frozen_height) > 0.001} {
        fail "outline differs from the frozen FLOORPLAN_OUTLINE $frozen_width x $frozen_height"
    }
}

# keep-out: the northeast quarter of the width by a fifth of the height
set keepout [list [expr {[$die xMax] - $width / 4}] [expr {[$die yMax] - $height / 5}] [$die xMax] [$die yMax]]
set hard_blockage 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout]} {
        set hard_blockage 1
    }
}
if {!$hard_blockage} {
    fail "no hard placement blockage covers the keep-out"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox] {*}$keepout]} {
        lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set blocking 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq "Metal1"} {
        set blocking 1
    }
    if {$blocking && [$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked_layers} {
        fail "no obstruction covers the keep-out on [$layer getName]"
    }
    if {[$layer getName] eq "TopMetal1"} {
        break
    }
}
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        fail "instance [$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        fail "row [$row getName] runs into the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] <= $top_level && [overlaps $box {*}$keepout]} {
                fail "[$net getName] has a [$layer getName] shape in the keep-out"
            }
        }
    }
}

# utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $keepout keepout_x0 keepout_y0
set keepout_in_core [expr {[microns [expr {max(0, [$core xMax] - max($keepout_x0, [$core xMin]))}]] *
    [microns [expr {max(0, [$core yMax] - max($keepout_y0, [$core yMin]))}]]}]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_in_core}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $free_area]
if {$frozen && abs($utilization - 0.52) > 0.03} {
    fail [format "utilization %.1f%%, the target is 52%% within 3 points at RTL freeze" [expr {100 * $utilization}]]
} elseif {!$frozen} {
    puts "utilization is reported only until FLOORPLAN_OUTLINE is frozen"
}

# routing layers
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $metal5} {
    fail "the database routes signals up to routing level [$block getMaxRoutingLayer], not Metal5"
}

# pins
proc pin_side {name} {
    foreach {pattern side} {
        axi0_* west axi1_* west axi2_* south axi3_* south dfi_* east
        axil_* north irq north clk north reg_clk north test_clk north rst_n north reg_rst_n north
        test_mode north scan_en north scan_in* north scan_out* north
    } {
        if {[string match $pattern $name]} {
            return $side
        }
    }
    return ""
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [pin_side $name]
    if {$side eq ""} {
        fail "port $name belongs to no interface with a side"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        fail "port $name is not placed"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "port $name is on $layer"
            }
            set edges {}
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
            if {$side ni $edges} {
                fail "port $name is not on the $side edge"
            }
            if {$side in {east north} && [overlaps $box {*}$keepout]} {
                fail "port $name lies beside or in the keep-out"
            }
            lappend extent($side,[string range $name 0 3]) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

proc span {key axis} {
    global extent
    if {![info exists extent($key)]} {
        return {}
    }
    set values [lmap {x0 y0 x1 y1} $extent($key) { expr {$axis eq "x" ? $x0 : $y0} }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [span west,axi0 y] core0_low
lassign [span west,axi1 y] core1_low core1_high
if {$core0_low eq "" || $core1_high eq "" || $core0_low <= $core1_high} {
    fail "core 0 pins are not north of core 1 pins on the west edge"
}
lassign [span south,axi2 x] core2_low core2_high
lassign [span south,axi3 x] core3_low
if {$core2_high eq "" || $core3_low eq "" || $core2_high >= $core3_low} {
    fail "core 2 pins are not west of core 3 pins on the south edge"
}

# macros: not rotated, pins facing a channel of at least 80 um
set channel [expr {80 * $dbu}]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail "[llength $macros] macros, the design has 12"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} {
        fail "macro $name is placed $orientation, only R0 and MX are allowed"
        continue
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {![covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "macro $name is not inside the core"
    }
    if {$orientation eq "R0"} {
        set front [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
    }
    if {![covers $core {*}$front]} {
        fail "macro $name faces the core edge closer than 80 um"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] {*}$front]} {
            fail "macro $name faces [$other getName] across less than 80 um"
        }
    }
}

# scan chains, as the placement stage wrote them
set channel_file [open $chains_file]
set chains {}
set chain ""
foreach line [split [read $channel_file] "\n"] {
    if {[regexp {^chain (\d+) group (\d+) length (\d+)} $line -> chain group length]} {
        if {[dict exists $chains $chain]} {
            fail "chain $chain is described twice"
        }
        dict set chains $chain [dict create group $group length $length flops {}]
    } elseif {$line eq ""} {
        set chain ""
    } elseif {$chain eq ""} {
        error "check_floorplan: unparsed line in $chains_file: $line"
    } else {
        dict with chains $chain {
            lappend flops [string map {\\ {}} $line]
        }
    }
}
close $channel_file

set chained [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {![dict exists $chains $chain]} {
        fail "chain $chain is missing"
        continue
    }
    set flops [dict get $chains $chain flops]
    lappend lengths [llength $flops]
    if {[dict get $chains $chain group] != $chain / 4} {
        fail "chain $chain is in group [dict get $chains $chain group], not [expr {$chain / 4}]"
    }
    if {[dict get $chains $chain length] != [llength $flops]} {
        fail "chain $chain states [dict get $chains $chain length] flops and lists [llength $flops]"
    }
    foreach flop $flops {
        if {[dict exists $chained $flop]} {
            fail "flop $flop is on two chains"
        }
        dict set chained $flop $chain
    }
}
if {[dict size $chains] != 16} {
    fail "[dict size $chains] chains described, the design has 16"
}
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts [format "chains %d to %d flops" $shortest $longest]
    if {$longest == 0 || $longest - $shortest > 0.05 * $longest} {
        fail "chain lengths $shortest to $longest differ by more than 5%"
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set is_scan [string match sg13g2_sdf* [[$inst getMaster] getName]]
    if {$is_scan && ![dict exists $chained $name]} {
        fail "scan flop $name is on no chain"
    }
    if {[dict exists $chained $name]} {
        if {!$is_scan} {
            fail "chain [dict get $chained $name] holds $name, which is no scan flop"
        }
        dict unset chained $name
    }
}
foreach flop [dict keys $chained] {
    fail "chain [dict get $chained $flop] lists $flop, which is not in the layout"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $layout"
    exit 1
}
puts "check_floorplan: $layout meets the floorplan and scan targets"
