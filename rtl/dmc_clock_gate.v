module dmc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 latch_gate (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
