proc read_physical_libraries {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

proc read_timing_libraries {{names {}}} {
    global corners corner_libs
    if {![llength $names]} {
        set names $corners
    }
    define_corners {*}$names
    foreach corner $names {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_estimates {} {
    global rc_script signal_layers dont_use
    source $rc_script
    set_routing_layers -signal $signal_layers
    set_dont_use $dont_use
}

proc open_stage {stage {names {}}} {
    global threads stage_db
    set_thread_count $threads
    read_timing_libraries $names
    read_db $stage_db($stage)
}

# share each tie cell among a few loads, taken in name order so that they
# usually belong to one register and sit together
proc split_tie_nets {loads_per_tie} {
    global tie_high tie_low
    set block [ord::get_db_block]
    set added 0
    foreach tie [list $tie_high $tie_low] {
        lassign $tie cell pin
        set master [[ord::get_db] findMaster $cell]
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} {
                continue
            }
            set loads [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            set loads [lsort -command compare_iterm_names $loads]
            for {set first $loads_per_tie} {$first < [llength $loads]} {incr first $loads_per_tie} {
                set copy [odb::dbInst_create $block $master "[$inst getName]_$first"]
                set copy_net [odb::dbNet_create $block "[$net getName]_$first"]
                [$copy findITerm $pin] connect $copy_net
                foreach load [lrange $loads $first [expr {$first + $loads_per_tie - 1}]] {
                    $load disconnect
                    $load connect $copy_net
                }
                incr added
            }
        }
    }
    puts "ties: $added tie cells added, each driving at most $loads_per_tie loads"
}

# tie cells whose loads repair has taken away
proc remove_idle_ties {} {
    global tie_high tie_low
    set block [ord::get_db_block]
    set removed 0
    foreach tie [list $tie_high $tie_low] {
        lassign $tie cell pin
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $cell} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
                incr removed
            }
        }
    }
    puts "ties: $removed idle tie cells removed"
}

proc compare_iterm_names {a b} {
    string compare [[$a getInst] getName] [[$b getInst] getName]
}

# A tie cell shared by several macro pins drives a long wire with a slow edge
# into the macro, so every macro input gets a tie cell of its own beside it.
proc tie_macro_pins {} {
    global tie_high tie_low
    set block [ord::get_db_block]
    set added 0
    foreach tie [list $tie_high $tie_low] {
        lassign $tie cell pin
        set master [[ord::get_db] findMaster $cell]
        foreach inst [$block getInsts] {
            if {[$inst getMaster] ne $master} {
                continue
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} {
                    continue
                }
                incr added
                set copy [odb::dbInst_create $block $master "macro_tie_$added"]
                set copy_net [odb::dbNet_create $block "macro_tie_net_$added"]
                [$copy findITerm $pin] connect $copy_net
                $load disconnect
                $load connect $copy_net
                lassign [$load getAvgXY] found x y
                $copy setLocation $x $y
                $copy setPlacementStatus PLACED
            }
        }
    }
    puts "ties: $added macro pins tied by a cell of their own"
}
