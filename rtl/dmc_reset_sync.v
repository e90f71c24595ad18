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

    // Boundary registers enter reset one edge before the rest of the domain and
    // leave it one edge after. Only sync_second feeds them, so assertion passes both
    // synchronizer stages before it reaches boundary_held. A pulse that sync_second
    // holds low for one cycle only, shorter than the minimum length, resets the
    // boundary registers for that cycle alone.
    always @(posedge clk) begin
        boundary_held <= sync_second & internal_held;
        internal_held <= sync_second | boundary_held;
    end

    assign boundary_rst_n = test_mode ? reset_n : boundary_held;
    assign rst_n = test_mode ? reset_n : internal_held;

endmodule
