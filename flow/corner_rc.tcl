# Wire capacitance at each corner as sign-off extracts it. Sign-off extracts
# the final layout with the kit's nominal rules and scales every capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one ('signoff help
# timing', corners and parasitics). The flow estimated and extracted at the
# nominal value for both, so its repair saw 12% less wire capacitance at the
# slow corner than sign-off judges (run signoff-11).
set corner_capacitance {slow 1.12 fast 0.88}

# The kit's estimate gives Metal5 0.086 fF/um, and the route stage's
# extraction reads 0.209 fF/um on it, so a long net that the global router
# puts on Metal5 read a third of its routed capacitance at global route
# (run route-11). Each routing layer takes the value fitted to the
# extraction by scripts/fit_layer_capacitance.py, in pF/um.
set layer_capacitance {Metal2 1.555e-4 Metal3 1.530e-4 Metal4 1.643e-4 Metal5 2.094e-4}

proc corner_scale {corner} {
    global corner_capacitance
    if {![dict exists $corner_capacitance $corner]} {
        error "corner_rc: no capacitance scale for the corner $corner"
    }
    return [dict get $corner_capacitance $corner]
}

# The kit's layer and wire values, read again once for each corner with the
# fitted layer capacitance and every capacitance scaled. Only -capacitance is scaled; any other capacitance
# option in the kit's script stops the stage rather than pass unscaled.
proc scaled_rc {command corner scale args} {
    global layer_capacitance
    set layer [expr {$command eq "set_layer_rc" && [set at [lsearch -exact $args -layer]] >= 0 ? [lindex $args $at+1] : ""}]
    set words {}
    set scale_next 0
    foreach word $args {
        if {$scale_next} {
            if {[dict exists $layer_capacitance $layer]} {
                set word [dict get $layer_capacitance $layer]
            }
            set word [expr {$word * $scale}]
            set scale_next 0
        } elseif {$word eq "-capacitance"} {
            set scale_next 1
        } elseif {[string match -*capacitance $word] || $word eq "-corner"} {
            error "corner_rc: $command $word is not handled"
        }
        lappend words $word
    }
    if {$scale_next} {
        error "corner_rc: $command -capacitance has no value"
    }
    ::corner_rc_$command {*}$words -corner $corner
}

proc set_corner_estimates {} {
    global rc_script corners
    set_estimates
    rename ::set_layer_rc ::corner_rc_set_layer_rc
    rename ::set_wire_rc ::corner_rc_set_wire_rc
    try {
        foreach corner $corners {
            set scale [corner_scale $corner]
            proc ::set_layer_rc {args} "scaled_rc set_layer_rc $corner $scale {*}\$args"
            proc ::set_wire_rc {args} "scaled_rc set_wire_rc $corner $scale {*}\$args"
            source $rc_script
            puts "corner_rc: $corner corner, wire capacitance scaled by $scale"
        }
    } finally {
        rename ::set_layer_rc {}
        rename ::set_wire_rc {}
        rename ::corner_rc_set_layer_rc ::set_layer_rc
        rename ::corner_rc_set_wire_rc ::set_wire_rc
    }
}

# A nominal SPEF read once for each corner, its capacitance unit scaled as
# sign-off scales it. The copies go beside the nominal file.
proc read_corner_spefs {spef} {
    global corners
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set unit {\*C_UNIT 1 PF}
    if {[regexp -all -line "^$unit\$" $text] != 1} {
        error "corner_rc: $spef has no single '*C_UNIT 1 PF' line"
    }
    foreach corner $corners {
        set scaled [file rootname $spef]_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub -line "^$unit\$" $text "*C_UNIT [corner_scale $corner] PF"]
        close $channel
        read_spef -corner $corner $scaled
        puts "corner_rc: $scaled read for the $corner corner"
    }
}

# The SPEF is extracted with the kit's nominal rules, and sign-off scales its
# capacitance at the slow and fast corners, so the session reads a copy scaled
# the same way.
proc read_scaled_spef {spef scale} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set unit {\*C_UNIT 1 PF}
    if {[regexp -all -line "^$unit\$" $text] != 1} {
        error "$spef has no single '*C_UNIT 1 PF' line"
    }
    set scaled [file tempfile scaled_spef .spef]
    puts -nonewline $scaled [regsub -line "^$unit\$" $text "*C_UNIT $scale PF"]
    close $scaled
    unset text
    read_spef $scaled_spef
    file delete $scaled_spef
}
