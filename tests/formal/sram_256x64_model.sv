module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    // the array is left out, so a read returns the value that the testbench offers in that cycle, the same for
    // both copies, and the proof holds for any contents. the ports otherwise behave as in the kit's functional
    // model, with the written word on A_DOUT when A_REN is high in a write
    wire [63:0] stored = read_buffer_read_enable.sram_contents;

    reg [63:0] read_register;

    always @(posedge A_CLK) begin
        if (A_MEN & A_WEN) begin
            if (A_REN)
                read_register <= (stored & ~A_BM) | (A_DIN & A_BM);
        end else if (A_MEN & A_REN) begin
            read_register <= stored;
        end
    end

    assign A_DOUT = read_register;

endmodule
