source [file join [file dirname [info script]] timing_session.tcl]

set corner [open_check check_clock_offset]
if {![info exists ::reg_clk_offset]} {
    puts "check_clock_offset: FAIL: the SDC sets no reg_clk_offset"
    exit 1
}
puts [format "offset allowed by the SDC: %.3f ns either way" $::reg_clk_offset]

# worst slack of the crossing paths, each direction and check
set worst [dict create]
foreach {from to} {clk reg_clk reg_clk clk} {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
            -corner $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts "check_clock_offset: FAIL: no $delay path from $from to $to"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            puts "check_clock_offset: FAIL: the $delay path from $from to $to has no slack"
            exit 1
        }
        dict set worst $from,$delay $slack
        puts [format "%-7s -> %-7s %-5s slack %7.3f ns  %s -> %s" $from $to \
            [expr {$delay eq "max" ? "setup" : "hold"}] $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# A reg_clk edge later than clk's adds to the setup slack from clk and to the
# hold slack from reg_clk and takes the same from the other two, and an
# earlier one the reverse. The slacks already hold the SDC's offset.
set late [expr {$::reg_clk_offset + min([dict get $worst reg_clk,max], [dict get $worst clk,min])}]
set early [expr {$::reg_clk_offset + min([dict get $worst clk,max], [dict get $worst reg_clk,min])}]
puts [format "reg_clk may arrive from %.3f ns before to %.3f ns after clk at the pins" $early $late]
if {$late < $::reg_clk_offset || $early < $::reg_clk_offset} {
    puts "check_clock_offset: FAIL: the crossings do not meet the SDC's offset"
    exit 1
}
puts "check_clock_offset: PASS"
