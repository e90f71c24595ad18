module regfile_ar_offered (
    input  wire        clk,
    input  wire        reg_rst_n,
    input  wire        boundary_rst_n_free,
    input  wire        internal_rst_n_free,
    input  wire        test_mode,
    input  wire [11:0] axil_awaddr,
    input  wire        axil_awvalid,
    input  wire [31:0] axil_wdata,
    input  wire [3:0]  axil_wstrb,
    input  wire        axil_wvalid,
    input  wire        axil_bready,
    input  wire [11:0] axil_araddr,
    input  wire        axil_arvalid,
    input  wire        axil_rready,
    input  wire        direct_ack_toggle,
    input  wire        direct_rejected,
    input  wire        status_running,
    input  wire        status_idle,
    input  wire        status_init_done,
    input  wire        core_ready,
    input  wire        ecc_corrected_toggle,
    input  wire        ecc_uncorrected_toggle,
    input  wire [25:0] ecc_address,
    input  wire        hit_toggle
);

    wire synchronized_boundary_rst_n;
    wire synchronized_internal_rst_n;

    dmc_reset_sync register_reset (
        .clk(clk),
        .reset_n(reg_rst_n),
        .test_mode(test_mode),
        .boundary_rst_n(synchronized_boundary_rst_n),
        .rst_n(synchronized_internal_rst_n)
    );

    // the split variant drives the two resets apart, as no synchronizer would
`ifdef SPLIT_RESETS
    wire boundary_rst_n = boundary_rst_n_free;
    wire internal_rst_n = internal_rst_n_free;
`else
    wire boundary_rst_n = synchronized_boundary_rst_n;
    wire internal_rst_n = synchronized_internal_rst_n;
