module dmc_read_buffer #(
    parameter OUTSTANDING = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        return_valid,
    input  wire [4:0]  return_slot,
    input  wire [1:0]  return_word,
    input  wire [63:0] return_data,
    input  wire        return_error,

    input  wire        read_valid,
    input  wire [4:0]  read_slot,
    input  wire [5:0]  read_id,
    input  wire [1:0]  read_response,
    input  wire [4:0]  read_address,
    input  wire [1:0]  read_size,
    input  wire        read_wrap,
    input  wire [7:0]  read_length,
    output wire        read_issued,

    output wire        read_beat_valid,
    output wire [63:0] read_beat_data,
    output wire [1:0]  read_beat_response,
    output wire        read_beat_last,
    output wire [5:0]  read_beat_id,
    input  wire        read_beat_taken
);

    localparam INDEX_BITS = OUTSTANDING > 16 ? 5 : OUTSTANDING > 8 ? 4 : 3;
    localparam [4:0] LAST_SLOT = OUTSTANDING[4:0] - 5'd1;
    localparam [INDEX_BITS-1:0] LAST_INDEX = LAST_SLOT[INDEX_BITS-1:0];

    function automatic [4:0] following_address;
        input [4:0] address;
        input [1:0] size;
        input       wrap;
        input       four_beats;
        reg   [3:0] step;
        reg   [4:0] sum;
        reg   [4:0] pair_mask;
        reg   [4:0] wrap_mask;
        begin
            step = 4'd1 << size;
            sum = (address & ~{1'b0, step - 4'd1}) + {1'b0, step};
            pair_mask = {step, 1'b0} - 5'd1;
            wrap_mask = four_beats ? {pair_mask[3:0], 1'b1} : pair_mask;
            following_address = wrap ? ((address & ~wrap_mask) | (sum & wrap_mask)) : sum;
        end
    endfunction

    reg        arrived_valid;
    reg [4:0]  arrived_slot;
    reg [1:0]  arrived_word;
    reg [63:0] arrived_data;
    reg        arrived_error;
    reg [1:0]  arrived_count;

    reg [OUTSTANDING-1:0] slot_complete;
    reg [3:0]  slot_error [0:OUTSTANDING-1];

    reg [7:0]  beat_count;
    reg [4:0]  beat_following;
    reg        beat_first;
    reg [2:0]  credits;
    reg        ready_read;
    reg        ready_following;
    reg        ready_failed;
    reg        pointer_moved;

    reg        issued_valid;
    reg [5:0]  issued_id;
    reg [1:0]  issued_response;
    reg        issued_last;
    reg        issued_zero;
    reg        beat_valid;
    reg [5:0]  beat_id;
    reg [1:0]  beat_response;
    reg        beat_last;
    reg        beat_zero;
    reg [63:0] beat_data;

    wire [63:0] sram_read_data;

    // return input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrived_valid <= 1'b0;
            arrived_count <= 2'd0;
        end else begin
            arrived_valid <= return_valid;
            if (arrived_valid)
                arrived_count <= arrived_count + 2'd1;
        end
    end

    always @(posedge clk) begin
        arrived_slot <= return_slot;
        arrived_word <= return_word;
        arrived_data <= return_data;
        arrived_error <= return_error;
    end

    wire [INDEX_BITS-1:0] arrived_index = arrived_slot[INDEX_BITS-1:0];
    wire burst_complete = arrived_valid & (arrived_count == 2'd3);

    always @(posedge clk) begin
        if (arrived_valid)
            slot_error[arrived_index][arrived_word] <= arrived_error;
    end

    // R beat issue
    wire [INDEX_BITS-1:0] read_index = read_slot[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] following_index = (read_index == LAST_INDEX) ? {INDEX_BITS{1'b0}} : read_index + 1'b1;
    wire read_failed = read_response != 2'b00;
    wire [4:0] beat_address = beat_first ? read_address : beat_following;
    wire [1:0] beat_word = beat_address[4:3];
    wire last_beat = beat_count == read_length;

    // Readiness is registered to keep the table lookup off the macro enable. The slot behind the current one is
    // judged at the same time, so that a completed burst follows the last beat without a gap.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_read <= 1'b0;
            ready_following <= 1'b0;
            ready_failed <= 1'b0;
            pointer_moved <= 1'b0;
        end else begin
            ready_read <= read_valid & ~read_failed & slot_complete[read_index];
            ready_following <= slot_complete[following_index];
            ready_failed <= read_valid & read_failed;
            pointer_moved <= read_issued;
        end
    end

    wire credit = credits != 3'd0;
    // A returning word takes the macro port, so a read uses it only when none arrives. The port's enable takes
    // issue_ready, which leaves arrived_valid one gate from the macro pin.
    wire issue_ready = (pointer_moved ? ready_following & read_valid : ready_read) & credit;
    wire issue_read = issue_ready & ~arrived_valid;
    wire issue = issue_read | (ready_failed & ~pointer_moved & credit);
    wire [3:0] read_errors = slot_error[read_index];

    assign read_issued = issue & last_beat;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_complete <= {OUTSTANDING{1'b0}};
            beat_count <= 8'd0;
            beat_following <= 5'd0;
            beat_first <= 1'b1;
            credits <= 3'd4;
        end else begin
            if (burst_complete)
                slot_complete[arrived_index] <= 1'b1;
            if (read_issued & ~read_failed)
                slot_complete[read_index] <= 1'b0;
            if (issue) begin
                beat_count <= last_beat ? 8'd0 : beat_count + 8'd1;
                beat_following <= following_address(beat_address, read_size, read_wrap, read_length[1]);
                beat_first <= last_beat;
            end
            credits <= credits - {2'd0, issue} + {2'd0, read_beat_taken};
        end
    end

    dmc_sram_256x64 u_sram (
        .clk(clk),
        .enable(arrived_valid | issue_ready),
        .write(arrived_valid),
        .address(arrived_valid ? {1'b0, arrived_slot, arrived_word} : {1'b0, read_slot, beat_word}),
        .write_data(arrived_data),
        .write_mask({64{1'b1}}),
        .read_data(sram_read_data),
        .scan_en(scan_en)
    );

    // A beat reaches the R handshake three cycles after its issue, and its credit is free one cycle later, so four
    // credits keep one beat leaving every cycle. The R output register and its three-entry skid hold all four.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            issued_valid <= issue;
            beat_valid <= issued_valid;
        end
    end

    always @(posedge clk) begin
        issued_id <= read_id;
        issued_response <= read_failed ? read_response : {read_errors[beat_word], 1'b0};
        issued_last <= last_beat;
        issued_zero <= read_failed;
        beat_id <= issued_id;
        beat_response <= issued_response;
        beat_last <= issued_last;
        beat_zero <= issued_zero;
        beat_data <= sram_read_data;
    end

    assign read_beat_valid = beat_valid;
    assign read_beat_data = beat_zero ? 64'd0 : beat_data;
    assign read_beat_response = beat_response;
    assign read_beat_last = beat_last;
    assign read_beat_id = beat_id;

endmodule
