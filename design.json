{
  "top": "halmahera_dmc",
  "files": [
    "rtl/dmc_sram_64x64.v",
    "rtl/dmc_sram_256x64.v",
    "rtl/dmc_clock_gate.v",
    "rtl/dmc_clock_mux.v",
    "rtl/dmc_reset_sync.v",
    "rtl/dmc_clock_control.v",
    "rtl/dmc_secded_encode.v",
    "rtl/dmc_secded_decode.v",
    "rtl/dmc_axi_front.v",
    "rtl/dmc_request_queue.v",
    "rtl/dmc_queue_head.v",
    "rtl/dmc_write_buffer.v",
    "rtl/dmc_read_buffer.v",
    "rtl/dmc_core_slice.v",
    "rtl/dmc_arbiter.v",
    "rtl/dmc_refresh.v",
    "rtl/dmc_config_shadow.v",
    "rtl/dmc_datapath.v",
    "rtl/dmc_regfile.v",
    "rtl/halmahera_dmc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "reg_clk", "period_ns": 14.28, "target_ns": 14.28},
    {"port": "test_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "halmahera_dmc_tb",
    "files": ["tb/dmc_tb_pkg.sv", "tb/dmc_tb_dfi_device.sv", "tb/halmahera_dmc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=read_stream,one_core_read_rate", "+test=latency,reset_direct_delayed", "+test=ordering", "+test=narrow,ecc",
                 "+test=refresh,stop_clears_cke", "+test=registers,direct_refused,direct_meets_start,direct_without_cke,direct_nop_without_cke", "+test=core_reset,reg_reset,reset_direct_command,spacing_across_reset", "+test=resets,reset_assertion",
                 "+test=random +seed=1", "+test=power_up,reset_first_access +verilator+rand+reset+2",
                 "+test=reset_crossings"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmc_model.tcl",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/halmahera_dmc/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_burst", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
