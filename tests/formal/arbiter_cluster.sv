module arbiter_cluster #(
    parameter MUTANT = 0
) (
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
    output wire [72:0]  outputs,
    output wire [3:0]   head_busy,
    output wire [7:0]   act_ready,
    output wire [7:0]   banks_open_now,
    output wire         last_act,
    output wire [7:0]   last_bank,
    output wire [3:0]   head_valid,
    output wire [3:0]   head_select,
    output wire [11:0]  head_bank,
    output wire [11:0]  head_cmd,
    output wire [3:0]   next_valid,
    output wire [3:0]   next_select,
    output wire [11:0]  next_bank,
    output wire [3:0]   next_open,
    output wire [3:0]   first_open,
    output wire [3:0]   second_open,
    output wire [806:0] state
);

    wire [3:0]  offer_valid;
    wire [11:0] offer_cmd;
    wire [11:0] offer_bank;
    wire [55:0] offer_address;
    wire [19:0] offer_slot;
    wire [3:0]  offer_hit;
    wire [3:0]  head_arrived;
    wire [3:0]  entry_pop;
    wire [3:0]  grant;
    wire        grant_prea;
    wire        maintenance_grant;
    wire [7:0]  banks_open;
    wire        cas_valid;
    wire        cas_write;
    wire [1:0]  cas_core;
    wire [4:0]  cas_slot;
    wire [2:0]  cas_bank;
    wire [13:0] cas_row;
    wire [6:0]  cas_column;
    wire [13:0] dfi_address;
    wire [2:0]  dfi_bank;
    wire        dfi_ras_n;
    wire        dfi_cas_n;
    wire        dfi_we_n;
    wire        dfi_cs_n;
    wire        hit_toggle;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : core
            dmc_queue_head head (
                .clk(clk),
                .rst_n(rst_n),
                .entry_valid(entry_valid[h]),
                .entry(entry[31 * h +: 31]),
                .entry_pop(entry_pop[h]),
                .offer_valid(offer_valid[h]),
                .offer_cmd(offer_cmd[3 * h +: 3]),
                .offer_bank(offer_bank[3 * h +: 3]),
                .offer_address(offer_address[14 * h +: 14]),
                .offer_slot(offer_slot[5 * h +: 5]),
                .offer_hit(offer_hit[h]),
                .head_arrived(head_arrived[h]),
                .grant(grant[h]),
                .grant_prea(grant_prea)
            );

            assign head_busy[h] = head.head_valid | head.next_valid;
            assign head_valid[h] = head.head_valid;
            assign head_select[h] = head.head_entry[29];
            assign head_bank[3 * h +: 3] = head.head_entry[28:26];
            assign head_cmd[3 * h +: 3] = head.head_cmd;
            assign next_valid[h] = head.next_valid;
            assign next_select[h] = head.next_entry[29];
            assign next_bank[3 * h +: 3] = head.next_entry[28:26];
            assign next_open[h] = head.next_open;
            assign first_open[h] = head.first_open;
            assign second_open[h] = head.second_open;
            assign state[102 * h +: 102] = {head.entry_pop, head.head_arrived, head.head_valid, head.head_entry,
                head.head_cmd, head.head_hit, head.next_valid, head.next_entry, head.next_open, head.next_match,
                head.first_open, head.first_row, head.second_open, head.second_row};
        end
    endgenerate

    `define ARBITER_PORTS \
        .clk(clk), \
        .rst_n(rst_n), \
        .boundary_rst_n(boundary_rst_n), \
        .offer_valid(offer_valid), \
        .offer_cmd(offer_cmd), \
        .offer_bank(offer_bank), \
        .offer_address(offer_address), \
        .offer_slot(offer_slot), \
        .offer_hit(offer_hit), \
        .head_arrived(head_arrived), \
        .write_staged(write_staged), \
        .grant(grant), \
        .grant_prea(grant_prea), \
        .maintenance_valid(maintenance_valid), \
        .maintenance_cmd(maintenance_cmd), \
        .maintenance_bank(maintenance_bank), \
        .maintenance_address(maintenance_address), \
        .maintenance_urgent(maintenance_urgent), \
        .maintenance_grant(maintenance_grant), \
        .banks_open(banks_open), \
        .cas_valid(cas_valid), \
        .cas_write(cas_write), \
        .cas_core(cas_core), \
        .cas_slot(cas_slot), \
        .cas_bank(cas_bank), \
        .cas_row(cas_row), \
        .cas_column(cas_column), \
        .dfi_address(dfi_address), \
        .dfi_bank(dfi_bank), \
        .dfi_ras_n(dfi_ras_n), \
        .dfi_cas_n(dfi_cas_n), \
        .dfi_we_n(dfi_we_n), \
        .dfi_cs_n(dfi_cs_n), \
        .t_rcd(timing[3:0]), \
        .t_rp(timing[7:4]), \
        .t_rpa(timing[11:8]), \
        .t_ras(timing[16:12]), \
        .t_rc(timing[21:17]), \
        .t_rrd(timing[25:22]), \
        .t_wtr(timing[29:26]), \
        .t_wr(timing[33:30]), \
        .t_rtp(timing[37:34]), \
        .t_rtw(timing[41:38]), \
        .t_faw(timing[46:42]), \
        .t_rfc(timing[54:47]), \
        .cas_latency(timing[58:55]), \
        .init_done(init_done), \
        .hit_toggle(hit_toggle)

    generate
        if (MUTANT) begin : unit
            dmc_arbiter_mutant arbiter (`ARBITER_PORTS);
        end else begin : unit
            dmc_arbiter arbiter (`ARBITER_PORTS);
        end
    endgenerate

    assign outputs = {entry_pop, grant, grant_prea, maintenance_grant, banks_open, cas_valid, cas_write, cas_core,
        cas_slot, cas_bank, cas_row, cas_column, dfi_address, dfi_bank, dfi_ras_n, dfi_cas_n, dfi_we_n, dfi_cs_n,
        hit_toggle};

    assign act_ready = unit.arbiter.act_ready;
    assign banks_open_now = banks_open;
    assign last_act = unit.arbiter.last_act;
    assign last_bank = unit.arbiter.last_bank;

    // arbiter registers other than the ACT-ready flags
    wire [398:0] timers;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank_state
            assign timers[38 * b +: 38] = {unit.arbiter.bank[b].rp_count, unit.arbiter.bank[b].rc_count,
                unit.arbiter.bank[b].rcd_count, unit.arbiter.bank[b].ras_count,
                unit.arbiter.bank[b].precharge_count, unit.arbiter.bank[b].row};
        end
        for (b = 0; b < 4; b = b + 1) begin : window_state
            assign timers[304 + 5 * b +: 5] = unit.arbiter.window[b].count;
        end
    endgenerate

    assign timers[398:324] = {unit.arbiter.last_act, unit.arbiter.last_read, unit.arbiter.last_write,
        unit.arbiter.last_pre, unit.arbiter.last_prea, unit.arbiter.last_ref, unit.arbiter.last_mrs,
        unit.arbiter.last_bank, unit.arbiter.rrd_count, unit.arbiter.rpa_count, unit.arbiter.rfc_count,
        unit.arbiter.read_wait, unit.arbiter.write_wait, unit.arbiter.faw_oldest, unit.arbiter.cas_ready,
        unit.arbiter.pre_ready, unit.arbiter.act_rank_ready, unit.arbiter.read_ready, unit.arbiter.write_ready,
        unit.arbiter.rank_ready, unit.arbiter.prea_ready, unit.arbiter.idle_ready, unit.arbiter.column_pointer,
        unit.arbiter.ahead};

    assign state[806:408] = timers;

endmodule
