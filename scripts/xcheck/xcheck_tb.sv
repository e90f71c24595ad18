`timescale 1ns/1ps

`define AXI_PORT(n) \
    logic [5:0]  axi``n``_awid = '0; \
    logic [31:0] axi``n``_awaddr = '0; \
    logic [7:0]  axi``n``_awlen = '0; \
    logic [2:0]  axi``n``_awsize = '0; \
    logic [1:0]  axi``n``_awburst = '0; \
    logic        axi``n``_awvalid = 1'b0; \
    wire         axi``n``_awready; \
    logic [63:0] axi``n``_wdata = '0; \
    logic [7:0]  axi``n``_wstrb = '0; \
    logic        axi``n``_wlast = 1'b0; \
    logic        axi``n``_wvalid = 1'b0; \
    wire         axi``n``_wready; \
    wire  [5:0]  axi``n``_bid; \
    wire  [1:0]  axi``n``_bresp; \
    wire         axi``n``_bvalid; \
    logic        axi``n``_bready = 1'b1; \
    logic [5:0]  axi``n``_arid = '0; \
    logic [31:0] axi``n``_araddr = '0; \
    logic [7:0]  axi``n``_arlen = '0; \
    logic [2:0]  axi``n``_arsize = '0; \
    logic [1:0]  axi``n``_arburst = '0; \
    logic        axi``n``_arvalid = 1'b0; \
    wire         axi``n``_arready; \
    wire  [5:0]  axi``n``_rid; \
    wire  [63:0] axi``n``_rdata; \
    wire  [1:0]  axi``n``_rresp; \
    wire         axi``n``_rlast; \
    wire         axi``n``_rvalid; \
    logic        axi``n``_rready = 1'b1;

`define CHECK_AXI_PORT(n) \
    check("axi``n``_awready", axi``n``_awready); \
    check("axi``n``_wready", axi``n``_wready); \
    check("axi``n``_arready", axi``n``_arready); \
    check("axi``n``_bvalid", axi``n``_bvalid); \
    check("axi``n``_rvalid", axi``n``_rvalid);

module xcheck_tb;

    localparam real CLK_HALF_NS = 3.57;
    localparam int RESET_CYCLES = 16;
    localparam int INIT_COMPLETE_CYCLE = 16;
    localparam int CHECK_CYCLES = 64;
    localparam int MESSAGE_LIMIT = 20;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        test_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    `AXI_PORT(0)
    `AXI_PORT(1)
    `AXI_PORT(2)
    `AXI_PORT(3)

    wire  [13:0] dfi_address;
    wire  [2:0]  dfi_bank;
    wire         dfi_ras_n;
    wire         dfi_cas_n;
    wire         dfi_we_n;
    wire         dfi_cs_n;
    wire         dfi_cke;
    wire         dfi_odt;
    wire         dfi_wrdata_en;
    wire  [79:0] dfi_wrdata;
    wire  [9:0]  dfi_wrdata_mask;
    wire         dfi_rddata_en;
    logic [79:0] dfi_rddata = '0;
    logic        dfi_rddata_valid = 1'b0;
    wire         dfi_init_start;
    logic        dfi_init_complete = 1'b0;

    logic [11:0] axil_awaddr = '0;
    logic        axil_awvalid = 1'b0;
    wire         axil_awready;
    logic [31:0] axil_wdata = '0;
    logic [3:0]  axil_wstrb = '0;
    logic        axil_wvalid = 1'b0;
    wire         axil_wready;
    wire  [1:0]  axil_bresp;
    wire         axil_bvalid;
    logic        axil_bready = 1'b1;
    logic [11:0] axil_araddr = '0;
    logic        axil_arvalid = 1'b0;
    wire         axil_arready;
    wire  [31:0] axil_rdata;
    wire  [1:0]  axil_rresp;
    wire         axil_rvalid;
    logic        axil_rready = 1'b1;
    wire         irq;

    halmahera_dmc dut (.*);

    // reg_clk rises with every other rising edge of clk, in the same time step
    always begin
        #(CLK_HALF_NS);
        clk = 1'b1;
        reg_clk = ~reg_clk;
        #(CLK_HALF_NS);
        clk = 1'b0;
    end

    always #5 test_clk = ~test_clk;

    int cycle;
    int unknown_count = 0;
    string label = "design";

    task automatic check(input string name, input logic [15:0] value);
        if (^value === 1'bx) begin
            if (unknown_count < MESSAGE_LIMIT)
                $display("xcheck: %s unknown in cycle %0d after reset (%0.2f ns)", name, cycle, $realtime);
            unknown_count++;
        end
    endtask

    initial begin
        void'($value$plusargs("label=%s", label));

        // both resets for their minimum length, released between clk edges
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            if (cycle == INIT_COMPLETE_CYCLE)
                dfi_init_complete = 1'b1;
            check("dfi_cs_n", dfi_cs_n);
            check("dfi_ras_n", dfi_ras_n);
            check("dfi_cas_n", dfi_cas_n);
            check("dfi_we_n", dfi_we_n);
            check("dfi_cke", dfi_cke);
            check("dfi_odt", dfi_odt);
            check("dfi_wrdata_en", dfi_wrdata_en);
            check("dfi_rddata_en", dfi_rddata_en);
            check("dfi_init_start", dfi_init_start);
            `CHECK_AXI_PORT(0)
            `CHECK_AXI_PORT(1)
            `CHECK_AXI_PORT(2)
            `CHECK_AXI_PORT(3)
            check("axil_awready", axil_awready);
            check("axil_wready", axil_wready);
            check("axil_arready", axil_arready);
            check("axil_bvalid", axil_bvalid);
            check("axil_rvalid", axil_rvalid);
            check("irq", irq);
            // scan_out is left out, since after reset it shows the last flop
            // of each chain, which holds data and is read only in shift
            @(negedge clk);
        end

        if (unknown_count == 0)
            $display("XCHECK PASS %s: 35 control outputs known in each of %0d clk cycles after reset", label, CHECK_CYCLES);
        else
            $display("XCHECK FAIL %s: %0d unknown control output samples", label, unknown_count);
        $finish;
    end

endmodule