`endif

    `define REGFILE_PORTS(prefix) \
        .clk(clk), \
        .rst_n(internal_rst_n), \
        .boundary_rst_n(boundary_rst_n), \
        .axil_awaddr(axil_awaddr), \
        .axil_awvalid(axil_awvalid), \
        .axil_awready(prefix``_awready), \
        .axil_wdata(axil_wdata), \
        .axil_wstrb(axil_wstrb), \
        .axil_wvalid(axil_wvalid), \
        .axil_wready(prefix``_wready), \
        .axil_bresp(prefix``_bresp), \
        .axil_bvalid(prefix``_bvalid), \
        .axil_bready(axil_bready), \
        .axil_araddr(axil_araddr), \
        .axil_arvalid(axil_arvalid), \
        .axil_arready(prefix``_arready), \
        .axil_rdata(prefix``_rdata), \
        .axil_rresp(prefix``_rresp), \
        .axil_rvalid(prefix``_rvalid), \
        .axil_rready(axil_rready), \
        .irq(prefix``_irq), \
        .reg_timing0(prefix``_timing0), \
        .reg_timing1(prefix``_timing1), \
        .reg_timing2(prefix``_timing2), \
        .reg_bank_map(prefix``_bank_map), \
        .cke_enable(prefix``_cke_enable), \
        .odt_enable(prefix``_odt_enable), \
        .start_toggle(prefix``_start_toggle), \
        .stop_toggle(prefix``_stop_toggle), \
        .direct_toggle(prefix``_direct_toggle), \
        .direct_op(prefix``_direct_op), \
        .direct_bank(prefix``_direct_bank), \
        .direct_address(prefix``_direct_address), \
        .direct_ack_toggle(direct_ack_toggle), \
        .direct_rejected(direct_rejected), \
        .status_running(status_running), \
        .status_idle(status_idle), \
        .status_init_done(status_init_done), \
        .core_ready(core_ready), \
        .ecc_corrected_toggle(ecc_corrected_toggle), \
        .ecc_uncorrected_toggle(ecc_uncorrected_toggle), \
        .ecc_address(ecc_address), \
        .hit_toggle(hit_toggle)

    `define REGFILE_OUTPUTS(prefix) \
        wire        prefix``_awready; \
        wire        prefix``_wready; \
        wire [1:0]  prefix``_bresp; \
        wire        prefix``_bvalid; \
        wire        prefix``_arready; \
        wire [31:0] prefix``_rdata; \
        wire [1:0]  prefix``_rresp; \
        wire        prefix``_rvalid; \
        wire        prefix``_irq; \
        wire [31:0] prefix``_timing0; \
        wire [31:0] prefix``_timing1; \
        wire [31:0] prefix``_timing2; \
        wire [31:0] prefix``_bank_map; \
        wire        prefix``_cke_enable; \
        wire        prefix``_odt_enable; \
        wire        prefix``_start_toggle; \
        wire        prefix``_stop_toggle; \
        wire        prefix``_direct_toggle; \
        wire [2:0]  prefix``_direct_op; \
        wire [2:0]  prefix``_direct_bank; \
        wire [13:0] prefix``_direct_address;

    `REGFILE_OUTPUTS(original)
    `REGFILE_OUTPUTS(mutant)

    dmc_regfile original (`REGFILE_PORTS(original));
    dmc_regfile_mutant mutant (`REGFILE_PORTS(mutant));

    wire [194:0] original_outputs = {original_awready, original_wready, original_bresp, original_bvalid,
        original_arready, original_rdata, original_rresp, original_rvalid, original_irq, original_timing0,
        original_timing1, original_timing2, original_bank_map, original_cke_enable, original_odt_enable,
        original_start_toggle, original_stop_toggle, original_direct_toggle, original_direct_op,
        original_direct_bank, original_direct_address};
    wire [194:0] mutant_outputs = {mutant_awready, mutant_wready, mutant_bresp, mutant_bvalid,
        mutant_arready, mutant_rdata, mutant_rresp, mutant_rvalid, mutant_irq, mutant_timing0,
        mutant_timing1, mutant_timing2, mutant_bank_map, mutant_cke_enable, mutant_odt_enable,
        mutant_start_toggle, mutant_stop_toggle, mutant_direct_toggle, mutant_direct_op,
        mutant_direct_bank, mutant_direct_address};

    // register pairs, equal at power-up and proven equal after it
    wire [185:0] original_state = {original.write_address_in, original.write_data_in, original.write_strobe_in,
        original.read_address_in, original.aw_valid_in, original.w_valid_in, original.ar_valid_in,
        original.aw_offered, original.w_offered, original.ar_offered, original.corrected_sampled,
        original.corrected_previous, original.uncorrected_sampled, original.uncorrected_previous,
        original.hit_sampled, original.hit_previous, original.ack_sampled, original.ack_previous,
        original.rejected_sampled, original.ready_sampled, original.state, original.held_address,
        original.run, original.irq_enable, original.corrected_count, original.uncorrected_count,
        original.error_address, original.irq_uncorrected, original.irq_corrected, original.hit_count};
    wire [185:0] mutant_state = {mutant.write_address_in, mutant.write_data_in, mutant.write_strobe_in,
        mutant.read_address_in, mutant.aw_valid_in, mutant.w_valid_in, mutant.ar_valid_in,
        mutant.aw_offered, mutant.w_offered, mutant.ar_offered, mutant.corrected_sampled,
        mutant.corrected_previous, mutant.uncorrected_sampled, mutant.uncorrected_previous,
        mutant.hit_sampled, mutant.hit_previous, mutant.ack_sampled, mutant.ack_previous,
        mutant.rejected_sampled, mutant.ready_sampled, mutant.state, mutant.held_address,
        mutant.run, mutant.irq_enable, mutant.corrected_count, mutant.uncorrected_count,
        mutant.error_address, mutant.irq_uncorrected, mutant.irq_corrected, mutant.hit_count};

    reg started = 1'b0;
    reg [3:0] reset_cycles = 4'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        if (reset_cycles != 4'd9)
            reset_cycles <= reset_cycles + 4'd1;
    end

    // power-up: both copies start alike and the pin is held low for its minimum length
    always @(*) begin
        // the test clock and direct resets are not part of operation
        assume (!test_mode);

        if (!started) begin
            assume (original_state == mutant_state);
            assume (original_outputs == mutant_outputs);
        end
        if (reset_cycles != 4'd9) begin
            assume (!reg_rst_n);
            assume (!boundary_rst_n_free);
            assume (!internal_rst_n_free);
        end
    end

    // every later reset of the pin lasts its minimum length too, since a shorter pulse can reset the boundary
    // registers alone
    reg [3:0] low_cycles = 4'd0;

    always @(posedge clk) begin
        if (reg_rst_n)
            low_cycles <= 4'd0;
        else if (low_cycles != 4'd9)
            low_cycles <= low_cycles + 4'd1;
    end

    always @(*) begin
        if (low_cycles != 4'd0 && low_cycles != 4'd9)
            assume (!reg_rst_n);
        assert (low_cycles <= 4'd9);
        assert (reset_cycles <= 4'd9);
    end

    // the synchronizer passes the pin's assertion to the boundary registers on the third edge
    always @(*) begin
        if (reset_cycles >= 4'd3)
            assert (original_outputs == mutant_outputs);
    end

    // internal state can part before the first reset reaches the copies, and is compared once it has
`ifndef PORTS_ONLY
    always @(*) begin
        if (reset_cycles == 4'd9)
            assert (original_state == mutant_state);
    end
`endif

endmodule
