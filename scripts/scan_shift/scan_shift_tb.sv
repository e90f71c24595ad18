`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_SHIFTS = 4096;
    localparam int WORDS = 8;
    localparam int LISTED = 3;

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

    // state of every described flop and lockup latch, by name
    `include "flops.svh"

    always #5 test_clk = ~test_clk;

    localparam int LATCH_ROWS = LATCHES > 0 ? LATCHES : 1;

    logic [31:0] chain_word [CHAINS * WORDS];
    logic [31:0] order [FLOPS];
    logic [31:0] latch_word [LATCH_ROWS * 3];
    logic [7:0] mode_word [3];
    string flop_name [FLOPS];
    string latch_name [LATCH_ROWS];
    int group [CHAINS];
    int length [CHAINS];
    int in_port [CHAINS];
    int out_port [CHAINS];
    int period [CHAINS];
    int first_edge [CHAINS];
    int offset [CHAINS];
    int done [CHAINS];
    bit shifting [CHAINS];
    bit pattern [CHAINS][MAX_SHIFTS];
    bit observed [CHAINS][MAX_SHIFTS];
    bit previous_out [CHAINS];
    int stray_edge [CHAINS];
    int wrong [FLOPS];
    int checks [FLOPS];
    int latch_wrong [LATCH_ROWS];
    int shifts;
    int last_edge;
    int delay;
    int flop;
    int flops;
    int faults;
    int misplaced;
    int listed;
    int file;
    string directory;
    string name;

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

    function automatic bit latch_source(int latch);
        int chain = int'(latch_word[3 * latch]);
        int ahead = int'(latch_word[3 * latch + 1]);
        if (ahead == 0)
            return scan_in[in_port[chain]];
        return flop_state[order[offset[chain] + ahead - 1]];
    endfunction

    initial begin
        // chain description, as written by chains.py
        if (!$value$plusargs("description=%s", directory)) begin
            $display("SCAN SHIFT FAIL: no +description directory given");
            $finish;
        end
        $readmemh({directory, "/chains.hex"}, chain_word);
        $readmemh({directory, "/order.hex"}, order);
        $readmemh({directory, "/modes.hex"}, mode_word);
        if (LATCHES > 0)
            $readmemh({directory, "/latches.hex"}, latch_word);
        file = $fopen({directory, "/names.txt"}, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %s/names.txt", directory);
            $finish;
        end
        for (int index = 0; index < FLOPS + LATCHES; index++)
            if ($fscanf(file, "%s", name) != 1) begin
                $display("SCAN SHIFT FAIL: %s/names.txt ends after %0d names", directory, index);
                $finish;
            end else if (index < FLOPS)
                flop_name[index] = name;
            else
                latch_name[index - FLOPS] = name;
        $fclose(file);

        // the simulation starts every variable at random
        for (int index = 0; index < FLOPS; index++) begin
            wrong[index] = 0;
            checks[index] = 0;
        end
        for (int latch = 0; latch < LATCH_ROWS; latch++)
            latch_wrong[latch] = 0;
        shifts = 0;
        flops = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            group[chain] = int'(chain_word[WORDS * chain]);
            length[chain] = int'(chain_word[WORDS * chain + 1]);
            in_port[chain] = int'(chain_word[WORDS * chain + 2]);
            out_port[chain] = int'(chain_word[WORDS * chain + 3]);
            period[chain] = int'(chain_word[WORDS * chain + 4]);
            first_edge[chain] = int'(chain_word[WORDS * chain + 5]);
            offset[chain] = flops;
            flops += length[chain];
            if (length[chain] + MARGIN > shifts)
                shifts = length[chain] + MARGIN;
            if (length[chain] == 0 || period[chain] == 0 || in_port[chain] > 15 || out_port[chain] > 15) begin
                $display("SCAN SHIFT FAIL: chain %0d has no valid entry in %s/chains.hex", chain, directory);
                $finish;
            end
        end
        if (flops != FLOPS) begin
            $display("SCAN SHIFT FAIL: the chains hold %0d flops, the build observes %0d", flops, FLOPS);
            $finish;
        end
        if (shifts > MAX_SHIFTS) begin
            $display("SCAN SHIFT FAIL: a chain is longer than %0d flops", MAX_SHIFTS - MARGIN);
            $finish;
        end
        last_edge = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (first_edge[chain] + period[chain] * (shifts - 1) > last_edge)
                last_edge = first_edge[chain] + period[chain] * (shifts - 1);
            done[chain] = 0;
            stray_edge[chain] = 0;
            for (int k = 0; k < shifts; k++)
                pattern[chain][k] = 1'($urandom);
        end

        // capture edges clear the phase counter
        {test_mode, scan_en} = mode_word[2][1:0];
        repeat (4) @(negedge test_clk);

        // A chain shifts on the test_clk rising edges given in its
        // description, counted from the first edge in shift mode. Its scan_in
        // carries random bits over every other edge, so that a chain that
        // shifts out of turn takes in bits outside its pattern.
        {test_mode, scan_en} = mode_word[1][1:0];
        for (int chain = 0; chain < CHAINS; chain++)
            previous_out[chain] = scan_out[out_port[chain]];
        for (int edge_number = 1; edge_number <= last_edge; edge_number++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                shifting[chain] = edge_number >= first_edge[chain] && done[chain] < shifts
                                  && (edge_number - first_edge[chain]) % period[chain] == 0;
                scan_in[in_port[chain]] = shifting[chain] ? pattern[chain][done[chain]] : 1'($urandom);
            end

            // sampled after the falling edge, when every group clock is low
            @(negedge test_clk);
            #1;

            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shifting[chain]) begin
                    observed[chain][done[chain]] = scan_out[out_port[chain]];
                    for (int position = 0; position < length[chain] && position <= done[chain]; position++) begin
                        flop = int'(order[offset[chain] + position]);
                        checks[flop]++;
                        if (flop_state[flop] != pattern[chain][done[chain] - position])
                            wrong[flop]++;
                    end
                    done[chain]++;
                end else if (scan_out[out_port[chain]] != previous_out[chain] && stray_edge[chain] == 0)
                    stray_edge[chain] = edge_number;
                previous_out[chain] = scan_out[out_port[chain]];
            end
            for (int latch = 0; latch < LATCHES; latch++)
                if (latch_state[int'(latch_word[3 * latch + 2])] != latch_source(latch))
                    latch_wrong[latch]++;
        end
        scan_en = 1'b0;

        faults = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            delay = delay_seen(chain);
            if (stray_edge[chain] != 0) begin
                $display("chain %0d group %0d: scan_out[%0d] changed after edge %0d, which is not one of its shift edges %0dk+%0d",
                         chain, group[chain], out_port[chain], stray_edge[chain], period[chain], first_edge[chain]);
                faults++;
            end
            if (delay == 0) begin
                $display("chain %0d group %0d: broken, scan_out[%0d] never follows scan_in[%0d] (described as %0d flops)",
                         chain, group[chain], out_port[chain], in_port[chain], length[chain]);
                faults++;
            end else if (delay != length[chain]) begin
                $display("chain %0d group %0d: pattern out after %0d shifts, described as %0d flops",
                         chain, group[chain], delay, length[chain]);
                faults++;
            end

            misplaced = 0;
            listed = 0;
            for (int position = 0; position < length[chain]; position++) begin
                flop = int'(order[offset[chain] + position]);
                if (wrong[flop] != 0) begin
                    misplaced++;
                    if (listed < LISTED) begin
                        $display("chain %0d group %0d: flop %0d, %s, differs from its described position in %0d of %0d shifts",
                                 chain, group[chain], position, flop_name[flop], wrong[flop], checks[flop]);
                        listed++;
                    end
                end
            end
            if (misplaced != 0) begin
                $display("chain %0d group %0d: %0d flops out of their described positions", chain, group[chain], misplaced);
                faults++;
            end
            if (delay == length[chain] && misplaced == 0)
                $display("chain %0d group %0d: pattern out after %0d shifts, every flop in its described position",
                         chain, group[chain], delay);
        end
        for (int latch = 0; latch < LATCHES; latch++)
            if (latch_wrong[latch] != 0) begin
                $display("chain %0d: lockup latch %s differs from the bit ahead of it after %0d edges",
                         int'(latch_word[3 * latch]), latch_name[int'(latch_word[3 * latch + 2])], latch_wrong[latch]);
                faults++;
            end

        if (faults == 0)
            $display("SCAN SHIFT PASS: %0d chains, %0d flops and %0d lockup latches as described, %0d shifts each",
                     CHAINS, flops, LATCHES, shifts);
        else
            $display("SCAN SHIFT FAIL: %0d faults in %0d chains", faults, CHAINS);
        $finish;
    end

endmodule
