#!/usr/bin/env tclsh
package require Tcl 8.6

set usage {usage:
  tclsh model/dmc_model.tcl bounds ?-timing0 WORD? ?-timing1 WORD? ?-timing2 WORD?
  tclsh model/dmc_model.tcl throughput ?-timing0 WORD? ?-timing1 WORD? ?-timing2 WORD?
  tclsh model/dmc_model.tcl wait ?-cores N? ?-timing0 WORD? ?-timing1 WORD? ?-timing2 WORD?
  tclsh model/dmc_model.tcl stream FILE
  tclsh model/dmc_model.tcl secded}

proc fail {message} {
    puts stderr "dmc_model: $message"
    exit 1
}

proc field {word low width} {
    expr {($word >> $low) & ((1 << $width) - 1)}
}

# timing registers

proc timing_fields {t0 t1 t2} {
    set t [dict create]
    foreach {name word low width} [list \
            rcd $t0 0 4  rp $t0 4 4  rpa $t0 8 4  ras $t0 12 5 \
            rc $t0 17 5  rrd $t0 22 4  wtr $t0 26 4 \
            wr $t1 0 4  rtp $t1 4 4  rtw $t1 8 4  faw $t1 12 5 \
            rfc $t1 17 8  cl $t1 25 4 \
            refi $t2 0 12  wrlat $t2 12 4  rden $t2 16 4] {
        set value [field $word $low $width]
        if {$value < 2 && $name ni {wrlat rden}} {
            fail "timing field $name is $value, below the legal minimum of 2"
        }
        dict set t $name $value
    }
    return $t
}

proc parse_timing {arguments} {
    set words [dict create -timing0 0x08927433 -timing1 0x06247623 -timing2 0x00021444]
    foreach {option value} $arguments {
        if {![dict exists $words $option] || ![string is wideinteger -strict $value]} {
            fail "bad timing option '$option $value'"
        }
        dict set words $option $value
    }
    timing_fields [dict get $words -timing0] [dict get $words -timing1] [dict get $words -timing2]
}

# spacings between commands, in clk cycles

proc spacings {t} {
    dict with t {}
    set s [dict create]
    dict set s read_to_read 4
    dict set s write_to_write 4
    dict set s read_to_write $rtw
    dict set s write_to_read [expr {$cl - 1 + 4 + $wtr}]
    dict set s read_to_pre [expr {max(2, 4 + $rtp - 2)}]
    dict set s write_to_pre [expr {$cl - 1 + 4 + $wr}]
    dict set s turn [expr {max(4, $rtw, $cl - 1 + 4 + $wtr)}]
    return $s
}

# Write staging is not set by a register. From the last W handshake (cycle c) the
# data passes the W skid register, the W FIFO and the write buffer SRAM (c+2,
# up to four cycles later when staging reads hold the port), is read back in
# four cycles, and crosses the long haul into the staging register, so
# write_staged is seen by the arbiter at c+15 at the latest.
set stage_fill 15

# After a WRITE granted in cycle g the staging register is busy until its last
# DFI data cycle (g+4+WRLAT), stage_taken reaches the slice one cycle later, and
# the refill takes the same nine cycles as the fill.
proc stage_refill {t} {
    expr {[dict get $t wrlat] + 14}
}

# worst-case latency bound

proc head_wait {t {cores 4}} {
    global stage_fill
    set s [spacings $t]
    set others [expr {$cores - 1}]
    dict with t {}

    # own bank, from the previous column command of the core
    set pre_ready [expr {max([dict get $s read_to_pre], [dict get $s write_to_pre], $ras - $rcd) - 1}]
    set act_ready [expr {$pre_ready + max($rp, $rc - $ras)}]

    # Every older head may take an ACT first. Before that the last four ACTs
    # may be packed at tRRD, so the window limits as well.
    set act_grant [expr {$act_ready + max(($others + 1) * $rrd, $faw - (3 - $others) * $rrd) - 1}]
    set miss_ready [expr {$act_grant + $rcd}]

    set stage_ready [expr {max($stage_fill, [stage_refill $t])}]
    set cas_ready [expr {max($miss_ready, $stage_ready)}]

    # one column command of every other core, then its own
    set cas_grant [expr {$cas_ready + ($others + 1) * [dict get $s turn] - 1}]

    # Commands of other heads that win a cycle on the command bus: PRE, ACT and
    # CAS of every head that is older than this one, and PRE and ACT of the two
    # heads of each other core that can live while this head waits for its
    # column turn.
    set steals [expr {3 * $others + 2 * 2 * $others}]

    expr {$cas_grant + $steals}
}

