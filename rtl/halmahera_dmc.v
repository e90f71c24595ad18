module halmahera_dmc #(
    parameter OUTSTANDING = 8
) (
    input  wire        clk,
    input  wire        reg_clk,
    input  wire        test_clk,
    input  wire        rst_n,
    input  wire        reg_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [15:0] scan_out,
    input  wire [5:0]  axi0_awid,
    input  wire [31:0] axi0_awaddr,
    input  wire [7:0]  axi0_awlen,
    input  wire [2:0]  axi0_awsize,
    input  wire [1:0]  axi0_awburst,
    input  wire        axi0_awvalid,
    output wire        axi0_awready,
    input  wire [63:0] axi0_wdata,
    input  wire [7:0]  axi0_wstrb,
    input  wire        axi0_wlast,
    input  wire        axi0_wvalid,
    output wire        axi0_wready,
    output wire [5:0]  axi0_bid,
    output wire [1:0]  axi0_bresp,
    output wire        axi0_bvalid,
    input  wire        axi0_bready,
    input  wire [5:0]  axi0_arid,
    input  wire [31:0] axi0_araddr,
    input  wire [7:0]  axi0_arlen,
    input  wire [2:0]  axi0_arsize,
    input  wire [1:0]  axi0_arburst,
    input  wire        axi0_arvalid,
    output wire        axi0_arready,
    output wire [5:0]  axi0_rid,
    output wire [63:0] axi0_rdata,
    output wire [1:0]  axi0_rresp,
    output wire        axi0_rlast,
    output wire        axi0_rvalid,
    input  wire        axi0_rready,
    input  wire [5:0]  axi1_awid,
    input  wire [31:0] axi1_awaddr,
    input  wire [7:0]  axi1_awlen,
    input  wire [2:0]  axi1_awsize,
    input  wire [1:0]  axi1_awburst,
    input  wire        axi1_awvalid,
    output wire        axi1_awready,
    input  wire [63:0] axi1_wdata,
    input  wire [7:0]  axi1_wstrb,
    input  wire        axi1_wlast,
    input  wire        axi1_wvalid,
    output wire        axi1_wready,
    output wire [5:0]  axi1_bid,
    output wire [1:0]  axi1_bresp,
    output wire        axi1_bvalid,
    input  wire        axi1_bready,
    input  wire [5:0]  axi1_arid,
    input  wire [31:0] axi1_araddr,
    input  wire [7:0]  axi1_arlen,
    input  wire [2:0]  axi1_arsize,
    input  wire [1:0]  axi1_arburst,
    input  wire        axi1_arvalid,
    output wire        axi1_arready,
    output wire [5:0]  axi1_rid,
    output wire [63:0] axi1_rdata,
    output wire [1:0]  axi1_rresp,
    output wire        axi1_rlast,
    output wire        axi1_rvalid,
    input  wire        axi1_rready,
    input  wire [5:0]  axi2_awid,
    input  wire [31:0] axi2_awaddr,
    input  wire [7:0]  axi2_awlen,
    input  wire [2:0]  axi2_awsize,
    input  wire [1:0]  axi2_awburst,
    input  wire        axi2_awvalid,
    output wire        axi2_awready,
    input  wire [63:0] axi2_wdata,
    input  wire [7:0]  axi2_wstrb,
    input  wire        axi2_wlast,
    input  wire        axi2_wvalid,
    output wire        axi2_wready,
    output wire [5:0]  axi2_bid,
    output wire [1:0]  axi2_bresp,
    output wire        axi2_bvalid,
    input  wire        axi2_bready,
    input  wire [5:0]  axi2_arid,
    input  wire [31:0] axi2_araddr,
    input  wire [7:0]  axi2_arlen,
    input  wire [2:0]  axi2_arsize,
    input  wire [1:0]  axi2_arburst,
    input  wire        axi2_arvalid,
    output wire        axi2_arready,
    output wire [5:0]  axi2_rid,
    output wire [63:0] axi2_rdata,
    output wire [1:0]  axi2_rresp,
    output wire        axi2_rlast,
    output wire        axi2_rvalid,
    input  wire        axi2_rready,
    input  wire [5:0]  axi3_awid,
    input  wire [31:0] axi3_awaddr,
    input  wire [7:0]  axi3_awlen,
    input  wire [2:0]  axi3_awsize,
    input  wire [1:0]  axi3_awburst,
    input  wire        axi3_awvalid,
    output wire        axi3_awready,
    input  wire [63:0] axi3_wdata,
    input  wire [7:0]  axi3_wstrb,
    input  wire        axi3_wlast,
    input  wire        axi3_wvalid,
    output wire        axi3_wready,
    output wire [5:0]  axi3_bid,
    output wire [1:0]  axi3_bresp,
    output wire        axi3_bvalid,
    input  wire        axi3_bready,
    input  wire [5:0]  axi3_arid,
    input  wire [31:0] axi3_araddr,
    input  wire [7:0]  axi3_arlen,
    input  wire [2:0]  axi3_arsize,
    input  wire [1:0]  axi3_arburst,
    input  wire        axi3_arvalid,
    output wire        axi3_arready,
    output wire [5:0]  axi3_rid,
    output wire [63:0] axi3_rdata,
    output wire [1:0]  axi3_rresp,
    output wire        axi3_rlast,
    output wire        axi3_rvalid,
    input  wire        axi3_rready,
    output wire [13:0] dfi_address,
    output wire [2:0]  dfi_bank,
    output wire        dfi_ras_n,
    output wire        dfi_cas_n,
    output wire        dfi_we_n,
    output wire        dfi_cs_n,
    output wire        dfi_cke,
    output wire        dfi_odt,
    output wire        dfi_wrdata_en,
    output wire [79:0] dfi_wrdata,
    output wire [9:0]  dfi_wrdata_mask,
    output wire        dfi_rddata_en,
    input  wire [79:0] dfi_rddata,
    input  wire        dfi_rddata_valid,
    output wire        dfi_init_start,
    input  wire        dfi_init_complete,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_awvalid,
    output wire        axil_awready,
    input  wire [31:0] axil_wdata,
    input  wire [3:0]  axil_wstrb,
    input  wire        axil_wvalid,
    output wire        axil_wready,
    output wire [1:0]  axil_bresp,
    output wire        axil_bvalid,
    input  wire        axil_bready,
    input  wire [11:0] axil_araddr,
    input  wire        axil_arvalid,
    output wire        axil_arready,
    output wire [31:0] axil_rdata,
    output wire [1:0]  axil_rresp,
    output wire        axil_rvalid,
    input  wire        axil_rready,
    output wire        irq
);

    wire [3:0]   clk_group;
    wire         reg_clk_group3;
    wire         core_boundary_rst_n;
    wire         core_rst_n;
    wire         reg_boundary_rst_n;
    wire         reg_internal_rst_n;

    dmc_clock_control clock_control (
        .clk           (clk),
        .reg_clk       (reg_clk),
        .test_clk      (test_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .clk_group     (clk_group),
        .reg_clk_group3 (reg_clk_group3)
    );

    dmc_reset_sync core_reset (
        .clk            (clk_group[2]),
        .reset_n        (rst_n),
        .test_mode      (test_mode),
        .boundary_rst_n (core_boundary_rst_n),
        .rst_n          (core_rst_n)
    );

    dmc_reset_sync register_reset (
        .clk            (reg_clk_group3),
        .reset_n        (reg_rst_n),
        .test_mode      (test_mode),
        .boundary_rst_n (reg_boundary_rst_n),
        .rst_n          (reg_internal_rst_n)
    );

    assign scan_out = 16'd0;

    // core slices
    wire [3:0]   offer_valid;
    wire [11:0]  offer_cmd;
    wire [11:0]  offer_bank;
    wire [55:0]  offer_address;
    wire [19:0]  offer_slot;
    wire [3:0]   offer_hit;
    wire [3:0]   head_arrived;
    wire [3:0]   grant;
    wire         grant_prea;
    wire [3:0]   slice_idle;
    wire [3:0]   stage_valid;
    wire [255:0] stage_data;
    wire [7:0]   stage_keep;
    wire [3:0]   stage_taken;
    wire [3:0]   write_staged;
    wire [3:0]   return_valid;
    wire [19:0]  return_slot;
    wire [7:0]   return_word;
    wire [255:0] return_data;
    wire [3:0]   return_error;
    wire         datapath_idle;
    wire         traffic_idle;
    wire         status_idle;
    wire         ports_open;
    wire [11:0]  bank_first;
    wire [11:0]  bank_second;
    wire [3:0]   map_enable;

    assign traffic_idle = (&slice_idle) & datapath_idle;

    dmc_core_slice #(
        .OUTSTANDING (OUTSTANDING)
    ) slice0 (
        .clk            (clk_group[0]),
        .rst_n          (core_rst_n),
        .boundary_rst_n (core_boundary_rst_n),
        .scan_en        (scan_en),
        .axi_awid       (axi0_awid),
        .axi_awaddr     (axi0_awaddr),
        .axi_awlen      (axi0_awlen),
        .axi_awsize     (axi0_awsize),
        .axi_awburst    (axi0_awburst),
        .axi_awvalid    (axi0_awvalid),
        .axi_awready    (axi0_awready),
        .axi_wdata      (axi0_wdata),
        .axi_wstrb      (axi0_wstrb),
        .axi_wlast      (axi0_wlast),
        .axi_wvalid     (axi0_wvalid),
        .axi_wready     (axi0_wready),
        .axi_bid        (axi0_bid),
        .axi_bresp      (axi0_bresp),
        .axi_bvalid     (axi0_bvalid),
        .axi_bready     (axi0_bready),
        .axi_arid       (axi0_arid),
        .axi_araddr     (axi0_araddr),
        .axi_arlen      (axi0_arlen),
        .axi_arsize     (axi0_arsize),
        .axi_arburst    (axi0_arburst),
        .axi_arvalid    (axi0_arvalid),
        .axi_arready    (axi0_arready),
        .axi_rid        (axi0_rid),
        .axi_rdata      (axi0_rdata),
        .axi_rresp      (axi0_rresp),
        .axi_rlast      (axi0_rlast),
        .axi_rvalid     (axi0_rvalid),
        .axi_rready     (axi0_rready),
        .ports_open     (ports_open),
        .bank_first     (bank_first[2:0]),
        .bank_second    (bank_second[2:0]),
        .map_enable     (map_enable[0]),
        .slice_idle     (slice_idle[0]),
        .offer_valid    (offer_valid[0]),
        .offer_cmd      (offer_cmd[2:0]),
        .offer_bank     (offer_bank[2:0]),
        .offer_address  (offer_address[13:0]),
        .offer_slot     (offer_slot[4:0]),
        .offer_hit      (offer_hit[0]),
        .head_arrived   (head_arrived[0]),
        .grant          (grant[0]),
        .grant_prea     (grant_prea),
        .stage_valid    (stage_valid[0]),
        .stage_data     (stage_data[63:0]),
        .stage_keep     (stage_keep[1:0]),
        .stage_taken    (stage_taken[0]),
        .return_valid   (return_valid[0]),
        .return_slot    (return_slot[4:0]),
        .return_word    (return_word[1:0]),
        .return_data    (return_data[63:0]),
        .return_error   (return_error[0])
    );

    dmc_core_slice #(
        .OUTSTANDING (OUTSTANDING)
    ) slice1 (
        .clk            (clk_group[1]),
        .rst_n          (core_rst_n),
        .boundary_rst_n (core_boundary_rst_n),
        .scan_en        (scan_en),
        .axi_awid       (axi1_awid),
        .axi_awaddr     (axi1_awaddr),
        .axi_awlen      (axi1_awlen),
        .axi_awsize     (axi1_awsize),
        .axi_awburst    (axi1_awburst),
        .axi_awvalid    (axi1_awvalid),
        .axi_awready    (axi1_awready),
        .axi_wdata      (axi1_wdata),
        .axi_wstrb      (axi1_wstrb),
        .axi_wlast      (axi1_wlast),
        .axi_wvalid     (axi1_wvalid),
        .axi_wready     (axi1_wready),
        .axi_bid        (axi1_bid),
        .axi_bresp      (axi1_bresp),
        .axi_bvalid     (axi1_bvalid),
        .axi_bready     (axi1_bready),
        .axi_arid       (axi1_arid),
        .axi_araddr     (axi1_araddr),
        .axi_arlen      (axi1_arlen),
        .axi_arsize     (axi1_arsize),
        .axi_arburst    (axi1_arburst),
        .axi_arvalid    (axi1_arvalid),
        .axi_arready    (axi1_arready),
        .axi_rid        (axi1_rid),
        .axi_rdata      (axi1_rdata),
        .axi_rresp      (axi1_rresp),
        .axi_rlast      (axi1_rlast),
        .axi_rvalid     (axi1_rvalid),
        .axi_rready     (axi1_rready),
        .ports_open     (ports_open),
        .bank_first     (bank_first[5:3]),
        .bank_second    (bank_second[5:3]),
        .map_enable     (map_enable[1]),
        .slice_idle     (slice_idle[1]),
        .offer_valid    (offer_valid[1]),
        .offer_cmd      (offer_cmd[5:3]),
        .offer_bank     (offer_bank[5:3]),
        .offer_address  (offer_address[27:14]),
        .offer_slot     (offer_slot[9:5]),
        .offer_hit      (offer_hit[1]),
        .head_arrived   (head_arrived[1]),
        .grant          (grant[1]),
        .grant_prea     (grant_prea),
        .stage_valid    (stage_valid[1]),
        .stage_data     (stage_data[127:64]),
        .stage_keep     (stage_keep[3:2]),
        .stage_taken    (stage_taken[1]),
        .return_valid   (return_valid[1]),
        .return_slot    (return_slot[9:5]),
        .return_word    (return_word[3:2]),
        .return_data    (return_data[127:64]),
        .return_error   (return_error[1])
    );

    dmc_core_slice #(
        .OUTSTANDING (OUTSTANDING)
    ) slice2 (
        .clk            (clk_group[2]),
        .rst_n          (core_rst_n),
        .boundary_rst_n (core_boundary_rst_n),
        .scan_en        (scan_en),
        .axi_awid       (axi2_awid),
        .axi_awaddr     (axi2_awaddr),
        .axi_awlen      (axi2_awlen),
        .axi_awsize     (axi2_awsize),
        .axi_awburst    (axi2_awburst),
        .axi_awvalid    (axi2_awvalid),
        .axi_awready    (axi2_awready),
        .axi_wdata      (axi2_wdata),
        .axi_wstrb      (axi2_wstrb),
        .axi_wlast      (axi2_wlast),
        .axi_wvalid     (axi2_wvalid),
        .axi_wready     (axi2_wready),
        .axi_bid        (axi2_bid),
        .axi_bresp      (axi2_bresp),
        .axi_bvalid     (axi2_bvalid),
        .axi_bready     (axi2_bready),
        .axi_arid       (axi2_arid),
        .axi_araddr     (axi2_araddr),
        .axi_arlen      (axi2_arlen),
        .axi_arsize     (axi2_arsize),
        .axi_arburst    (axi2_arburst),
        .axi_arvalid    (axi2_arvalid),
        .axi_arready    (axi2_arready),
        .axi_rid        (axi2_rid),
        .axi_rdata      (axi2_rdata),
        .axi_rresp      (axi2_rresp),
        .axi_rlast      (axi2_rlast),
        .axi_rvalid     (axi2_rvalid),
        .axi_rready     (axi2_rready),
        .ports_open     (ports_open),
        .bank_first     (bank_first[8:6]),
        .bank_second    (bank_second[8:6]),
        .map_enable     (map_enable[2]),
        .slice_idle     (slice_idle[2]),
        .offer_valid    (offer_valid[2]),
        .offer_cmd      (offer_cmd[8:6]),
        .offer_bank     (offer_bank[8:6]),
        .offer_address  (offer_address[41:28]),
        .offer_slot     (offer_slot[14:10]),
        .offer_hit      (offer_hit[2]),
        .head_arrived   (head_arrived[2]),
        .grant          (grant[2]),
        .grant_prea     (grant_prea),
        .stage_valid    (stage_valid[2]),
        .stage_data     (stage_data[191:128]),
        .stage_keep     (stage_keep[5:4]),
        .stage_taken    (stage_taken[2]),
        .return_valid   (return_valid[2]),
        .return_slot    (return_slot[14:10]),
        .return_word    (return_word[5:4]),
        .return_data    (return_data[191:128]),
        .return_error   (return_error[2])
    );

    dmc_core_slice #(
        .OUTSTANDING (OUTSTANDING)
    ) slice3 (
        .clk            (clk_group[3]),
        .rst_n          (core_rst_n),
        .boundary_rst_n (core_boundary_rst_n),
        .scan_en        (scan_en),
        .axi_awid       (axi3_awid),
        .axi_awaddr     (axi3_awaddr),
        .axi_awlen      (axi3_awlen),
        .axi_awsize     (axi3_awsize),
        .axi_awburst    (axi3_awburst),
        .axi_awvalid    (axi3_awvalid),
        .axi_awready    (axi3_awready),
        .axi_wdata      (axi3_wdata),
        .axi_wstrb      (axi3_wstrb),
        .axi_wlast      (axi3_wlast),
        .axi_wvalid     (axi3_wvalid),
        .axi_wready     (axi3_wready),
        .axi_bid        (axi3_bid),
        .axi_bresp      (axi3_bresp),
        .axi_bvalid     (axi3_bvalid),
        .axi_bready     (axi3_bready),
        .axi_arid       (axi3_arid),
        .axi_araddr     (axi3_araddr),
        .axi_arlen      (axi3_arlen),
        .axi_arsize     (axi3_arsize),
        .axi_arburst    (axi3_arburst),
        .axi_arvalid    (axi3_arvalid),
        .axi_arready    (axi3_arready),
        .axi_rid        (axi3_rid),
        .axi_rdata      (axi3_rdata),
        .axi_rresp      (axi3_rresp),
        .axi_rlast      (axi3_rlast),
        .axi_rvalid     (axi3_rvalid),
        .axi_rready     (axi3_rready),
        .ports_open     (ports_open),
        .bank_first     (bank_first[11:9]),
        .bank_second    (bank_second[11:9]),
        .map_enable     (map_enable[3]),
        .slice_idle     (slice_idle[3]),
        .offer_valid    (offer_valid[3]),
        .offer_cmd      (offer_cmd[11:9]),
        .offer_bank     (offer_bank[11:9]),
        .offer_address  (offer_address[55:42]),
        .offer_slot     (offer_slot[19:15]),
        .offer_hit      (offer_hit[3]),
        .head_arrived   (head_arrived[3]),
        .grant          (grant[3]),
        .grant_prea     (grant_prea),
        .stage_valid    (stage_valid[3]),
        .stage_data     (stage_data[255:192]),
        .stage_keep     (stage_keep[7:6]),
        .stage_taken    (stage_taken[3]),
        .return_valid   (return_valid[3]),
        .return_slot    (return_slot[19:15]),
        .return_word    (return_word[7:6]),
        .return_data    (return_data[255:192]),
        .return_error   (return_error[3])
    );

    // command arbitration
    wire         maintenance_valid;
    wire [2:0]   maintenance_cmd;
    wire [2:0]   maintenance_bank;
    wire [13:0]  maintenance_address;
    wire         maintenance_urgent;
    wire         maintenance_grant;
    wire [7:0]   banks_open;
    wire         cas_valid;
    wire         cas_write;
    wire [1:0]   cas_core;
    wire [4:0]   cas_slot;
    wire [2:0]   cas_bank;
    wire [13:0]  cas_row;
    wire [6:0]   cas_column;
    wire         hit_toggle;
    wire         init_done;
    wire [3:0]   t_rcd;
    wire [3:0]   t_rp;
    wire [3:0]   t_rpa;
    wire [4:0]   t_ras;
    wire [4:0]   t_rc;
    wire [3:0]   t_rrd;
    wire [3:0]   t_wtr;
    wire [3:0]   t_wr;
    wire [3:0]   t_rtp;
    wire [3:0]   t_rtw;
    wire [4:0]   t_faw;
    wire [7:0]   t_rfc;
    wire [3:0]   cas_latency;
    wire [11:0]  t_refi;
    wire [3:0]   t_wrlat;
    wire [3:0]   t_rden;

    dmc_arbiter arbiter (
        .clk                 (clk_group[0]),
        .rst_n               (core_rst_n),
        .boundary_rst_n      (core_boundary_rst_n),
        .offer_valid         (offer_valid),
        .offer_cmd           (offer_cmd),
        .offer_bank          (offer_bank),
        .offer_address       (offer_address),
        .offer_slot          (offer_slot),
        .offer_hit           (offer_hit),
        .head_arrived        (head_arrived),
        .write_staged        (write_staged),
        .grant               (grant),
        .grant_prea          (grant_prea),
        .maintenance_valid   (maintenance_valid),
        .maintenance_cmd     (maintenance_cmd),
        .maintenance_bank    (maintenance_bank),
        .maintenance_address (maintenance_address),
        .maintenance_urgent  (maintenance_urgent),
        .maintenance_grant   (maintenance_grant),
        .banks_open          (banks_open),
        .cas_valid           (cas_valid),
        .cas_write           (cas_write),
        .cas_core            (cas_core),
        .cas_slot            (cas_slot),
        .cas_bank            (cas_bank),
        .cas_row             (cas_row),
        .cas_column          (cas_column),
        .dfi_address         (dfi_address),
        .dfi_bank            (dfi_bank),
        .dfi_ras_n           (dfi_ras_n),
        .dfi_cas_n           (dfi_cas_n),
        .dfi_we_n            (dfi_we_n),
        .dfi_cs_n            (dfi_cs_n),
        .t_rcd               (t_rcd),
        .t_rp                (t_rp),
        .t_rpa               (t_rpa),
        .t_ras               (t_ras),
        .t_rc                (t_rc),
        .t_rrd               (t_rrd),
        .t_wtr               (t_wtr),
        .t_wr                (t_wr),
        .t_rtp               (t_rtp),
        .t_rtw               (t_rtw),
        .t_faw               (t_faw),
        .t_rfc               (t_rfc),
        .cas_latency         (cas_latency),
        .init_done           (init_done),
        .hit_toggle          (hit_toggle)
    );

    // refresh, direct commands and operating state
    wire         running;
    wire         start_prea;
    wire         start_prea_done;
    wire         core_ready;
    wire         direct_valid;
    wire [2:0]   held_op;
    wire [2:0]   held_bank;
    wire [13:0]  held_address;
    wire         direct_done;
    wire         direct_ack_toggle;
    wire         direct_rejected;
    wire [31:0]  reg_timing0;
    wire [31:0]  reg_timing1;
    wire [31:0]  reg_timing2;
    wire [31:0]  reg_bank_map;
    wire         cke_enable;
    wire         odt_enable;
    wire         odt_shadow;
    wire         start_toggle;
    wire         stop_toggle;
    wire         direct_toggle;
    wire [2:0]   direct_op;
    wire [2:0]   direct_bank;
    wire [13:0]  direct_address;

    dmc_refresh refresh (
        .clk                 (clk_group[1]),
        .rst_n               (core_rst_n),
        .boundary_rst_n      (core_boundary_rst_n),
        .running             (running),
        .start_prea          (start_prea),
        .start_prea_done     (start_prea_done),
        .t_refi              (t_refi),
        .direct_valid        (direct_valid),
        .direct_op           (held_op),
        .direct_bank         (held_bank),
        .direct_address      (held_address),
        .direct_done         (direct_done),
        .maintenance_valid   (maintenance_valid),
        .maintenance_cmd     (maintenance_cmd),
        .maintenance_bank    (maintenance_bank),
        .maintenance_address (maintenance_address),
        .maintenance_urgent  (maintenance_urgent),
        .maintenance_grant   (maintenance_grant),
        .banks_open          (banks_open),
        .cke_enable          (cke_enable),
        .dfi_init_complete   (dfi_init_complete),
        .dfi_cke             (dfi_cke),
        .dfi_init_start      (dfi_init_start),
        .init_done           (init_done)
    );

    dmc_config_shadow config_shadow (
        .clk               (clk_group[1]),
        .rst_n             (core_rst_n),
        .boundary_rst_n    (core_boundary_rst_n),
        .reg_boundary_rst_n (reg_boundary_rst_n),
        .reg_timing0       (reg_timing0),
        .reg_timing1       (reg_timing1),
        .reg_timing2       (reg_timing2),
        .reg_bank_map      (reg_bank_map),
        .start_toggle      (start_toggle),
        .stop_toggle       (stop_toggle),
        .traffic_idle      (traffic_idle),
        .init_done         (init_done),
        .cke_enable        (cke_enable),
        .odt_enable        (odt_enable),
        .start_prea        (start_prea),
        .start_prea_done   (start_prea_done),
        .running           (running),
        .ports_open        (ports_open),
        .core_ready        (core_ready),
        .status_idle       (status_idle),
        .direct_toggle     (direct_toggle),
        .direct_op         (direct_op),
        .direct_bank       (direct_bank),
        .direct_address    (direct_address),
        .direct_valid      (direct_valid),
        .held_op           (held_op),
        .held_bank         (held_bank),
        .held_address      (held_address),
        .direct_done       (direct_done),
        .direct_ack_toggle (direct_ack_toggle),
        .direct_rejected   (direct_rejected),
        .t_rcd             (t_rcd),
        .t_rp              (t_rp),
        .t_rpa             (t_rpa),
        .t_ras             (t_ras),
        .t_rc              (t_rc),
        .t_rrd             (t_rrd),
        .t_wtr             (t_wtr),
        .t_wr              (t_wr),
        .t_rtp             (t_rtp),
        .t_rtw             (t_rtw),
        .t_faw             (t_faw),
        .t_rfc             (t_rfc),
        .cas_latency       (cas_latency),
        .t_refi            (t_refi),
        .t_wrlat           (t_wrlat),
        .t_rden            (t_rden),
        .bank_first        (bank_first),
        .bank_second       (bank_second),
        .map_enable        (map_enable),
        .odt_shadow        (odt_shadow)
    );

    // data path
    wire         ecc_corrected_toggle;
    wire         ecc_uncorrected_toggle;
    wire [25:0]  ecc_address;

    dmc_datapath datapath (
        .clk                    (clk_group[2]),
        .stage_clk              (clk_group),
        .queue_clk              (clk_group[1]),
        .rst_n                  (core_rst_n),
        .boundary_rst_n         (core_boundary_rst_n),
        .scan_en                (scan_en),
        .stage_valid            (stage_valid),
        .stage_data             (stage_data),
        .stage_keep             (stage_keep),
        .stage_taken            (stage_taken),
        .write_staged           (write_staged),
        .cas_valid              (cas_valid),
        .cas_write              (cas_write),
        .cas_core               (cas_core),
        .cas_slot               (cas_slot),
        .cas_bank               (cas_bank),
        .cas_row                (cas_row),
        .cas_column             (cas_column),
        .return_valid           (return_valid),
        .return_slot            (return_slot),
        .return_word            (return_word),
        .return_data            (return_data),
        .return_error           (return_error),
        .ecc_corrected_toggle   (ecc_corrected_toggle),
        .ecc_uncorrected_toggle (ecc_uncorrected_toggle),
        .ecc_address            (ecc_address),
        .datapath_idle          (datapath_idle),
        .odt_enable             (odt_shadow),
        .t_wrlat                (t_wrlat),
        .t_rden                 (t_rden),
        .dfi_wrdata_en          (dfi_wrdata_en),
        .dfi_wrdata             (dfi_wrdata),
        .dfi_wrdata_mask        (dfi_wrdata_mask),
        .dfi_odt                (dfi_odt),
        .dfi_rddata_en          (dfi_rddata_en),
        .dfi_rddata             (dfi_rddata),
        .dfi_rddata_valid       (dfi_rddata_valid)
    );

    // register file
    dmc_regfile regfile (
        .clk                    (reg_clk_group3),
        .rst_n                  (reg_internal_rst_n),
        .boundary_rst_n         (reg_boundary_rst_n),
        .axil_awaddr            (axil_awaddr),
        .axil_awvalid           (axil_awvalid),
        .axil_awready           (axil_awready),
        .axil_wdata             (axil_wdata),
        .axil_wstrb             (axil_wstrb),
        .axil_wvalid            (axil_wvalid),
        .axil_wready            (axil_wready),
        .axil_bresp             (axil_bresp),
        .axil_bvalid            (axil_bvalid),
        .axil_bready            (axil_bready),
        .axil_araddr            (axil_araddr),
        .axil_arvalid           (axil_arvalid),
        .axil_arready           (axil_arready),
        .axil_rdata             (axil_rdata),
        .axil_rresp             (axil_rresp),
        .axil_rvalid            (axil_rvalid),
        .axil_rready            (axil_rready),
        .irq                    (irq),
        .reg_timing0            (reg_timing0),
        .reg_timing1            (reg_timing1),
        .reg_timing2            (reg_timing2),
        .reg_bank_map           (reg_bank_map),
        .cke_enable             (cke_enable),
        .odt_enable             (odt_enable),
        .start_toggle           (start_toggle),
        .stop_toggle            (stop_toggle),
        .direct_toggle          (direct_toggle),
        .direct_op              (direct_op),
        .direct_bank            (direct_bank),
        .direct_address         (direct_address),
        .direct_ack_toggle      (direct_ack_toggle),
        .direct_rejected        (direct_rejected),
        .status_running         (running),
        .status_idle            (status_idle),
        .status_init_done       (init_done),
        .core_ready             (core_ready),
        .ecc_corrected_toggle   (ecc_corrected_toggle),
        .ecc_uncorrected_toggle (ecc_uncorrected_toggle),
        .ecc_address            (ecc_address),
        .hit_toggle             (hit_toggle)
    );

endmodule
