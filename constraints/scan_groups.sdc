# group gate outputs, by scan group
set group_gates {
    0 {clock_control.scan_group[0].core_gate.latch_gate/GCLK}
    1 {clock_control.scan_group[1].core_gate.latch_gate/GCLK}
    2 {clock_control.scan_group[2].core_gate.latch_gate/GCLK}
    3 {clock_control.scan_group[3].core_gate.latch_gate/GCLK clock_control.register_gate.latch_gate/GCLK}
}
