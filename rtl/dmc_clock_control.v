module dmc_clock_control (
    input  wire       clk,
    input  wire       reg_clk,
    input  wire       test_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    output wire [3:0] clk_group,
    output wire       reg_clk_group3
);

    wire core_clock;
    wire register_clock;
    reg [1:0] shift_phase;

    dmc_clock_mux core_select (
        .clk0    (clk),
        .clk1    (test_clk),
        .select  (test_mode),
        .clk_out (core_clock)
    );

    dmc_clock_mux register_select (
        .clk0    (reg_clk),
        .clk1    (test_clk),
        .select  (test_mode),
        .clk_out (register_clock)
    );

    // shift phase, zero whenever scan_en is low so that shift starts with group 0
    always @(posedge core_clock) begin
        if (scan_en)
            shift_phase <= shift_phase + 2'd1;
        else
            shift_phase <= 2'd0;
    end

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : scan_group
            localparam [1:0] PHASE = group;
            wire enable = ~scan_en | (shift_phase == PHASE);

            dmc_clock_gate core_gate (
                .clk         (core_clock),
                .enable      (enable),
                .test_enable (1'b0),
                .gated_clk   (clk_group[group])
            );
        end
    endgenerate

    // the register domain holds only the register file, which shifts with group 3
    dmc_clock_gate register_gate (
        .clk         (register_clock),
        .enable      (~scan_en | (shift_phase == 2'd3)),
        .test_enable (1'b0),
        .gated_clk   (reg_clk_group3)
    );

endmodule