proc refresh_hold {t} {
    set s [spacings $t]
    dict with t {}
    set drain [expr {max($ras, [dict get $s read_to_pre], [dict get $s write_to_pre])}]
    expr {$drain + $rpa + $rfc}
}

proc latency_bound {t position} {
    set wait [head_wait $t]
    set base [expr {5 + $wait + $position * ($wait + 1)}]

    # an interrupted head starts its own wait again after the refresh
    set refresh_cost [expr {[refresh_hold $t] + $wait}]
    set refi [dict get $t refi]
    if {$refresh_cost >= $refi} {
        fail "a refresh costs $refresh_cost cycles, not less than tREFI ($refi), so no bound exists"
    }
    set bound $base
    while 1 {
        set refreshes [expr {($bound + $refi - 1) / $refi + 1}]
        set next [expr {$base + $refreshes * $refresh_cost}]
        if {$next == $bound} {
            return $bound
        }
        set bound $next
    }
}

proc command_bounds {arguments} {
    set t [parse_timing $arguments]
    set lines [list [string trim "// generated by: tclsh model/dmc_model.tcl bounds $arguments"]]
    for {set i 0} {$i < 64} {incr i} {
        lappend lines [format %08x [latency_bound $t $i]]
    }
    puts [join $lines \n]
}

# per-head figures for a smaller arbiter, as checked by model/murphi/arbiter.m
proc command_wait {arguments} {
    set cores 4
    if {[lindex $arguments 0] eq "-cores"} {
        set cores [lindex $arguments 1]
        if {$cores ni {1 2 3 4}} {
            fail "-cores takes 1 to 4"
        }
        set arguments [lrange $arguments 2 end]
    }
    set t [parse_timing $arguments]
    puts "FIGURE head_wait_cycles [head_wait $t $cores]"
    puts "FIGURE refresh_hold_cycles [refresh_hold $t]"
}

# throughput

proc command_throughput {arguments} {
    set t [parse_timing $arguments]
    set s [spacings $t]
    set bytes_per_burst 32
    set clock_hz 140e6

    # one direction, four cores in turn
    set read_cycles 4
    set write_cycles [expr {max(4.0, [stage_refill $t] / 4.0)}]

    # cores 0 and 2 read, 1 and 3 write, and the turn alternates the direction
    set mixed_cycles [expr {(max(4, [dict get $s read_to_write]) + max(4, [dict get $s write_to_read])) / 2.0}]

    # The last column command before the refresh falls due is followed by
    # PREA, REF, one ACT and tRCD before the next one.
    set refi [dict get $t refi]
    set write_to_pre [dict get $s write_to_pre]
    set lost [expr {$write_to_pre + [dict get $t rpa] + [dict get $t rfc] + [dict get $t rcd] - 4}]
    set long_run_cycles [expr {$write_cycles * $refi / double($refi - $lost)}]

    foreach {name cycles} [list read $read_cycles write $write_cycles mixed $mixed_cycles long_run $long_run_cycles] {
        puts [format "FIGURE %s_cycles_per_burst %.3f" $name $cycles]
        puts [format "FIGURE %s_gbytes_per_s %.3f" $name [expr {$bytes_per_burst * $clock_hz / $cycles / 1e9}]]
    }
    puts "FIGURE refresh_lost_cycles $lost"
    puts [format "FIGURE refresh_overhead_percent %.2f" [expr {100.0 * $lost / $refi}]]
}

# SEC-DED columns

