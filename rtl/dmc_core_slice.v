module dmc_core_slice #(
    parameter OUTSTANDING = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        boundary_rst_n,
    input  wire        scan_en,

    input  wire [5:0]  axi_awid,
    input  wire [31:0] axi_awaddr,
    input  wire [7:0]  axi_awlen,
    input  wire [2:0]  axi_awsize,
    input  wire [1:0]  axi_awburst,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [63:0] axi_wdata,
    input  wire [7:0]  axi_wstrb,
    input  wire        axi_wlast,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [5:0]  axi_bid,
    output wire [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [5:0]  axi_arid,
    input  wire [31:0] axi_araddr,
    input  wire [7:0]  axi_arlen,
    input  wire [2:0]  axi_arsize,
    input  wire [1:0]  axi_arburst,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output wire [5:0]  axi_rid,
    output wire [63:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_rlast,
    output wire        axi_rvalid,
    input  wire        axi_rready,

    input  wire        ports_open,
    input  wire [2:0]  bank_first,
    input  wire [2:0]  bank_second,
    input  wire        map_enable,
    output reg         slice_idle,

    output wire        offer_valid,
    output wire [2:0]  offer_cmd,
    output wire [2:0]  offer_bank,
    output wire [13:0] offer_address,
    output wire [4:0]  offer_slot,
    output wire        offer_hit,
    output wire        head_arrived,
    input  wire        grant,
    input  wire        grant_prea,

    output wire        stage_valid,
    output wire [63:0] stage_data,
    output wire [1:0]  stage_keep,
    input  wire        stage_taken,

    input  wire        return_valid,
    input  wire [4:0]  return_slot,
    input  wire [1:0]  return_word,
    input  wire [63:0] return_data,
    input  wire        return_error
);

    wire        read_entry_valid;
    wire [30:0] read_entry;
    wire        write_entry_valid;
    wire [30:0] write_entry;
    wire [2:0]  intake_count;
    wire        entry_valid;
    wire [30:0] entry;
    wire        entry_pop;

    wire        write_beat_valid;
    wire [63:0] write_beat_data;
    wire [1:0]  write_beat_keep;
    wire [4:0]  write_beat_slot;
    wire [1:0]  write_beat_word;
    wire        write_beat_first;
    wire        write_beat_last;
    wire        beat_drained;
    wire        write_drained;
    wire        stream_valid;
    wire [4:0]  stream_slot;
    wire        stream_done;

    wire        read_valid;
    wire [4:0]  read_slot;
    wire [5:0]  read_id;
    wire [1:0]  read_response;
    wire [4:0]  read_address;
    wire [1:0]  read_size;
    wire        read_wrap;
    wire [7:0]  read_length;
    wire        read_issued;
    wire        read_beat_valid;
    wire [63:0] read_beat_data;
    wire [1:0]  read_beat_response;
    wire        read_beat_last;
    wire [5:0]  read_beat_id;
    wire        read_beat_taken;

    wire        front_idle;
    wire        queue_idle;
    wire        buffer_idle;

    dmc_axi_front #(
        .OUTSTANDING(OUTSTANDING)
    ) u_front (
        .clk(clk),
        .rst_n(rst_n),
        .boundary_rst_n(boundary_rst_n),
        .scan_en(scan_en),
        .axi_awid(axi_awid),
        .axi_awaddr(axi_awaddr),
        .axi_awlen(axi_awlen),
        .axi_awsize(axi_awsize),
        .axi_awburst(axi_awburst),
        .axi_awvalid(axi_awvalid),
        .axi_awready(axi_awready),
        .axi_wdata(axi_wdata),
        .axi_wstrb(axi_wstrb),
        .axi_wlast(axi_wlast),
        .axi_wvalid(axi_wvalid),
        .axi_wready(axi_wready),
        .axi_bid(axi_bid),
        .axi_bresp(axi_bresp),
        .axi_bvalid(axi_bvalid),
        .axi_bready(axi_bready),
        .axi_arid(axi_arid),
        .axi_araddr(axi_araddr),
        .axi_arlen(axi_arlen),
        .axi_arsize(axi_arsize),
        .axi_arburst(axi_arburst),
        .axi_arvalid(axi_arvalid),
        .axi_arready(axi_arready),
        .axi_rid(axi_rid),
        .axi_rdata(axi_rdata),
        .axi_rresp(axi_rresp),
        .axi_rlast(axi_rlast),
        .axi_rvalid(axi_rvalid),
        .axi_rready(axi_rready),
        .ports_open(ports_open),
        .bank_first(bank_first),
        .bank_second(bank_second),
        .map_enable(map_enable),
        .read_entry_valid(read_entry_valid),
        .read_entry(read_entry),
        .write_entry_valid(write_entry_valid),
        .write_entry(write_entry),
        .intake_count(intake_count),
        .write_beat_valid(write_beat_valid),
        .write_beat_data(write_beat_data),
        .write_beat_keep(write_beat_keep),
        .write_beat_slot(write_beat_slot),
        .write_beat_word(write_beat_word),
        .write_beat_first(write_beat_first),
        .write_beat_last(write_beat_last),
        .beat_drained(beat_drained),
        .write_drained(write_drained),
        .stream_valid(stream_valid),
        .stream_slot(stream_slot),
        .stream_done(stream_done),
        .read_valid(read_valid),
        .read_slot(read_slot),
        .read_id(read_id),
        .read_response(read_response),
        .read_address(read_address),
        .read_size(read_size),
        .read_wrap(read_wrap),
        .read_length(read_length),
        .read_issued(read_issued),
        .read_beat_valid(read_beat_valid),
        .read_beat_data(read_beat_data),
        .read_beat_response(read_beat_response),
        .read_beat_last(read_beat_last),
        .read_beat_id(read_beat_id),
        .read_beat_taken(read_beat_taken),
        .front_idle(front_idle)
    );

    dmc_request_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .read_entry_valid(read_entry_valid),
        .read_entry(read_entry),
        .write_entry_valid(write_entry_valid),
        .write_entry(write_entry),
        .intake_count(intake_count),
        .entry_valid(entry_valid),
        .entry(entry),
        .entry_pop(entry_pop),
        .queue_idle(queue_idle)
    );

    dmc_queue_head u_head (
        .clk(clk),
        .rst_n(rst_n),
        .entry_valid(entry_valid),
        .entry(entry),
        .entry_pop(entry_pop),
        .offer_valid(offer_valid),
        .offer_cmd(offer_cmd),
        .offer_bank(offer_bank),
        .offer_address(offer_address),
        .offer_slot(offer_slot),
        .offer_hit(offer_hit),
        .head_arrived(head_arrived),
        .grant(grant),
        .grant_prea(grant_prea)
    );

    dmc_write_buffer #(
        .OUTSTANDING(OUTSTANDING)
    ) u_write_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write_beat_valid(write_beat_valid),
        .write_beat_data(write_beat_data),
        .write_beat_keep(write_beat_keep),
        .write_beat_slot(write_beat_slot),
        .write_beat_word(write_beat_word),
        .write_beat_first(write_beat_first),
        .write_beat_last(write_beat_last),
        .beat_drained(beat_drained),
        .write_drained(write_drained),
        .stream_valid(stream_valid),
        .stream_slot(stream_slot),
        .stream_done(stream_done),
        .stage_valid(stage_valid),
        .stage_data(stage_data),
        .stage_keep(stage_keep),
        .stage_taken(stage_taken),
        .buffer_idle(buffer_idle)
    );

    dmc_read_buffer #(
        .OUTSTANDING(OUTSTANDING)
    ) u_read_buffer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .return_valid(return_valid),
        .return_slot(return_slot),
        .return_word(return_word),
        .return_data(return_data),
        .return_error(return_error),
        .read_valid(read_valid),
        .read_slot(read_slot),
        .read_id(read_id),
        .read_response(read_response),
        .read_address(read_address),
        .read_size(read_size),
        .read_wrap(read_wrap),
        .read_length(read_length),
        .read_issued(read_issued),
        .read_beat_valid(read_beat_valid),
        .read_beat_data(read_beat_data),
        .read_beat_response(read_beat_response),
        .read_beat_last(read_beat_last),
        .read_beat_id(read_beat_id),
        .read_beat_taken(read_beat_taken)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            slice_idle <= 1'b0;
        else
            slice_idle <= front_idle & queue_idle & buffer_idle;
    end

endmodule
