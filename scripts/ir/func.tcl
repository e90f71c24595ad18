read_sdc [file join $root constraints func.sdc]

if {![info exists ::env(IR_ACTIVITY)] || ![file exists $::env(IR_ACTIVITY)]} {
    error "ir: IR_ACTIVITY names no activity file of the workload (flow/ir.mk)"
}

# netlist names without their escapes
set block [ord::get_db_block]
foreach net [$block getNets] {
    set netlist_name([string map {\\ {}} [$net getName]]) [$net getName]
}

# workload toggles on the nets that keep their RTL names
set channel [open $::env(IR_ACTIVITY)]
while {[gets $channel line] >= 0} {
    lassign $line name density duty
    if {![info exists netlist_name($name)]} {
        continue
    }
    set port [get_ports -quiet -filter "direction == input" $netlist_name($name)]
    if {$port ne ""} {
        if {[get_full_name $port] ni {clk reg_clk test_clk}} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
        set from_workload($netlist_name($name)) 1
        continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $netlist_name($name)] -filter "direction == output"]
    if {$drivers ne ""} {
        set_power_activity -pins $drivers -density $density -duty $duty
        set from_workload($netlist_name($name)) 1
    }
}
close $channel

# A trace that names few register outputs belongs to another netlist.
set outputs 0
set covered 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    incr outputs
    if {[info exists from_workload([[sta::sta_to_db_net $net] getName])]} {
        incr covered
    }
}
puts [format "ir: workload activity on %d nets, %d of %d register outputs" \
    [array size from_workload] $covered $outputs]
if {$covered < 0.9 * $outputs} {
    error "ir: the workload trace names under 90% of the register outputs"
}