proc command_secded {} {
    set bit 0
    for {set column 0} {$column < 128 && $bit < 32} {incr column} {
        set ones 0
        for {set row 0} {$row < 7} {incr row} {
            incr ones [field $column $row 1]
        }
        if {$ones == 3} {
            puts [format "data bit %2d column %s" $bit [string range [format %08b $column] 1 end]]
            incr bit
        }
    }
}

# request streams

proc number {text where} {
    if {![string is wideinteger -strict $text] || $text < 0} {
        fail "$where: '$text' is not a number"
    }
    return [expr {$text}]
}

proc beat_addresses {address size len burst} {
    set bytes [expr {1 << $size}]
    set beats [expr {$len + 1}]
    set aligned [expr {$address & ~($bytes - 1)}]
    set list [list $address]
    if {$burst == 2} {
        set span [expr {$bytes * $beats}]
        set base [expr {$address & ~($span - 1)}]
        for {set k 1} {$k < $beats} {incr k} {
            lappend list [expr {$base + (($aligned - $base + $k * $bytes) % $span)}]
        }
    } else {
        for {set k 1} {$k < $beats} {incr k} {
            lappend list [expr {$aligned + $k * $bytes}]
        }
    }
    return $list
}

# DECERR, SLVERR or OKAY from the address map and the accepted forms
proc check_form {request enabled} {
    dict with request {}
    if {($address >> 27) != 0 || !$enabled} {
        return DECERR
    }
    if {$burst ni {1 2} || $len > 3} {
        return SLVERR
    }
    if {$write ? $size ni {2 3} : $size > 3} {
        return SLVERR
    }
    if {$burst == 2} {
        if {$len ni {1 3} || ($address & ((1 << $size) - 1)) != 0} {
            return SLVERR
        }
    }
    set block [expr {$address >> 5}]
    foreach beat [beat_addresses $address $size $len $burst] {
        if {($beat >> 5) != $block} {
            return SLVERR
        }
    }
    if {$write} {
        foreach {strobe data} $beats {
            foreach half {0 1} {
                set lanes [field $strobe [expr {4 * $half}] 4]
                if {$lanes != 0 && $lanes != 15} {
                    return SLVERR
                }
            }
        }
    }
    return OKAY
}

