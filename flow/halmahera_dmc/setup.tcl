set design halmahera_dmc
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build [file join $root build $design]
set threads 4

# kit views
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs [lmap macro $macros { string cat $platform/lef/$macro.lef }]

# corners, with the SRAM views as corrected by the flow
set corners {slow typical fast}
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_suffix(typical) {typ_1p20V_25C typ_1p20V_25C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_m55C}
foreach corner $corners {
    lassign $corner_suffix($corner) cell_suffix macro_suffix
    set corner_libs($corner) [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
    foreach macro $macros {
        lappend corner_libs($corner) $build/lib/${macro}_$macro_suffix.lib
    }
}

# parasitic estimates
set rc_script $platform/setRC.tcl
set signal_layers Metal2-Metal5

# Cells kept out of mapping and sizing. The pad cells need no entry because
# their library is never read.
set dont_use {
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
}

# synthesis maps plain flops only and leaves delay cells to hold repair
set synth_dont_use [concat $dont_use {
    sg13g2_sdf* sg13g2_dl*
}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set feed_buffer {sg13g2_buf_1 A X}

# scan
set scan_enable_port scan_en
set scan_chains 16
set scan_groups 4
set scan_master(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_master(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_master(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_master(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2

# stage files
set netlist $build/synth/synth.v
set non_scan_list $build/synth/non_scan.txt
set flow_sdc $root/constraints/flow.sdc
foreach stage {floorplan scan pdn place} {
    set stage_db($stage) $build/$stage/$stage.odb
}
