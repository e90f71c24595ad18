source [file join [file dirname [info script]] .. flow halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

foreach name {INSERTION_DB INSERTION_SPEF INSERTION_CORNER INSERTION_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_insertion: $name is not set"
    }
}
set corner $::env(INSERTION_CORNER)
if {$corner ni $corners} {
    error "clock_insertion: $corner is not one of $corners"
}
set sdc [file join $root constraints $::env(INSERTION_MODE).sdc]
foreach file [list $::env(INSERTION_DB) $::env(INSERTION_SPEF) $sdc] {
    if {![file exists $file]} {
        error "clock_insertion: $file does not exist"
    }
}

# one corner, the mode's constraints, extracted parasitics
read_timing_libraries [list $corner]
read_db $::env(INSERTION_DB)
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(INSERTION_SPEF)
puts "clock_insertion: database $::env(INSERTION_DB)"
puts "clock_insertion: parasitics $::env(INSERTION_SPEF)"
puts "clock_insertion: corner $corner, mode $::env(INSERTION_MODE)"

# The OCV derates are removed so that early and late arrival are both the
# nominal arrival, which is what a timing model of the block carries.
unset_timing_derate
sta::find_timing

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_inst([$inst getName]) 1
    }
}

proc summary {label values} {
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    puts [format "INSERTION %s %d %.3f %.3f %.3f" $label [llength $values] [lindex $sorted 0] \
        [expr {$total / [llength $values]}] [lindex $sorted end]]
}

# rising-edge arrival at every flop, latch and macro clock pin, by clock
set unclocked 0
foreach {sequential pins} [list registers [all_registers -edge_triggered -clock_pins] \
        latches [all_registers -level_sensitive -clock_pins]] {
    foreach pin $pins {
        set inst [get_full_name [get_cells -of_objects $pin]]
        set kind [expr {[info exists macro_inst($inst)] ? "macros" : $sequential}]
        set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![llength $clocks] || $arrival eq "" || $early eq ""} {
            incr unclocked
            continue
        }
        lappend arrivals([list [join $clocks +] $kind]) $arrival
        incr masters($kind,[get_property [get_cells -of_objects $pin] ref_name])
        lappend spread [expr {$arrival - $early}]
    }
}
if {![array exists arrivals]} {
    error "clock_insertion: no clock reaches any register"
}
puts "clock_insertion: $unclocked clock pins without a clock arrival"
foreach key [lsort [array names masters]] {
    puts "clock_insertion: [split $key ,] $masters($key)"
}
puts [format "clock_insertion: late less early arrival up to %.3f ns" [tcl::mathfunc::max {*}$spread]]

foreach key [lsort [array names arrivals]] {
    lassign $key clock kind
    summary "$corner $::env(INSERTION_MODE) $clock $kind" $arrivals($key)
}
puts "END"
