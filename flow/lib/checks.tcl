proc require_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -loops -generated_clocks]} {
        error "timing setup is incomplete: see the warnings above"
    }
    puts "constraints: every endpoint and output constrained"
}

proc boxes_overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc box_inside {inner outer} {
    expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax]
        && [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}
}

proc require_legal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set keep_outs {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend keep_outs [$blockage getBBox]
        }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {![box_inside $box $core]} {
            lappend faults "$name lies outside the core"
        }
        foreach keep_out $keep_outs {
            if {[boxes_overlap $box $keep_out]} {
                lappend faults "$name overlaps the keep-out at [$keep_out xMin] [$keep_out yMin]"
            }
        }
        foreach other $macros {
            if {$other ne $inst && [string compare $name [$other getName]] < 0
                && [boxes_overlap $box [$other getBBox]]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "macros: [llength $macros] inside the core, fixed, apart and off [llength $keep_outs] keep-outs"
}

proc require_connected_supplies {} {
    set block [ord::get_db_block]
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $floating]} {
        error "[llength $floating] supply pins on no net, first [lrange $floating 0 9]"
    }

    set supplies {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend supplies [$net getName]
            check_power_grid -net [$net getName]
        }
    }
    if {[llength $supplies] < 2} {
        error "expected a power and a ground net, found: $supplies"
    }
    puts "supplies: every supply pin connected, grids of $supplies checked"
}
