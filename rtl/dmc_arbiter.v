module dmc_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        boundary_rst_n,
    input  wire [3:0]  offer_valid,
    input  wire [11:0] offer_cmd,
    input  wire [11:0] offer_bank,
    input  wire [55:0] offer_address,
    input  wire [19:0] offer_slot,
    input  wire [3:0]  offer_hit,
    input  wire [3:0]  head_arrived,
    input  wire [3:0]  write_staged,
    output wire [3:0]  grant,
    output wire        grant_prea,
    input  wire        maintenance_valid,
    input  wire [2:0]  maintenance_cmd,
    input  wire [2:0]  maintenance_bank,
    input  wire [13:0] maintenance_address,
    input  wire        maintenance_urgent,
    output wire        maintenance_grant,
    output reg  [7:0]  banks_open,
    output reg         cas_valid,
    output reg         cas_write,
    output reg  [1:0]  cas_core,
    output reg  [4:0]  cas_slot,
    output reg  [2:0]  cas_bank,
    output wire [13:0] cas_row,
    output reg  [6:0]  cas_column,
    output reg  [13:0] dfi_address,
    output reg  [2:0]  dfi_bank,
    output reg         dfi_ras_n,
    output reg         dfi_cas_n,
    output reg         dfi_we_n,
    output reg         dfi_cs_n,
    input  wire [3:0]  t_rcd,
    input  wire [3:0]  t_rp,
    input  wire [3:0]  t_rpa,
    input  wire [4:0]  t_ras,
    input  wire [4:0]  t_rc,
    input  wire [3:0]  t_rrd,
    input  wire [3:0]  t_wtr,
    input  wire [3:0]  t_wr,
    input  wire [3:0]  t_rtp,
    input  wire [3:0]  t_rtw,
    input  wire [4:0]  t_faw,
    input  wire [7:0]  t_rfc,
    input  wire [3:0]  cas_latency,
    input  wire        init_done,
    output reg         hit_toggle
);

    localparam [2:0] CMD_NOP = 3'd0;
    localparam [2:0] CMD_PRE = 3'd1;
    localparam [2:0] CMD_ACT = 3'd2;
    localparam [2:0] CMD_READ = 3'd3;
    localparam [2:0] CMD_WRITE = 3'd4;
    localparam [2:0] CMD_PREA = 3'd5;
    localparam [2:0] CMD_REF = 3'd6;
    localparam [2:0] CMD_MRS = 3'd7;

    integer n;

    // previous grant, one-hot beside the command register
    reg last_act;
    reg last_read;
    reg last_write;
    reg last_pre;
    reg last_prea;
    reg last_ref;
    reg last_mrs;
    reg [7:0] last_bank;

    wire last_column = last_read | last_write;
    wire last_rank_wide = last_ref | last_mrs;

    // spacings in cycles
    wire [5:0] read_to_precharge = {2'b00, t_rtp} + 6'd2;
    wire [5:0] write_to_precharge = {2'b00, cas_latency} + {2'b00, t_wr} + 6'd3;
    wire [5:0] write_to_read = {2'b00, cas_latency} + {2'b00, t_wtr} + 6'd3;
    wire [3:0] read_to_write = (t_rtw > 4'd4) ? t_rtw : 4'd4;

    // spacings longer than the two cycles that the conflict mask covers
    wire long_rcd = t_rcd > 4'd2;
    wire long_rp = t_rp > 4'd2;
    wire long_rpa = t_rpa > 4'd2;
    wire long_ras = t_ras > 5'd2;
    wire long_rc = t_rc > 5'd2;
    wire long_rrd = t_rrd > 4'd2;
    wire long_rfc = t_rfc > 8'd2;
    wire long_rtp = t_rtp != 4'd0;

    // bank timers
    wire [7:0] act_ready_next;
    wire [7:0] cas_ready_next;
    wire [7:0] pre_ready_next;
    wire [7:0] precharged_next;
    wire [111:0] rows;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : bank
            wire act_event = last_act & last_bank[b];
            wire pre_event = last_pre & last_bank[b];
            wire read_event = last_read & last_bank[b];
            wire write_event = last_write & last_bank[b];

            reg [3:0] rp_count;
            reg [4:0] rc_count;
            reg [3:0] rcd_count;
            reg [4:0] ras_count;
            reg [5:0] precharge_count;
            reg [13:0] row;

            wire [5:0] precharge_decrement = precharge_count - {5'd0, precharge_count != 6'd0};
            wire [5:0] column_spacing = write_event ? write_to_precharge : read_to_precharge;
            wire column_extends = (read_event | write_event) & (column_spacing > precharge_decrement);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rp_count <= 4'd0;
                    rc_count <= 5'd0;
                    rcd_count <= 4'd0;
                    ras_count <= 5'd0;
                    precharge_count <= 6'd0;
                    row <= 14'd0;
                end else begin
                    if (pre_event)
                        rp_count <= t_rp;
                    else if (rp_count != 4'd0)
                        rp_count <= rp_count - 4'd1;

                    if (act_event) begin
                        rc_count <= t_rc;
                        rcd_count <= t_rcd;
                        ras_count <= t_ras;
                        row <= dfi_address;
                    end else begin
                        if (rc_count != 5'd0)
                            rc_count <= rc_count - 5'd1;
                        if (rcd_count != 4'd0)
                            rcd_count <= rcd_count - 4'd1;
                        if (ras_count != 5'd0)
                            ras_count <= ras_count - 5'd1;
                    end

                    if (column_extends)
                        precharge_count <= column_spacing;
                    else
                        precharge_count <= precharge_decrement;
                end
            end

            // a count of 3 or less allows the command in the cycle after next
            assign precharged_next[b] = (rp_count < 4'd4) & !(pre_event & long_rp);
            assign act_ready_next[b] = precharged_next[b] & (rc_count < 5'd4) & !(act_event & long_rc);
            assign cas_ready_next[b] = (rcd_count < 4'd4) & !(act_event & long_rcd);
            assign pre_ready_next[b] = (ras_count < 5'd4) & (precharge_count < 6'd4) & !(act_event & long_ras) & !(read_event & long_rtp) & !write_event;
            assign rows[14 * b +: 14] = row;
        end
    endgenerate

    // rank timers
    reg [3:0] rrd_count;
    reg [3:0] rpa_count;
    reg [7:0] rfc_count;
    reg [5:0] read_wait;
    reg [3:0] write_wait;
    wire [19:0] faw_count;
    reg [1:0] faw_oldest;

    wire [5:0] read_wait_decrement = read_wait - {5'd0, read_wait != 6'd0};
    wire [3:0] write_wait_decrement = write_wait - {3'd0, write_wait != 4'd0};
    wire [5:0] read_wait_load = last_write ? write_to_read : 6'd4;
    wire [3:0] write_wait_load = last_read ? read_to_write : 4'd4;
    wire [1:0] faw_following = faw_oldest + 2'd1;

    // a core reset leaves the device with spacings still owed, so rfc_count starts at its top, which holds every
    // command for longer than any timing field allows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rrd_count <= 4'd0;
            rpa_count <= 4'd0;
            rfc_count <= 8'hff;
            read_wait <= 6'd0;
            write_wait <= 4'd0;
            faw_oldest <= 2'd0;
        end else begin
            if (last_act)
                rrd_count <= t_rrd;
            else if (rrd_count != 4'd0)
                rrd_count <= rrd_count - 4'd1;

            if (last_prea)
                rpa_count <= t_rpa;
            else if (rpa_count != 4'd0)
                rpa_count <= rpa_count - 4'd1;

            if (last_ref)
                rfc_count <= t_rfc;
            else if (rfc_count != 8'd0)
                rfc_count <= rfc_count - 8'd1;

            if (last_column & (read_wait_load > read_wait_decrement))
                read_wait <= read_wait_load;
            else
                read_wait <= read_wait_decrement;

            if (last_column & (write_wait_load > write_wait_decrement))
                write_wait <= write_wait_load;
            else
                write_wait <= write_wait_decrement;

            if (last_act)
                faw_oldest <= faw_following;
        end
    end

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : window
            reg [4:0] count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 5'd0;
                else if (last_act & (faw_oldest == w))
                    count <= t_faw;
                else if (count != 5'd0)
                    count <= count - 5'd1;
            end

            assign faw_count[5 * w +: 5] = count;
        end
    endgenerate

    // four-ACT window, seen from the slot that the next ACT would reuse
    wire [1:0] faw_slot = last_act ? faw_following : faw_oldest;
    wire [4:0] faw_slot_count = faw_count[5 * faw_slot +: 5];

    wire [7:0] banks_open_next = (banks_open | ({8{last_act}} & last_bank)) & ~({8{last_pre}} & last_bank) & ~{8{last_prea}};

    wire rfc_ready_next = (rfc_count < 8'd4) & !(last_ref & long_rfc);
    wire rpa_ready_next = (rpa_count < 4'd4) & !(last_prea & long_rpa);
    wire act_rank_ready_next = rfc_ready_next & rpa_ready_next & (rrd_count < 4'd4) & !(last_act & long_rrd) & (faw_slot_count < 5'd4);
    wire read_ready_next = rfc_ready_next & (read_wait < 6'd4) & !last_column;
    wire write_ready_next = rfc_ready_next & (write_wait < 4'd4) & !last_column;
    wire prea_ready_next = rfc_ready_next & (&pre_ready_next);
    wire idle_ready_next = rfc_ready_next & rpa_ready_next & (&precharged_next) & (banks_open_next == 8'd0);

    // ready flags, each true if the command is allowed in the next cycle when nothing is granted in this one
    reg [7:0] act_ready;
    reg [7:0] cas_ready;
    reg [7:0] pre_ready;
    reg act_rank_ready;
    reg read_ready;
    reg write_ready;
    reg rank_ready;
    reg prea_ready;
    reg idle_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_ready <= 8'd0;
            cas_ready <= 8'd0;
            pre_ready <= 8'd0;
            act_rank_ready <= 1'b0;
            read_ready <= 1'b0;
            write_ready <= 1'b0;
            rank_ready <= 1'b0;
            prea_ready <= 1'b0;
            idle_ready <= 1'b0;
            banks_open <= 8'd0;
        end else begin
            act_ready <= act_ready_next;
            cas_ready <= cas_ready_next;
            pre_ready <= pre_ready_next;
            act_rank_ready <= act_rank_ready_next;
            read_ready <= read_ready_next;
            write_ready <= write_ready_next;
            rank_ready <= rfc_ready_next;
            prea_ready <= prea_ready_next;
            idle_ready <= idle_ready_next;
            banks_open <= banks_open_next;
        end
    end

    // conflict mask for the previous grant
    wire [7:0] act_allowed = act_ready & ~({8{last_pre}} & last_bank);
    wire [7:0] cas_allowed = cas_ready & ~({8{last_act}} & last_bank);
    wire [7:0] pre_allowed = pre_ready & ~({8{last_act | last_column}} & last_bank);
    wire act_rank_allowed = act_rank_ready & !last_act & !last_prea & !last_rank_wide & !maintenance_urgent;
    wire read_allowed = read_ready & !last_column & !last_rank_wide & !maintenance_urgent;
    wire write_allowed = write_ready & !last_column & !last_rank_wide & !maintenance_urgent;
    wire rank_allowed = rank_ready & !last_rank_wide;
    wire prea_allowed = prea_ready & !last_act & !last_column & !last_rank_wide;
    wire idle_allowed = idle_ready & !last_act & !last_pre & !last_prea & !last_rank_wide;

    // head offers
    wire [3:0] candidate;
    wire [3:0] other_ready;
    wire [3:0] column_ready;
    wire [3:0] offer_read;
    wire [3:0] offer_write;
    wire [3:0] offer_act;
    wire [3:0] offer_pre;
    wire [3:0] offer_ras;
    wire [3:0] offer_we;
    wire [31:0] offer_bank_hot;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : head
            wire [2:0] cmd = offer_cmd[3 * h +: 3];
            wire [7:0] bank_hot = 8'd1 << offer_bank[3 * h +: 3];
            wire is_pre = cmd == CMD_PRE;
            wire is_act = cmd == CMD_ACT;
            wire is_read = cmd == CMD_READ;
            wire is_write = cmd == CMD_WRITE;
            wire bank_act = |(bank_hot & act_allowed);
            wire bank_cas = |(bank_hot & cas_allowed);
            wire bank_pre = |(bank_hot & pre_allowed);
            wire live = offer_valid[h] & init_done;

            assign candidate[h] = offer_valid[h] & bank_cas & (is_read | (is_write & write_staged[h]));
            assign other_ready[h] = live & ((is_pre & bank_pre & rank_allowed) | (is_act & bank_act & act_rank_allowed));
            assign column_ready[h] = live & bank_cas & ((is_read & read_allowed) | (is_write & write_staged[h] & write_allowed));
            assign offer_act[h] = is_act;
            assign offer_pre[h] = is_pre;
            assign offer_bank_hot[8 * h +: 8] = bank_hot;
            assign offer_read[h] = is_read;
            assign offer_write[h] = is_write;
            assign offer_ras[h] = is_pre | is_act;
            assign offer_we[h] = is_pre | is_write;
        end
    endgenerate

    wire [3:0] offer_column = offer_read | offer_write;

    // column turn, the first candidate at or after the round-robin pointer
    reg [3:0] column_pointer;
    wire [3:0] turn;

    generate
        for (h = 0; h < 4; h = h + 1) begin : column_turn
            localparam integer ONE_BEFORE = (h + 3) % 4;
            localparam integer TWO_BEFORE = (h + 2) % 4;
            localparam integer THREE_BEFORE = (h + 1) % 4;
            wire clear_one = !candidate[ONE_BEFORE];
            wire clear_two = clear_one & !candidate[TWO_BEFORE];
            wire clear_three = clear_two & !candidate[THREE_BEFORE];
            assign turn[h] = candidate[h] & (column_pointer[h] | (column_pointer[ONE_BEFORE] & clear_one) | (column_pointer[TWO_BEFORE] & clear_two) | (column_pointer[THREE_BEFORE] & clear_three));
        end
    endgenerate

    wire [3:0] ready = other_ready | (column_ready & turn);

    // age order, head i ahead of head j for i < j
    reg [5:0] ahead;
    wire [5:0] ahead_now;
    wire [15:0] older;

    assign ahead_now[0] = head_arrived[1] | (!head_arrived[0] & ahead[0]);
    assign ahead_now[1] = head_arrived[2] | (!head_arrived[0] & ahead[1]);
    assign ahead_now[2] = head_arrived[3] | (!head_arrived[0] & ahead[2]);
    assign ahead_now[3] = head_arrived[2] | (!head_arrived[1] & ahead[3]);
    assign ahead_now[4] = head_arrived[3] | (!head_arrived[1] & ahead[4]);
    assign ahead_now[5] = head_arrived[3] | (!head_arrived[2] & ahead[5]);

    // older[4 * j + i] is set when head i has waited longer than head j
    assign older[3:0] = {!ahead_now[2], !ahead_now[1], !ahead_now[0], 1'b0};
    assign older[7:4] = {!ahead_now[4], !ahead_now[3], 1'b0, ahead_now[0]};
    assign older[11:8] = {!ahead_now[5], 1'b0, ahead_now[3], ahead_now[1]};
    assign older[15:12] = {1'b0, ahead_now[5], ahead_now[4], ahead_now[2]};

    wire [3:0] winner;

    generate
        for (h = 0; h < 4; h = h + 1) begin : oldest
            assign winner[h] = ready[h] & !(|(ready & older[4 * h +: 4]));
        end
    endgenerate

    // maintenance request
    wire [7:0] maintenance_bank_hot = 8'd1 << maintenance_bank;
    wire maintenance_nop = maintenance_cmd == CMD_NOP;
    wire maintenance_pre = maintenance_cmd == CMD_PRE;
    wire maintenance_prea = maintenance_cmd == CMD_PREA;
    wire maintenance_ref = maintenance_cmd == CMD_REF;
    wire maintenance_mrs = maintenance_cmd == CMD_MRS;
    wire maintenance_bank_pre = |(maintenance_bank_hot & pre_allowed);
    wire maintenance_ready = (maintenance_nop & rank_allowed) | (maintenance_pre & maintenance_bank_pre & rank_allowed) | (maintenance_prea & prea_allowed) | ((maintenance_ref | maintenance_mrs) & idle_allowed);
    wire maintenance_go = maintenance_valid & init_done & maintenance_ready;

    assign maintenance_grant = maintenance_go;
    assign grant_prea = maintenance_go & maintenance_prea;
    assign grant = winner & {4{!maintenance_go}};

    // next command
    wire maintenance_ras = !maintenance_nop;
    wire maintenance_cas = maintenance_ref | maintenance_mrs;
    wire maintenance_we = maintenance_pre | maintenance_prea | maintenance_mrs;
    wire [13:0] maintenance_field_address = maintenance_mrs ? maintenance_address : {3'd0, maintenance_prea, 10'd0};
    wire [2:0] maintenance_field_bank = (maintenance_pre | maintenance_mrs) ? maintenance_bank : 3'd0;

    wire [3:0] column_grant = grant & offer_column;
    wire granted_column = |column_grant;
    wire granted_write = |(grant & offer_write);
    wire granted_hit = |(column_grant & offer_hit);
    wire next_ras = |(grant & offer_ras) | (maintenance_go & maintenance_ras);
    wire next_cas = granted_column | (maintenance_go & maintenance_cas);
    wire next_we = |(grant & offer_we) | (maintenance_go & maintenance_we);
    wire next_select = |grant | maintenance_go;
    wire next_act = |(grant & offer_act);
    wire next_pre = |(grant & offer_pre) | (maintenance_go & maintenance_pre);
    wire next_prea = maintenance_go & maintenance_prea;
    wire next_ref = maintenance_go & maintenance_ref;
    wire next_mrs = maintenance_go & maintenance_mrs;

    reg [13:0] next_address;
    reg [2:0] next_bank;
    reg [7:0] next_bank_hot;
    reg [4:0] next_slot;

    always @(*) begin
        next_address = {14{maintenance_go}} & maintenance_field_address;
        next_bank = {3{maintenance_go}} & maintenance_field_bank;
        next_bank_hot = {8{maintenance_go & maintenance_pre}} & maintenance_bank_hot;
        next_slot = 5'd0;
        for (n = 0; n < 4; n = n + 1) begin
            next_address = next_address | ({14{grant[n]}} & offer_address[14 * n +: 14]);
            next_bank = next_bank | ({3{grant[n]}} & offer_bank[3 * n +: 3]);
            next_bank_hot = next_bank_hot | ({8{grant[n]}} & offer_bank_hot[8 * n +: 8]);
            next_slot = next_slot | ({5{grant[n]}} & offer_slot[5 * n +: 5]);
        end
    end

    // command register, held at deselect through a boundary reset
    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            dfi_cs_n <= 1'b1;
            dfi_ras_n <= 1'b1;
            dfi_cas_n <= 1'b1;
            dfi_we_n <= 1'b1;
            dfi_address <= 14'd0;
            dfi_bank <= 3'd0;
            hit_toggle <= 1'b0;
        end else begin
            dfi_cs_n <= !next_select;
            dfi_ras_n <= !next_ras;
            dfi_cas_n <= !next_cas;
            dfi_we_n <= !next_we;
            dfi_address <= next_address;
            dfi_bank <= next_bank;
            hit_toggle <= hit_toggle ^ granted_hit;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_act <= 1'b0;
            last_read <= 1'b0;
            last_write <= 1'b0;
            last_pre <= 1'b0;
            last_prea <= 1'b0;
            last_ref <= 1'b0;
            last_mrs <= 1'b0;
            last_bank <= 8'd0;
        end else begin
            last_act <= next_act;
            last_read <= granted_column & !granted_write;
            last_write <= granted_write;
            last_pre <= next_pre;
            last_prea <= next_prea;
            last_ref <= next_ref;
            last_mrs <= next_mrs;
            last_bank <= next_bank_hot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cas_valid <= 1'b0;
            cas_write <= 1'b0;
            cas_core <= 2'd0;
            cas_slot <= 5'd0;
            cas_bank <= 3'd0;
            cas_column <= 7'd0;
        end else begin
            cas_valid <= granted_column;
            cas_write <= granted_write;
            cas_core <= {grant[3] | grant[2], grant[3] | grant[1]};
            cas_slot <= next_slot;
            cas_bank <= next_bank;
            cas_column <= next_address[9:3];
        end
    end

    // the row table does not change in the cycle after a column grant
    assign cas_row = rows[14 * cas_bank +: 14];

    // pointer and age updates
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_pointer <= 4'b0001;
            ahead <= 6'b111111;
        end else begin
            if (granted_column)
                column_pointer <= {column_grant[2:0], column_grant[3]};
            ahead <= ahead_now;
        end
    end

endmodule
