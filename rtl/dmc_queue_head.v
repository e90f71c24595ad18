module dmc_queue_head (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        entry_valid,
    input  wire [30:0] entry,
    output reg         entry_pop,
    output wire        offer_valid,
    output wire [2:0]  offer_cmd,
    output wire [2:0]  offer_bank,
    output wire [13:0] offer_address,
    output wire [4:0]  offer_slot,
    output wire        offer_hit,
    output reg         head_arrived,
    input  wire        grant,
    input  wire        grant_prea
);

    localparam [2:0] CMD_PRE = 3'd1;
    localparam [2:0] CMD_ACT = 3'd2;
    localparam [2:0] CMD_READ = 3'd3;
    localparam [2:0] CMD_WRITE = 3'd4;

    reg        head_valid;
    reg [30:0] head_entry;
    reg [2:0]  head_cmd;
    reg        head_hit;
    reg        next_valid;
    reg [30:0] next_entry;
    reg        next_open;
    reg        next_match;
    reg        first_open;
    reg [13:0] first_row;
    reg        second_open;
    reg [13:0] second_row;

    wire        head_write = head_entry[30];
    wire        head_select = head_entry[29];
    wire [13:0] head_row = head_entry[25:12];
    wire [6:0]  head_column = head_entry[11:5];

    wire head_pre = head_cmd == CMD_PRE;
    wire head_act = head_cmd == CMD_ACT;
    wire head_column_cmd = (head_cmd == CMD_READ) | (head_cmd == CMD_WRITE);

    // offer
    assign offer_valid = head_valid;
    assign offer_cmd = head_cmd;
    assign offer_bank = head_entry[28:26];
    assign offer_address = ({14{head_act}} & head_row) | ({14{head_column_cmd}} & {4'd0, head_column, 3'd0});
    assign offer_slot = head_entry[4:0];
    assign offer_hit = head_hit;

    // row comparisons, shared by both outcomes
    wire        entry_write = entry[30];
    wire        entry_select = entry[29];
    wire [13:0] entry_row = entry[25:12];
    wire        entry_bank_open = entry_select ? second_open : first_open;
    wire [13:0] entry_open_row = entry_select ? second_row : first_row;
    wire        entry_shares_bank = entry_select == head_select;
    wire        entry_row_match = entry_row == entry_open_row;
    wire        entry_row_of_head = entry_row == head_row;
    wire        next_write = next_entry[30];
    wire        next_shares_bank = next_entry[29] == head_select;
    wire        next_row_of_head = next_entry[25:12] == head_row;

    // the next state is formed for both outcomes, so that the late grant only selects between them
    genvar granted;
    generate
        for (granted = 0; granted < 2; granted = granted + 1) begin : outcome
            wire event_pre = (granted == 1) & head_pre;
            wire event_act = (granted == 1) & head_act;
            wire event_pop = (granted == 1) & head_column_cmd;
            wire event_prea = (granted == 0) & grant_prea;

            // entry against the open rows as they will be next cycle
            wire       entry_bank_changes = entry_shares_bank & (event_pre | event_act);
            wire       entry_open_after = !event_prea & (entry_bank_changes ? event_act : entry_bank_open);
            wire       entry_match_after = entry_bank_changes ? entry_row_of_head : entry_row_match;
            wire [2:0] entry_cmd_after = !entry_open_after ? CMD_ACT : !entry_match_after ? CMD_PRE : entry_write ? CMD_WRITE : CMD_READ;

            // next entry likewise
            wire       next_bank_changes = next_shares_bank & (event_pre | event_act);
            wire       next_open_after = !event_prea & (next_bank_changes ? event_act : next_open);
            wire       next_match_after = next_bank_changes ? next_row_of_head : next_match;
            wire [2:0] next_cmd_after = !next_open_after ? CMD_ACT : !next_match_after ? CMD_PRE : next_write ? CMD_WRITE : CMD_READ;

            // head taken from the next entry or the queue
            wire       head_load = event_pop | !head_valid;
            wire       next_takes_entry = head_load == next_valid;
            wire [2:0] load_cmd = next_valid ? next_cmd_after : entry_cmd_after;
            wire       load_column = (load_cmd == CMD_READ) | (load_cmd == CMD_WRITE);
            wire       head_closed = event_prea | event_pre;
            wire [2:0] head_cmd_kept = head_closed ? CMD_ACT : event_act ? (head_write ? CMD_WRITE : CMD_READ) : head_cmd;

            // open rows, changed only by this head's own PRE and ACT and by PREA
            wire first_changes = !head_select & (event_pre | event_act);
            wire second_changes = head_select & (event_pre | event_act);

            // register values for this outcome
            wire        entry_pop_new = event_pop;
            wire        head_arrived_new = head_load & (next_valid | entry_valid);
            wire        head_valid_new = head_load ? (next_valid | entry_valid) : head_valid;
            wire [30:0] head_entry_new = !head_load ? head_entry : next_valid ? next_entry : entry;
            wire [2:0]  head_cmd_new = head_load ? load_cmd : head_cmd_kept;
            wire        head_hit_new = head_load ? load_column : (head_hit & !head_closed);
            wire        next_valid_new = next_takes_entry ? entry_valid : next_valid;
            wire [30:0] next_entry_new = next_takes_entry ? entry : next_entry;
            wire        next_open_new = next_takes_entry ? entry_open_after : next_open_after;
            wire        next_match_new = next_takes_entry ? entry_match_after : next_match_after;
            wire        first_open_new = !event_prea & (first_changes ? event_act : first_open);
            wire [13:0] first_row_new = (first_changes & event_act) ? head_row : first_row;
            wire        second_open_new = !event_prea & (second_changes ? event_act : second_open);
            wire [13:0] second_row_new = (second_changes & event_act) ? head_row : second_row;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_pop <= 1'b0;
            head_arrived <= 1'b0;
            head_valid <= 1'b0;
            head_entry <= 31'd0;
            head_cmd <= 3'd0;
            head_hit <= 1'b0;
            next_valid <= 1'b0;
            next_entry <= 31'd0;
            next_open <= 1'b0;
            next_match <= 1'b0;
            first_open <= 1'b0;
            first_row <= 14'd0;
            second_open <= 1'b0;
            second_row <= 14'd0;
        end else if (grant) begin
            entry_pop <= outcome[1].entry_pop_new;
            head_arrived <= outcome[1].head_arrived_new;
            head_valid <= outcome[1].head_valid_new;
            head_entry <= outcome[1].head_entry_new;
            head_cmd <= outcome[1].head_cmd_new;
            head_hit <= outcome[1].head_hit_new;
            next_valid <= outcome[1].next_valid_new;
            next_entry <= outcome[1].next_entry_new;
            next_open <= outcome[1].next_open_new;
            next_match <= outcome[1].next_match_new;
            first_open <= outcome[1].first_open_new;
            first_row <= outcome[1].first_row_new;
            second_open <= outcome[1].second_open_new;
            second_row <= outcome[1].second_row_new;
        end else begin
            entry_pop <= outcome[0].entry_pop_new;
            head_arrived <= outcome[0].head_arrived_new;
            head_valid <= outcome[0].head_valid_new;
            head_entry <= outcome[0].head_entry_new;
            head_cmd <= outcome[0].head_cmd_new;
            head_hit <= outcome[0].head_hit_new;
            next_valid <= outcome[0].next_valid_new;
            next_entry <= outcome[0].next_entry_new;
            next_open <= outcome[0].next_open_new;
            next_match <= outcome[0].next_match_new;
            first_open <= outcome[0].first_open_new;
            first_row <= outcome[0].first_row_new;
            second_open <= outcome[0].second_open_new;
            second_row <= outcome[0].second_row_new;
        end
    end

endmodule
