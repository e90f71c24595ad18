module dmc_write_buffer #(
    parameter OUTSTANDING = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write_beat_valid,
    input  wire [63:0] write_beat_data,
    input  wire [1:0]  write_beat_keep,
    input  wire [4:0]  write_beat_slot,
    input  wire [1:0]  write_beat_word,
    input  wire        write_beat_first,
    input  wire        write_beat_last,
    output wire        beat_drained,
    output wire        write_drained,

    input  wire        stream_valid,
    input  wire [4:0]  stream_slot,
    output wire        stream_done,

    output reg         stage_valid,
    output reg  [63:0] stage_data,
    output reg  [1:0]  stage_keep,
    input  wire        stage_taken,

    output wire        buffer_idle
);

    localparam INDEX_BITS = OUTSTANDING > 16 ? 5 : OUTSTANDING > 8 ? 4 : 3;

    localparam BEAT_BITS = 75;

    wire [4*BEAT_BITS-1:0] fifo;
    reg  [1:0]             fifo_head;
    reg  [1:0]             fifo_tail;
    reg  [2:0]             fifo_count;

    wire [OUTSTANDING*8-1:0] slot_keep;

    reg        streaming;
    reg [4:0]  streaming_slot;
    reg [1:0]  streaming_word;
    reg        awaiting_taken;
    reg        taken;
    reg        stage_read;
    reg [1:0]  stage_keep_read;

    wire [63:0] sram_read_data;

    // W FIFO
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : beats
            localparam [1:0] POSITION = index;
            wire load_clk;
            reg [BEAT_BITS-1:0] beat;

            dmc_clock_gate load_gate (
                .clk(clk),
                .enable(write_beat_valid & (fifo_tail == POSITION)),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                beat <= {write_beat_data, write_beat_keep, write_beat_slot, write_beat_word, write_beat_first, write_beat_last};
            end

            assign fifo[index*BEAT_BITS +: BEAT_BITS] = beat;
        end
    endgenerate

    wire [63:0] head_data;
    wire [1:0]  head_keep;
    wire [4:0]  head_slot;
    wire [1:0]  head_word;
    wire        head_first;
    wire        head_last;

    assign {head_data, head_keep, head_slot, head_word, head_first, head_last} = fifo[fifo_head*BEAT_BITS +: BEAT_BITS];

    // staging reads before W data
    wire drain = (fifo_count != 3'd0) & ~streaming;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_head <= 2'd0;
            fifo_tail <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (write_beat_valid)
                fifo_tail <= fifo_tail + 2'd1;
            if (drain)
                fifo_head <= fifo_head + 2'd1;
            fifo_count <= fifo_count + {2'd0, write_beat_valid} - {2'd0, drain};
        end
    end

    assign beat_drained = drain;
    assign write_drained = drain & head_last;

    // keep bits per slot
    wire [7:0] head_keep_placed = {6'd0, head_keep} << {head_word, 1'b0};
    wire [INDEX_BITS-1:0] head_index = head_slot[INDEX_BITS-1:0];

    generate
        for (index = 0; index < OUTSTANDING; index = index + 1) begin : slots
            localparam [INDEX_BITS-1:0] SLOT = index;
            wire load_clk;
            reg [7:0] keep;

            dmc_clock_gate load_gate (
                .clk(clk),
                .enable(drain & (head_index == SLOT)),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                keep <= head_first ? head_keep_placed : (keep | head_keep_placed);
            end

            assign slot_keep[index*8 +: 8] = keep;
        end
    endgenerate

    dmc_sram_256x64 u_sram (
        .clk(clk),
        .enable(streaming | drain),
        .write(drain),
        .address(streaming ? {1'b0, streaming_slot, streaming_word} : {1'b0, head_slot, head_word}),
        .write_data(head_data),
        .write_mask({{32{head_keep[1]}}, {32{head_keep[0]}}}),
        .read_data(sram_read_data),
        .scan_en(scan_en)
    );

    // staging
    wire stream_start = stream_valid & ~streaming & ~awaiting_taken;
    wire [7:0] streaming_keep = slot_keep[streaming_slot[INDEX_BITS-1:0]*8 +: 8];

    assign stream_done = streaming & (streaming_word == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming <= 1'b0;
            streaming_slot <= 5'd0;
            streaming_word <= 2'd0;
            awaiting_taken <= 1'b0;
            taken <= 1'b0;
            stage_read <= 1'b0;
            stage_valid <= 1'b0;
        end else begin
            if (stream_start) begin
                streaming <= 1'b1;
                streaming_slot <= stream_slot;
            end else if (stream_done) begin
                streaming <= 1'b0;
            end
            if (streaming)
                streaming_word <= streaming_word + 2'd1;
            if (stream_done)
                awaiting_taken <= 1'b1;
            else if (taken)
                awaiting_taken <= 1'b0;
            taken <= stage_taken;
            stage_read <= streaming;
            stage_valid <= stage_read;
        end
    end

    always @(posedge clk) begin
        stage_keep_read <= streaming_keep[{streaming_word, 1'b1} -: 2];
        stage_keep <= stage_keep_read;
        stage_data <= sram_read_data;
    end

    assign buffer_idle = (fifo_count == 3'd0) & ~streaming & ~awaiting_taken;

endmodule
