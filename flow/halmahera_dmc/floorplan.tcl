source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow lib openroad.tcl]

foreach setting {FLOORPLAN_UTILIZATION FLOORPLAN_ASPECT FLOORPLAN_OUTLINE} {
    if {![info exists ::env($setting)]} {
        error "floorplan: $setting is not set (flow/halmahera_dmc/floorplan.mk)"
    }
}

set_thread_count $threads
read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap_down {value origin step} {
    return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
    return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

# cell and macro area
set scan_flop [$db findMaster sg13g2_sdfrbp_1]
set scan_flop_area [expr {[microns [$scan_flop getWidth]] * [microns [$scan_flop getHeight]]}]
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set flops [[sta::sta_to_db_inst $cell] getName] 1
}

# scan replacement follows the floorplan, so every flop is counted at the scan flop's size
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[dict exists $flops [$inst getName]]} {
        set cell_area [expr {$cell_area + max($area, $scan_flop_area)}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set required_area [expr {($cell_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]

# outline
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# initialize_floorplan puts the core's corner on the site grid counted from the die's
set margin_x [expr {20 * $site_width}]
set margin_y [expr {3 * $row_height}]

proc outline {die_width die_height} {
    global margin_x margin_y site_width row_height geometry
    set core_x1 [snap_down [expr {$die_width - $margin_x}] $margin_x $site_width]
    set core_y1 [snap_down [expr {$die_height - $margin_y}] $margin_y $row_height]
    set keepout_x0 [snap_down [expr {$die_width - $die_width / 4}] $margin_x $site_width]
    set keepout_y0 [snap_down [expr {$die_height - $die_height / 5}] $margin_y $row_height]
    set geometry [dict create die_width $die_width die_height $die_height \
        core_x0 $margin_x core_y0 $margin_y core_x1 $core_x1 core_y1 $core_y1 \
        keepout_x0 $keepout_x0 keepout_y0 $keepout_y0]
    set core_area [expr {[microns [expr {$core_x1 - $margin_x}]] * [microns [expr {$core_y1 - $margin_y}]]}]
    set keepout_area [expr {[microns [expr {$core_x1 - $keepout_x0}]] * [microns [expr {$core_y1 - $keepout_y0}]]}]
    return [expr {$core_area - $keepout_area}]
}

if {$::env(FLOORPLAN_OUTLINE) ne ""} {
    lassign $::env(FLOORPLAN_OUTLINE) width height
    set free_area [outline [dbu $width] [dbu $height]]
} else {
    set rows [expr {int(sqrt($required_area / $::env(FLOORPLAN_ASPECT)) * $dbu / $row_height)}]
    while 1 {
        set die_height [expr {$rows * $row_height + 2 * $margin_y}]
        set die_width [expr {2 * $margin_x + round(($die_height * $::env(FLOORPLAN_ASPECT) - 2 * $margin_x) / $site_width) * $site_width}]
        set free_area [outline $die_width $die_height]
        if {$free_area >= $required_area} {
            break
        }
        incr rows
    }
}
dict with geometry {}

puts [format "floorplan: %d flops counted as scan flops, cell area %.0f um2, macro area %.0f um2" \
    $flop_count $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core less keep-out %.0f um2, utilization %.1f%%" \
    [microns $die_width] [microns $die_height] $free_area [expr {100 * ($cell_area + $macro_area) / $free_area}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $core_x0] [microns $core_y0] [microns $core_x1] [microns $core_y1]]

# supply connections, kept in the database for every later stage
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# keep-out for the process monitor, blocked through TopMetal1
# The placement blockage and the row cut stand one row and four sites off the
# keep-out, since cells beside it draw wells and implants past their outline.
set guard_x0 [expr {$keepout_x0 - 4 * $site_width}]
set guard_y0 [expr {$keepout_y0 - $row_height}]
odb::dbBlockage_create $block $guard_x0 $guard_y0 $die_width $die_height
set blocking 0
foreach layer [[$db getTech] getLayers] {
    if {[$layer getName] eq "Metal1"} {
        set blocking 1
    }
    if {$blocking && [$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $die_width $die_height
    }
    if {[$layer getName] eq "TopMetal1"} {
        break
    }
}

# macros by core and use
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {slice_?(\d)} $name -> core]} {
        error "floorplan: macro $name is not in a core slice"
    }
    switch -glob -- [[$inst getMaster] getName]/$name {
        *64x64*   { set use queue }
        *write*   { set use write }
        *read*    { set use read }
        default   { error "floorplan: no use found for macro $name" }
    }
    if {[info exists sram($core,$use)]} {
        error "floorplan: two $use macros in core $core"
    }
    set sram($core,$use) $inst
}
foreach core {0 1 2 3} {
    foreach use {write read queue} {
        if {![info exists sram($core,$use)]} {
            error "floorplan: core $core has no $use macro"
        }
    }
}

proc macro_height {inst} {
    return [[$inst getMaster] getHeight]
}

proc macro_width {inst} {
    return [[$inst getMaster] getWidth]
}

# a stack holds the write buffer with its pins down, the read buffer mirrored to face it
# across the channel, and the queue under the read buffer with its pins down
set channel [dbu 80]
proc stack_rows {core top} {
    global sram channel core_y0 row_height
    set write_y [snap_down [expr {$top - [macro_height $sram($core,write)]}] $core_y0 $row_height]
    set read_y [snap_down [expr {$write_y - $channel - [macro_height $sram($core,read)]}] $core_y0 $row_height]
    set queue_y [snap_down [expr {$read_y - [macro_height $sram($core,queue)]}] $core_y0 $row_height]
    return [list $write_y $read_y $queue_y]
}

proc place_stack {core x top} {
    global sram
    foreach use {write read queue} y [stack_rows $core $top] orientation {R0 MX R0} {
        place_macro -macro_name [$sram($core,$use) getName] -location [list [microns $x] [microns $y]] \
            -orientation $orientation -exact
        $sram($core,$use) setPlacementStatus FIRM
    }
    return $y
}

set stack_height [expr {$core_y1 - [lindex [stack_rows 0 $core_y1] end]}]
set stack_width [macro_width $sram(0,write)]

# three rows of stacks, with the space left over shared by the two channels between rows and the south band
set row_gap [expr {(($core_y1 - $core_y0 - 3 * $stack_height) / 3 / $row_height) * $row_height}]
if {$row_gap < $channel} {
    error "floorplan: [microns $row_gap] um between stack rows, less than [microns $channel] um"
}

# cores 0 and 1 east of the west band, cores 2 and 3 side by side above the south band
set west_x [snap_up [dbu 150] $core_x0 $site_width]
set east_slack [expr {$core_x1 - $west_x - 2 * $stack_width}]
if {$east_slack < 2 * $channel} {
    error "floorplan: [microns $east_slack] um beside the bottom stacks, less than two channels"
}
set column_x [snap_down [expr {$west_x + $stack_width + $east_slack / 2}] $core_x0 $site_width]

set top(0) $core_y1
set top(1) [expr {$core_y1 - $stack_height - $row_gap}]
set top(2) [expr {$top(1) - $stack_height - $row_gap}]
set top(3) $top(2)
set left(0) $west_x
set left(1) $west_x
set left(2) $west_x
set left(3) $column_x
foreach core {0 1 2 3} {
    set bottom($core) [place_stack $core $left($core) $top($core)]
}
puts [format "floorplan: stack %.2f um tall, %.2f um between stack rows, south band %.2f um, %.2f um between the bottom stacks" \
    [microns $stack_height] [microns $row_gap] [microns [expr {$bottom(2) - $core_y0}]] \
    [microns [expr {$column_x - $west_x - $stack_width}]]]

# The placer packs the ends of the buffer channels, where the channel logic meets the traffic
# around the stack, and global routing overflowed there. Soft blockages keep the first 60 um
# at each end of a channel light.
set mouth [dbu 60]
foreach core {0 1 2 3} {
    lassign [stack_rows $core $top($core)] write_y read_y
    set channel_y0 [expr {$read_y + [macro_height $sram($core,read)]}]
    foreach x [list $left($core) [expr {$left($core) + $stack_width - $mouth}]] {
        set blockage [odb::dbBlockage_create $block $x $channel_y0 [expr {$x + $mouth}] $write_y]
        $blockage setSoft
    }
}

# rows clear of the macros and the keep-out
cut_rows -halo_width_x 9.6 -halo_width_y [microns $row_height]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $guard_y0 || [$box xMax] <= $guard_x0} {
        continue
    }
    set name [$row getName]
    lassign [$row getOrigin] x y
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set sites [expr {($guard_x0 - $x) / $site_width}]
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $site_width
    }
}

