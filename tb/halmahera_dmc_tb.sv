module halmahera_dmc_tb;
  import dmc_tb_pkg::*;

  localparam int CORES = 4;
`ifdef DMC_OUTSTANDING
  localparam int OUTSTANDING = `DMC_OUTSTANDING;
`else
  localparam int OUTSTANDING = 8;
`endif
  localparam int RESET_GRACE = 6;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 9;
  localparam int CYCLE_LIMIT = 150000;
  localparam int ERROR_LIMIT = 20;
  localparam int LITE_TIMEOUT = 4000;
  localparam int NEVER = -1000000;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam int SPACING_SLACK = 0;
  localparam int DELAY_REFRESH_CYCLES = 34;
  localparam int CKE_WAIT_LIMIT = 400;

  typedef enum logic [1:0] {STOPPED, STARTING, RUNNING, STOPPING} run_state_t;

  typedef struct packed {
    logic [5:0] awid;
    logic [31:0] awaddr;
    logic [7:0] awlen;
    logic [2:0] awsize;
    logic [1:0] awburst;
    logic awvalid;
    logic [63:0] wdata;
    logic [7:0] wstrb;
    logic wlast;
    logic wvalid;
    logic bready;
    logic [5:0] arid;
    logic [31:0] araddr;
    logic [7:0] arlen;
    logic [2:0] arsize;
    logic [1:0] arburst;
    logic arvalid;
    logic rready;
  } axi_drive_t;

  typedef struct packed {
    logic [3:0] command;
    logic [2:0] bank;
    logic [13:0] address;
  } direct_t;

  // clocks
  real period_ns = 7.14;
  logic clk = 0;
  logic reg_clk = 0;
  int cycle = 0;
  realtime clk_edge_time = 0;
  realtime reg_edge_time = 0;
  realtime direct_reset_time = -1;
  logic test_mode = 0;

  // in test mode the bench keeps its own clock, now at the test period, and hands it to test_clk alone
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.14;
    forever begin
      half = (test_mode ? TEST_PERIOD_NS : period_ns) / 2.0;
      #(half);
      cycle = cycle + 1;
      clk_edge_time = $realtime;
      if (!reg_clk || test_mode) reg_edge_time = $realtime;
      clk = 1;
      reg_clk = test_mode ? 1'b1 : !reg_clk;
      #(half);
      clk = 0;
      if (test_mode) reg_clk = 0;
    end
  end

  wire clk_pin = test_mode ? 1'b0 : clk;
  wire reg_clk_pin = test_mode ? 1'b0 : reg_clk;
  wire test_clk = test_mode ? clk : 1'b0;

  // pins
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [5:0] awid [CORES];
  logic [31:0] awaddr [CORES];
  logic [7:0] awlen [CORES];
  logic [2:0] awsize [CORES];
  logic [1:0] awburst [CORES];
  logic awvalid [CORES];
  logic awready [CORES];
  logic [63:0] wdata [CORES];
  logic [7:0] wstrb [CORES];
  logic wlast [CORES];
  logic wvalid [CORES];
  logic wready [CORES];
  logic [5:0] bid [CORES];
  logic [1:0] bresp [CORES];
  logic bvalid [CORES];
  logic bready [CORES];
  logic [5:0] arid [CORES];
  logic [31:0] araddr [CORES];
  logic [7:0] arlen [CORES];
  logic [2:0] arsize [CORES];
  logic [1:0] arburst [CORES];
  logic arvalid [CORES];
  logic arready [CORES];
  logic [5:0] rid [CORES];
  logic [63:0] rdata [CORES];
  logic [1:0] rresp [CORES];
  logic rlast [CORES];
  logic rvalid [CORES];
  logic rready [CORES];

  logic [13:0] dfi_address;
  logic [2:0] dfi_bank;
  logic dfi_ras_n;
  logic dfi_cas_n;
  logic dfi_we_n;
  logic dfi_cs_n;
  logic dfi_cke;
  logic dfi_odt;
  logic dfi_wrdata_en;
  logic [79:0] dfi_wrdata;
  logic [9:0] dfi_wrdata_mask;
  logic dfi_rddata_en;
  logic [79:0] dfi_rddata;
  logic dfi_rddata_valid;
  logic dfi_init_start;
  logic dfi_init_complete;

  logic [11:0] axil_awaddr = '0;
  logic axil_awvalid = 0;
  logic axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_wvalid = 0;
  logic axil_wready;
  logic [1:0] axil_bresp;
  logic axil_bvalid;
  logic axil_bready = 0;
  logic [11:0] axil_araddr = '0;
  logic axil_arvalid = 0;
  logic axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_rvalid;
  logic axil_rready = 0;
  logic irq;

  halmahera_dmc dut (
    .clk(clk_pin),
    .reg_clk(reg_clk_pin),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi0_awid(awid[0]),
    .axi0_awaddr(awaddr[0]),
    .axi0_awlen(awlen[0]),
    .axi0_awsize(awsize[0]),
    .axi0_awburst(awburst[0]),
    .axi0_awvalid(awvalid[0]),
    .axi0_awready(awready[0]),
    .axi0_wdata(wdata[0]),
    .axi0_wstrb(wstrb[0]),
    .axi0_wlast(wlast[0]),
    .axi0_wvalid(wvalid[0]),
    .axi0_wready(wready[0]),
    .axi0_bid(bid[0]),
    .axi0_bresp(bresp[0]),
    .axi0_bvalid(bvalid[0]),
    .axi0_bready(bready[0]),
    .axi0_arid(arid[0]),
    .axi0_araddr(araddr[0]),
    .axi0_arlen(arlen[0]),
    .axi0_arsize(arsize[0]),
    .axi0_arburst(arburst[0]),
    .axi0_arvalid(arvalid[0]),
    .axi0_arready(arready[0]),
    .axi0_rid(rid[0]),
    .axi0_rdata(rdata[0]),
    .axi0_rresp(rresp[0]),
    .axi0_rlast(rlast[0]),
    .axi0_rvalid(rvalid[0]),
    .axi0_rready(rready[0]),
    .axi1_awid(awid[1]),
    .axi1_awaddr(awaddr[1]),
    .axi1_awlen(awlen[1]),
    .axi1_awsize(awsize[1]),
    .axi1_awburst(awburst[1]),
    .axi1_awvalid(awvalid[1]),
    .axi1_awready(awready[1]),
    .axi1_wdata(wdata[1]),
    .axi1_wstrb(wstrb[1]),
    .axi1_wlast(wlast[1]),
    .axi1_wvalid(wvalid[1]),
    .axi1_wready(wready[1]),
    .axi1_bid(bid[1]),
    .axi1_bresp(bresp[1]),
    .axi1_bvalid(bvalid[1]),
    .axi1_bready(bready[1]),
    .axi1_arid(arid[1]),
    .axi1_araddr(araddr[1]),
    .axi1_arlen(arlen[1]),
    .axi1_arsize(arsize[1]),
    .axi1_arburst(arburst[1]),
    .axi1_arvalid(arvalid[1]),
    .axi1_arready(arready[1]),
    .axi1_rid(rid[1]),
    .axi1_rdata(rdata[1]),
    .axi1_rresp(rresp[1]),
    .axi1_rlast(rlast[1]),
    .axi1_rvalid(rvalid[1]),
    .axi1_rready(rready[1]),
    .axi2_awid(awid[2]),
    .axi2_awaddr(awaddr[2]),
    .axi2_awlen(awlen[2]),
    .axi2_awsize(awsize[2]),
    .axi2_awburst(awburst[2]),
    .axi2_awvalid(awvalid[2]),
    .axi2_awready(awready[2]),
    .axi2_wdata(wdata[2]),
    .axi2_wstrb(wstrb[2]),
    .axi2_wlast(wlast[2]),
    .axi2_wvalid(wvalid[2]),
    .axi2_wready(wready[2]),
    .axi2_bid(bid[2]),
    .axi2_bresp(bresp[2]),
    .axi2_bvalid(bvalid[2]),
    .axi2_bready(bready[2]),
    .axi2_arid(arid[2]),
    .axi2_araddr(araddr[2]),
    .axi2_arlen(arlen[2]),
    .axi2_arsize(arsize[2]),
    .axi2_arburst(arburst[2]),
    .axi2_arvalid(arvalid[2]),
    .axi2_arready(arready[2]),
    .axi2_rid(rid[2]),
    .axi2_rdata(rdata[2]),
    .axi2_rresp(rresp[2]),
    .axi2_rlast(rlast[2]),
    .axi2_rvalid(rvalid[2]),
    .axi2_rready(rready[2]),
    .axi3_awid(awid[3]),
    .axi3_awaddr(awaddr[3]),
    .axi3_awlen(awlen[3]),
    .axi3_awsize(awsize[3]),
    .axi3_awburst(awburst[3]),
    .axi3_awvalid(awvalid[3]),
    .axi3_awready(awready[3]),
    .axi3_wdata(wdata[3]),
    .axi3_wstrb(wstrb[3]),
    .axi3_wlast(wlast[3]),
    .axi3_wvalid(wvalid[3]),
    .axi3_wready(wready[3]),
    .axi3_bid(bid[3]),
    .axi3_bresp(bresp[3]),
    .axi3_bvalid(bvalid[3]),
    .axi3_bready(bready[3]),
    .axi3_arid(arid[3]),
    .axi3_araddr(araddr[3]),
    .axi3_arlen(arlen[3]),
    .axi3_arsize(arsize[3]),
    .axi3_arburst(arburst[3]),
    .axi3_arvalid(arvalid[3]),
    .axi3_arready(arready[3]),
    .axi3_rid(rid[3]),
    .axi3_rdata(rdata[3]),
    .axi3_rresp(rresp[3]),
    .axi3_rlast(rlast[3]),
    .axi3_rvalid(rvalid[3]),
    .axi3_rready(rready[3]),
    .dfi_address(dfi_address),
    .dfi_bank(dfi_bank),
    .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n),
    .dfi_we_n(dfi_we_n),
    .dfi_cs_n(dfi_cs_n),
    .dfi_cke(dfi_cke),
    .dfi_odt(dfi_odt),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .irq(irq)
  );

  // only the bench-outstanding make target defines DMC_OUTSTANDING, and sign-off builds the default
`ifdef DMC_OUTSTANDING
  defparam dut.OUTSTANDING = OUTSTANDING;
`endif

  // the reset synchronizers' outputs, reached by name only in the bench-reset-probe build, since the sign-off bench
  // also runs on netlists
