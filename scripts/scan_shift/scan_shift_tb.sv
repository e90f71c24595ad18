`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int GROUPS = 4;
    localparam int MAX_SHIFTS = 4096;

    // bits compared after the pattern has crossed the longest chain
    localparam int MARGIN = 128;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        test_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        reg_rst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    // functional inputs are left open and read as zero
    halmahera_dmc dut (
        .clk       (clk),
        .reg_clk   (reg_clk),
        .test_clk  (test_clk),
        .rst_n     (rst_n),
        .reg_rst_n (reg_rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #5 test_clk = ~test_clk;

    logic [31:0] description [CHAINS];
    int length [CHAINS];
    int group [CHAINS];
    bit pattern [CHAINS][MAX_SHIFTS];
    bit observed [CHAINS][MAX_SHIFTS];
    bit previous_out [CHAINS];
    int stray_edge [CHAINS];
    int shifts;
    int shifting;
    int shift_index;
    int delay;
    int flops;
    int faults;
    string chains_file;

    // shifts after which the first pattern bit reaches scan_out, or 0 if none fits
    function automatic int delay_seen(int chain);
        for (int candidate = 1; candidate + MARGIN <= shifts; candidate++) begin
            bit fits = 1'b1;
            for (int k = candidate - 1; k < shifts && fits; k++)
                fits = observed[chain][k] == pattern[chain][k + 1 - candidate];
            if (fits)
                return candidate;
        end
        return 0;
    endfunction

    initial begin
        // chains description, {group, length} per chain
        if (!$value$plusargs("chains=%s", chains_file)) begin
            $display("SCAN SHIFT FAIL: no +chains file given");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++)
            description[chain] = '0;
        $readmemh(chains_file, description);
        shifts = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            group[chain] = int'(description[chain][31:16]);
            length[chain] = int'(description[chain][15:0]);
            flops += length[chain];
            if (length[chain] + MARGIN > shifts)
                shifts = length[chain] + MARGIN;
            if (length[chain] == 0 || group[chain] >= GROUPS) begin
                $display("SCAN SHIFT FAIL: chain %0d has no valid entry in %s", chain, chains_file);
                $finish;
            end
        end
        if (shifts > MAX_SHIFTS) begin
            $display("SCAN SHIFT FAIL: a chain is longer than %0d flops", MAX_SHIFTS - MARGIN);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            stray_edge[chain] = 0;
            for (int k = 0; k < shifts; k++)
                pattern[chain][k] = 1'($urandom);
        end

        // capture edges with scan_en low clear the phase counter
        repeat (4) @(negedge test_clk);

        // Group g shifts on rising edge 4k+g+1. A chain's scan_in carries
        // random bits over the other groups' edges, so that a chain that
        // shifts out of turn takes in bits outside its pattern.
        scan_en = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++)
            previous_out[chain] = scan_out[chain];
        for (int edge_number = 1; edge_number <= GROUPS * shifts; edge_number++) begin
            shifting = (edge_number - 1) % GROUPS;
            shift_index = (edge_number - 1) / GROUPS;

            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = (group[chain] == shifting) ? pattern[chain][shift_index] : 1'($urandom);
            @(negedge test_clk);

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (group[chain] == shifting)
                    observed[chain][shift_index] = scan_out[chain];
                else if (scan_out[chain] != previous_out[chain] && stray_edge[chain] == 0)
                    stray_edge[chain] = edge_number;
                previous_out[chain] = scan_out[chain];
            end
        end
        scan_en = 1'b0;

        faults = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            delay = delay_seen(chain);
            if (stray_edge[chain] != 0) begin
                $display("chain %0d group %0d: scan_out changed after edge %0d, which belongs to group %0d",
                         chain, group[chain], stray_edge[chain], (stray_edge[chain] - 1) % GROUPS);
                faults++;
            end
            if (delay == length[chain])
                $display("chain %0d group %0d: pattern out after %0d shifts, as described", chain, group[chain], delay);
            else if (delay == 0) begin
                $display("chain %0d group %0d: broken, scan_out never follows scan_in (described as %0d flops)",
                         chain, group[chain], length[chain]);
                faults++;
            end else begin
                $display("chain %0d group %0d: pattern out after %0d shifts, described as %0d flops",
                         chain, group[chain], delay, length[chain]);
                faults++;
            end
        end

        if (faults == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d flops, groups shift in order 0 to 3, %0d shifts each",
                     CHAINS, flops, shifts);
        else
            $display("SCAN SHIFT FAIL: %0d faults in %0d chains", faults, CHAINS);
        $finish;
    end

endmodule
