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

    // two stages
    // Neither stage has an asynchronous clear, so the pin reaches no flop but
    // sync_first and assertion is synchronized like release.
    always @(posedge clk) begin
        sync_first <= reset_n;
        sync_second <= sync_first;
    end

    // boundary registers enter reset one edge before the rest of the domain and leave it one edge after
    // boundary_held is the second stage for assertion, so it takes sync_first
    // directly. Its release also waits for sync_second, so it never rises on the
    // edge where internal_held falls, even after a pulse shorter than the minimum.
    always @(posedge clk) begin
        boundary_held <= sync_first & sync_second & internal_held;
        internal_held <= sync_second | boundary_held;
    end

    assign boundary_rst_n = test_mode ? reset_n : boundary_held;
    assign rst_n = test_mode ? reset_n : internal_held;

endmodule
