source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "check_hold_buffers: FAIL: no database in CHECK_DB"
    exit 1
}
set database $::env(CHECK_DB)
if {[file extension $database] eq ".def"} {
    read_physical_libraries
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# hold buffers, by the resizer's name for them or as delay cells
set hold_prefix hold
set delay_masters sg13g2_dlygate*
set limit_pct 8.0

set cell_area 0.0
set hold_area 0.0
set count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $delay_masters $name] || [string match $hold_prefix* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr count $name
    }
}
puts "database [file normalize $database]"
if {$cell_area == 0} {
    puts "check_hold_buffers: FAIL: no standard cell in $database"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
dict for {name number} $count {
    puts [format "%-24s %6d" $name $number]
}
puts [format "hold buffers %.0f um2 of %.0f um2 cell area, %.2f%% (limit %.1f%%)" $hold_area $cell_area $share $limit_pct]
if {$share >= $limit_pct} {
    puts "check_hold_buffers: FAIL"
    exit 1
}
puts "check_hold_buffers: PASS"
