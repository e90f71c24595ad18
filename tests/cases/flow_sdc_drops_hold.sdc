source [file join [file dirname [info script]] .. .. constraints flow.sdc]

# A blanket hold false path at the scan inputs of the core 0 queue head, which
# check-sdc-modes must report in every mode.
set_false_path -hold -to [get_pins slice0.u_head.*/SCD]