# pins of one interface spread evenly along an edge in bus order, alternating between two layers
proc place_interface {patterns edge start end layers} {
    global block die_width die_height placed_ports
    set ports {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports [$bterm getName]
                break
            }
        }
    }
    set ports [lsort -dictionary $ports]
    if {[llength $ports] == 0} {
        error "floorplan: no port matches $patterns"
    }
    if {$edge in {west east}} {
        set pitch [dbu 0.42]
        set size {1.0 0.2}
    } else {
        set pitch [dbu 0.48]
        set size {0.2 1.0}
    }
    set step [expr {($end - $start) / [llength $ports]}]
    if {$step < $pitch} {
        error "floorplan: [llength $ports] pins of $patterns do not fit on the $edge edge"
    }
    set inset [dbu 0.5]
    set index 0
    foreach port $ports {
        set along [expr {(($start + round(($index + 0.5) * $step)) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list $inset $along] }
            east  { set location [list [expr {$die_width - $inset}] $along] }
            south { set location [list $along $inset] }
            north { set location [list $along [expr {$die_height - $inset}]] }
        }
        place_pin -pin_name $port -layer [lindex $layers [expr {$index % 2}]] \
            -location [lmap value $location { microns $value }] -pin_size $size -force_to_die_boundary
        dict set placed_ports $port $edge
        incr index
    }
}

