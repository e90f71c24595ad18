# position along a Hilbert curve over a 1024 by 1024 grid
proc curve_position {x y} {
    set side 1024
    set position 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr position [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $position
}

# drop a net that no longer has a load, with the tie or buffer that drove it
proc remove_idle_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# scan flops clocked from the given pins, through buffers, inverters and clock gates
proc clocked_scan_flops {pins scan_masters} {
    set nets {}
    foreach pin [get_pins $pins] {
        lappend nets [[sta::sta_to_db_pin $pin] getNet]
    }
    set flops {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $scan_masters && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

proc distance_to_port {inst port} {
    lassign [$inst getLocation] x y
    set pin [$port getBBox]
    expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}
}