`ifdef DMC_RESET_PROBE
  realtime probe_fall [4];
  always @(negedge dut.core_reset.boundary_rst_n) probe_fall[0] = $realtime;
  always @(negedge dut.core_reset.rst_n) probe_fall[1] = $realtime;
  always @(negedge dut.register_reset.boundary_rst_n) probe_fall[2] = $realtime;
  always @(negedge dut.register_reset.rst_n) probe_fall[3] = $realtime;
`endif

  // bench state
  int errors = 0;
  logic checking = 0;
  string test_name = "workload";
  int seed = 1;

  run_state_t run_state = STOPPED;
  timing_t shadow_timing;
  logic [31:0] shadow_map = BANK_MAP_DEFAULT;
  logic bound_check_on = 1;
  logic cke_allowed = 0;
  logic odt_expected = 0;
  logic odt_known = 1;
  int odt_settle = 0;
  int core_reset_cycles = 0;
  int reg_reset_cycles = 0;

  int unsigned latency_bound [64];

  axi_request_t requests [int unsigned];
  int aw_cycle [int unsigned];
  int wlast_cycle [int unsigned];
  int b_cycle [int unsigned];
  int r_cycle [int unsigned];
  int order_cycle [int unsigned];
  int ar_cycle [int unsigned];
  int cas_cycle [int unsigned];
  int latency_of [int unsigned];
  logic [1:0] write_resp [int unsigned];

  int unsigned aw_queue [CORES][$];
  int unsigned w_queue [CORES][$];
  int unsigned ar_queue [CORES][$];
  int unsigned order_queue [CORES][$];
  int unsigned b_queue [CORES][$];
  read_expect_t r_queue [CORES][$];
  column_entry_t column_queue [CORES][$];
  int cas_history [CORES][$];
  write_word_t wdata_queue [$];
  direct_t direct_expect [$];

  int open_requests [CORES];
  int reads_in_flight [CORES];
  int w_beat [CORES];
  logic aw_fired [CORES];
  logic w_fired [CORES];
  logic ar_fired [CORES];
  logic r_hold [CORES];
  logic b_hold [CORES];
  logic [72:0] r_previous [CORES];
  logic [7:0] b_previous [CORES];
  axi_drive_t drive [CORES];
  // a column command counts as a row hit when its core issued no PRE or ACT since its previous one
  logic miss_seen [CORES];
  int act_count [CORES];
  int pre_count [CORES];
  int cas_count [CORES];
  int running_since = NEVER;
  int idle_deadline = NEVER;
  int pre_cycle_of [CORES];
  int act_cycle_of [CORES];
  int write_commands = 0;
  int refresh_due = NEVER;
  logic responses_held [CORES];
  int cycle_limit = CYCLE_LIMIT;

  // reset tests
  logic reset_watch = 0;
  int core_edges_low = 0;
  int reg_edges_low = 0;
  realtime reset_start = 0;
  int unsigned crossing_tag = 0;
  string crossing_names [5] = '{"start", "stop", "direct command", "ECC error report", "delayed direct command"};
  string reset_names [4] = '{"rst_n", "reg_rst_n", "both resets", "no reset"};
  logic [63:0] start_pattern;

  // direct commands held back by the tRFC of a direct REF
  int direct_issue_cycle = NEVER;
  logic direct_issue_phase = 0;
  int delay_refresh_cycles = 18;
  logic delay_settled = 0;
  logic shadow_reload = 1;
  logic dfi_quiet = 0;
  int start_issue_cycle = NEVER;

  // a DCMD dropped by reg_rst_n, and a PHY held back from completing
  int reg_fall_cycle = NEVER;
  int dropped_issue_latest = NEVER;
  logic init_hold = 0;

  // a refresh left pending by a stop, and dfi_cke while CTRL.CKE is clear
  logic refresh_deferred = 0;
  int refresh_prea_last = NEVER;
  int stop_prea_cycle = NEVER;
  logic cke_rise_watch = 0;
  logic cke_before = 0;
  logic start_port_watch = 0;

  // column commands in issue order, for counting who went ahead of whom
  int column_log_cycle [$];
  int column_log_core [$];

  int narrow_offsets [6] = '{0, 3, 8, 13, 20, 28};
  logic [7:0] partial_strobes [4] = '{8'h07, 8'h1F, 8'hFE, 8'h80};
  logic [11:0] rw_registers [4] = '{REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_BANK_MAP};
  logic [11:0] unmapped [5] = '{12'h030, 12'h100, 12'hFFC, 12'h002, 12'h011};

  int valid_gap_percent = 0;
  int w_gap_percent = 0;
  int rready_percent = 100;
  int bready_percent = 100;
  logic [15:0] rready_pattern = '0;
  int rready_period = 16;

  // R beats of one core that stall inside a burst while RREADY is high
  int stream_core = -1;
  int stream_gaps = 0;
  int stream_first_gap = NEVER;

  // reference memory, keyed by device bank, row and column
  logic [255:0] reference [logic [23:0]];
  logic [7:0] unknown [logic [23:0]];
  logic [319:0] flips [logic [23:0]];

  // counters that the register file must match
  int expect_hits = 0;
  int expect_corrected = 0;
  int expect_uncorrected = 0;
  logic [1:0] expect_irq_status = 0;
  logic [31:0] expect_ecc_addr = 0;
  logic ecc_addr_known = 0;

  // throughput window
  logic [3:0] measure_command = CMD_NONE;
  int measure_skip = 0;
  int measure_limit = 0;
  int measure_seen = 0;
  int gap_sum = 0;
  int gap_count = 0;
  int last_measured = NEVER;
  logic refresh_between = 0;

  // register model
  logic [31:0] reg_model [16];

  // axi4-lite master
  typedef enum logic [1:0] {LITE_IDLE, LITE_ADDRESS, LITE_RESPONSE} lite_state_t;

  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobes;
    logic [1:0] expected;
    logic checked;
    logic compare;
    logic direct;
  } lite_op_t;

  lite_state_t lite_state = LITE_IDLE;
  lite_op_t lite_ops [$];
  lite_op_t lite_op = '0;
  int lite_issued = 0;
  int lite_finished = 0;
  int lite_waited = 0;
  int lite_accept_cycle = NEVER;
  int lite_release_cycle = NEVER;
  logic lite_aborted = 0;
  logic [1:0] lite_resp = '0;
  logic [31:0] lite_rdata = '0;
  logic lite_aw_done = 0;
  logic lite_w_done = 0;
  logic [11:0] lite_next_awaddr = '0;
  logic lite_next_awvalid = 0;
  logic [31:0] lite_next_wdata = '0;
  logic [3:0] lite_next_wstrb = '0;
  logic lite_next_wvalid = 0;
  logic lite_next_bready = 0;
  logic [11:0] lite_next_araddr = '0;
  logic lite_next_arvalid = 0;
  logic lite_next_rready = 0;

  logic [3:0] device_command;
  logic [7:0] device_bank_open;
  logic [7:0][13:0] device_bank_row;
  int device_errors;
  int refresh_count;

  dmc_tb_dfi_device u_device (
    .clk(clk),
    .cycle(cycle),
    .checking(checking),
    .rst_n(rst_n),
    .timing(shadow_timing),
    .running(run_state == RUNNING),
    .cke_allowed(cke_allowed),
    .odt_expected(odt_expected),
    .odt_check(odt_settle == 0 && rst_n && odt_known),
    .init_hold(init_hold),
    .dfi_address(dfi_address),
    .dfi_bank(dfi_bank),
    .dfi_ras_n(dfi_ras_n),
    .dfi_cas_n(dfi_cas_n),
    .dfi_we_n(dfi_we_n),
    .dfi_cs_n(dfi_cs_n),
    .dfi_cke(dfi_cke),
    .dfi_odt(dfi_odt),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_mask(dfi_wrdata_mask),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .command(device_command),
    .bank_open(device_bank_open),
    .bank_row(device_bank_row),
    .errors(device_errors),
    .refresh_count(refresh_count)
  );

  initial begin
    shadow_timing = timing_of(TIMING0_DEFAULT, TIMING1_DEFAULT, TIMING2_DEFAULT);
    reset_register_model();
    for (int c = 0; c < CORES; c++) begin
      open_requests[c] = 0;
      reads_in_flight[c] = 0;
      w_beat[c] = 0;
      aw_fired[c] = 0;
      w_fired[c] = 0;
      ar_fired[c] = 0;
      r_hold[c] = 0;
      b_hold[c] = 0;
      r_previous[c] = '0;
      b_previous[c] = '0;
      drive[c] = '0;
      miss_seen[c] = 1;
      act_count[c] = 0;
      pre_count[c] = 0;
      cas_count[c] = 0;
      pre_cycle_of[c] = NEVER;
      act_cycle_of[c] = NEVER;
      responses_held[c] = 0;
      awid[c] = '0;
      awaddr[c] = '0;
      awlen[c] = '0;
      awsize[c] = '0;
      awburst[c] = '0;
      awvalid[c] = 0;
      wdata[c] = '0;
      wstrb[c] = '0;
      wlast[c] = 0;
      wvalid[c] = 0;
      bready[c] = 0;
      arid[c] = '0;
      araddr[c] = '0;
      arlen[c] = '0;
      arsize[c] = '0;
      arburst[c] = '0;
      arvalid[c] = 0;
      rready[c] = 0;
    end
  end

  function automatic timing_t timing_of(logic [31:0] t0, logic [31:0] t1, logic [31:0] t2);
    timing_t t;
    t.rcd = t0[3:0];
    t.rp = t0[7:4];
    t.rpa = t0[11:8];
    t.ras = t0[16:12];
    t.rc = t0[21:17];
    t.rrd = t0[25:22];
    t.wtr = t0[29:26];
    t.wr = t1[3:0];
    t.rtp = t1[7:4];
    t.rtw = t1[11:8];
    t.faw = t1[16:12];
    t.rfc = t1[24:17];
    t.cl = t1[28:25];
    t.refi = t2[11:0];
    t.wrlat = t2[15:12];
    t.rden = t2[19:16];
    return t;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("note cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    if (errors + device_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors + device_errors);
    $finish;
  endtask

  // address helpers
  function automatic logic [31:0] address_of(int bank_select, int row, int column, int offset = 0);
    return {5'b0, row[13:0], bank_select[0], column[6:0], offset[4:0]};
  endfunction

  function automatic logic [2:0] map_bank(int core, logic bank_select);
    return bank_select ? shadow_map[8*core + 3 +: 3] : shadow_map[8*core +: 3];
  endfunction

  function automatic logic map_enabled(int core);
    return shadow_map[8*core + 7];
  endfunction

  function automatic logic [23:0] device_key(int core, logic [31:0] addr);
    return {map_bank(core, addr[12]), addr[26:13], addr[11:5]};
  endfunction

  function automatic int bank_owner(logic [2:0] bank);
    for (int c = 0; c < CORES; c++)
      if (map_enabled(c) && (map_bank(c, 0) == bank || map_bank(c, 1) == bank)) return c;
    return -1;
  endfunction

  // keys are looked up in an if, never under ?: or &&, because Verilator may evaluate both operands, and a read of a
  // missing key adds it with a value that a random start makes random
  function automatic logic [255:0] reference_block(logic [23:0] key);
    if (reference.exists(key)) return reference[key];
    return '0;
  endfunction

  function automatic logic [7:0] unknown_halves(logic [23:0] key);
    if (unknown.exists(key)) return unknown[key];
    return '0;
  endfunction

  function automatic logic [319:0] flipped_bits(logic [23:0] key);
    if (flips.exists(key)) return flips[key];
    return '0;
  endfunction

  function automatic logic [1:0] transfer_response(int core, axi_request_t r);
    logic [7:0] strobes;
    if (r.addr[31:27] != 0 || !map_enabled(core)) return RESP_DECERR;
    if (!form_ok(r.write, r.addr, r.len, r.size, r.burst)) return RESP_SLVERR;
    if (r.write)
      for (int i = 0; i <= int'(r.len); i++) begin
        strobes = r.strb[i % 4];
        for (int h = 0; h < 2; h++)
          if (strobes[4*h +: 4] != 4'h0 && strobes[4*h +: 4] != 4'hF) return RESP_SLVERR;
      end
    return RESP_OKAY;
  endfunction

  // written halves and their data, last beat wins
  function automatic logic [263:0] write_content(axi_request_t r);
    logic [7:0] halves;
    logic [255:0] block;
    logic [31:0] address;
    logic [7:0] strobes;
    int word;
    halves = '0;
    block = '0;
    for (int i = 0; i <= int'(r.len); i++) begin
      address = beat_address(r.addr, r.len, r.size, r.burst, i);
      word = int'(address[4:3]);
      strobes = r.strb[i % 4];
      for (int h = 0; h < 2; h++)
        if (strobes[4*h +: 4] == 4'hF) begin
          halves[2*word + h] = 1;
          block[(2*word + h)*32 +: 32] = r.data[i % 4][32*h +: 32];
        end
    end
    return {halves, block};
  endfunction

  function automatic logic [3:0] uncorrectable_words(logic [23:0] key);
    logic [319:0] bits;
    logic [3:0] words;
    bits = flipped_bits(key);
    words = '0;
    for (int h = 0; h < 8; h++)
      if ($countones(bits[h*40 +: 39]) >= 2) words[h/2] = 1;
    return words;
  endfunction

  // per-cycle model of the four masters and the scoreboard
  function automatic logic eligible(axi_request_t r, int drive_cycle);
    if (drive_cycle < r.start) return 0;
    case (r.after_kind)
      AFTER_AW: if (aw_cycle.exists(r.after_tag)) return drive_cycle >= aw_cycle[r.after_tag] + r.after_offset;
      AFTER_B: if (b_cycle.exists(r.after_tag)) return drive_cycle >= b_cycle[r.after_tag] + r.after_offset;
      AFTER_WLAST: if (wlast_cycle.exists(r.after_tag)) return drive_cycle >= wlast_cycle[r.after_tag] + r.after_offset;
      default: return 1;
    endcase
    return 0;
  endfunction

  function automatic logic write_data_owed(int core);
    return w_queue[core].size() != 0 && aw_cycle.exists(w_queue[core][0]);
  endfunction

  task automatic order_write(input int core, input int unsigned tag, input int ordered);
    axi_request_t r;
    logic [1:0] resp;
    logic [263:0] content;
    logic [23:0] key;
    logic [255:0] block;
    column_entry_t entry;
    r = requests[tag];
    resp = transfer_response(core, r);
    order_cycle[tag] = ordered;
    write_resp[tag] = resp;
    if (resp != RESP_OKAY) return;
    content = write_content(r);
    key = device_key(core, r.addr);
    block = reference_block(key);
    for (int h = 0; h < 8; h++)
      if (content[256 + h]) block[h*32 +: 32] = content[h*32 +: 32];
    reference[key] = block;
    unknown[key] = unknown_halves(key) & ~content[263:256];
    if (flips.exists(key))
      for (int h = 0; h < 8; h++)
        if (content[256 + h]) flips[key][h*40 +: 40] = '0;
    entry = '0;
    entry.tag = tag;
    entry.write = 1;
    entry.key = key;
    entry.bank = key[23:21];
    entry.row = key[20:7];
    entry.column = key[6:0];
    entry.order_cycle = ordered;
    entry.entry_cycle = ordered + 1;
    entry.halves = content[263:256];
    entry.block = block;
    column_queue[core].push_back(entry);
  endtask

  task automatic accept_read(input int core, input int unsigned tag);
    axi_request_t r;
    read_expect_t e;
    column_entry_t entry;
    logic [23:0] key;
    r = requests[tag];
    ar_cycle[tag] = cycle;
    reads_in_flight[core]++;
    if (reads_in_flight[core] > OUTSTANDING)
      fail($sformatf("core %0d has %0d reads in flight, OUTSTANDING is %0d", core, reads_in_flight[core], OUTSTANDING));
    e = '0;
    e.tag = tag;
    e.id = r.id;
    e.addr = r.addr;
    e.len = r.len;
    e.size = r.size;
    e.burst = r.burst;
    e.resp = transfer_response(core, r);
    e.ar_cycle = cycle;
    if (e.resp == RESP_OKAY) begin
      key = device_key(core, r.addr);
      e.block = reference_block(key);
      e.skip = unknown_halves(key);
      e.ecc_error = uncorrectable_words(key);
      entry = '0;
      entry.tag = tag;
      entry.key = key;
      entry.bank = key[23:21];
      entry.row = key[20:7];
      entry.column = key[6:0];
      entry.order_cycle = cycle;
      entry.entry_cycle = cycle + 2;
      column_queue[core].push_back(entry);
    end
    r_queue[core].push_back(e);
  endtask

  task automatic check_read_beat(input int core);
    read_expect_t e;
    logic [31:0] address;
    int word;
    if (r_queue[core].size() == 0) begin
      fail($sformatf("core %0d R beat with no read outstanding", core));
      return;
    end
    e = r_queue[core][0];
    address = beat_address(e.addr, e.len, e.size, e.burst, e.beat);
    word = int'(address[4:3]);
    if (rid[core] != e.id) fail($sformatf("core %0d RID %h, expected %h", core, rid[core], e.id));
    if (rlast[core] != (e.beat == int'(e.len)))
      fail($sformatf("core %0d RLAST %b on beat %0d of %0d", core, rlast[core], e.beat, int'(e.len) + 1));
    if (e.resp != RESP_OKAY) begin
      if (rresp[core] != e.resp) fail($sformatf("core %0d RRESP %0d, expected %0d for %h", core, rresp[core], e.resp, e.addr));
      if (rdata[core] != 0) fail($sformatf("core %0d failed read returns data %h", core, rdata[core]));
    end else if (e.skip[2*word +: 2] == 0) begin
      if (e.ecc_error[word]) begin
        if (rresp[core] != RESP_SLVERR) fail($sformatf("core %0d RRESP %0d on an uncorrectable word at %h", core, rresp[core], address));
      end else begin
        if (rresp[core] != RESP_OKAY) fail($sformatf("core %0d RRESP %0d at %h", core, rresp[core], address));
        if (rdata[core] != e.block[word*64 +: 64])
          fail($sformatf("core %0d read %h beat %0d data %h, expected %h", core, e.addr, e.beat, rdata[core], e.block[word*64 +: 64]));
      end
    end
    e.beat++;
    if (e.beat > int'(e.len)) begin
      void'(r_queue[core].pop_front());
      reads_in_flight[core]--;
      open_requests[core]--;
      r_cycle[e.tag] = cycle;
    end else begin
      r_queue[core][0] = e;
    end
  endtask

  task automatic check_write_response(input int core);
    int unsigned tag;
    if (b_queue[core].size() == 0) begin
      fail($sformatf("core %0d B with no write outstanding", core));
      return;
    end
    tag = b_queue[core][0];
    if (!order_cycle.exists(tag)) begin
      fail($sformatf("core %0d B before the write's ordering cycle", core));
      return;
    end
    if (cycle <= order_cycle[tag]) fail($sformatf("core %0d B in the write's ordering cycle", core));
    if (bid[core] != requests[tag].id) fail($sformatf("core %0d BID %h, expected %h", core, bid[core], requests[tag].id));
    if (bresp[core] != write_resp[tag])
      fail($sformatf("core %0d BRESP %0d, expected %0d for %h", core, bresp[core], write_resp[tag], requests[tag].addr));
    void'(b_queue[core].pop_front());
    b_cycle[tag] = cycle;
    open_requests[core]--;
  endtask

  task automatic sample_core(input int core);
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic r_fire;
    logic b_fire;
    int unsigned tag;
    logic core_held;
    // nothing is judged before the power-up reset has acted
    aw_fire = checking && awvalid[core] && awready[core];
    w_fire = checking && wvalid[core] && wready[core];
    ar_fire = checking && arvalid[core] && arready[core];
    r_fire = checking && rvalid[core] && rready[core];
    b_fire = checking && bvalid[core] && bready[core];
    aw_fired[core] = aw_fire;
    w_fired[core] = w_fire;
    ar_fired[core] = ar_fire;
    core_held = !rst_n && core_reset_cycles > RESET_GRACE;

    if (checking) begin
      if (core_held) begin
        if (awready[core] || wready[core] || arready[core]) fail($sformatf("core %0d ready while rst_n is low", core));
        if (bvalid[core] || rvalid[core]) fail($sformatf("core %0d response while rst_n is low", core));
      end else if (rst_n && run_state == STOPPED) begin
        if (awready[core] || arready[core]) fail($sformatf("core %0d accepts requests while stopped", core));
        if (wready[core] && !write_data_owed(core)) fail($sformatf("core %0d WREADY while stopped", core));
      end else if (rst_n && run_state == STARTING && start_port_watch) begin
        if (awready[core] || arready[core]) fail($sformatf("core %0d accepts requests before the PREA of the start", core));
        if (wready[core] && !write_data_owed(core)) fail($sformatf("core %0d WREADY before the PREA of the start", core));
      end
      if (!core_held && r_hold[core] && (!rvalid[core] || r_previous[core] != {rid[core], rdata[core], rresp[core], rlast[core]}))
        fail($sformatf("core %0d R changed before RREADY", core));
      if (!core_held && b_hold[core] && (!bvalid[core] || b_previous[core] != {bid[core], bresp[core]}))
        fail($sformatf("core %0d B changed before BREADY", core));
      if (bvalid[core] && b_queue[core].size() != 0 && !order_cycle.exists(b_queue[core][0]))
        fail($sformatf("core %0d BVALID before the write's ordering cycle", core));
      if (!core_held && rvalid[core] && r_queue[core].size() == 0)
        fail($sformatf("core %0d RVALID with no read outstanding", core));
      if (!core_held && bvalid[core] && b_queue[core].size() == 0)
        fail($sformatf("core %0d BVALID with no write outstanding", core));
    end
    r_hold[core] = rvalid[core] && !rready[core] && rst_n;
    b_hold[core] = bvalid[core] && !bready[core] && rst_n;
    r_previous[core] = {rid[core], rdata[core], rresp[core], rlast[core]};
    b_previous[core] = {bid[core], bresp[core]};

    if (aw_fire) begin
      if (aw_queue[core].size() == 0) fail($sformatf("core %0d AW handshake with nothing driven", core));
      else begin
        tag = aw_queue[core].pop_front();
        aw_cycle[tag] = cycle;
        b_queue[core].push_back(tag);
      end
    end
    if (w_fire) begin
      if (w_queue[core].size() == 0) fail($sformatf("core %0d W handshake with nothing driven", core));
      else begin
        tag = w_queue[core][0];
        if (w_beat[core] == int'(requests[tag].len)) begin
          wlast_cycle[tag] = cycle;
          void'(w_queue[core].pop_front());
          w_beat[core] = 0;
        end else begin
          w_beat[core]++;
        end
      end
    end
    while (order_queue[core].size() != 0 && aw_cycle.exists(order_queue[core][0])
           && wlast_cycle.exists(order_queue[core][0])) begin
      tag = order_queue[core].pop_front();
      order_write(core, tag, (aw_cycle[tag] > wlast_cycle[tag]) ? aw_cycle[tag] : wlast_cycle[tag]);
    end
    if (ar_fire) begin
      if (ar_queue[core].size() == 0) fail($sformatf("core %0d AR handshake with nothing driven", core));
      else accept_read(core, ar_queue[core].pop_front());
    end
    if (checking && core == stream_core && rready[core] && !rvalid[core] && r_queue[core].size() != 0
        && r_queue[core][0].beat != 0) begin
      if (stream_gaps == 0) stream_first_gap = cycle;
      stream_gaps++;
    end
    if (r_fire) check_read_beat(core);
    if (b_fire) check_write_response(core);
  endtask

  task automatic prepare_core(input int core);
    axi_drive_t d;
    axi_request_t r;
    int upcoming;
    d = drive[core];
    upcoming = cycle + 1;

    if (!(awvalid[core] && !aw_fired[core])) begin
      d.awvalid = 0;
      if (aw_queue[core].size() != 0 && $urandom_range(99) >= valid_gap_percent) begin
        r = requests[aw_queue[core][0]];
        if (eligible(r, upcoming)) begin
          d.awvalid = 1;
          d.awid = r.id;
          d.awaddr = r.addr;
          d.awlen = r.len;
          d.awsize = r.size;
          d.awburst = r.burst;
        end
      end
    end

    if (!(wvalid[core] && !w_fired[core])) begin
      d.wvalid = 0;
      if (w_queue[core].size() != 0 && $urandom_range(99) >= w_gap_percent) begin
        r = requests[w_queue[core][0]];
        if (w_beat[core] != 0 || upcoming >= r.w_start) begin
          d.wvalid = 1;
          d.wdata = r.data[w_beat[core] % 4];
          d.wstrb = r.strb[w_beat[core] % 4];
          d.wlast = w_beat[core] == int'(r.len);
        end
      end
    end

    if (!(arvalid[core] && !ar_fired[core])) begin
      d.arvalid = 0;
      if (ar_queue[core].size() != 0 && $urandom_range(99) >= valid_gap_percent) begin
        r = requests[ar_queue[core][0]];
        if (eligible(r, upcoming)) begin
          d.arvalid = 1;
          d.arid = r.id;
          d.araddr = r.addr;
          d.arlen = r.len;
          d.arsize = r.size;
          d.arburst = r.burst;
        end
      end
    end

    d.rready = $urandom_range(99) < rready_percent && !responses_held[core];
    if (rready_pattern != 0) d.rready = rready_pattern[upcoming % rready_period] && !responses_held[core];
    d.bready = $urandom_range(99) < bready_percent && !responses_held[core];
    if (!rst_n) begin
      d.awvalid = 0;
      d.wvalid = 0;
      d.arvalid = 0;
    end
    drive[core] = d;
  endtask

  always @(negedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      awid[c] <= drive[c].awid;
      awaddr[c] <= drive[c].awaddr;
      awlen[c] <= drive[c].awlen;
      awsize[c] <= drive[c].awsize;
      awburst[c] <= drive[c].awburst;
      awvalid[c] <= drive[c].awvalid;
      wdata[c] <= drive[c].wdata;
      wstrb[c] <= drive[c].wstrb;
      wlast[c] <= drive[c].wlast;
      wvalid[c] <= drive[c].wvalid;
      bready[c] <= drive[c].bready;
      arid[c] <= drive[c].arid;
      araddr[c] <= drive[c].araddr;
      arlen[c] <= drive[c].arlen;
      arsize[c] <= drive[c].arsize;
      arburst[c] <= drive[c].arburst;
      arvalid[c] <= drive[c].arvalid;
      rready[c] <= drive[c].rready;
    end
  end

  // dfi commands against the core queues
  function automatic logic requests_waiting();
    for (int c = 0; c < CORES; c++)
      if (column_queue[c].size() != 0 && column_queue[c][0].entry_cycle < cycle) return 1;
    return 0;
  endfunction

  function automatic logic direct_match(logic [3:0] command);
    direct_t d;
    if (direct_expect.size() == 0) return 0;
    d = direct_expect[0];
    if (d.command != command) return 0;
    if ((command == CMD_MRS || command == CMD_PRE) && d.bank != dfi_bank) return 0;
    if (command == CMD_MRS && d.address != dfi_address) return 0;
    void'(direct_expect.pop_front());
    direct_issue_cycle = cycle;
    direct_issue_phase = reg_clk;
    return 1;
  endfunction

  function automatic int queue_position(int core, int entry_cycle);
    int waiting;
    waiting = 0;
    for (int i = cas_history[core].size() - 1; i >= 0; i--) begin
      if (cas_history[core][i] < entry_cycle) break;
      waiting++;
    end
    return waiting;
  endfunction

  task automatic account_ecc(input int core, input column_entry_t entry);
    logic [319:0] bits;
    logic corrected;
    logic uncorrected;
    int count;
    bits = flipped_bits(entry.key);
    corrected = 0;
    uncorrected = 0;
    for (int h = 0; h < 8; h++) begin
      count = $countones(bits[h*40 +: 32]);
      if ($countones(bits[h*40 +: 39]) >= 2) uncorrected = 1;
      else if (count == 1) corrected = 1;
    end
    if (corrected) begin
      if (expect_corrected < 16'hFFFF) expect_corrected++;
      expect_irq_status[1] = 1;
    end
    if (uncorrected) begin
      if (expect_uncorrected < 16'hFFFF) expect_uncorrected++;
      expect_irq_status[0] = 1;
      expect_ecc_addr = {6'b0, 2'(core), entry.bank, entry.row, entry.column};
      ecc_addr_known = 1;
    end
  endtask

  task automatic column_command(input int core, input logic write);
    column_entry_t entry;
    write_word_t word;
    int latency;
    int position;
    int unsigned bound;
    entry = column_queue[core].pop_front();
    if (entry.write != write || entry.bank != dfi_bank || entry.column != dfi_address[9:3])
      fail($sformatf("core %0d %s bank %0d column %h, head is %s bank %0d column %h", core,
                     write ? "WRITE" : "READ", dfi_bank, dfi_address[9:3],
                     entry.write ? "write" : "read", entry.bank, entry.column));
    if (!device_bank_open[dfi_bank] || device_bank_row[dfi_bank] != entry.row)
      fail($sformatf("core %0d column command to bank %0d row %h, request row %h", core, dfi_bank,
                     device_bank_row[dfi_bank], entry.row));
    latency = cycle - entry.order_cycle;
    position = queue_position(core, entry.entry_cycle);
    latency_of[entry.tag] = latency;
    cas_cycle[entry.tag] = cycle;
    if (bound_check_on) begin
      bound = latency_bound[(position > 63) ? 63 : position];
      if (latency > int'(bound))
        fail($sformatf("core %0d %s latency %0d cycles with %0d waiting ahead, bound %0d", core,
                       write ? "write" : "read", latency, position, bound));
    end
    cas_history[core].push_back(cycle);
    if (cas_history[core].size() > 64) void'(cas_history[core].pop_front());
    if (!miss_seen[core]) expect_hits++;
    miss_seen[core] = 0;
    cas_count[core]++;
    if (write) write_commands++;
    column_log_cycle.push_back(cycle);
    column_log_core.push_back(core);
    if (column_log_cycle.size() > 256) begin
      void'(column_log_cycle.pop_front());
      void'(column_log_core.pop_front());
    end
    if (write) begin
      for (int k = 0; k < 4; k++) begin
        word.key = entry.key;
        word.halves = entry.halves;
        word.word = 2'(k);
        for (int p = 0; p < 2; p++) begin
          word.data[40*p +: 40] = secded_phase(entry.block[(2*k + p)*32 +: 32]);
          word.mask[5*p +: 5] = entry.halves[2*k + p] ? 5'b00000 : 5'b11111;
        end
        wdata_queue.push_back(word);
      end
    end else begin
      account_ecc(core, entry);
    end
    if (write ? measure_command == CMD_WRITE : measure_command == CMD_READ) begin
      measure_seen++;
      if (measure_seen > measure_skip && gap_count < measure_limit && last_measured != NEVER && !refresh_between) begin
        gap_sum += cycle - last_measured;
        gap_count++;
      end
      last_measured = cycle;
      refresh_between = 0;
    end
  endtask

  task automatic sample_dfi();
    int owner;
    logic active;
    column_entry_t head;
    write_word_t word;
    logic [3:0] command;
    command = device_command;
    active = run_state == RUNNING || run_state == STOPPING;

    // a request that waits through a refresh gets the bus once tRFC has passed
    if (refresh_due != NEVER) begin
      if (command != CMD_NONE) begin
        refresh_due = NEVER;
      end else if (cycle >= refresh_due) begin
        fail($sformatf("no command within tRFC %0d and %0d cycles of a REF while requests wait", shadow_timing.rfc,
                       SPACING_SLACK));
        refresh_due = NEVER;
      end
    end

    if (checking && dfi_quiet && command != CMD_NONE)
      fail($sformatf("command %0d bank %0d address %h where none may be issued", command, dfi_bank, dfi_address));

    if (checking && command != CMD_NONE && command != CMD_ILLEGAL) begin
      owner = bank_owner(dfi_bank);
      case (command)
        CMD_ACT, CMD_READ, CMD_WRITE: begin
          if (!active) fail($sformatf("command %0d to bank %0d while the controller is not running", command, dfi_bank));
          else if (owner < 0) fail($sformatf("command %0d to bank %0d, which no enabled core owns", command, dfi_bank));
          else if (column_queue[owner].size() == 0) fail($sformatf("command %0d to bank %0d with no request of core %0d", command, dfi_bank, owner));
          else if (command == CMD_ACT) begin
            head = column_queue[owner][0];
            if (head.bank != dfi_bank || head.row != dfi_address)
              fail($sformatf("ACT bank %0d row %h, core %0d head is bank %0d row %h", dfi_bank, dfi_address, owner, head.bank, head.row));
            miss_seen[owner] = 1;
            act_count[owner]++;
            act_cycle_of[owner] = cycle;
          end else begin
            column_command(owner, command == CMD_WRITE);
          end
        end
        CMD_PRE: begin
          if (run_state == STOPPED && direct_match(command)) ;
          else if (!active) fail($sformatf("PRE of bank %0d while the controller is not running", dfi_bank));
          else if (owner < 0) fail($sformatf("PRE of bank %0d, which no enabled core owns", dfi_bank));
          else if (column_queue[owner].size() == 0) fail($sformatf("PRE of bank %0d with no request of core %0d", dfi_bank, owner));
          else begin
            head = column_queue[owner][0];
            if (head.bank != dfi_bank || !device_bank_open[dfi_bank] || device_bank_row[dfi_bank] == head.row)
              fail($sformatf("PRE of bank %0d does not serve core %0d head (bank %0d row %h)", dfi_bank, owner, head.bank, head.row));
            miss_seen[owner] = 1;
            pre_count[owner]++;
            pre_cycle_of[owner] = cycle;
          end
        end
        CMD_PREA: begin
          if (run_state == STARTING) begin
            run_state = RUNNING;
            start_issue_cycle = cycle;
          end else if (active) begin
            refresh_between = 1;
            refresh_prea_last = cycle;
            if (run_state == STOPPING) stop_prea_cycle = cycle;
          end else if (direct_match(command)) ;
          else if (refresh_deferred) stop_prea_cycle = cycle;
          else fail("PREA while stopped with no direct command");
        end
        CMD_REF: begin
          if (active) begin
            refresh_between = 1;
            refresh_deferred = 0;
            if (requests_waiting()) refresh_due = cycle + int'(shadow_timing.rfc) + SPACING_SLACK;
          end else if (!direct_match(command)) begin
            if (!refresh_deferred) fail("REF while stopped with no direct command");
            refresh_deferred = 0;
          end
        end
        default: begin
          if (!direct_match(command)) fail($sformatf("command %0d bank %0d address %h with no direct command", command, dfi_bank, dfi_address));
        end
      endcase
    end

    if (checking && dfi_wrdata_en && rst_n) begin
      if (wdata_queue.size() == 0) fail("write data with no WRITE outstanding");
      else begin
        word = wdata_queue.pop_front();
        if (dfi_wrdata_mask != word.mask)
          fail($sformatf("write data mask %b, expected %b (block %h word %0d)", dfi_wrdata_mask, word.mask, word.key, word.word));
        for (int p = 0; p < 2; p++)
          if (!word.mask[5*p] && dfi_wrdata[40*p +: 40] != word.data[40*p +: 40])
            fail($sformatf("write data phase %0d %h, expected %h (block %h word %0d)", p, dfi_wrdata[40*p +: 40],
                           word.data[40*p +: 40], word.key, word.word));
      end
    end
  endtask

  // a core reset drops everything in flight, so the blocks it may have half written become unknown
  task automatic flush_core_domain();
    for (int c = 0; c < CORES; c++) begin
      foreach (column_queue[c][i])
        if (column_queue[c][i].write) unknown[column_queue[c][i].key] = unknown_halves(column_queue[c][i].key) | column_queue[c][i].halves;
      aw_queue[c].delete();
      w_queue[c].delete();
      ar_queue[c].delete();
      order_queue[c].delete();
      b_queue[c].delete();
      r_queue[c].delete();
      column_queue[c].delete();
      cas_history[c].delete();
      open_requests[c] = 0;
      reads_in_flight[c] = 0;
      w_beat[c] = 0;
      r_hold[c] = 0;
      b_hold[c] = 0;
      miss_seen[c] = 1;
    end
    foreach (wdata_queue[i]) unknown[wdata_queue[i].key] = unknown_halves(wdata_queue[i].key) | wdata_queue[i].halves;
    wdata_queue.delete();
    refresh_due = NEVER;
    refresh_deferred = 0;
    stop_prea_cycle = NEVER;
    run_state = STOPPED;
    shadow_reload = 1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (core_reset_cycles == RESET_GRACE + 1) flush_core_domain();
    if (odt_settle > 0) odt_settle--;
    if (!rst_n) odt_settle = 16;
    if (run_state != RUNNING) running_since = NEVER;
    else if (running_since == NEVER) running_since = cycle;

    take_submissions();
    for (int c = 0; c < CORES; c++) sample_core(c);
    sample_dfi();
    for (int c = 0; c < CORES; c++) prepare_core(c);

    if (idle_deadline != NEVER && cycle > idle_deadline) begin
      for (int c = 0; c < CORES; c++)
        $display("core %0d: open %0d, AW %0d, W %0d, AR %0d, B %0d, R %0d, column %0d", c, open_requests[c],
                 aw_queue[c].size(), w_queue[c].size(), ar_queue[c].size(), b_queue[c].size(),
                 r_queue[c].size(), column_queue[c].size());
      fail("watchdog: traffic did not drain");
      finish_bench();
    end
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_bench();
    end
    if (errors + device_errors > ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors + device_errors);
      finish_bench();
    end
  end

  // outputs change only in the timestep of their own clock edge, or of a reset pin in test mode, where it acts at once
  for (genvar c = 0; c < CORES; c++) begin : core_outputs
    wire [85:0] value = {awready[c], wready[c], bid[c], bresp[c], bvalid[c], arready[c], rid[c], rdata[c],
                         rresp[c], rlast[c], rvalid[c]};
    always @(value)
      if (checking && $realtime != clk_edge_time && $realtime != direct_reset_time)
        fail($sformatf("core %0d AXI output changed between clk edges", c));
  end

  wire [115:0] dfi_outputs = {dfi_address, dfi_bank, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_cs_n, dfi_cke, dfi_odt,
                              dfi_wrdata_en, dfi_wrdata, dfi_wrdata_mask, dfi_rddata_en, dfi_init_start};
  always @(dfi_outputs)
    if (checking && $realtime != clk_edge_time && $realtime != direct_reset_time)
      fail("DFI output changed between clk edges");

  wire [41:0] lite_outputs = {axil_awready, axil_wready, axil_bresp, axil_bvalid, axil_arready, axil_rdata,
                              axil_rresp, axil_rvalid, irq};
  always @(lite_outputs)
    if (checking && $realtime != reg_edge_time && $realtime != direct_reset_time)
      fail("AXI4-Lite output changed between reg_clk edges");

  always @(posedge clk) begin
    if (checking && cke_rise_watch && dfi_cke && !cke_before)
      fail("dfi_cke rose while CTRL.CKE is clear and the controller is stopped");
    cke_before = dfi_cke;
  end

  // quiet ports and DFI from the third edge of a reset. That edge takes the domain's boundary registers into reset,
  // so their outputs are first sampled low at the fourth.
  always @(posedge clk) begin
    if (rst_n) core_edges_low = 0;
    else core_edges_low++;
    if (checking && reset_watch && core_edges_low >= 4) begin
      for (int c = 0; c < CORES; c++)
        if (awready[c] || wready[c] || arready[c] || bvalid[c] || rvalid[c])
          fail($sformatf("core %0d ready or valid high at clk edge %0d of rst_n", c, core_edges_low));
      if (!dfi_cs_n || dfi_cke || dfi_odt || dfi_wrdata_en || dfi_rddata_en || dfi_init_start)
        fail($sformatf("DFI not idle at clk edge %0d of rst_n", core_edges_low));
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) reg_edges_low = 0;
    else reg_edges_low++;
    if (checking && reset_watch && reg_edges_low >= 4 && !test_mode)
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid || irq)
        fail($sformatf("AXI4-Lite ready, valid or irq high at reg_clk edge %0d of reg_rst_n", reg_edges_low));
  end

  // register model
  function automatic logic [31:0] writable_bits(logic [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000000F;
      REG_TIMING0: return 32'h3FFFFFFF;
      REG_TIMING1: return 32'h1FFFFFFF;
      REG_TIMING2: return 32'h000FFFFF;
      REG_BANK_MAP: return 32'hBFBFBFBF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_register_model();
    for (int i = 0; i < 16; i++) reg_model[i] = '0;
    reg_model[REG_ID >> 2] = ID_VALUE;
    reg_model[REG_TIMING0 >> 2] = TIMING0_DEFAULT;
    reg_model[REG_TIMING1 >> 2] = TIMING1_DEFAULT;
    reg_model[REG_TIMING2 >> 2] = TIMING2_DEFAULT;
    reg_model[REG_BANK_MAP >> 2] = BANK_MAP_DEFAULT;
    expect_corrected = 0;
    expect_uncorrected = 0;
    expect_irq_status = 0;
    expect_hits = 0;
    ecc_addr_known = 0;
    // the running controller keeps the ODT of its shadow copy
    if (run_state == STOPPED) begin
      if (odt_expected) odt_settle = 16;
      odt_expected = 0;
      odt_known = 1;
    end else if (run_state == STARTING) begin
      odt_known = 0;
    end
  endtask

  task automatic finish_register_op();
    logic [31:0] lanes;
    logic [31:0] mask;
    lanes = {{8{lite_op.strobes[3]}}, {8{lite_op.strobes[2]}}, {8{lite_op.strobes[1]}}, {8{lite_op.strobes[0]}}};
    if (lite_op.checked && lite_resp != lite_op.expected)
      fail($sformatf("register %s %h response %0d, expected %0d", lite_op.write ? "write" : "read",
                     lite_op.address, lite_resp, lite_op.expected));
    if (lite_op.compare && lite_resp == RESP_OKAY) begin
      mask = (lite_op.address == REG_ID) ? 32'hFFFFFFFF : writable_bits(lite_op.address);
      if ((lite_rdata & mask) != (reg_model[lite_op.address >> 2] & mask))
        fail($sformatf("register %h reads %h, expected %h", lite_op.address, lite_rdata & mask,
                       reg_model[lite_op.address >> 2] & mask));
    end
    if (lite_op.direct && lite_resp == RESP_OKAY && direct_expect.size() != 0) begin
      fail("DCMD answered before its command was issued");
      direct_expect.delete();
    end
    if (!lite_op.write || lite_resp != RESP_OKAY) return;
    reg_model[lite_op.address >> 2] = (reg_model[lite_op.address >> 2] & ~(lanes & writable_bits(lite_op.address)))
                                      | (lite_op.data & lanes & writable_bits(lite_op.address));
    case (lite_op.address)
      REG_CTRL: begin
        if (run_state == STOPPED || run_state == STARTING) begin
          if (odt_expected != reg_model[REG_CTRL >> 2][2]) odt_settle = 16;
          odt_expected = reg_model[REG_CTRL >> 2][2];
          odt_known = 1;
        end
      end
      REG_ECC_COUNT: begin
        expect_corrected = 0;
        expect_uncorrected = 0;
      end
      REG_IRQ_STATUS: expect_irq_status = expect_irq_status & ~(lite_op.data[1:0] & {2{lite_op.strobes[0]}});
      REG_HIT_COUNT: expect_hits = 0;
      default: ;
    endcase
  endtask

  // axi4-lite master on reg_clk
  always @(posedge reg_clk) begin
    logic aw_fire;
    logic w_fire;
    logic ar_fire;
    logic b_fire;
    logic r_fire;
    aw_fire = axil_awvalid && axil_awready;
    w_fire = axil_wvalid && axil_wready;
    ar_fire = axil_arvalid && axil_arready;
    b_fire = axil_bvalid && axil_bready;
    r_fire = axil_rvalid && axil_rready;
    if (!reg_rst_n) reg_reset_cycles++;
    else reg_reset_cycles = 0;

    if (checking) begin
      if (!reg_rst_n && reg_reset_cycles > RESET_GRACE / 2) begin
        if (axil_awready || axil_wready || axil_arready) fail("AXI4-Lite ready while reg_rst_n is low");
        if (axil_bvalid || axil_rvalid) fail("AXI4-Lite response while reg_rst_n is low");
      end

      // the master drops its transfer at the first edge of reg_rst_n, and the port, whose reset reaches its outputs
      // at the third, may still answer it
      if (reg_rst_n && axil_bvalid && !(lite_state == LITE_RESPONSE && lite_op.write))
        fail("AXI4-Lite B with no write outstanding");
      if (reg_rst_n && axil_rvalid && !(lite_state == LITE_RESPONSE && !lite_op.write))
        fail("AXI4-Lite R with no read outstanding");
    end

    if (lite_state == LITE_IDLE) lite_waited = 0;
    else lite_waited++;
    if (lite_waited > LITE_TIMEOUT) begin
      fail($sformatf("AXI4-Lite %s of %h timed out", lite_op.write ? "write" : "read", lite_op.address));
      finish_bench();
    end

    if (!reg_rst_n) begin
      if (lite_state != LITE_IDLE) begin
        lite_aborted = 1;
        lite_state = LITE_IDLE;
        lite_finished++;
      end
      lite_next_awvalid = 0;
      lite_next_wvalid = 0;
      lite_next_arvalid = 0;
      lite_next_bready = 0;
      lite_next_rready = 0;
    end else begin
      case (lite_state)
        LITE_IDLE: begin
          if (lite_ops.size() != 0) begin
            lite_op = lite_ops.pop_front();
            lite_state = LITE_ADDRESS;
            lite_aborted = 0;
            lite_aw_done = 0;
            lite_w_done = 0;
            if (lite_op.write) begin
              if (lite_op.address == REG_CTRL && lite_op.strobes[0] && lite_op.data[1]) cke_allowed = 1;
              lite_next_awaddr = lite_op.address;
              lite_next_awvalid = 1;
              lite_next_wdata = lite_op.data;
              lite_next_wstrb = lite_op.strobes;
              lite_next_wvalid = 1;
            end else begin
              lite_next_araddr = lite_op.address;
              lite_next_arvalid = 1;
            end
          end
        end
        LITE_ADDRESS: begin
          if (lite_op.write) begin
            if (aw_fire) begin
              lite_aw_done = 1;
              lite_next_awvalid = 0;
            end
            if (w_fire) begin
              lite_w_done = 1;
              lite_next_wvalid = 0;
            end
            if (lite_aw_done && lite_w_done) begin
              lite_state = LITE_RESPONSE;
              lite_accept_cycle = cycle;
              lite_next_bready = 1;
            end
          end else if (ar_fire) begin
            lite_next_arvalid = 0;
            lite_state = LITE_RESPONSE;
            lite_next_rready = cycle >= lite_release_cycle;
          end
        end
        LITE_RESPONSE: begin
          if (!lite_op.write && cycle >= lite_release_cycle) lite_next_rready = 1;
          if (lite_op.write ? b_fire : r_fire) begin
            lite_resp = lite_op.write ? axil_bresp : axil_rresp;
            lite_rdata = axil_rdata;
            lite_next_bready = 0;
            lite_next_rready = 0;
            lite_state = LITE_IDLE;
            finish_register_op();
            lite_finished++;
          end
        end
        default: lite_state = LITE_IDLE;
      endcase
    end
  end

  always @(negedge clk) begin
    if (reg_clk || test_mode) begin
      axil_awaddr <= lite_next_awaddr;
      axil_awvalid <= lite_next_awvalid;
      axil_wdata <= lite_next_wdata;
      axil_wstrb <= lite_next_wstrb;
      axil_wvalid <= lite_next_wvalid;
      axil_bready <= lite_next_bready;
      axil_araddr <= lite_next_araddr;
      axil_arvalid <= lite_next_arvalid;
      axil_rready <= lite_next_rready;
    end
  end

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // register accesses queue up for the master and are checked when they finish
  task automatic reg_launch(input logic write, input logic [11:0] address, input logic [31:0] data = '0,
                            input logic [3:0] strobes = 4'hF, input logic [1:0] expected = RESP_OKAY,
                            input logic checked = 0, input logic compare = 0, input logic direct = 0);
    lite_ops.push_back({write, address, data, strobes, expected, checked, compare, direct});
    lite_issued++;
  endtask

  task automatic reg_collect(output logic [1:0] resp, output logic [31:0] value, output logic aborted);
    while (lite_finished < lite_issued) tick();
    resp = lite_resp;
    value = lite_rdata;
    aborted = lite_aborted;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                           input logic [1:0] expected = RESP_OKAY);
    reg_launch(1, address, data, strobes, expected, 1);
    while (lite_finished < lite_issued) tick();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value,
                          input logic [1:0] expected = RESP_OKAY);
    reg_launch(0, address, '0, 4'hF, expected, 1);
    while (lite_finished < lite_issued) tick();
    value = lite_rdata;
  endtask

  task automatic check_register(input logic [11:0] address);
    reg_launch(0, address, '0, 4'hF, RESP_OKAY, 1, 1);
    while (lite_finished < lite_issued) tick();
  endtask

  task automatic check_counters();
    logic [31:0] value;
    tick(24);
    reg_read(REG_ECC_COUNT, value);
    if (value != {16'(expect_uncorrected), 16'(expect_corrected)})
      fail($sformatf("ECC_COUNT %h, expected %h", value, {16'(expect_uncorrected), 16'(expect_corrected)}));
    reg_read(REG_IRQ_STATUS, value);
    if (value[1:0] != expect_irq_status) fail($sformatf("IRQ_STATUS %b, expected %b", value[1:0], expect_irq_status));
    if (ecc_addr_known) begin
      reg_read(REG_ECC_ADDR, value);
      if (value[25:0] != expect_ecc_addr[25:0]) fail($sformatf("ECC_ADDR %h, expected %h", value[25:0], expect_ecc_addr[25:0]));
    end
    if (irq != (reg_model[REG_CTRL >> 2][3] && expect_irq_status != 0))
      fail($sformatf("irq %b with IRQ_EN %b and IRQ_STATUS %b", irq, reg_model[REG_CTRL >> 2][3], expect_irq_status));
  endtask

  task automatic check_hits();
    logic [31:0] value;
    tick(24);
    reg_read(REG_HIT_COUNT, value);
    if (value != 32'(expect_hits)) fail($sformatf("HIT_COUNT %0d, expected %0d", value, expect_hits));
  endtask

  task automatic wait_status(input int field, input logic level, input int limit = 200);
    logic [31:0] value;
    for (int i = 0; i < limit; i++) begin
      reg_read(REG_STATUS, value);
      if (value[field] == level) return;
    end
    fail($sformatf("STATUS bit %0d did not become %b", field, level));
  endtask

  // direct commands and operating state
  task automatic direct(input int op, input int bank = 0, input int address = 0, input logic [1:0] expected = RESP_OKAY);
    direct_t d;
    if (expected == RESP_OKAY) begin
      d.command = (op == 0) ? CMD_NOP : (op == 1) ? CMD_PREA : (op == 2) ? CMD_REF : (op == 3) ? CMD_MRS : CMD_PRE;
      d.bank = bank[2:0];
      d.address = address[13:0];
      direct_expect.push_back(d);
    end
    reg_launch(1, REG_DCMD, {12'b0, address[13:0], bank[2:0], op[2:0]}, 4'hF, expected, 1, 0, 1);
    while (lite_finished < lite_issued) tick();
  endtask

  task automatic initialize(input logic start = 1);
    reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
    wait_status(2, 1);
    direct(0);
    direct(1);
    direct(3, 2, 0);
    direct(3, 3, 0);
    direct(3, 1, 14'h0004);
    direct(3, 0, 14'h0732);
    direct(1);
    direct(2);
    direct(2);
    direct(3, 0, 14'h0632);
    if (start) start_controller();
  endtask

  task automatic launch_start(input logic [31:0] extra);
    shadow_timing = timing_of(reg_model[REG_TIMING0 >> 2], reg_model[REG_TIMING1 >> 2], reg_model[REG_TIMING2 >> 2]);
    shadow_map = reg_model[REG_BANK_MAP >> 2];
    bound_check_on = reg_model[REG_TIMING0 >> 2] == TIMING0_DEFAULT && reg_model[REG_TIMING1 >> 2] == TIMING1_DEFAULT
                     && reg_model[REG_TIMING2 >> 2] == TIMING2_DEFAULT;
    run_state = STARTING;
    reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT | extra);
  endtask

  task automatic start_controller(input logic [31:0] extra = CTRL_IRQ_EN);
    launch_start(extra);
    wait_status(0, 1);
    if (run_state != RUNNING) fail("controller running without a PREA at start");
    run_state = RUNNING;
  endtask

  task automatic stop_controller();
    run_state = STOPPING;
    reg_write(REG_CTRL, reg_model[REG_CTRL >> 2] & ~CTRL_RUN);
    finish_stop();
  endtask

  task automatic finish_stop();
    wait_status(0, 0);
    for (int c = 0; c < CORES; c++)
      if (r_queue[c].size() != 0 || b_queue[c].size() != 0 || column_queue[c].size() != 0)
        fail($sformatf("STATUS.RUNNING fell with core %0d requests outstanding", c));
    run_state = STOPPED;
  endtask

  // traffic helpers
  task automatic take_submissions();
    axi_request_t r;
    while (traffic::pending.size() != 0) begin
      r = traffic::pending.pop_front();
      requests[r.tag] = r;
      open_requests[r.core]++;
      if (r.write) begin
        aw_queue[r.core].push_back(r.tag);
        w_queue[r.core].push_back(r.tag);
        order_queue[r.core].push_back(r.tag);
      end else begin
        ar_queue[r.core].push_back(r.tag);
      end
    end
  endtask

  task automatic write_block(input int core, input logic [31:0] addr, input int start = 0);
    void'(traffic::add(core, 1, addr, 3, 3, BURST_INCR, start));
  endtask

  task automatic read_block(input int core, input logic [31:0] addr, input int start = 0);
    void'(traffic::add(core, 0, addr, 3, 3, BURST_INCR, start));
  endtask

  function automatic logic traffic_idle();
    if (traffic::pending.size() != 0) return 0;
    for (int c = 0; c < CORES; c++)
      if (open_requests[c] != 0 || column_queue[c].size() != 0) return 0;
    return wdata_queue.size() == 0;
  endfunction

  task automatic wait_idle(input int limit = 20000);
    idle_deadline = cycle + limit;
    while (!traffic_idle()) tick();
    idle_deadline = NEVER;
    tick(8);
  endtask

  function automatic int last_refresh();
    return (u_device.last_ref > running_since) ? u_device.last_ref : running_since;
  endfunction

  // keep a measurement clear of the next refresh
  task automatic avoid_refresh(input int room = 300);
    int count;
    if (cycle - last_refresh() > int'(shadow_timing.refi) - room) begin
      count = refresh_count;
      while (refresh_count == count) tick();
      tick(40);
    end
  endtask

  task automatic random_traffic(input int per_core, input int rows = 3, input int columns = 8,
                                input int error_percent = 5);
    int start [CORES];
    int count;
    for (int c = 0; c < CORES; c++) start[c] = cycle + 2;
    count = per_core * CORES;
    for (int i = 0; i < count; i++)
      start[i % CORES] = traffic::add_random(i % CORES, start[i % CORES], rows, columns, error_percent);
  endtask

  task automatic read_back(input int core, input int rows = 3, input int columns = 8);
    int count;
    count = 2 * rows * columns;
    for (int i = 0; i < count; i++) read_block(core, address_of(i / (rows * columns), 1 + (i / columns) % rows, i % columns));
  endtask

  // resets at their minimum length, from a random point within a cycle
  task automatic random_phase();
    int percent;
    percent = $urandom_range(95, 5);
    if (percent == 50) percent = 49;
    #(period_ns * percent / 100.0);
  endtask

  task automatic pulse_resets(input logic core, input logic registers);
    random_phase();
    reset_start = $realtime;
    if (core) rst_n = 0;
    if (registers) begin
      reg_rst_n = 0;
      reg_fall_cycle = cycle;
      reset_register_model();
    end
    if (core && registers) cke_allowed = 0;
    release_resets();
    tick();
  endtask

  // runs
  task automatic run_workload();
    int count;
    initialize();
    measure_command = CMD_WRITE;
    measure_skip = 64;
    measure_limit = 1200;
    count = 400 * CORES;
    for (int i = 0; i < count; i++) write_block(i % CORES, address_of(0, 16 + i % CORES, (i / CORES) % 128));
    wait_idle(40000);
    if (gap_count < measure_limit) fail($sformatf("only %0d bursts measured", gap_count));
    else $display("FIGURE cycles_per_burst %0.3f", real'(gap_sum) / real'(gap_count));
    measure_command = CMD_NONE;
    count = 8 * CORES;
    for (int i = 0; i < count; i++) read_block(i % CORES, address_of(0, 16 + i % CORES, 127 - 9 * (i / CORES)));
  endtask

  task automatic run_read_stream();
    int count;
    initialize();
    count = 16 * CORES;
    for (int i = 0; i < count; i++) write_block(i % CORES, address_of(1, 20 + i % CORES, 8 * (i / CORES)));
    wait_idle();
    measure_command = CMD_READ;
    measure_skip = 64;
    measure_limit = 1200;
    count = 400 * CORES;
    for (int i = 0; i < count; i++) read_block(i % CORES, address_of(1, 20 + i % CORES, 8 * ((i / CORES) % 16)));
    wait_idle(40000);
    if (gap_count < measure_limit) fail($sformatf("only %0d bursts measured", gap_count));
    else $display("FIGURE read_cycles_per_burst %0.3f", real'(gap_sum) / real'(gap_count));
    measure_command = CMD_NONE;
  endtask

  task automatic check_spacing(input int unsigned tags [$], input int refreshes, input string name);
    int times [$];
    foreach (tags[i]) begin
      if (cas_cycle.exists(tags[i])) times.push_back(cas_cycle[tags[i]]);
      else times.push_back(NEVER);
    end
    times.sort();
    if (refresh_count != refreshes) return;
    for (int i = 1; i < times.size(); i++)
      if (times[i] - times[i - 1] != 4)
        fail($sformatf("%s column commands at %0d and %0d, not 4 cycles apart", name, times[i - 1], times[i]));
  endtask

  // with nothing else to serve, each command of a row miss comes as soon as its own spacing allows
  task automatic row_miss(input int core, input logic [31:0] addr, input logic [31:0] open_addr);
    int counts [3];
    int earlier;
    int unsigned tag;
    avoid_refresh();
    earlier = refresh_count;
    read_block(core, open_addr);
    wait_idle();
    counts = '{pre_count[core], act_count[core], cas_count[core]};
    tag = traffic::add(core, 0, addr);
    wait_idle();
    if (refresh_count != earlier) return;
    if (pre_count[core] != counts[0] + 1 || act_count[core] != counts[1] + 1 || cas_count[core] != counts[2] + 1) begin
      fail($sformatf("core %0d row miss took %0d PRE, %0d ACT, %0d column commands", core, pre_count[core] - counts[0],
                     act_count[core] - counts[1], cas_count[core] - counts[2]));
      return;
    end
    if (act_cycle_of[core] - pre_cycle_of[core] > int'(shadow_timing.rp) + SPACING_SLACK)
      fail($sformatf("core %0d PRE to ACT took %0d cycles, tRP is %0d", core, act_cycle_of[core] - pre_cycle_of[core],
                     shadow_timing.rp));
    if (cas_cycle[tag] - act_cycle_of[core] > int'(shadow_timing.rcd) + SPACING_SLACK)
      fail($sformatf("core %0d ACT to READ took %0d cycles, tRCD is %0d", core, cas_cycle[tag] - act_cycle_of[core],
                     shadow_timing.rcd));
  endtask

  task automatic run_latency();
    int unsigned tags [$];
    int unsigned tag;
    int worst;
    int earlier;
    int start;
    int core;
    initialize();
    for (core = 0; core < CORES; core++) write_block(core, address_of(0, 2, core));
    wait_idle();
    for (core = 0; core < CORES; core++) read_block(core, address_of(0, 2, core));
    wait_idle();

    // uncontended row hits
    worst = 0;
    avoid_refresh();
    for (core = 0; core < CORES; core++) begin
      earlier = act_count[core];
      tag = traffic::add(core, 0, address_of(0, 2, core));
      wait_idle();
      if (act_count[core] != earlier) fail($sformatf("core %0d row-hit read needed an ACT", core));
      if (latency_of[tag] > worst) worst = latency_of[tag];
    end
    $display("FIGURE hit_read_latency_cycles %0d", worst);

    // one row miss is one PRE, one ACT and one column command
    for (core = 0; core < CORES; core++) row_miss(core, address_of(0, 7, core), address_of(0, 2, core));

    // column commands of four cores back to back
    for (int pass = 0; pass < 3; pass++) begin
      avoid_refresh();
      earlier = refresh_count;
      start = cycle + 4;
      tags.delete();
      for (core = 0; core < CORES; core++)
        tags.push_back(traffic::add(core, pass == 1 || (pass == 2 && core % 2 == 1), address_of(0, 7, core), 3, 3,
                                    BURST_INCR, start));
      wait_idle();
      if (pass < 2) check_spacing(tags, earlier, pass == 0 ? "READ" : "WRITE");
    end

    // activates of every bank close together
    for (int pass = 0; pass < 2; pass++) begin
      start = cycle + 4;
      for (int i = 0; i < 2 * CORES; i++)
        void'(traffic::add(i / 2, pass == 1, address_of(i % 2, 9 + pass, i / 2), 3, 3, BURST_INCR, start));
      wait_idle();
    end

    // a write against three read streams, then a read against three write streams
    for (int pass = 0; pass < 2; pass++) begin
      for (core = 0; core < CORES; core++) read_block(core, address_of(0, 11, 0));
      read_block(3, address_of(1, 12, 0));
      wait_idle();
      avoid_refresh(600);
      start = cycle + 4;
      for (int i = 0; i < 12; i++)
        for (core = 0; core < 3; core++)
          void'(traffic::add(core, pass == 1, address_of(0, 11, 1 + i % 8), 3, 3, BURST_INCR, start));

      // row misses in core 3's other bank keep its last request off the head until the write data is staged
      for (int i = 0; i < 4; i++) tag = traffic::add(3, 0, address_of(1, 13 + i, 0), 3, 3, BURST_INCR, start);
      tags.delete();
      tags.push_back(tag);
      tags.push_back(traffic::add(3, pass == 0, address_of(0, 11, 9), 3, 3, BURST_INCR, start));
      wait_idle();
      check_not_passed_over(3, tags[1], tags[0]);
    end
  endtask

  // other cores' column commands between a request reaching its queue head and its own column command
  task automatic check_not_passed_over(input int core, input int unsigned tag, input int unsigned ahead);
    int head;
    int passed;
    if (!cas_cycle.exists(tag) || !cas_cycle.exists(ahead)) begin
      fail($sformatf("core %0d request %0d has no column command", core, tag));
      return;
    end
    head = requests[tag].write ? order_cycle[tag] + 2 : ar_cycle[tag] + 3;
    if (cas_cycle[ahead] > head) head = cas_cycle[ahead];
    passed = 0;
    foreach (column_log_cycle[i])
      if (column_log_cycle[i] > head && column_log_cycle[i] < cas_cycle[tag] && column_log_core[i] != core) passed++;
    if (passed > 3)
      fail($sformatf("core %0d %s waited at its head for %0d column commands of other cores", core,
                     requests[tag].write ? "write" : "read", passed));
  endtask

  task automatic run_ordering();
    int unsigned write;
    int unsigned read;
    logic [31:0] block;
    int start;
    int shift;
    int beats;
    int row;
    initialize();
    block = address_of(0, 4, 10);
    write_block(0, block);
    wait_idle();

    // same-cycle AR and AW with the W beats 200 cycles late
    start = cycle + 4;
    write = traffic::add(0, 1, block, 3, 3, BURST_INCR, start, start + 200);
    read = traffic::add(0, 0, block, 3, 3, BURST_INCR, start);
    while (!r_cycle.exists(read) && cycle < start + 190) tick();
    if (!r_cycle.exists(read)) fail("read waited for the W beats of an earlier write");
    else if (ar_cycle[read] != aw_cycle[write]) note("AR and AW were not accepted in one cycle");
    wait_idle();

    // AR one cycle after AW, W late
    start = cycle + 4;
    write = traffic::add(0, 1, block, 3, 3, BURST_INCR, start, start + 20);
    read = traffic::add(0, 0, block, 3, 3, BURST_INCR, 0, -1, 32'hFFFFFFFF, 0, write, AFTER_AW, 1);
    wait_idle();
    if (ar_cycle[read] != aw_cycle[write] + 1) note("AR was not accepted one cycle after AW");

    // AR after B
    write = traffic::add(0, 1, block);
    read = traffic::add(0, 0, block, 3, 3, BURST_INCR, 0, -1, 32'hFFFFFFFF, 0, write, AFTER_B, 1);
    wait_idle();

    // AR around the last W handshake
    for (int i = 0; i < 6; i++) begin
      beats = (i < 3) ? 1 : 4;
      shift = i % 3 - 1;
      start = cycle + 4;
      write = traffic::add(0, 1, block, beats - 1, 3, BURST_INCR, start, start + 6);
      read = traffic::add(0, 0, block, 3, 3, BURST_INCR, start + 6 + beats - 1 + shift);
      wait_idle();
      if (ar_cycle[read] - wlast_cycle[write] != shift)
        note($sformatf("AR landed %0d cycles from the last W, not %0d", ar_cycle[read] - wlast_cycle[write], shift));
    end

    // four queued writes behind row misses, then a one-beat write right behind them
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 2)
        for (int i = 0; i < 36; i++) read_block(1 + i % 3, address_of(i % 2, 3 + i % 3, i / 3));
      start = cycle + 4;
      for (int i = 0; i < 4; i++) write_block(0, address_of(1, 30 + 4 * pass + i, 5), start);
      row = 30 + 4 * pass + 3 * (pass % 2);
      void'(traffic::add(0, 1, address_of(1, row, 6 - pass % 2, 8), 0, 3, BURST_INCR, start));
      wait_idle();
      for (int i = 0; i < 4; i++) read_block(0, address_of(1, 30 + 4 * pass + i, 5));
      read_block(0, address_of(1, row, 6 - pass % 2));
      wait_idle();
    end
  endtask

  task automatic run_narrow();
    logic [31:0] block;
    int size;
    int len;
    int offset;
    initialize();
    for (int i = 0; i < 4 * CORES; i++) write_block(i % CORES, address_of(0, 6, i / CORES));
    wait_idle();

    // every read form on one block, legal or not
    block = address_of(0, 6, 0);
    for (int i = 0; i < 160; i++) begin
      size = i / 40;
      len = (i / 10) % 4;
      if (i % 10 < 6) begin
        offset = narrow_offsets[i % 10];
        void'(traffic::add(i % CORES, 0, block + offset, len, size));
      end else begin
        offset = (8 * (i % 10 - 6)) & ~((1 << size) - 1);
        void'(traffic::add(size, 0, block + offset, len, size, BURST_WRAP));
      end
    end
    wait_idle();

    // 32-bit writes and half strobes
    block = address_of(0, 6, 1);
    for (int i = 0; i < 24; i++)
      void'(traffic::add(0, 1, block + (narrow_offsets[i % 6] & ~3), i / 6, 2, BURST_INCR, 0, -1, 32'hFFFFFFFF, 1));
    void'(traffic::add(0, 1, block + 8, 3, 2, BURST_WRAP, 0, -1, 32'hFFFFFFFF, 1));
    void'(traffic::add(0, 1, block + 4, 1, 2, BURST_WRAP, 0, -1, 32'hFFFFFFFF, 1));
    block = address_of(0, 6, 2);
    void'(traffic::add(1, 1, block, 3, 3, BURST_INCR, 0, -1, 32'h00F00FFF));
    void'(traffic::add(1, 1, block + 16, 0, 3, BURST_INCR, 0, -1, 32'h000000F0));
    void'(traffic::add(1, 1, block + 8, 0, 3, BURST_INCR, 0, -1, 32'h00000000));

    // partly strobed halves change nothing
    block = address_of(0, 6, 3);
    foreach (partial_strobes[k])
      void'(traffic::add(2, 1, block, 3, 3, BURST_INCR, 0, -1, ~(32'hFF << (8 * k)) | (32'(partial_strobes[k]) << (8 * k))));

    // forms that must fail
    void'(traffic::add(3, 1, block, 1, 1));
    void'(traffic::add(3, 1, block, 0, 0));
    void'(traffic::add(3, 1, block, 4));
    void'(traffic::add(3, 1, block, 15));
    void'(traffic::add(3, 1, block, 3, 3, BURST_FIXED));
    void'(traffic::add(3, 1, block, 3, 3, 2'd3));
    void'(traffic::add(3, 1, block, 2, 3, BURST_WRAP));
    void'(traffic::add(3, 1, block + 8, 3, 3, BURST_WRAP));
    void'(traffic::add(3, 1, block + 16, 3));
    void'(traffic::add(3, 0, block, 0, 4));
    void'(traffic::add(3, 0, block, 7));
    void'(traffic::add(3, 0, block, 1, 3, BURST_FIXED));
    void'(traffic::add(3, 0, block + 24, 1));
    for (int bit_index = 27; bit_index < 32; bit_index++)
      void'(traffic::add(bit_index % CORES, bit_index % 2 == 1, block | (32'h1 << bit_index)));
    wait_idle();

    for (int i = 0; i < 4 * CORES; i++) read_block(i % CORES, address_of(0, 6, i / CORES));
    wait_idle();
  endtask

  task automatic inject(input int core, input logic [31:0] addr, input int phase, input logic [39:0] bits);
    logic [23:0] key;
    logic [319:0] current;
    key = device_key(core, addr);
    u_device.flip_bits(key, phase, bits);
    current = flipped_bits(key);
    current[phase*40 +: 40] = current[phase*40 +: 40] ^ bits;
    flips[key] = current;
  endtask

  task automatic run_ecc();
    logic [31:0] block [6];
    initialize();
    reg_write(REG_ECC_COUNT, 0);
    reg_write(REG_IRQ_STATUS, 3);
    for (int i = 0; i < 6; i++) begin
      block[i] = address_of(i % 2, 3, i);
      write_block(i % CORES, block[i]);
    end
    wait_idle();
    check_counters();

    // one data bit
    inject(0, block[0], 3, 40'h20);
    read_block(0, block[0]);
    wait_idle();
    check_counters();
    reg_write(REG_IRQ_STATUS, 2);
    check_counters();

    // one bit in several halves of one burst
    inject(1, block[1], 0, 40'h1);
    inject(1, block[1], 1, 40'h80000000);
    inject(1, block[1], 6, 40'h20000);
    read_block(1, block[1]);
    wait_idle();
    check_counters();

    // a check bit is corrected without a data error
    inject(2, block[2], 2, 40'h400000000);
    read_block(2, block[2]);
    wait_idle();
    reg_write(REG_ECC_COUNT, 0);
    reg_write(REG_IRQ_STATUS, 3);
    check_counters();

    // two bits in one half
    inject(3, block[3], 4, 40'h204);
    read_block(3, block[3]);
    wait_idle();
    check_counters();
    void'(traffic::add(3, 0, block[3] + 16, 0));
    void'(traffic::add(3, 0, block[3], 0));
    wait_idle();
    check_counters();
    inject(0, block[4], 7, 40'h100000001);
    read_block(0, block[4]);
    wait_idle();
    check_counters();
    reg_write(REG_IRQ_STATUS, 1);
    check_counters();

    // a masked half leaves its old check bits valid
    write_block(1, block[5]);
    wait_idle();
    void'(traffic::add(1, 1, block[5] + 8, 0, 3, BURST_INCR, 0, -1, 32'h0000000F));
    void'(traffic::add(1, 1, block[5] + 16, 0, 3, BURST_INCR, 0, -1, 32'h000000F0));
    void'(traffic::add(1, 1, block[5] + 28, 0, 2, BURST_INCR, 0, -1, 32'hFFFFFFFF, 1));
    wait_idle();
    read_block(1, block[5]);
    wait_idle();
    check_counters();

    // rewritten blocks read clean
    reg_write(REG_ECC_COUNT, 0);
    for (int i = 0; i < 5; i++) write_block(i % CORES, block[i]);
    wait_idle();
    for (int i = 0; i < 5; i++) read_block(i % CORES, block[i]);
    wait_idle();
    check_counters();
  endtask

  task automatic run_refresh();
    int first;
    int base;
    int row;
    initialize();
    first = refresh_count;
    random_traffic(120, 3, 16, 0);
    wait_idle(40000);
    if (refresh_count - first < 2) fail($sformatf("only %0d refreshes under traffic", refresh_count - first));

    // row misses and hits that meet the refresh
    for (int pass = 0; pass < 2; pass++) begin
      first = refresh_count;
      while (refresh_count == first) tick();
      base = u_device.last_ref;
      for (int c = 0; c < CORES; c++) read_block(c, address_of(0, 1, c));
      wait_idle();
      for (int k = 0; k < 24; k++) begin
        row = (k % 3 == 2) ? 1 : 2 + k % 5;
        void'(traffic::add(k % CORES, k % 3 == 0, address_of((k / 4) % 2, row, k), 3, 3, BURST_INCR,
                           base + int'(shadow_timing.refi) - 48 + 4 * k));
      end
      wait_idle();
      if (refresh_count == first + 1) note("no refresh met the staggered requests");
    end
  endtask

  task automatic check_all_registers();
    for (int i = 0; i < 12; i++) if (i != 2 && i != 3) check_register(12'(4 * i));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] address;
    int start;
    initialize(0);

    // defaults and read-back
    check_all_registers();
    reg_read(REG_ECC_COUNT, value);
    if (value != 0) fail($sformatf("ECC_COUNT %h after reset", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value[1:0] != 0) fail($sformatf("IRQ_STATUS %h after reset", value));
    reg_read(REG_STATUS, value);
    if (value[4:0] != 5'b00110) fail($sformatf("STATUS %b when stopped and initialized", value[4:0]));
    foreach (rw_registers[k]) begin
      address = rw_registers[k];
      value = reg_model[address >> 2];
      reg_write(address, 32'hFFFFFFFF);
      check_register(address);
      reg_write(address, 32'h0);
      check_register(address);
      reg_write(address, 32'h5A5A5A5A, 4'b0010);
      check_register(address);
      reg_write(address, 32'hA5A5A5A5, 4'b1101);
      check_register(address);
      reg_write(address, value);
      check_register(address);
    end
    reg_write(REG_CTRL, ~CTRL_RUN);
    check_register(REG_CTRL);
    reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
    check_register(REG_CTRL);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], value, RESP_SLVERR);
      reg_write(unmapped[k], 32'hFFFFFFFF, 4'hF, RESP_SLVERR);
    end
    check_all_registers();

    // direct commands
    direct(4, 5);
    direct(5, 0, 0, RESP_SLVERR);
    direct(6, 0, 0, RESP_SLVERR);
    direct(7, 0, 0, RESP_SLVERR);
    direct(1);
    wait_status(3, 0);

    // other timings through the shadow copy
    reg_write(REG_TIMING0, {2'b0, 4'd3, 4'd3, 5'd13, 5'd9, 4'd5, 4'd4, 4'd5});
    reg_write(REG_TIMING1, {3'b0, 4'd4, 8'd22, 5'd12, 4'd8, 4'd3, 4'd4});
    reg_write(REG_TIMING2, {12'b0, 4'd3, 4'd2, 12'd500});
    start_controller();
    direct(1, 0, 0, RESP_SLVERR);
    random_traffic(24, 3, 4, 0);
    wait_idle();
    check_register(REG_CTRL);
    for (int core = 0; core < CORES; core++) row_miss(core, address_of(1, 5, core), address_of(1, 4, core));

    // stop with traffic in flight, then requests held while stopped
    random_traffic(16, 3, 4, 0);
    tick(40);
    stop_controller();
    reg_write(REG_TIMING0, TIMING0_DEFAULT);
    reg_write(REG_TIMING1, TIMING1_DEFAULT);
    reg_write(REG_TIMING2, TIMING2_DEFAULT);
    tick(50);
    start_controller();
    wait_idle();

    // a stop waits for every response of a core that holds its R and B channels back
    for (int core = 0; core < CORES; core++) begin
      responses_held[core] = 1;
      start = cycle + 2;
      for (int i = 0; i < 6; i++)
        void'(traffic::add(core, i % 3 == 2, address_of(i % 2, 14, i), 3, 3, BURST_INCR, start));
      void'(traffic::add(core, 1, address_of(1, 14, 7), 3, 3, BURST_INCR, start, start + 160));
      tick(80);
      run_state = STOPPING;
      reg_write(REG_CTRL, reg_model[REG_CTRL >> 2] & ~CTRL_RUN);
      for (int i = 0; i < 10; i++) begin
        reg_read(REG_STATUS, value);
        if (!value[0]) fail($sformatf("STATUS.RUNNING fell while core %0d still owed responses", core));
      end
      responses_held[core] = 0;
      rready_percent = 25;
      bready_percent = 25;
      finish_stop();
      rready_percent = 100;
      bready_percent = 100;
      start_controller();
    end

    // cores 0 and 1 swap banks
    for (int i = 0; i < 8; i++) write_block(i / 4, address_of(i % 2, 8, i % 4));
    wait_idle();
    stop_controller();
    reg_write(REG_BANK_MAP, {BANK_MAP_DEFAULT[31:16], 8'h88, 8'h9A});
    start_controller();
    for (int i = 0; i < 8; i++) read_block(i / 4, address_of(i % 2, 8, i % 4));
    wait_idle();

    // a disabled core answers DECERR
    stop_controller();
    reg_write(REG_BANK_MAP, {8'h3E, BANK_MAP_DEFAULT[23:0]});
    start_controller();
    random_traffic(8, 2, 4, 0);
    wait_idle();
    stop_controller();
    reg_write(REG_BANK_MAP, BANK_MAP_DEFAULT);
    start_controller();

    // row-hit count
    reg_write(REG_HIT_COUNT, 0);
    for (int i = 0; i < 4; i++) read_block(0, address_of(0, 12, 3));
    read_block(1, address_of(1, 12, 3));
    wait_idle();
    check_hits();
    reg_read(REG_STATUS, value);
    if (value[2:0] != 3'b111) fail($sformatf("STATUS %b when running and idle", value[4:0]));
    check_counters();

    // the shadow copy holds while TIMING0 and TIMING1 drop to their least values under row misses on every bank
    stop_controller();
    reg_write(REG_TIMING0, {2'b0, 4'd2, 4'd4, 5'd12, 5'd8, 4'd4, 4'd3, 4'd3});
    reg_write(REG_TIMING1, {3'b0, 4'd3, 8'd40, 5'd24, 4'd6, 4'd2, 4'd3});
    start_controller();
    for (int pass = 0; pass < 2; pass++) begin
      start = cycle + 2;
      for (int i = 0; i < 64; i++)
        void'(traffic::add(i % CORES, i % 5 == 4, address_of((i / CORES) % 2, 20 + 8 * pass + i / 8, i % 8), 3, 3,
                           BURST_INCR, start));
      if (pass == 0) begin
        tick(60);
        reg_write(REG_TIMING0, {2'b0, 4'd2, 4'd2, 5'd2, 5'd2, 4'd2, 4'd2, 4'd2});
        reg_write(REG_TIMING1, {3'b0, 4'd2, 8'd2, 5'd2, 4'd2, 4'd2, 4'd2});
      end
      wait_idle();
    end

    // a stop written while the start's PREA still waits out a long refresh
    stop_controller();
    reg_write(REG_TIMING1, {TIMING1_DEFAULT[31:25], 8'd255, TIMING1_DEFAULT[16:0]});
    direct(1);
    direct(2);
    run_state = STOPPING;
    reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT);
    reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
    finish_stop();
    reg_write(REG_TIMING0, TIMING0_DEFAULT);
    reg_write(REG_TIMING1, TIMING1_DEFAULT);
    start_controller();
    quick_check();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] kept;
    int written;
    initialize();
    kept = address_of(1, 40, 0);
    write_block(2, kept);
    wait_idle();
    random_traffic(60, 3, 8, 0);
    tick($urandom_range(300, 100));

    random_phase();
    rst_n = 0;
    tick(RESET_GRACE + 2);
    reg_read(REG_STATUS, value);
    if (value[0] || !value[4]) fail($sformatf("STATUS %b during a core reset", value[4:0]));
    direct(1, 0, 0, RESP_SLVERR);
    read_block(2, kept);
    tick(60);
    random_phase();
    rst_n = 1;
    tick(12);
    reg_read(REG_STATUS, value);
    if (value[0] || value[4]) fail($sformatf("STATUS %b after a core reset", value[4:0]));
    check_register(REG_CTRL);
    check_register(REG_TIMING0);
    tick(100);
    initialize();
    wait_idle();
    random_traffic(40, 3, 8, 0);
    wait_idle();
    for (int c = 0; c < CORES; c++) read_back(c);
    wait_idle();

    // a core reset in a write stream with WRLAT 3
    stop_controller();
    reg_write(REG_TIMING2, {12'b0, 4'd4, 4'd3, 12'd1092});
    start_controller();
    written = write_commands;
    for (int i = 0; i < 48; i++) write_block(i % CORES, address_of(1, 44 + i % CORES, i / CORES));

    // the reset follows a WRITE whose count is not a multiple of four, so a write schedule that kept its place after
    // the reset would send the next bursts with another core's data
    while (write_commands - written < 9 || (write_commands - written) % 4 != 2) tick();
    random_phase();
    rst_n = 0;
    tick(CORE_RESET_CYCLES + 2);
    random_phase();
    rst_n = 1;
    tick(20);
    initialize();
    for (int i = 0; i < 32; i++) write_block(i % CORES, address_of(1, 50 + i % CORES, i / CORES));
    wait_idle();
    for (int i = 0; i < 32; i++) read_block(i % CORES, address_of(1, 50 + i % CORES, i / CORES));
    for (int i = 0; i < 48; i++) read_block(i % CORES, address_of(1, 44 + i % CORES, i / CORES));
    wait_idle();
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    logic [1:0] resp;
    logic aborted;
    initialize(0);
    reg_write(REG_TIMING2, {12'b0, 4'd2, 4'd1, 12'd800});
    start_controller();
    random_traffic(80, 3, 8, 0);
    tick(200);

    reg_launch(0, REG_STATUS);
    tick(3);
    random_phase();
    reg_rst_n = 0;
    reset_register_model();
    #(2 * REG_RESET_CYCLES * period_ns);
    reg_collect(resp, value, aborted);
    if (!aborted) note("the AXI4-Lite read completed before reg_rst_n");
    reg_launch(0, REG_ID);
    tick(2);
    reg_rst_n = 1;
    reg_collect(resp, value, aborted);
    if (aborted || resp != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("first AXI4-Lite read after reg_rst_n returned %h response %0d", value, resp));

    check_all_registers();
    reg_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS.RUNNING low after a register reset");
    random_traffic(20, 3, 8, 0);
    wait_idle(40000);
    stop_controller();
    start_controller();
    random_traffic(20, 3, 8, 0);
    wait_idle();
  endtask

  task automatic quick_check();
    random_traffic(6, 2, 4, 0);
    wait_idle();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [1:0] resp;
    logic aborted;
    direct_t d;
    initialize();

    // core, register and both resets from random traffic
    for (int which = 0; which < 3; which++) begin
      random_traffic(30, 3, 8, 0);
      tick($urandom_range(250, 40));
      pulse_resets(which != 1, which != 0);
      if (which == 1) begin
        wait_idle(40000);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT);
      end else begin
        tick(20);
        initialize();
      end
      quick_check();
    end
    stop_controller();

    // a register reset in each cycle of a start
    for (int offset = 0; offset < 12; offset++) begin
      shadow_timing = timing_of(reg_model[REG_TIMING0 >> 2], reg_model[REG_TIMING1 >> 2], reg_model[REG_TIMING2 >> 2]);
      run_state = STARTING;
      reg_launch(1, REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT);
      while (lite_state == LITE_IDLE) tick();
      tick(offset);
      pulse_resets(0, 1);
      reg_collect(resp, value, aborted);
      tick(60);
      reg_read(REG_STATUS, value);
      if (value[0] && run_state != RUNNING) fail("running after a register reset without a PREA at start");
      if (!value[0] && run_state == RUNNING) fail("a register reset stopped a started controller");
      if (value[0]) stop_controller();
      else run_state = STOPPED;
      start_controller();
      quick_check();
      stop_controller();
    end

    // a core reset in each cycle of a direct command
    d.command = CMD_PREA;
    d.bank = 0;
    d.address = 0;
    for (int offset = 0; offset < 12; offset++) begin
      direct_expect.push_back(d);
      reg_launch(1, REG_DCMD, 32'h1);
      while (lite_state == LITE_IDLE) tick();
      tick(offset);
      pulse_resets(1, 0);
      reg_collect(resp, value, aborted);
      if (resp == RESP_OKAY && direct_expect.size() != 0) fail("DCMD answered OKAY but never issued");
      if (resp == RESP_SLVERR && direct_expect.size() == 0) fail("DCMD answered SLVERR but was issued");
      if (resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("DCMD answered %0d", resp));
      direct_expect.delete();
      tick(20);
      initialize(0);
    end

    // a register reset in each cycle of a direct command
    for (int offset = 0; offset < 12; offset++) begin
      direct_expect.push_back(d);
      reg_launch(1, REG_DCMD, 32'h1);
      while (lite_state == LITE_IDLE) tick();
      tick(offset);
      pulse_resets(0, 1);
      reg_collect(resp, value, aborted);
      if (!aborted && resp == RESP_OKAY && direct_expect.size() != 0) fail("DCMD answered OKAY but never issued");
      tick(20);
      reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
      tick(60);
      direct_expect.delete();
    end
    initialize();
    quick_check();
    run_test_mode();
  endtask

  // drop the bench's view of core-domain traffic after a reset that no clock edge saw
  task automatic drop_core_traffic();
    flush_core_domain();
    u_device.drop_in_flight();
    for (int c = 0; c < CORES; c++) begin
      drive[c].awvalid = 0;
      drive[c].wvalid = 0;
      drive[c].arvalid = 0;
      awvalid[c] = 0;
      wvalid[c] = 0;
      arvalid[c] = 0;
    end
  endtask

  task automatic run_test_mode();
    logic [31:0] value;

    // both resets held while the clocks change over, with a few shift cycles among them
    wait_idle();
    rst_n = 0;
    reg_rst_n = 0;
    reset_register_model();
    cke_allowed = 0;
    tick(2 * REG_RESET_CYCLES);
    test_mode = 1;
    tick(4);
    scan_en = 1;
    tick(8);
    scan_en = 0;
    tick(4);
    rst_n = 1;
    reg_rst_n = 1;
    tick(4);

    // capture mode, with clk and reg_clk stopped and every flop on test_clk
    check_all_registers();
    initialize();
    for (int i = 0; i < 4 * CORES; i++) write_block(i % CORES, address_of(0, 22, i / CORES));
    wait_idle();
    for (int i = 0; i < 4 * CORES; i++) read_block(i % CORES, address_of(0, 22, i / CORES));
    wait_idle();

    // in test mode rst_n reaches the flops directly, so a pulse between two edges must clear the R path
    responses_held[0] = 1;
    for (int i = 0; i < 8; i++) read_block(0, address_of(0, 22, i % 4));
    tick(200);

    // one beat taken after the stall lets the next beat move up, and it is on its way to the R register three edges on
    responses_held[0] = 0;
    tick();
    responses_held[0] = 1;
    tick(3);
    #(TEST_PERIOD_NS / 10.0);
    direct_reset_time = $realtime;
    rst_n = 0;
    #(TEST_PERIOD_NS / 5.0);
    rst_n = 1;
    drop_core_traffic();
    responses_held[0] = 0;
    tick(40);
    reg_read(REG_STATUS, value);
    if (value[0] || value[4]) fail($sformatf("STATUS %b after a core reset pulse in test mode", value[4:0]));
    initialize();
    quick_check();

    // back to the functional clocks through a reset of both domains
    direct_reset_time = $realtime;
    rst_n = 0;
    reg_rst_n = 0;
    reset_register_model();
    cke_allowed = 0;
    tick(4);
    test_mode = 0;
    tick(CORE_RESET_CYCLES + 4);
    random_phase();
    rst_n = 1;
    reg_rst_n = 1;
    tick(4);
    initialize();
    quick_check();
  endtask

  // resets at their minimum length from a random phase
  task automatic assert_resets(input logic core, input logic registers);
    random_phase();
    reset_start = $realtime;
    if (core) rst_n = 0;
    if (registers) begin
      reg_rst_n = 0;
      reset_register_model();
    end
    if (core && registers) cke_allowed = 0;
  endtask

  task automatic hold_reset(input int cycles);
    realtime left;
    left = reset_start + cycles * period_ns - $realtime;
    if (left < 0) fail("reset held past its minimum length");
    else #(left);
  endtask

  task automatic release_core_reset();
    hold_reset(CORE_RESET_CYCLES);
    rst_n = 1;
  endtask

  task automatic release_register_reset();
    hold_reset(2 * REG_RESET_CYCLES);
    reg_rst_n = 1;
  endtask

  // with both resets low, rst_n ends first and reg_rst_n two clk cycles later
  task automatic release_resets();
    if (!rst_n) release_core_reset();
    if (!reg_rst_n) release_register_reset();
  endtask

  // offers in the first cycle after a reset
  task automatic expect_core_offers();
    repeat (2) @(posedge clk);
    for (int c = 0; c < CORES; c++)
      if (!awvalid[c] || !wvalid[c] || !arvalid[c])
        fail($sformatf("core %0d AW, W and AR were not offered in the first cycle after rst_n", c));
  endtask

  task automatic expect_lite_offer();
    repeat (2) @(posedge reg_clk);
    if (!axil_arvalid && !(axil_awvalid && axil_wvalid))
      fail("no AXI4-Lite transfer offered in the first reg_clk cycle after the reset");
  endtask

  // first accesses on every port
  task automatic queue_first_accesses(input int row);
    for (int c = 0; c < CORES; c++) begin
      write_block(c, address_of(1, row, c));
      read_block(c, address_of(0, row, c));
    end
  endtask

  task automatic read_first_writes(input int row);
    for (int c = 0; c < CORES; c++) read_block(c, address_of(1, row, c));
    wait_idle();
  endtask

  function automatic logic traffic_under_way();
    logic reading;
    logic writing;
    reading = 0;
    writing = 0;
    for (int c = 0; c < CORES; c++) begin
      if (r_queue[c].size() != 0 && r_queue[c][0].beat != 0) reading = 1;
      if (w_beat[c] != 0) writing = 1;
    end
    return reading && writing && wdata_queue.size() != 0;
  endfunction

  // mid-traffic means a read and a write burst partly through their ports, with write data due on the DFI
  task automatic wait_mid_traffic();
    int limit;
    int open;
    random_traffic(40, 3, 8, 0);
    limit = cycle + 4000;
    while (!traffic_under_way() && cycle < limit) tick();
    if (!traffic_under_way()) fail("no read and write burst were ever partly through the ports together");
    open = 0;
    for (int c = 0; c < CORES; c++) open += open_requests[c];
    note($sformatf("reset with %0d requests open", open));
  endtask

  // counters and status as after power-up
  task automatic check_cleared();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[0] || !value[1] || value[4:3] != 0) fail($sformatf("STATUS %b after the resets", value[4:0]));
    reg_read(REG_ECC_COUNT, value);
    if (value != 0) fail($sformatf("ECC_COUNT %h after the resets", value));
    reg_read(REG_ECC_ADDR, value);
    if (value != 0) fail($sformatf("ECC_ADDR %h after the resets", value));
    reg_read(REG_IRQ_STATUS, value);
    if (value != 0) fail($sformatf("IRQ_STATUS %h after the resets", value));
    reg_read(REG_HIT_COUNT, value);
    if (value != 0) fail($sformatf("HIT_COUNT %h after the resets", value));
    if (irq) fail("irq high after the resets");
  endtask

  // software's recovery after a core reset
  task automatic restore_stopped();
    reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
    wait_status(2, 1);
    direct(1);
  endtask

  // the random start state comes from +verilator+rand+reset+2, and a zero start fails the run
  task automatic run_power_up();
    logic [31:0] value;
    logic [1:0] resp;
    logic aborted;
    if (start_pattern == 0) fail("the bench's uninitialised state reads zero, so this run did not start from a random state");
    reset_watch = 1;
    tick(8);
    checking = 1;
    queue_first_accesses(60);
    reg_launch(0, REG_ID, '0, 4'hF, RESP_OKAY, 1, 1);

    // rst_n rises after the sixteenth clk edge and before the seventeenth, no less than 16 periods from time zero, and
    // reg_rst_n two periods later
    #((CORE_RESET_CYCLES - 8 + $urandom_range(45, 5) / 100.0) * period_ns);
    rst_n = 1;
    fork
      expect_core_offers();
    join_none
    #((2 * REG_RESET_CYCLES - CORE_RESET_CYCLES) * period_ns);
    reg_rst_n = 1;
    fork
      expect_lite_offer();
    join_none
    reg_collect(resp, value, aborted);
    if (aborted || resp != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("first AXI4-Lite read after power-up returned %h response %0d", value, resp));
    check_all_registers();
    check_cleared();
    initialize();
    wait_idle();
    read_first_writes(60);

    random_traffic(30, 3, 8, 5);
    wait_idle();
    for (int c = 0; c < CORES; c++) read_back(c);
    wait_idle();
    reset_watch = 0;
  endtask

  task automatic run_reset_first_access();
    logic [31:0] value;
    logic [1:0] resp;
    logic aborted;
    initialize();
    for (int c = 0; c < CORES; c++) begin
      write_block(c, address_of(0, 60, c));
      write_block(c, address_of(0, 62, c));
    end
    wait_idle();
    reset_watch = 1;

    // rst_n alone, then every AXI4 port and a precharge-all in the first cycle after it
    wait_mid_traffic();
    assert_resets(1, 0);
    tick(RESET_GRACE + 4);
    queue_first_accesses(60);
    release_resets();
    fork
      expect_core_offers();
      expect_lite_offer();
    join_none
    direct(1);
    reg_read(REG_STATUS, value);
    if (value[0] || value[4]) fail($sformatf("STATUS %b after a core reset", value[4:0]));
    check_register(REG_CTRL);
    initialize();
    wait_idle();
    read_first_writes(60);

    // reg_rst_n alone with a register read under way, then a register write in the first cycle after it
    wait_mid_traffic();
    reg_launch(0, REG_HIT_COUNT);
    tick(3);
    assert_resets(0, 1);
    reg_collect(resp, value, aborted);
    reg_launch(1, REG_TIMING2, {12'b0, 4'd2, 4'd1, 12'd1000}, 4'hF, RESP_OKAY, 1);
    release_resets();
    fork
      expect_lite_offer();
    join_none
    reg_collect(resp, value, aborted);
    if (aborted) fail("the first AXI4-Lite write after reg_rst_n was dropped");
    check_all_registers();
    reg_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS.RUNNING low after a register reset alone");
    wait_idle(40000);
    stop_controller();
    start_controller();

    // both resets, then every port in the first cycle after them
    wait_mid_traffic();
    assert_resets(1, 1);
    tick(RESET_GRACE + 4);
    queue_first_accesses(62);
    reg_launch(0, REG_ID, '0, 4'hF, RESP_OKAY, 1, 1);
    release_core_reset();
    fork
      expect_core_offers();
    join_none
    release_register_reset();
    fork
      expect_lite_offer();
    join_none
    reg_collect(resp, value, aborted);
    if (aborted || resp != RESP_OKAY || value != ID_VALUE)
      fail($sformatf("first AXI4-Lite read after both resets returned %h response %0d", value, resp));
    check_all_registers();
    check_cleared();
    initialize();
    wait_idle();
    read_first_writes(62);
    reset_watch = 0;
  endtask

  // transfers between the clocks: 0 start, 1 stop, 2 direct command and its acknowledge, 3 ECC error report,
  // 4 direct command held back by tRFC
  task automatic prepare_crossing(input int crossing);
    case (crossing)
      0: if (run_state != STOPPED) stop_controller();
      1: if (run_state != RUNNING) start_controller();
      2: begin
        if (run_state != STOPPED) stop_controller();
        if (!reg_model[REG_CTRL >> 2][1]) reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
      end
      4: begin
        if (run_state != STOPPED) stop_controller();
        if (reg_model[REG_TIMING1 >> 2][24:17] != 8'(delay_refresh_cycles))
          reg_write(REG_TIMING1, {TIMING1_DEFAULT[31:25], 8'(delay_refresh_cycles), TIMING1_DEFAULT[16:0]});
        if (!reg_model[REG_CTRL >> 2][1]) reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);

        // the shadow copy takes the register's tRFC at a start, so both hold the same value whichever one is used
        if (shadow_reload) begin
          start_controller();
          stop_controller();
          shadow_reload = 0;
        end
        direct(2);
        if (delay_settled) tick(delay_refresh_cycles + 20);
      end
      3: begin
        if (run_state != RUNNING) start_controller();
        write_block(0, address_of(0, 24, 3));
        wait_idle();
        read_block(0, address_of(0, 24, 2));
        wait_idle();
        reg_write(REG_ECC_COUNT, 0);
        reg_write(REG_IRQ_STATUS, 3);
        inject(0, address_of(0, 24, 3), 5, 40'h800010);
      end
    endcase
  endtask

  task automatic launch_crossing(input int crossing);
    direct_t d;

    // launched while the register file offers AW, so that its handshake falls in the same cycle of every pass
    if (crossing != 3) while (!(reg_clk && axil_awready)) tick();
    case (crossing)
      0: begin
        shadow_timing = timing_of(reg_model[REG_TIMING0 >> 2], reg_model[REG_TIMING1 >> 2], reg_model[REG_TIMING2 >> 2]);
        shadow_map = reg_model[REG_BANK_MAP >> 2];
        run_state = STARTING;
        reg_launch(1, REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);
      end
      1: begin
        run_state = STOPPING;
        reg_launch(1, REG_CTRL, CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);
      end
      2, 4: begin
        d.command = CMD_PREA;
        d.bank = 0;
        d.address = 0;
        direct_expect.push_back(d);
        reg_launch(1, REG_DCMD, 32'h1, 4'hF, RESP_OKAY, 0, 0, 1);
      end
      default: crossing_tag = traffic::add(0, 0, address_of(0, 24, 3));
    endcase
    if (crossing != 3) while (lite_state == LITE_IDLE) tick();
  endtask

  // last event of a crossing seen at the pins
  function automatic logic crossing_done(input int crossing);
    case (crossing)
      0: return run_state == RUNNING && lite_finished == lite_issued && arready[0];
      1: return lite_finished == lite_issued && !arready[0];
      2, 4: return lite_finished == lite_issued;
      default: return r_cycle.exists(crossing_tag);
    endcase
  endfunction

  // the outcome after a reset: 0 rst_n, 1 reg_rst_n, 2 both, 3 none
  task automatic settle_crossing(input int crossing, input int which, input int offset);
    logic [31:0] value;
    logic [31:0] address;
    logic [31:0] fresh;
    logic [31:0] stale;
    logic [1:0] resp;
    logic aborted;
    string name;
    name = $sformatf("%s with %s in cycle %0d", crossing_names[crossing], reset_names[which], offset);
    resp = RESP_OKAY;
    aborted = 0;
    if (crossing != 3) reg_collect(resp, value, aborted);
    if ((crossing == 2 || crossing == 4) && aborted) check_dropped_direct(name);
    tick(24);
    if (aborted && (which == 0 || which == 3)) fail({name, ": AXI4-Lite transfer dropped"});
    if (!aborted && crossing < 2 && resp != RESP_OKAY) fail($sformatf("%s: CTRL write answered %0d", name, resp));
    case (crossing)
      0, 1: begin
        reg_read(REG_STATUS, value);
        if (which == 0 || which == 2) begin
          if (value[0] || value[4]) fail($sformatf("%s: STATUS %b", name, value[4:0]));
        end else begin
          if (value[0] && crossing == 0 && run_state != RUNNING) fail({name, ": running without a PREA at start"});
          if (!value[0] && crossing == 0 && run_state == RUNNING) fail({name, ": a register reset stopped a started controller"});
          if (which == 3 && value[0] != (crossing == 0)) fail($sformatf("%s: STATUS %b", name, value[4:0]));
          run_state = value[0] ? RUNNING : STOPPED;
        end
      end
      2, 4: begin
        if (which == 3 && (resp != RESP_OKAY || direct_expect.size() != 0)) fail({name, ": DCMD not answered and issued"});
        if (which == 1 && !aborted && resp != RESP_OKAY) fail($sformatf("%s: DCMD answered %0d", name, resp));
        if (!aborted && resp == RESP_SLVERR && direct_expect.size() == 0) fail({name, ": DCMD answered SLVERR but was issued"});
        if (!aborted && resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("%s: DCMD answered %0d", name, resp));
        direct_expect.delete();

        // a write that reg_rst_n dropped must not reach the DFI later, when software sets CKE again
        if (which == 1 && aborted) begin
          direct_expect.push_back('{CMD_PREA, 3'd0, 14'd0});
          reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
          tick(40);
          if (direct_expect.size() == 0) fail({name, ": a DCMD that reg_rst_n dropped was issued once CKE was set again"});
          direct_expect.delete();
        end
      end
      default: begin
        fresh = {6'b0, 2'd0, device_key(0, address_of(0, 24, 3))};
        stale = (which == 0) ? {6'b0, 2'd0, device_key(0, address_of(0, 24, 2))} : 32'h0;
        reg_read(REG_ECC_COUNT, value);
        reg_read(REG_ECC_ADDR, address);
        if (which == 2 && value != 0) fail($sformatf("%s: ECC_COUNT %h", name, value));
        if (which == 3 && value != 32'h00010000) fail($sformatf("%s: ECC_COUNT %h", name, value));
        if (value[15:0] != 0 || value[31:16] > 1) fail($sformatf("%s: ECC_COUNT %h", name, value));
        if (address != ((value[31:16] == 1) ? fresh : stale))
          fail($sformatf("%s: ECC_ADDR %h with %0d errors counted, expected %h or %h", name, address, value[31:16], fresh, stale));
        reg_read(REG_IRQ_STATUS, address);
        if (address[1:0] != {1'b0, value[16]}) fail($sformatf("%s: IRQ_STATUS %b", name, address[1:0]));
      end
    endcase
    if (which == 0 || which == 2) restore_stopped();
  endtask

  // the command of a DCMD write that reg_rst_n dropped is issued while the reset is low or never. A command sampled
  // at edge n was launched at edge n - 1, and clk edges 1 to 2 * REG_RESET_CYCLES after the fall are inside the reset.
  task automatic check_dropped_direct(input string name);
    int launch_edge;
    if (direct_expect.size() == 0) begin
      launch_edge = direct_issue_cycle - 1 - reg_fall_cycle;
      if (launch_edge > 2 * REG_RESET_CYCLES)
        fail($sformatf("%s: the DCMD that reg_rst_n dropped was issued at clk edge %0d after the reset fell, once it had ended",
                       name, launch_edge));
      if (launch_edge > dropped_issue_latest) dropped_issue_latest = launch_edge;
    end
    direct_expect.delete();
  endtask

  task automatic report_dropped_direct();
    if (dropped_issue_latest == NEVER) note("no DCMD that reg_rst_n dropped was issued");
    else note($sformatf("a DCMD that reg_rst_n dropped was issued at most %0d clk edges after the reset fell",
                        dropped_issue_latest));
    dropped_issue_latest = NEVER;
  endtask

  // the direct command's crossing runs as a test of its own
  task automatic run_reset_crossings(input bit direct_command);
    int anchor;
    int window;
    initialize();
    reset_watch = 1;
    write_block(0, address_of(0, 24, 2));
    wait_idle();
    inject(0, address_of(0, 24, 2), 1, 40'h30);

    for (int crossing = 0; crossing < 4; crossing++) begin
      if ((crossing == 2) != direct_command) continue;
      prepare_crossing(crossing);
      launch_crossing(crossing);
      anchor = cycle;
      while (!crossing_done(crossing) && cycle < anchor + 2000) tick();
      // two reg_clk cycles more for the value to reach the other domain's registers
      window = cycle - anchor + 4;
      settle_crossing(crossing, 3, 0);
      note($sformatf("%s spans %0d clk cycles from its launch", crossing_names[crossing], window));
      for (int which = 0; which < 3; which++)
        for (int offset = 0; offset <= window; offset++) begin
          prepare_crossing(crossing);
          launch_crossing(crossing);
          tick(offset);
          pulse_resets(which != 1, which != 0);
          settle_crossing(crossing, which, offset);
        end
    end
    if (direct_command) report_dropped_direct();
    reset_watch = 0;
    if (run_state != RUNNING) start_controller();
  endtask

  // a direct command after a stop that the tRFC of a direct REF holds back by an even and by an odd count of cycles,
  // so that it is granted in either phase of reg_clk
  task automatic run_reset_direct_delayed();
    int anchor;
    int window;
    int latency;
    int delay [2];
    logic phase [2];
    initialize();
    reset_watch = 1;

    // the command's own latency, launched once tRFC has passed
    delay_refresh_cycles = DELAY_REFRESH_CYCLES;
    shadow_reload = 1;
    delay_settled = 1;
    prepare_crossing(4);
    launch_crossing(4);
    anchor = cycle;
    while (!crossing_done(4) && cycle < anchor + 2000) tick();
    latency = direct_issue_cycle - anchor;
    settle_crossing(4, 3, 0);
    delay_settled = 0;

    for (int variant = 0; variant < 2; variant++) begin
      delay_refresh_cycles = DELAY_REFRESH_CYCLES + variant;
      shadow_reload = 1;
      prepare_crossing(4);
      launch_crossing(4);
      anchor = cycle;
      while (!crossing_done(4) && cycle < anchor + 2000) tick();
      window = cycle - anchor + 4;
      delay[variant] = direct_issue_cycle - anchor - latency;
      phase[variant] = direct_issue_phase;
      settle_crossing(4, 3, 0);
      note($sformatf("with tRFC %0d the direct command waits %0d cycles beyond its latency of %0d, is issued with reg_clk %b and spans %0d clk cycles",
                     delay_refresh_cycles, delay[variant], latency, phase[variant], window));
      for (int which = 0; which < 3; which++)
        for (int offset = 0; offset <= window; offset++) begin
          prepare_crossing(4);
          launch_crossing(4);
          tick(offset);
          pulse_resets(which != 1, which != 0);
          settle_crossing(4, which, offset);
        end
    end
    if (delay[0] <= 0 || delay[1] <= 0) fail($sformatf("tRFC held the direct command back by %0d and %0d cycles", delay[0], delay[1]));
    if (phase[0] == phase[1]) fail("both delays put the direct command in the same reg_clk phase");
    report_dropped_direct();

    reset_watch = 0;
    reg_write(REG_TIMING1, TIMING1_DEFAULT);
    start_controller();
  endtask

  // a DCMD written in each cycle from the B response of the CTRL write that starts the controller until its PREA
  task automatic refuse_during_start(input logic held);
    int finished;
    int span;
    span = 1;
    for (int offset = 0; offset <= span; offset++) begin
      if (held) direct(2);
      shadow_timing = timing_of(reg_model[REG_TIMING0 >> 2], reg_model[REG_TIMING1 >> 2], reg_model[REG_TIMING2 >> 2]);
      shadow_map = reg_model[REG_BANK_MAP >> 2];
      run_state = STARTING;
      reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);
      finished = cycle;
      tick(offset);
      direct((offset % 3 == 0) ? 0 : (offset % 3 == 1) ? 3 : 4, 2 + offset % 2, 14'h0400 + offset, RESP_SLVERR);
      wait_status(0, 1);
      if (run_state != RUNNING) fail("controller running without a PREA at start");
      run_state = RUNNING;
      if (offset == 0) begin
        span = start_issue_cycle - finished + 2;
        note($sformatf("the start's precharge-all follows its B response by %0d cycles", start_issue_cycle - finished));
      end
      stop_controller();
    end
  endtask

  // a start written while the PHY is held back, so that it waits for dfi_init_complete
  task automatic hold_start();
    init_hold = 1;
    pulse_resets(1, 0);

    // a core reset may hold every command for the longest spacing that the timing fields allow
    tick(260);
    shadow_timing = timing_of(reg_model[REG_TIMING0 >> 2], reg_model[REG_TIMING1 >> 2], reg_model[REG_TIMING2 >> 2]);
    shadow_map = reg_model[REG_BANK_MAP >> 2];
    run_state = STARTING;
    start_issue_cycle = NEVER;
    reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);

    // the PHY has seen dfi_init_start and would now complete
    while (!(u_device.init_start_seen && u_device.complete_state)) tick();
    if (dfi_init_complete) fail("dfi_init_complete high while the PHY is held back");
  endtask

  // a DCMD MRS, with dfi_init_complete released and a reset pulsed at given cycles from its AW and W offer
  task automatic meet_start(input int release_offset, input int which, input int reset_offset,
                            output int anchor, output int span, output logic [1:0] resp, output logic aborted);
    logic [31:0] value;
    while (!(reg_clk && axil_awready)) tick();
    direct_expect.push_back('{CMD_MRS, 3'd0, 14'h0632});
    direct_issue_cycle = NEVER;
    reg_launch(1, REG_DCMD, {12'b0, 14'h0632, 3'd0, 3'd3}, 4'hF, RESP_OKAY, 0, 0, 1);
    while (lite_state == LITE_IDLE) tick();
    anchor = cycle;
    span = NEVER;
    fork
      begin
        tick(release_offset);
        init_hold = 0;
      end
      if (which < 3) begin
        tick(reset_offset);
        pulse_resets(which != 1, which != 0);
      end
      begin
        while (lite_finished < lite_issued) tick();
        span = cycle - anchor;
      end
    join
    reg_collect(resp, value, aborted);
  endtask

  // OKAY only with the command issued before the start's precharge-all, SLVERR or a dropped write otherwise
  task automatic settle_meeting(input string name, input int which, input logic [1:0] resp, input logic aborted);
    logic [31:0] value;
    if (aborted && which != 1) fail({name, ": DCMD write dropped"});
    if (aborted) check_dropped_direct(name);
    if (!aborted && resp == RESP_OKAY && direct_issue_cycle == NEVER) fail({name, ": DCMD answered OKAY but not issued"});
    tick(24);
    if (!aborted && resp == RESP_SLVERR && direct_expect.size() == 0) fail({name, ": DCMD answered SLVERR but was issued"});
    if (!aborted && resp != RESP_OKAY && resp != RESP_SLVERR) fail($sformatf("%s: DCMD answered %0d", name, resp));
    if (direct_issue_cycle != NEVER && start_issue_cycle != NEVER && direct_issue_cycle > start_issue_cycle)
      fail($sformatf("%s: DCMD issued %0d cycles after the start's precharge-all", name,
                     direct_issue_cycle - start_issue_cycle));
    direct_expect.delete();

    reg_read(REG_STATUS, value);
    case (which)
      0: if (value[0] || value[4]) fail($sformatf("%s: STATUS %b", name, value[4:0]));
      1: begin
        if (value[0] && run_state != RUNNING) fail({name, ": running without a PREA at start"});
        if (!value[0] && run_state == RUNNING) fail({name, ": a register reset stopped a started controller"});
        run_state = value[0] ? RUNNING : STOPPED;
      end
      default: if (!value[0] || run_state != RUNNING) fail($sformatf("%s: STATUS %b, start not completed", name, value[4:0]));
    endcase
  endtask

  // a DCMD written while a start waits for the PHY meets the start's first cycle when dfi_init_complete rises as
  // the DCMD arrives in the core domain. Either may go first, but the DCMD answers OKAY only if it was issued.
  task automatic run_direct_meets_start();
    int anchor;
    int span;
    int latency;
    int start_latency;
    int released;
    int limit;
    string outcomes;
    int meeting [2];
    int spans [int];
    logic [1:0] resp;
    logic aborted;
    initialize();
    stop_controller();
    reset_watch = 1;

    // the DCMD's own latency with the PHY ready, and the start's from dfi_init_complete
    meet_start(0, 3, 0, anchor, span, resp, aborted);
    latency = direct_issue_cycle - anchor;
    if (resp != RESP_OKAY || direct_expect.size() != 0) fail("DCMD MRS not answered and issued while stopped");
    direct_expect.delete();
    tick(8);
    hold_start();
    released = cycle;
    init_hold = 0;
    limit = cycle + 200;
    while (run_state != RUNNING && cycle < limit) tick();
    start_latency = start_issue_cycle - released;
    if (run_state != RUNNING) fail("a start held for dfi_init_complete never issued its precharge-all");
    note($sformatf("DCMD latency %0d clk cycles from its AW and W offer, start latency %0d from dfi_init_complete",
                   latency, start_latency));

    // dfi_init_complete in each cycle from the DCMD's launch to past its issue
    outcomes = "";
    for (int offset = 0; offset <= latency + 2; offset++) begin
      hold_start();
      meet_start(offset, 3, 0, anchor, span, resp, aborted);
      spans[offset] = span;
      outcomes = {outcomes, (direct_expect.size() == 0) ? "I" : "R"};
      settle_meeting($sformatf("DCMD with dfi_init_complete in cycle %0d", offset), 3, resp, aborted);
    end
    meeting[1] = NEVER;
    for (int offset = 1; offset < outcomes.len(); offset++)
      if (meeting[1] == NEVER && outcomes[offset] != outcomes[offset - 1]) meeting[1] = offset;
    note($sformatf("DCMD issued (I) or refused (R) with dfi_init_complete in cycles 0 to %0d: %s", latency + 2, outcomes));
    if (meeting[1] == NEVER) begin
      fail("dfi_init_complete never changed the DCMD's outcome, so the start was never met");
      meeting[1] = (latency - start_latency < 1) ? 1 : latency - start_latency;
    end
    meeting[0] = meeting[1] - 1;

    // each reset in each cycle of the transfer, on both sides of the meeting
    for (int which = 0; which < 2; which++)
      foreach (meeting[m])
        for (int offset = 0; offset <= spans[meeting[m]] + 4; offset++) begin
          hold_start();
          meet_start(meeting[m], which, offset, anchor, span, resp, aborted);
          settle_meeting($sformatf("DCMD with dfi_init_complete in cycle %0d and %s in cycle %0d", meeting[m],
                                   reset_names[which], offset), which, resp, aborted);
        end
    report_dropped_direct();

    reset_watch = 0;
    init_hold = 0;
    pulse_resets(1, 0);
    tick(4);
    restore_stopped();
    start_controller();
    quick_check();
  endtask

  // DCMD writes are refused while the controller runs, from the CTRL write that starts it
  task automatic run_direct_refused();
    initialize();

    // every op while running, with no command on the DFI
    avoid_refresh(400);
    dfi_quiet = 1;
    for (int code = 0; code < 8; code++) direct(code, code, 14'h0400 + code, RESP_SLVERR);
    tick(20);
    dfi_quiet = 0;
    quick_check();
    stop_controller();

    // a start at once, and a start whose PREA waits out the tRFC of a direct REF
    refuse_during_start(0);
    reg_write(REG_TIMING1, {TIMING1_DEFAULT[31:25], 8'd40, TIMING1_DEFAULT[16:0]});
    start_controller();
    stop_controller();
    refuse_during_start(1);
    reg_write(REG_TIMING1, TIMING1_DEFAULT);
    start_controller();
    quick_check();
  endtask

  // a DCMD with its OP byte unstrobed, which takes the OP of the last DCMD that waited for its command
  task automatic direct_held_op(input int written_op, input int held_op, input logic [1:0] expected);
    direct_t d;
    if (expected == RESP_OKAY) begin
      d.command = (held_op == 0) ? CMD_NOP : CMD_PREA;
      d.bank = 0;
      d.address = 0;
      direct_expect.push_back(d);
    end
    reg_launch(1, REG_DCMD, {29'b0, written_op[2:0]}, 4'hE, expected, 1, 0, 1);
    while (lite_finished < lite_issued) tick();
  endtask

  // a DCMD other than NOP is refused while CTRL.CKE is clear, so that a CTRL write behind it can pass
  task automatic run_direct_without_cke();
    int limit;
    check_register(REG_CTRL);
    wait_status(2, 1);
    dfi_quiet = 1;
    reg_launch(1, REG_DCMD, 32'h1, 4'hF, RESP_SLVERR, 1, 0, 1);
    reg_launch(1, REG_CTRL, CTRL_CKE | CTRL_ODT, 4'hF, RESP_OKAY, 1);

    // the longest wait a set CKE would leave is tRFC at its largest, 255 cycles, and the crossings
    limit = cycle + CKE_WAIT_LIMIT;
    while (lite_finished < lite_issued && cycle < limit) tick();
    if (lite_finished < lite_issued) begin
      fail($sformatf("AXI4-Lite port hung: a DCMD precharge-all written with CTRL.CKE clear is unanswered after %0d cycles, and the CTRL write that sets CKE waits behind it",
                     CKE_WAIT_LIMIT));

      // only a reset frees the port, and the dropped command must not follow once CKE is set
      lite_issued -= lite_ops.size();
      lite_ops.delete();
      pulse_resets(0, 1);
      while (lite_finished < lite_issued) tick();
      direct_expect.delete();
      reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
      tick(60);
    end

    // the refused precharge-all must not follow now that CKE is set
    tick(60);
    dfi_quiet = 0;
    check_register(REG_CTRL);

    // with CKE set
    direct(1);
    direct_held_op(0, 1, RESP_OKAY);

    // with CKE cleared again
    reg_write(REG_CTRL, CTRL_ODT);
    dfi_quiet = 1;
    direct_held_op(0, 1, RESP_SLVERR);
    direct(4, 2, 0, RESP_SLVERR);
    tick(60);
    dfi_quiet = 0;
    check_register(REG_CTRL);

    // held bytes through reg_rst_n alone, cleared by rst_n alone
    reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
    direct(1);
    pulse_resets(0, 1);
    reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT);
    direct_held_op(0, 1, RESP_OKAY);
    pulse_resets(1, 0);
    wait_status(2, 1);
    direct_held_op(1, 0, RESP_OKAY);

    initialize();
    quick_check();
  endtask

  // a NOP is refused like every other DCMD while CTRL.CKE is clear, whether its OP is written or held
  task automatic run_direct_nop_without_cke();
    check_register(REG_CTRL);
    wait_status(2, 1);
    dfi_quiet = 1;
    cke_rise_watch = 1;
    direct(0, 0, 0, RESP_SLVERR);
    direct_held_op(1, 0, RESP_SLVERR);
    tick(60);
    dfi_quiet = 0;
    cke_rise_watch = 0;
    check_register(REG_CTRL);

    initialize();
    quick_check();
  endtask

  // a CTRL write that stops the controller and clears CKE is launched 0 to 46 cycles before a refresh's PREA is
  // due, with a row open on every core. The refresh is timed from the PREA of the one before it, because the
  // interface does not fix when the first refresh after a start falls due.
  task automatic run_stop_clears_cke();
    int lead;
    int settled;
    int due;
    int count;
    int stopped;
    int running_seen;
    int limit;
    int errors_before;
    int distance [24];
    int farthest_done;
    int closest_undone;
    string outcomes;
    reg_write(REG_TIMING2, {TIMING2_DEFAULT[31:12], 12'd400});
    initialize();
    outcomes = "";
    for (int step = 0; step < 24; step++) begin
      lead = 2 * step;
      quick_check();

      // a refresh with a row open on every core and the banks idle, from which the next is timed
      for (int c = 0; c < CORES; c++) write_block(c, address_of(0, 1 + step % 3, c));
      wait_idle();
      tick(40);
      settled = cycle;
      limit = settled + 2 * int'(shadow_timing.refi);
      while (refresh_prea_last < settled && cycle < limit) tick();
      if (refresh_prea_last < settled) fail("no refresh PREA with a row open on every core");
      due = refresh_prea_last + int'(shadow_timing.refi);
      for (int c = 0; c < CORES; c++) write_block(c, address_of(0, 1 + step % 3, c));
      wait_idle();
      if (cycle >= due - lead - 40) fail($sformatf("cycle %0d is already past the launch %0d cycles before the refresh", cycle, lead));
      while (cycle < due - lead - 40) tick();
      errors_before = errors + device_errors;
      count = refresh_count;
      stop_prea_cycle = NEVER;
      refresh_deferred = 1;
      cke_rise_watch = 1;
      run_state = STOPPING;

      // the register port offers its next transfer as soon as a read completes, so the R of a STATUS read is held
      // until the launch cycle to place the stop write within a reg_clk cycle
      lite_release_cycle = due - lead;
      reg_launch(0, REG_STATUS);
      reg_write(REG_CTRL, CTRL_ODT | CTRL_IRQ_EN);
      lite_release_cycle = NEVER;
      distance[step] = due - lite_accept_cycle;
      finish_stop();
      stopped = cycle;
      tick(100);
      if (dfi_cke) fail("dfi_cke high 100 cycles after STATUS.RUNNING fell with CTRL.CKE clear");

      // CKE alone and then a start, or CKE with the start
      cke_rise_watch = 0;
      if (step % 2 == 0) begin
        reg_write(REG_CTRL, CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);
        tick(100);
      end

      // STATUS.RUNNING reads 1 once the start is taken, while its PREA may still wait out tRFC behind the refresh's
      // REF, so the ports are watched for staying closed until that PREA
      start_port_watch = 1;
      launch_start(CTRL_IRQ_EN);
      wait_status(0, 1);
      running_seen = cycle;
      limit = running_seen + int'(shadow_timing.rfc) + int'(shadow_timing.rpa) + 40;
      while (run_state == STARTING && cycle < limit) tick();
      start_port_watch = 0;
      if (run_state != RUNNING) fail("no PREA of the start within tRFC and tRPA after STATUS.RUNNING read 1");
      run_state = RUNNING;
      limit = running_seen + 60;
      while (stop_prea_cycle != NEVER && refresh_count == count && cycle < limit) tick();
      if (stop_prea_cycle != NEVER && refresh_count == count)
        fail($sformatf("refresh PREA of cycle %0d, in the stop, has no REF 60 cycles after the start", stop_prea_cycle));
      refresh_deferred = 0;
      stop_prea_cycle = NEVER;

      count = refresh_count - count;
      if (count > 1) fail($sformatf("%0d refreshes around one stop", count));
      outcomes = {outcomes, (count == 0) ? "." : (u_device.last_ref < stopped) ? "S" : "C"};
      if (errors + device_errors != errors_before)
        note($sformatf("errors above from the stop launched %0d cycles before the refresh", lead));
    end
    quick_check();

    // a stop accepted closer to the refresh than one that had it done must have it done too
    farthest_done = -1000;
    closest_undone = 1000;
    for (int step = 0; step < 24; step++)
      if (outcomes[step] == ".") closest_undone = (distance[step] < closest_undone) ? distance[step] : closest_undone;
      else farthest_done = (distance[step] > farthest_done) ? distance[step] : farthest_done;
    note($sformatf("refresh before STATUS.RUNNING fell (S), after CKE was set (C) or none (.), writes accepted %0d to %0d cycles before: %s",
                   distance[0], distance[23], outcomes));
    note($sformatf("stop accepted at most %0d cycles before the refresh with it done, at least %0d without",
                   farthest_done, closest_undone));
    if (farthest_done >= closest_undone)
      fail($sformatf("a stop accepted %0d cycles before the refresh left it undone, but one accepted %0d cycles before had it done",
                     closest_undone, farthest_done));
    if (outcomes[0] == "." || outcomes[23] != ".")
      fail("the stops did not cross the cycle where the refresh falls due");
  endtask

  // one core alone reads one row back to back, with every burst returned 8 cycles after its dfi_rddata_en
  task automatic run_one_core_reads(input logic throttled, input int core = 0, input logic check_gaps = 1,
                                   input logic bring_up = 1);
    real figure;
    int row;
    int read_delay;
    row = 26;
    if (bring_up) initialize();
    if (throttled) begin
      for (int i = 0; i < 32; i++) write_block(core, address_of(0, row, i));
      wait_idle();

      // RREADY high for 6 cycles, low for 1, high for 2 and low for 4
      rready_pattern = 16'h1C37;
      rready_period = 13;
    end
    read_delay = u_device.read_delay;
    u_device.read_delay = 8;
    stream_core = check_gaps ? core : -1;
    stream_gaps = 0;
    stream_first_gap = NEVER;
    measure_command = CMD_READ;
    measure_skip = 16;
    measure_limit = 250;
    measure_seen = 0;
    gap_sum = 0;
    gap_count = 0;
    last_measured = NEVER;
    refresh_between = 0;
    for (int i = 0; i < 300; i++) read_block(core, address_of(0, row, throttled ? i % 32 : i % 128));
    wait_idle(40000);
    measure_command = CMD_NONE;
    u_device.read_delay = read_delay;
    stream_core = -1;
    rready_pattern = '0;

    if (gap_count < measure_limit) fail($sformatf("only %0d bursts measured", gap_count));
    else begin
      figure = real'(gap_sum) / real'(gap_count);
      if (throttled) note($sformatf("one core alone reads a burst every %0.3f cycles with RREADY throttled", figure));
      else begin
        $display("FIGURE one_core_read_cycles_per_burst %0.3f", figure);
        note($sformatf("core %0d alone reads a burst every %0.3f cycles", core, figure));
        if (figure > 8.0)
          fail($sformatf("core %0d alone reads a burst every %0.3f cycles between refreshes, the specification gives 8",
                         core, figure));
      end
    end

    // RVALID may drop between the beats of a burst, so the gaps are reported and only the burst rate is checked
    if (check_gaps) begin
      $display("FIGURE one_core_read_gaps %0d", stream_gaps);
      if (stream_gaps != 0)
        note($sformatf("core %0d RVALID low in %0d cycles inside bursts while RREADY was high, the first in cycle %0d",
                       core, stream_gaps, stream_first_gap));
    end
  endtask

  // a core reset leaves the device's spacings as they were, so the direct commands that recover from it must still
  // meet those of the commands issued just before it
  task automatic run_spacing_across_reset();
    int reference;
    int shortest [2];
    int earlier;
    int init_cycles;
    int unsigned tag;
    logic [31:0] block;
    initialize(0);
    init_cycles = u_device.init_cycles;

    // the device model checks every spacing with the timings of the last start, so the initialization's REFs are
    // left 255 cycles behind before the start that takes tRFC 255
    reg_write(REG_TIMING1, {TIMING1_DEFAULT[31:25], 8'd255, TIMING1_DEFAULT[16:0]});
    tick(256);
    start_controller();
    stop_controller();

    // REF, the reset and a precharge-all as soon as it ends
    direct(2);
    reference = u_device.last_ref;
    u_device.init_cycles = 20;
    pulse_resets(1, 0);
    direct(1);
    note($sformatf("precharge-all %0d cycles after the REF issued before rst_n, tRFC %0d", direct_issue_cycle - reference,
                   shadow_timing.rfc));
    initialize(0);

    // tRAS and tRC of 31 and tRCD of 15 keep the READ behind the reset, and CL and tWR of 15 make the write recovery
    // 33 cycles. A PHY that completes at once lets the recovery start early, and the request is launched in each
    // cycle of the register file's 8-cycle transfer sequence.
    reg_write(REG_TIMING0, {2'b0, 4'd2, 4'd2, 5'd31, 5'd31, 4'd4, 4'd3, 4'd15});
    reg_write(REG_TIMING1, {3'b0, 4'd15, 8'd18, 5'd7, 4'd6, 4'd2, 4'd15});
    start_controller();
    u_device.init_cycles = 1;
    shortest = '{1000, 1000};
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        block = address_of(0, 33 + offset, kind);
        if (kind == 1) begin
          write_block(0, block);
          wait_idle();
        end
        avoid_refresh();
        while (!(reg_clk && axil_awready)) tick();
        tick(offset);

        // an ACT for a read, or a WRITE to an open row
        earlier = kind ? cas_count[0] : act_count[0];
        tag = traffic::add(0, kind, block, 3, 3, BURST_INCR, cycle + 1);
        while ((kind ? cas_count[0] : act_count[0]) == earlier) tick();
        reference = kind ? cas_cycle[tag] : act_cycle_of[0];
        pulse_resets(1, 0);
        if (kind) direct(4, map_bank(0, 0));
        else direct(1);
        if (direct_issue_cycle - reference < shortest[kind]) shortest[kind] = direct_issue_cycle - reference;
        initialize();
      end
    note($sformatf("after a core reset, precharge-all at least %0d cycles after an ACT, tRAS %0d", shortest[0],
                   shadow_timing.ras));
    note($sformatf("after a core reset, PRE at least %0d cycles after a WRITE, CL - 1 + 4 + tWR %0d", shortest[1],
                   int'(shadow_timing.cl) - 1 + 4 + int'(shadow_timing.wr)));
    u_device.init_cycles = init_cycles;
    stop_controller();
    reg_write(REG_TIMING0, TIMING0_DEFAULT);
    reg_write(REG_TIMING1, TIMING1_DEFAULT);
    start_controller();
    quick_check();
  endtask

  function automatic logic [459:0] core_domain_outputs();
    return {core_outputs[0].value, core_outputs[1].value, core_outputs[2].value, core_outputs[3].value, dfi_outputs};
  endfunction

  // the register domain's outputs that hold their value while the port is idle
  function automatic logic [32:0] steady_lite_outputs();
    return {axil_rdata, irq};
  endfunction

  // a reset pin that falls between two edges of its clock, or just before one, reaches no register of its domain
  // before the third edge, so every output of the domain holds through the second
  task automatic run_reset_assertion();
    logic [31:0] value;
    logic [459:0] core_before;
    logic [32:0] lite_before;
    logic core;
    real fraction;
    real period;
    string name;
    logic [31:0] block;
`ifdef DMC_RESET_PROBE
    string signal;
    realtime fall;
    realtime edge_before;
    int edges [4];
`endif
    initialize();
    block = address_of(0, 28, 5);
    write_block(0, block);
    wait_idle();
    reset_watch = 1;

    for (int pass = 0; pass < 4; pass++) begin
      core = pass < 2;
      fraction = (pass % 2 == 0) ? 0.4 : 0.97;
      period = core ? period_ns : 2.0 * period_ns;
      if (core) name = $sformatf("rst_n falling %0.2f ns after an edge of clk", fraction * period);
      else name = $sformatf("reg_rst_n falling %0.2f ns after an edge of reg_clk", fraction * period);

      // a corrected ECC error raises irq, and the last read leaves ID on the read data
      if (!core) begin
        inject(0, block, pass, 40'h4);
        read_block(0, block);
        wait_idle();
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);
        reg_read(REG_ID, value);
        tick(4);
        if (!irq) fail({name, ": irq low before the reset"});
      end
      avoid_refresh();

      if (core) @(posedge clk);
      else @(posedge reg_clk);
      #(fraction * period);
      core_before = core_domain_outputs();
      lite_before = steady_lite_outputs();
`ifdef DMC_RESET_PROBE
      edge_before = core ? clk_edge_time : reg_edge_time;
      fall = $realtime;
      foreach (probe_fall[i]) probe_fall[i] = -1;
`endif
      reset_start = $realtime;
      if (core) rst_n = 0;
      else begin
        reg_rst_n = 0;
        reg_fall_cycle = cycle;
        reset_register_model();
      end

      for (int count = 1; count <= 2; count++) begin
        if (core) @(posedge clk);
        else @(posedge reg_clk);
        #(period / 4.0);
        if (core && core_domain_outputs() != core_before)
          fail($sformatf("%s: AXI4 or DFI outputs changed at clk edge %0d", name, count));
        if (!core && steady_lite_outputs() != lite_before)
          fail($sformatf("%s: irq and read data changed from %b and %h at reg_clk edge %0d", name, lite_before[0],
                         lite_before[32:1], count));
      end
      release_resets();
`ifdef DMC_RESET_PROBE
      for (int i = (core ? 0 : 2); i < (core ? 2 : 4); i++) begin
        edges[i] = int'($floor((probe_fall[i] - edge_before) / period + 0.001));
        if (i % 2 == 1) signal = "rst_n";
        else signal = "boundary_rst_n";
        if (probe_fall[i] < fall) fail($sformatf("%s: %s did not fall", name, signal));
        else if (i % 2 == 0 && edges[i] != 3)
          fail($sformatf("%s: %s fell at edge %0d after the pin, not at the third", name, signal, edges[i]));
        else note($sformatf("%s: %s fell at edge %0d after the pin", name, signal, edges[i]));
      end
      if (edges[core ? 1 : 3] <= edges[core ? 0 : 2]) fail({name, ": rst_n fell no later than boundary_rst_n"});
`endif

      if (core) begin
        tick(20);
        initialize();
      end else begin
        tick(4);
        reg_write(REG_CTRL, CTRL_RUN | CTRL_CKE | CTRL_ODT | CTRL_IRQ_EN);
      end
      quick_check();
    end
    reset_watch = 0;
  endtask

  task automatic run_random();
    initialize();
    valid_gap_percent = 20;
    w_gap_percent = 20;
    rready_percent = 70;
    bready_percent = 70;
    random_traffic(150, 3, 8, 5);
    wait_idle(60000);
    valid_gap_percent = 0;
    w_gap_percent = 0;
    rready_percent = 100;
    bready_percent = 100;
    for (int c = 0; c < CORES; c++) read_back(c);
    wait_idle();

    // every timing at its least legal value
    stop_controller();
    reg_write(REG_TIMING0, {2'b0, 4'd2, 4'd2, 5'd2, 5'd2, 4'd2, 4'd2, 4'd2});
    reg_write(REG_TIMING1, {3'b0, 4'd2, 8'd2, 5'd2, 4'd2, 4'd2, 4'd2});
    reg_write(REG_TIMING2, {12'b0, 4'd2, 4'd2, 12'd300});
    start_controller();
    random_traffic(60, 3, 8, 0);
    wait_idle();
    for (int c = 0; c < CORES; c++) read_back(c);
    wait_idle();
  endtask

  task automatic load_bounds(input string file);
    int handle;
    int missing;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("latency bound table %s cannot be read", file));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 64; i++) latency_bound[i] = 0;
    $readmemh(file, latency_bound);
    missing = 0;
    for (int i = 0; i < 64; i++) if (latency_bound[i] == 0) missing++;
    if (missing != 0) fail($sformatf("latency bound table %s lacks %0d of its 64 entries", file, missing));
  endtask

  task automatic run_test(input string name, input int position);
    case (name)
      "workload": run_workload();
      "read_stream": run_read_stream();
      "latency": run_latency();
      "ordering": run_ordering();
      "narrow": run_narrow();
      "ecc": run_ecc();
      "refresh": run_refresh();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "resets": run_resets();
      "random": run_random();
      "power_up": begin
        if (position == 0) run_power_up();
        else fail("power_up must be the first test of its run");
      end
      "reset_first_access": run_reset_first_access();
      "reset_crossings": run_reset_crossings(0);
      "reset_direct_command": run_reset_crossings(1);
      "reset_direct_delayed": run_reset_direct_delayed();
      "direct_refused": run_direct_refused();
      "direct_meets_start": run_direct_meets_start();
      "direct_without_cke": run_direct_without_cke();
      "direct_nop_without_cke": run_direct_nop_without_cke();
      "stop_clears_cke": run_stop_clears_cke();
      "one_core_reads": run_one_core_reads(0);
      "one_core_reads_throttled": run_one_core_reads(1);
      "one_core_read_rate": for (int core = 0; core < 4; core++) run_one_core_reads(0, core, 0, core == 0);
      "spacing_across_reset": run_spacing_across_reset();
      "reset_assertion": run_reset_assertion();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string bound_file;
    string tests [$];
    int from;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("latency_bound=%s", bound_file)) bound_file = "tests/cases/latency_bound.hex";
    load_bounds(bound_file);

    // +test= may list several tests, run one after another, which keeps the bench within twelve runs
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    // power-up with both resets
    if (tests[0] != "power_up") begin
      rst_n = 0;
      reg_rst_n = 0;
      tick(8);
      checking = 1;
      tick(12);
      random_phase();
      reg_rst_n = 1;
      rst_n = 1;
      tick(4);
    end

    foreach (tests[i]) begin
      // each later test starts from both resets at their minimum length
      if (i > 0) begin
        pulse_resets(1, 1);
        tick(20);
      end
      cycle_limit = cycle + CYCLE_LIMIT;
      run_test(tests[i], i);
      wait_idle();
      if (direct_expect.size() != 0) fail("direct commands never issued");
    end
    finish_bench();
  end

endmodule