set placed_ports [dict create]
place_interface axi0_* west [expr {$top(0) - $stack_height}] $top(0) {Metal3 Metal5}
place_interface axi1_* west [expr {$top(1) - $stack_height}] $top(1) {Metal3 Metal5}
place_interface axi2_* south $left(2) [expr {$left(2) + $stack_width}] {Metal2 Metal4}
place_interface axi3_* south $left(3) [expr {$left(3) + $stack_width}] {Metal2 Metal4}
place_interface dfi_* east $core_y0 $keepout_y0 {Metal3 Metal5}

# north pins between the core 0 stack and the keep-out: register port, then clocks and resets, then scan
set north_x0 [expr {$west_x + $stack_width}]
set north_step [expr {($keepout_x0 - $north_x0) / 3}]
place_interface {axil_* irq} north $north_x0 [expr {$north_x0 + $north_step}] {Metal2 Metal4}
place_interface {clk reg_clk test_clk rst_n reg_rst_n test_mode} north \
    [expr {$north_x0 + $north_step}] [expr {$north_x0 + 2 * $north_step}] {Metal2 Metal4}
place_interface {scan_en scan_in* scan_out*} north [expr {$north_x0 + 2 * $north_step}] $keepout_x0 {Metal2 Metal4}

foreach bterm [$block getBTerms] {
    if {![dict exists $placed_ports [$bterm getName]]} {
        error "floorplan: port [$bterm getName] has no side"
    }
}

file mkdir [file dirname $stage_db(floorplan)]
write_db $stage_db(floorplan)
