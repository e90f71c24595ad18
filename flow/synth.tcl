yosys -import
source [file join [file dirname [info script]] halmahera_dmc setup.tcl]
package require json

set channel [open $root/design.json]
set project [json::json2dict [read $channel]]
close $channel
set sources [lmap file [dict get $project files] { file join $root $file }]
set period_ps [expr {round([dict get [lindex [dict get $project clocks] 0] period_ns] * 1000)}]
set outstanding [expr {[info exists ::env(OUTSTANDING)] ? $::env(OUTSTANDING) : 8}]
set output_dir [file dirname $netlist]
file mkdir $output_dir

set liberty_args {}
foreach lib $corner_libs(slow) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

# read
foreach lib $corner_libs(slow) {
    read_liberty -lib $lib
}
read_slang --top $design -G OUTSTANDING=$outstanding {*}$sources
hierarchy -check -top $design

# kit cells and macros stay as written, used or not
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

# generic synthesis
synth -top $design -flatten -noabc
opt_clean -purge

# flop names follow their registers
splitnets
yosys rename -wire t:*DFF*

# mapping
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
abc -D $period_ps -script [file join $root flow lib abc_delay.script] {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feed_buffer

# checks and counts
tee -o $output_dir/check.rpt check -assert -mapped
tee -o $output_dir/cells.rpt stat {*}$liberty_args

set all_cells [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set buffers_and_ties [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_* t:sg13g2_tiehi t:sg13g2_tielo]] "\n"]]
log "cells: $all_cells in all, [expr {$all_cells - $buffers_and_ties}] without buffers and ties (OUTSTANDING $outstanding)"

# test control flops stay off the chains
select -write $non_scan_list t:sg13g2_dfrbp* a:src=*/dmc_reset_sync.v:* a:src=*/dmc_clock_control.v:* %u %i

write_verilog -noattr -noexpr -nohex -nodec $netlist
