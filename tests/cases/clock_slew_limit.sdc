# Functional mode with a clock-path slew limit on both core-side clocks. The
# placed database, whose group gates drive their registers with no tree, must
# fail it at every corner.
source [file join [file dirname [info script]] .. .. constraints func.sdc]

set_max_transition -clock_path 0.5 [get_clocks {clk reg_clk}]
