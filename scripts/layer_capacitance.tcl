# usage: FIT_DB=route.odb FIT_SPEF=route.spef FIT_OUT=folder openroad -exit layer_capacitance.tcl
source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

foreach name {FIT_DB FIT_SPEF FIT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layer_capacitance: $name is not set"
    }
}
set corners {typical}
set_thread_count 4
read_timing_libraries
read_db $::env(FIT_DB)
read_sdc $flow_sdc
read_spef $::env(FIT_SPEF)
file mkdir $::env(FIT_OUT)
write_def $::env(FIT_OUT)/routed.def

# extracted wire capacitance of every signal net, in pF
set scene [sta::find_scene typical]
set block [ord::get_db_block]
set channel [open $::env(FIT_OUT)/capacitance.txt w]
foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
    }
    puts $channel "$name [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]"
}
close $channel
