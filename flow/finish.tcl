source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
source $root/flow/lib/openroad.tcl

set_thread_count 8
read_db $build/eco_final/eco.odb
set final_dir $build/final
set output_dir $build/finish
file mkdir $final_dir $output_dir
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# database, DEF and netlist
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog -remove_cells $fill_cells $final_dir/final.v

# GDS, with the cells' and macros' own layouts
set kit $::env(PDK_ROOT)/ihp-sg13g2
set stream_args {}
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    lappend stream_args --lef $lef
}
lappend stream_args --cells $kit/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
foreach macro $macros {
    lappend stream_args --cells $kit/libs.ref/sg13g2_sram/gds/$macro.gds
}
exec python3 $root/scripts/stream_gds.py $final_dir/final.def $final_dir/final.gds {*}$stream_args \
    --map $kit/libs.tech/klayout/tech/sg13g2.map >@ stdout 2>@ stderr

# picture
exec python3 $root/scripts/layout_picture.py $final_dir/final.gds $output_dir/layout.png \
    --layers $kit/libs.tech/klayout/tech/sg13g2.lyp >@ stdout 2>@ stderr
