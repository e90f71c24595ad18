source [file join [file dirname [info script]] halmahera_dmc setup.tcl]

set_thread_count 8
read_db $build/route/route.odb
file mkdir $build/eco

# Extraction rewrites every wire of the database that it reads: the router's
# patches are dropped and the paths merged, and the router later reads some
# merged paths back as diagonal (DRT-1010). It therefore runs in a session of
# its own, and only the SPEF leaves it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/route.spef
