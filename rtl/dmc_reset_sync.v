module dmc_reset_sync (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire boundary_rst_n,
    output wire rst_n
);

    reg sync_first;
    reg sync_second;
    reg boundary_held;
    reg internal_held;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sync_first <= 1'b0;
            sync_second <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_second <= sync_first;
        end
    end

    // boundary registers enter reset one edge before the rest of the domain and leave it one edge after
    always @(posedge clk) begin
        boundary_held <= sync_second & internal_held;
        internal_held <= sync_second | boundary_held;
    end

    assign boundary_rst_n = test_mode ? reset_n : boundary_held;
    assign rst_n = test_mode ? reset_n : internal_held;

endmodule
