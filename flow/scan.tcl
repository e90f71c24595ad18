source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source [file join [file dirname [info script]] lib openroad.tcl]
open_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# test control flops, as synthesis named them
set non_scan {}
set channel [open $non_scan_list]
foreach line [split [string trim [read $channel]] "\n"] {
    set name [string map {[ \\[ ] \\]} [lindex [split $line /] end]]
    if {[$block findInst $name] eq "NULL"} {
        error "non-scan flop $name is not in the floorplan database"
    }
    lappend non_scan $name
}
close $channel

# swap every other flop for its scan twin, keeping name and nets
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![info exists scan_master($master)] || $name in $non_scan} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $scan_master($master)] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

set remaining {}
foreach inst [$block getInsts] {
    if {[info exists scan_master([[$inst getMaster] getName])]} {
        lappend remaining [$inst getName]
    }
}
puts "scan: $swapped flops swapped, [llength $remaining] left plain: [lsort $remaining]"
if {[lsort $remaining] ne [lsort $non_scan]} {
    error "the plain flops are not exactly the test control flops"
}

file mkdir [file dirname $stage_db(scan)]
write_db $stage_db(scan)
