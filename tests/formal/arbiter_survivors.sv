module arbiter_survivors (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         boundary_rst_n,
    input  wire [3:0]   entry_valid,
    input  wire [123:0] entry,
    input  wire [3:0]   write_staged,
    input  wire         maintenance_valid,
    input  wire [2:0]   maintenance_cmd,
    input  wire [2:0]   maintenance_bank,
    input  wire [13:0]  maintenance_address,
    input  wire         maintenance_urgent,
    input  wire [63:0]  timing,
    input  wire         init_done,
    input  wire [11:0]  bank_first,
    input  wire [11:0]  bank_second,
    input  wire [3:0]   map_enable
);

    localparam [2:0] CMD_PRE = 3'd1;
    localparam [2:0] CMD_READ = 3'd3;
    localparam [2:0] CMD_WRITE = 3'd4;

    `define CLUSTER_PORTS(prefix) \
        .clk(clk), \
        .rst_n(rst_n), \
        .boundary_rst_n(boundary_rst_n), \
        .entry_valid(entry_valid), \
        .entry(entry), \
        .write_staged(write_staged), \
        .maintenance_valid(maintenance_valid), \
        .maintenance_cmd(maintenance_cmd), \
        .maintenance_bank(maintenance_bank), \
        .maintenance_address(maintenance_address), \
        .maintenance_urgent(maintenance_urgent), \
        .timing(timing), \
        .init_done(init_done), \
        .outputs(prefix``_outputs), \
        .head_busy(prefix``_head_busy), \
        .act_ready(prefix``_act_ready), \
        .banks_open_now(prefix``_banks_open), \
        .last_act(prefix``_last_act), \
        .last_bank(prefix``_last_bank), \
        .head_valid(prefix``_head_valid), \
        .head_select(prefix``_head_select), \
        .head_bank(prefix``_head_bank), \
        .head_cmd(prefix``_head_cmd), \
        .next_valid(prefix``_next_valid), \
        .next_select(prefix``_next_select), \
        .next_bank(prefix``_next_bank), \
        .next_open(prefix``_next_open), \
        .first_open(prefix``_first_open), \
        .second_open(prefix``_second_open), \
        .state(prefix``_state)

    `define CLUSTER_WIRES(prefix) \
        wire [72:0]  prefix``_outputs; \
        wire [3:0]   prefix``_head_busy; \
        wire [7:0]   prefix``_act_ready; \
        wire [7:0]   prefix``_banks_open; \
        wire         prefix``_last_act; \
        wire [7:0]   prefix``_last_bank; \
        wire [3:0]   prefix``_head_valid; \
        wire [3:0]   prefix``_head_select; \
        wire [11:0]  prefix``_head_bank; \
        wire [11:0]  prefix``_head_cmd; \
        wire [3:0]   prefix``_next_valid; \
        wire [3:0]   prefix``_next_select; \
        wire [11:0]  prefix``_next_bank; \
        wire [3:0]   prefix``_next_open; \
        wire [3:0]   prefix``_first_open; \
        wire [3:0]   prefix``_second_open; \
        wire [806:0] prefix``_state;

    `CLUSTER_WIRES(original)
    `CLUSTER_WIRES(mutant)

    arbiter_cluster #(.MUTANT(0)) original (`CLUSTER_PORTS(original));
    arbiter_cluster #(.MUTANT(1)) mutant (`CLUSTER_PORTS(mutant));

    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

