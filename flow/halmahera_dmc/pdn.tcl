source [file join [file dirname [info script]] setup.tcl]
source [file join $root flow lib openroad.tcl]

set_thread_count $threads
read_db $stage_db(scan)
set block [ord::get_db_block]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double([$block getDbUnitsPerMicron])}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -pitch 80.0 -offset 20.0 -spacing 30.0

# landing bars, one pair 1 um inside each of the north and south core edges, kept 6 um apart for TM2.bR
set bar_width 15.0
set bar_space 6.0
set bar_inset 1.0
add_pdn_stripe -grid core -layer TopMetal2 -width $bar_width -spacing $bar_space \
    -offset [expr {$bar_inset + $bar_width / 2}] \
    -pitch [expr {$core_height - 2 * ($bar_inset + $bar_width) - $bar_space}]

# rail vias six cuts wide, so that the stacks under the wide straps leave Metal2 to Metal5 tracks free
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 6
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram grids
# VDD straps cross both the VDD! and the VDDARRAY! pins, whether the macro is placed R0 or MX
define_pdn_grid -macro -name sram_256x64 -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram_256x64 -layer Metal5 -width 2.0 -pitch 80.0 -offset 19.0 -spacing 38.0
add_pdn_connect -grid sram_256x64 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_256x64 -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram_64x64 -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary \
    -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram_64x64 -layer Metal5 -width 2.0 -pitch 45.0 -offset 9.0 -spacing 20.5
add_pdn_connect -grid sram_64x64 -layers {Metal4 Metal5}
add_pdn_connect -grid sram_64x64 -layers {Metal5 TopMetal1}

pdngen

# supply pins: three tap sites on each edge, where the chip lands its TopMetal2 taps
set dbu [$block getDbUnitsPerMicron]
set tap_width [expr {round(10.0 * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                set edge [expr {[$box yMin] > $middle ? "north" : "south"}]
                lappend bars($edge) $box
                set bar($net_name,$edge) $box
            }
        }
    }
}
foreach net_name {VDD VSS} type {POWER GROUND} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach edge {north south} {
        if {[llength $bars($edge)] != 2} {
            error "pdn: [llength $bars($edge)] TopMetal2 bars on the $edge edge, not one for each supply"
        }
        set x0 [tcl::mathfunc::max {*}[lmap box $bars($edge) { $box xMin }]]
        set x1 [tcl::mathfunc::min {*}[lmap box $bars($edge) { $box xMax }]]
        set box $bar($net_name,$edge)
        foreach site {1 3 5} {
            set x [expr {round(($x0 + $site * ($x1 - $x0) / 6.0) / $dbu) * $dbu}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$box getTechLayer] [expr {$x - $tap_width / 2}] [$box yMin] \
                [expr {$x + $tap_width / 2}] [$box yMax]
            $pin setPlacementStatus FIRM
            puts [format "pdn: %s tap site TopMetal2 %.2f %.2f" $net_name [expr {double($x) / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
}

foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

file mkdir [file dirname $stage_db(pdn)]
write_db $stage_db(pdn)