proc read_stream {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot open stream $path"
    }
    set requests [list]
    set enabled [dict create 0 1 1 1 2 1 3 1]
    set line_number 0
    while {[gets $channel text] >= 0} {
        incr line_number
        set text [string trim [regsub {#.*} $text {}]]
        if {$text eq ""} {
            continue
        }
        set where "$path:$line_number"
        set words [regexp -all -inline {\S+} $text]
        if {[lindex $words 0] eq "map"} {
            if {[llength $words] != 3 || [lindex $words 1] ni {0 1 2 3} || [lindex $words 2] ni {on off}} {
                fail "$where: expected 'map CORE on|off'"
            }
            if {[llength $requests] != 0} {
                fail "$where: map lines must come before the requests"
            }
            dict set enabled [lindex $words 1] [expr {[lindex $words 2] eq "on"}]
            continue
        }
        if {[llength $words] < 7} {
            fail "$where: too few fields"
        }
        lassign $words cycle core kind address size len burst
        foreach name {cycle core address size len} {
            set $name [number [set $name] $where]
        }
        if {$core > 3} {
            fail "$where: core $core does not exist"
        }
        set codes {FIXED 0 INCR 1 WRAP 2}
        if {[dict exists $codes $burst]} {
            set burst [dict get $codes $burst]
        } else {
            set burst [number $burst $where]
        }
        set request [dict create line $line_number cycle $cycle core $core address $address \
                size $size len $len burst $burst]
        switch -- $kind {
            R {
                if {[llength $words] != 7} {
                    fail "$where: a read has exactly seven fields"
                }
                dict set request write 0
                dict set request order [list $cycle 1]
            }
            W {
                set beats [lrange $words 8 end]
                if {[llength $words] < 10 || [llength $beats] != 2 * ($len + 1)} {
                    fail "$where: a write needs its last W cycle and len+1 strobe and data pairs"
                }
                dict set request write 1
                dict set request last_w [number [lindex $words 7] $where]
                set values [list]
                foreach {strobe data} $beats {
                    if {![regexp {^[0-9a-fA-F]{2}$} $strobe] || ![regexp {^[0-9a-fA-F]{16}$} $data]} {
                        fail "$where: strobe is two hex digits and data sixteen"
                    }
                    lappend values [expr {"0x$strobe"}] [expr {"0x$data"}]
                }
                dict set request beats $values
                dict set request order [list [expr {max($cycle, [dict get $request last_w])}] 0]
            }
            default {
                fail "$where: kind must be R or W"
            }
        }
        lappend requests $request
    }
    close $channel
    if {[llength $requests] == 0} {
        fail "$path holds no request"
    }
    check_handshakes $path $requests
    list $requests $enabled
}

# one AR and one AW a cycle, W beats in AW order
proc check_handshakes {path requests} {
    foreach owner {0 1 2 3} {
        set seen [dict create]
        set writes [list]
        foreach request $requests {
            dict with request {}
            if {$core != $owner} {
                continue
            }
            set key [list $write $cycle]
            if {[dict exists $seen $key]} {
                fail "$path:$line: a second [expr {$write ? "AW" : "AR"}] of core $core in cycle $cycle"
            }
            dict set seen $key 1
            if {$write} {
                lappend writes [list $cycle $line $last_w $len]
            }
        }
        set previous_w -1
        foreach entry [lsort -integer -index 0 $writes] {
            lassign $entry cycle line last_w len
            if {$last_w - $previous_w < $len + 1} {
                fail "$path:$line: W beats overlap those of the previous write of core $owner"
            }
            set previous_w $last_w
        }
    }
}

proc command_stream {path} {
    lassign [read_stream $path] requests enabled

    # each port has its own memory, so only a core's own requests are ordered
    set ordered [lsort -command {apply {{a b} {
        set ka [list [dict get $a core] {*}[dict get $a order]]
        set kb [list [dict get $b core] {*}[dict get $b order]]
        foreach x $ka y $kb {
            if {$x != $y} {
                return [expr {$x < $y ? -1 : 1}]
            }
        }
        return 0
    }}} $requests]

    # memory holds 32-bit halves keyed by core and byte address
    set memory [dict create]
    set results [dict create]
    foreach request $ordered {
        dict with request {}
        set response [check_form $request [dict get $enabled $core]]
        set words [list]
        foreach beat [beat_addresses $address $size $len $burst] {
            set word [expr {$beat & ~7}]
            if {$write} {
                lappend words $word
                continue
            }
            if {$response ne "OKAY"} {
                lappend words [string repeat 0 16]
                continue
            }
            set text ""
            foreach half {1 0} {
                set key [list $core [expr {$word + 4 * $half}]]
                if {[dict exists $memory $key]} {
                    append text [format %08x [dict get $memory $key]]
                } else {
                    append text xxxxxxxx
                }
            }
            lappend words $text
        }
        if {$write && $response eq "OKAY"} {
            foreach word $words {strobe data} $beats {
                foreach half {0 1} {
                    if {[field $strobe [expr {4 * $half}] 4] == 15} {
                        dict set memory [list $core [expr {$word + 4 * $half}]] [field $data [expr {32 * $half}] 32]
                    }
                }
            }
        }
        if {$write} {
            dict set results $line "$line W $response"
        } else {
            dict set results $line "$line R $response [join $words]"
        }
    }

    foreach request $requests {
        puts [dict get $results [dict get $request line]]
    }
}

# command line

set command [lindex $argv 0]
set arguments [lrange $argv 1 end]
switch -- $command {
    bounds {
        command_bounds $arguments
    }
    throughput {
        command_throughput $arguments
    }
    wait {
        command_wait $arguments
    }
    stream {
        if {[llength $arguments] != 1} {
            fail $usage
        }
        command_stream [lindex $arguments 0]
    }
    secded {
        command_secded
    }
    default {
        fail $usage
    }
}