`ifdef IDLE_HOLD_OFF
    // steps since the power-up reset, counted up to the end of the arbiter's hold-off
    reg [7:0] since_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            since_reset <= 8'd0;
        else if (since_reset != 8'hff)
            since_reset <= since_reset + 8'd1;
    end
`endif

    // configuration changes and the window they open
    reg  [91:0] configuration_before;
    wire [91:0] configuration = {timing[58:0], bank_first, bank_second, map_enable, 5'd0};
    wire configuration_changed = started & (configuration != configuration_before);
    wire precharge_granted = original.maintenance_grant & (maintenance_cmd == CMD_PRE);
    wire prea_granted = original.grant_prea;
    reg  rows_stale;
    wire stale = rows_stale | configuration_changed;

    always @(posedge clk)
        configuration_before <= configuration;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rows_stale <= 1'b0;
        else if (prea_granted)
            rows_stale <= 1'b0;
        else if (precharge_granted | configuration_changed)
            rows_stale <= 1'b1;
    end

    // bank of each core and select under the map
    function automatic [2:0] mapped_bank;
        input [1:0] core;
        input       select;
        begin
            mapped_bank = select ? bank_second[3 * core +: 3] : bank_first[3 * core +: 3];
        end
    endfunction

    integer n;
    integer m;

    always @(*) begin
        // power-up: both copies start alike, in reset
        if (!started) begin
            assume (original_state == mutant_state);
            assume (original_outputs == mutant_outputs);
            assume (!rst_n);
        end

`ifdef IDLE_HOLD_OFF
        // a counterexample task keeps every input quiet until the arbiter's hold-off after reset has nearly run
        // out, so that it unrolls those steps cheaply, and its traces are still traces of the design
        if (started & (since_reset < 8'd248)) begin
            assume (rst_n);
            assume (entry_valid == 4'd0);
            assume (!maintenance_valid);
            assume (!configuration_changed);
        end
`endif

        // every timing field is at least 2
        assume (timing[3:0] >= 4'd2);
        assume (timing[7:4] >= 4'd2);
        assume (timing[11:8] >= 4'd2);
        assume (timing[16:12] >= 5'd2);
        assume (timing[21:17] >= 5'd2);
        assume (timing[25:22] >= 4'd2);
        assume (timing[29:26] >= 4'd2);
        assume (timing[33:30] >= 4'd2);
        assume (timing[37:34] >= 4'd2);
        assume (timing[41:38] >= 4'd2);
        assume (timing[46:42] >= 5'd2);
        assume (timing[54:47] >= 8'd2);
        assume (timing[58:55] >= 4'd2);

`ifndef SHARED_BANKS
        // each core owns two of the eight banks, so no bank has two selects among enabled cores
        for (n = 0; n < 8; n = n + 1)
            for (m = n + 1; m < 8; m = m + 1)
                if (map_enable[n / 2] & map_enable[m / 2])
                    assume (mapped_bank(n / 2, n % 2) != mapped_bank(m / 2, m % 2));
`endif

        // entries are formed from the map, and a disabled core's requests fail before they become entries
        for (n = 0; n < 4; n = n + 1)
            if (entry_valid[n]) begin
                assume (map_enable[n]);
                assume (entry[31 * n + 26 +: 3] == mapped_bank(n, entry[31 * n + 29]));
            end

        // the shadow copy loads at a start, when every queue is empty
        if (configuration_changed)
            assume (original_head_busy == 4'd0);

`ifndef DIRECT_WITH_TRAFFIC
        // a PRE is only ever a direct command, which is taken only while the controller is stopped with every
        // queue empty, and no request is accepted after it until the PREA of a start
        if ((maintenance_valid & (maintenance_cmd == CMD_PRE)) | stale)
            assume (original_head_busy == 4'd0);
        if (stale)
            assume (entry_valid == 4'd0);
`endif
    end

    // equivalence at the unit's outputs
    always @(*) begin
        if (started)
            assert (original_outputs == mutant_outputs);
    end

`ifndef PORTS_ONLY
    reg [7:0] previous_act_bank;

    always @(posedge clk)
        previous_act_bank <= {8{original_last_act}} & original_last_bank;

    always @(*) begin
        if (started) begin
            // every register pair agrees but the ACT-ready flag of a bank activated two cycles before
            assert (original_state == mutant_state);
            assert (((original_act_ready ^ mutant_act_ready) & ~previous_act_bank) == 8'd0);

            // head entries follow the map, and a column command is offered only on an open row
            for (n = 0; n < 4; n = n + 1) begin
                if (original_head_busy[n])
                    assert (map_enable[n]);
                if (original_head_valid[n]) begin
                    assert (original_head_bank[3 * n +: 3] == mapped_bank(n, original_head_select[n]));
                    if ((original_head_cmd[3 * n +: 3] == CMD_READ) | (original_head_cmd[3 * n +: 3] == CMD_WRITE))
                        assert (original_head_select[n] ? original_second_open[n] : original_first_open[n]);
                end
                if (original_next_valid[n]) begin
                    assert (original_next_bank[3 * n +: 3] == mapped_bank(n, original_next_select[n]));
                    assert (original_next_open[n] == (original_next_select[n] ? original_second_open[n] : original_first_open[n]));
                end

                // an open-row register of an enabled core implies the bank is open at the arbiter, or its ACT is on the bus
                if (!stale) begin
                    if (original_first_open[n]) begin
                        assert (map_enable[n]);
                        assert (original_banks_open[mapped_bank(n, 1'b0)] | (original_last_act & original_last_bank[mapped_bank(n, 1'b0)]));
                    end
                    if (original_second_open[n]) begin
                        assert (map_enable[n]);
                        assert (original_banks_open[mapped_bank(n, 1'b1)] | (original_last_act & original_last_bank[mapped_bank(n, 1'b1)]));
                    end
                end
            end
        end
    end
`endif

endmodule
