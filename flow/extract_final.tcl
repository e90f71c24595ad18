source [file join [file dirname [info script]] halmahera_dmc setup.tcl]

set_thread_count 8
read_db $build/eco_final/eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_final/eco.spef
