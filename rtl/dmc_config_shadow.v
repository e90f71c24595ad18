module dmc_config_shadow (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        boundary_rst_n,
    input  wire        reg_boundary_rst_n,
    // the reserved bits of these registers are not copied
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_timing0,
    input  wire [31:0] reg_timing1,
    input  wire [31:0] reg_timing2,
    input  wire [31:0] reg_bank_map,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        start_toggle,
    input  wire        stop_toggle,
    input  wire        traffic_idle,
    input  wire        init_done,
    input  wire        cke_enable,
    input  wire        odt_enable,
    output reg         start_prea,
    input  wire        start_prea_done,
    output reg         running,
    output reg         ports_open,
    output reg         core_ready,
    output reg         status_idle,
    input  wire        direct_toggle,
    input  wire [2:0]  direct_op,
    input  wire [2:0]  direct_bank,
    input  wire [13:0] direct_address,
    output reg         direct_valid,
    output wire [2:0]  held_op,
    output wire [2:0]  held_bank,
    output wire [13:0] held_address,
    input  wire        direct_done,
    output reg         direct_ack_toggle,
    output reg         direct_rejected,
    output reg  [3:0]  t_rcd,
    output reg  [3:0]  t_rp,
    output reg  [3:0]  t_rpa,
    output reg  [4:0]  t_ras,
    output reg  [4:0]  t_rc,
    output reg  [3:0]  t_rrd,
    output reg  [3:0]  t_wtr,
    output reg  [3:0]  t_wr,
    output reg  [3:0]  t_rtp,
    output reg  [3:0]  t_rtw,
    output reg  [4:0]  t_faw,
    output reg  [7:0]  t_rfc,
    output reg  [3:0]  cas_latency,
    output reg  [11:0] t_refi,
    output reg  [3:0]  t_wrlat,
    output reg  [3:0]  t_rden,
    output reg  [11:0] bank_first,
    output reg  [11:0] bank_second,
    output reg  [3:0]  map_enable,
    output reg         odt_shadow
);

    localparam [1:0] STOPPED = 2'd0;
    localparam [1:0] STARTING = 2'd1;
    localparam [1:0] RUNNING = 2'd2;
    localparam [1:0] STOPPING = 2'd3;

    integer n;

    reg [1:0] state;
    reg [1:0] state_next;
    reg       start_seen;
    reg       stop_seen;
    reg       direct_seen;
    reg       start_pending;
    reg [1:0] settle;
    reg       register_ready;

    wire start_change = start_toggle != start_seen;
    wire stop_change = stop_toggle != stop_seen;
    wire direct_change = direct_toggle != direct_seen;

    wire stopped = state == STOPPED;
    wire begin_start = stopped & start_pending & init_done & cke_enable & !direct_valid & !direct_change & !stop_change;

    // a direct command that arrives after the start began is answered without being issued
    wire direct_refused = direct_change & !stopped;

    always @(*) begin
        state_next = state;
        case (state)
            STOPPED:
                if (begin_start)
                    state_next = STARTING;
            STARTING:
                if (start_prea_done)
                    state_next = stop_change ? STOPPING : RUNNING;
            RUNNING:
                if (stop_change)
                    state_next = STOPPING;
            default:
                if ((settle == 2'd3) & traffic_idle)
                    state_next = STOPPED;
        endcase
    end

    // operating state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STOPPED;
            start_seen <= 1'b0;
            stop_seen <= 1'b0;
            direct_seen <= 1'b0;
            start_pending <= 1'b0;
            settle <= 2'd0;
            start_prea <= 1'b0;
            ports_open <= 1'b0;
        end else begin
            state <= state_next;
            start_seen <= start_toggle;
            direct_seen <= direct_toggle;
            if ((state != STARTING) | start_prea_done)
                stop_seen <= stop_toggle;
            start_pending <= stopped & (start_pending | start_change) & !stop_change & !begin_start;
            start_prea <= begin_start;
            ports_open <= state_next == RUNNING;

            // responses may still be entering the idle flags for a few cycles after the ports close
            if (state != STOPPING)
                settle <= 2'd0;
            else if (settle != 2'd3)
                settle <= settle + 2'd1;
        end
    end

    // direct command, whose payload the register file holds until the command is acknowledged
    assign held_op = direct_op;
    assign held_bank = direct_bank;
    assign held_address = direct_address;

    // a register reset drops the DCMD write without a response, so its command is dropped too
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            direct_valid <= 1'b0;
        else if (!register_ready)
            direct_valid <= 1'b0;
        else if (direct_change & stopped)
            direct_valid <= 1'b1;
        else if (direct_done)
            direct_valid <= 1'b0;
    end

    // values read by the register domain
    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            running <= 1'b0;
            core_ready <= 1'b0;
            status_idle <= 1'b0;
        end else begin
            running <= state_next != STOPPED;
            core_ready <= 1'b1;
            status_idle <= traffic_idle;
        end
    end

    // the acknowledge is reset with the register domain, so that a command issued just before a core reset is still answered OKAY
    // an issue counts only while core_ready is high, since the DFI command register was then out of reset
    // the outcome changes only with the toggle, so it is stable whenever the register domain samples the two together
    wire direct_answered = core_ready & (direct_done | direct_refused);

    always @(posedge clk or negedge reg_boundary_rst_n) begin
        if (!reg_boundary_rst_n) begin
            register_ready <= 1'b0;
            direct_ack_toggle <= 1'b0;
            direct_rejected <= 1'b0;
        end else begin
            register_ready <= 1'b1;
            direct_ack_toggle <= direct_ack_toggle ^ direct_answered;
            if (direct_answered)
                direct_rejected <= direct_refused;
        end
    end

    // shadow copy, following the registers while stopped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_rcd <= 4'd3;
            t_rp <= 4'd3;
            t_rpa <= 4'd4;
            t_ras <= 5'd7;
            t_rc <= 5'd9;
            t_rrd <= 4'd2;
            t_wtr <= 4'd2;
            t_wr <= 4'd3;
            t_rtp <= 4'd2;
            t_rtw <= 4'd6;
            t_faw <= 5'd7;
            t_rfc <= 8'd18;
            cas_latency <= 4'd3;
            t_refi <= 12'd1092;
            t_wrlat <= 4'd1;
            t_rden <= 4'd2;
            bank_first <= 12'hD10;
            bank_second <= 12'hF59;
            map_enable <= 4'hF;
            odt_shadow <= 1'b0;
        end else if (stopped) begin
            odt_shadow <= odt_enable;
            t_rcd <= reg_timing0[3:0];
            t_rp <= reg_timing0[7:4];
            t_rpa <= reg_timing0[11:8];
            t_ras <= reg_timing0[16:12];
            t_rc <= reg_timing0[21:17];
            t_rrd <= reg_timing0[25:22];
            t_wtr <= reg_timing0[29:26];
            t_wr <= reg_timing1[3:0];
            t_rtp <= reg_timing1[7:4];
            t_rtw <= reg_timing1[11:8];
            t_faw <= reg_timing1[16:12];
            t_rfc <= reg_timing1[24:17];
            cas_latency <= reg_timing1[28:25];
            t_refi <= reg_timing2[11:0];
            t_wrlat <= reg_timing2[15:12];
            t_rden <= reg_timing2[19:16];
            for (n = 0; n < 4; n = n + 1) begin
                bank_first[3 * n +: 3] <= reg_bank_map[8 * n +: 3];
                bank_second[3 * n +: 3] <= reg_bank_map[8 * n + 3 +: 3];
                map_enable[n] <= reg_bank_map[8 * n + 7];
            end
        end
    end

endmodule
