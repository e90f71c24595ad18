module dmc_axi_front #(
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
    output reg         axi_awready,
    input  wire [63:0] axi_wdata,
    input  wire [7:0]  axi_wstrb,
    input  wire        axi_wlast,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    output reg  [5:0]  axi_bid,
    output reg  [1:0]  axi_bresp,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    input  wire [5:0]  axi_arid,
    input  wire [31:0] axi_araddr,
    input  wire [7:0]  axi_arlen,
    input  wire [2:0]  axi_arsize,
    input  wire [1:0]  axi_arburst,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    output reg  [5:0]  axi_rid,
    output reg  [63:0] axi_rdata,
    output reg  [1:0]  axi_rresp,
    output reg         axi_rlast,
    output reg         axi_rvalid,
    input  wire        axi_rready,

    input  wire        ports_open,
    input  wire [2:0]  bank_first,
    input  wire [2:0]  bank_second,
    input  wire        map_enable,

    output reg         read_entry_valid,
    output reg  [30:0] read_entry,
    output wire        write_entry_valid,
    output wire [30:0] write_entry,
    input  wire [2:0]  intake_count,

    output wire        write_beat_valid,
    output wire [63:0] write_beat_data,
    output wire [1:0]  write_beat_keep,
    output wire [4:0]  write_beat_slot,
    output wire [1:0]  write_beat_word,
    output wire        write_beat_first,
    output wire        write_beat_last,
    input  wire        beat_drained,
    input  wire        write_drained,
    output wire        stream_valid,
    output wire [4:0]  stream_slot,
    input  wire        stream_done,

    output wire        read_valid,
    output wire [4:0]  read_slot,
    output wire [5:0]  read_id,
    output wire [1:0]  read_response,
    output wire [4:0]  read_address,
    output wire [1:0]  read_size,
    output wire        read_wrap,
    output wire [7:0]  read_length,
    input  wire        read_issued,
    input  wire        read_beat_valid,
    input  wire [63:0] read_beat_data,
    input  wire [1:0]  read_beat_response,
    input  wire        read_beat_last,
    input  wire [5:0]  read_beat_id,
    output wire        read_beat_taken,

    output wire        front_idle
);

    localparam INDEX_BITS = OUTSTANDING > 16 ? 5 : OUTSTANDING > 8 ? 4 : 3;
    localparam [4:0] TABLE_SIZE = OUTSTANDING[4:0];
    localparam [4:0] LAST_INDEX = TABLE_SIZE - 5'd1;
    localparam [2:0] W_FIFO_DEPTH = 3'd4;
    localparam [1:0] SKID_LAST = 2'd2;

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;
    localparam [1:0] DECERR = 2'b11;

    // pointers carry a phase bit above the index so that a full table differs from an empty one
    function automatic [5:0] advance;
        input [5:0] pointer;
        begin
            if (pointer[4:0] == LAST_INDEX)
                advance = {~pointer[5], 5'd0};
            else
                advance = {pointer[5], pointer[4:0] + 5'd1};
        end
    endfunction

    function automatic [1:0] response_code;
        input [4:0]  address;
        input [7:0]  length;
        input [2:0]  size;
        input [1:0]  burst;
        input        write;
        input        mapped;
        reg   [4:0]  size_mask;
        reg   [5:0]  span;
        reg   [5:0]  block_end;
        reg          accepted;
        begin
            size_mask = (5'd1 << size[1:0]) - 5'd1;
            span = {3'd0, {1'b0, length[1:0]} + 3'd1} << size[1:0];
            block_end = {1'b0, address & ~size_mask} + span;
            accepted = ((burst == 2'd1) | (burst == 2'd2))
                     & ~size[2]
                     & (~write | size[1])
                     & (length[7:2] == 6'd0)
                     & ((burst == 2'd1) | (length[0] & ((address & size_mask) == 5'd0)))
                     & ((burst == 2'd2) | (block_end <= 6'd32));
            if (~mapped)
                response_code = DECERR;
            else if (accepted)
                response_code = OKAY;
            else
                response_code = SLVERR;
        end
    endfunction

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

    localparam READ_BITS = 24;
    localparam WRITE_BITS = 36;

    wire [OUTSTANDING*READ_BITS-1:0]  read_table;
    wire [OUTSTANDING*WRITE_BITS-1:0] write_table;
    reg  [OUTSTANDING-1:0]            write_table_fault;

    reg [5:0] read_alloc;
    reg [5:0] read_pointer;
    reg [4:0] read_count;
    reg [5:0] write_alloc;
    reg [5:0] w_pointer;
    reg [5:0] drained_pointer;
    reg [5:0] stream_pointer;
    reg [5:0] b_pointer;
    reg [5:0] write_head;
    reg [4:0] write_count;
    reg [4:0] w_owed;
    reg [2:0] w_occupancy;

    reg        ar_valid;
    reg [5:0]  ar_id;
    reg [31:0] ar_address;
    reg [7:0]  ar_length;
    reg [2:0]  ar_size;
    reg [1:0]  ar_burst;

    reg        aw_valid;
    reg [5:0]  aw_id;
    reg [31:0] aw_address;
    reg [7:0]  aw_length;
    reg [2:0]  aw_size;
    reg [1:0]  aw_burst;

    reg        w_valid;
    reg [63:0] w_data;
    reg [7:0]  w_strobe;
    reg        w_last;
    reg        w_first;
    reg [4:0]  w_address;
    reg        w_fault;

    reg [1:0]  skid_count;
    reg [1:0]  skid_head;
    reg [1:0]  skid_tail;
    reg [63:0] skid_data [0:2];
    reg [1:0]  skid_response [0:2];
    reg        skid_last [0:2];
    reg [5:0]  skid_id [0:2];

    wire read_handshake = axi_arvalid & axi_arready;
    wire write_address_handshake = axi_awvalid & axi_awready;
    wire write_handshake = axi_wvalid & axi_wready;
    wire last_write_handshake = write_handshake & axi_wlast;
    wire last_read_handshake = axi_rvalid & axi_rready & axi_rlast;

    wire [INDEX_BITS-1:0] read_alloc_index = read_alloc[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] read_index = read_pointer[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] write_alloc_index = write_alloc[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] w_index = w_pointer[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] stream_index = stream_pointer[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] b_index = b_pointer[INDEX_BITS-1:0];

    // AR and W stop while handshakes already made could still overflow the queue intake
    wire [3:0] intake_load = {1'b0, intake_count}
                           + {3'd0, read_entry_valid}
                           + {3'd0, w_valid & w_last}
                           + {3'd0, ar_valid}
                           + {3'd0, read_handshake}
                           + {3'd0, last_write_handshake};
    wire intake_open = intake_load <= 4'd2;

    // AR input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ar_valid <= 1'b0;
        else
            ar_valid <= read_handshake;
    end

    always @(posedge clk) begin
        ar_id <= axi_arid;
        ar_address <= axi_araddr;
        ar_length <= axi_arlen;
        ar_size <= axi_arsize;
        ar_burst <= axi_arburst;
    end

    // read decode and allocation
    wire [1:0] ar_response = response_code(ar_address[4:0], ar_length, ar_size, ar_burst, 1'b0, map_enable & (ar_address[31:27] == 5'd0));
    wire [2:0] ar_bank = ar_address[12] ? bank_second : bank_first;

    always @(posedge clk) begin
        read_entry <= {1'b0, ar_address[12], ar_bank, ar_address[26:13], ar_address[11:5], read_alloc[4:0]};
    end

    // read table
    genvar entry;
    generate
        for (entry = 0; entry < OUTSTANDING; entry = entry + 1) begin : read_entries
            localparam [INDEX_BITS-1:0] INDEX = entry;
            wire load_clk;
            reg [READ_BITS-1:0] record;

            dmc_clock_gate load_gate (
                .clk(clk),
                .enable(ar_valid & (read_alloc_index == INDEX)),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                record <= {ar_id, ar_response, ar_address[4:0], ar_size[1:0], ar_burst[1], ar_length};
            end

            assign read_table[entry*READ_BITS +: READ_BITS] = record;
        end
    endgenerate

    wire [4:0] read_count_next = read_count + {4'd0, read_handshake} - {4'd0, last_read_handshake};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_alloc <= 6'd0;
            read_pointer <= 6'd0;
            read_count <= 5'd0;
            read_entry_valid <= 1'b0;
        end else begin
            if (ar_valid)
                read_alloc <= advance(read_alloc);
            if (read_issued)
                read_pointer <= advance(read_pointer);
            read_count <= read_count_next;
            read_entry_valid <= ar_valid & (ar_response == OKAY);
        end
    end

    assign read_valid = read_pointer != read_alloc;
    assign read_slot = read_pointer[4:0];
    assign {read_id, read_response, read_address, read_size, read_wrap, read_length} = read_table[read_index*READ_BITS +: READ_BITS];

    // AW input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            aw_valid <= 1'b0;
        else
            aw_valid <= write_address_handshake;
    end

    always @(posedge clk) begin
        aw_id <= axi_awid;
        aw_address <= axi_awaddr;
        aw_length <= axi_awlen;
        aw_size <= axi_awsize;
        aw_burst <= axi_awburst;
    end

    // write decode and allocation
    wire [1:0] aw_response = response_code(aw_address[4:0], aw_length, aw_size, aw_burst, 1'b1, map_enable & (aw_address[31:27] == 5'd0));

    generate
        for (entry = 0; entry < OUTSTANDING; entry = entry + 1) begin : write_entries
            localparam [INDEX_BITS-1:0] INDEX = entry;
            wire load_clk;
            reg [WRITE_BITS-1:0] record;

            dmc_clock_gate load_gate (
                .clk(clk),
                .enable(aw_valid & (write_alloc_index == INDEX)),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                record <= {aw_id, aw_response, aw_address[26:2], aw_size[0], aw_burst[1], aw_length[1]};
            end

            assign write_table[entry*WRITE_BITS +: WRITE_BITS] = record;
        end
    endgenerate

    wire [1:0]  w_response;
    wire [21:0] w_request;
    wire [2:0]  w_start;
    wire        w_double;
    wire        w_wrap;
    wire        w_four;
    wire [5:0]  b_id;
    wire [1:0]  b_stored;
    wire [1:0]  stream_response;

    // the record at the W pointer is held in a register so that the ordering point sees no table lookup
    wire [5:0] w_pointer_next = (w_valid & w_last) ? advance(w_pointer) : w_pointer;
    wire [INDEX_BITS-1:0] w_index_next = w_pointer_next[INDEX_BITS-1:0];
    reg  [29:0] w_record;

    always @(posedge clk) begin
        if (aw_valid & (write_alloc == w_pointer_next))
            w_record <= {aw_response, aw_address[26:2], aw_size[0], aw_burst[1], aw_length[1]};
        else
            w_record <= write_table[w_index_next*WRITE_BITS +: 30];
    end

    assign {w_response, w_request, w_start, w_double, w_wrap, w_four} = w_record;
    assign {b_id, b_stored} = write_table[b_index*WRITE_BITS+28 +: 8];
    assign stream_response = write_table[stream_index*WRITE_BITS+28 +: 2];

    // W input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            w_valid <= 1'b0;
        else
            w_valid <= write_handshake;
    end

    always @(posedge clk) begin
        w_data <= axi_wdata;
        w_strobe <= axi_wstrb;
        w_last <= axi_wlast;
    end

    // beat placement and ordering point
    wire [4:0]  w_beat_address = w_first ? {w_start, 2'b00} : w_address;
    wire [4:0]  w_following = following_address(w_beat_address, {1'b1, w_double}, w_wrap, w_four);
    wire [2:0]  w_bank = w_request[7] ? bank_second : bank_first;

    wire low_full = &w_strobe[3:0];
    wire high_full = &w_strobe[7:4];
    wire low_partial = (|w_strobe[3:0]) & ~low_full;
    wire high_partial = (|w_strobe[7:4]) & ~high_full;
    wire w_fault_now = w_fault | low_partial | high_partial;

    assign write_beat_valid = w_valid;
    assign write_beat_data = w_data;
    assign write_beat_keep = {high_full, low_full};
    assign write_beat_slot = w_pointer[4:0];
    assign write_beat_word = w_beat_address[4:3];
    assign write_beat_first = w_first;
    assign write_beat_last = w_last;

    assign write_entry_valid = w_valid & w_last & (w_response == OKAY) & ~w_fault_now;
    assign write_entry = {1'b1, w_request[7], w_bank, w_request[21:8], w_request[6:0], w_pointer[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_first <= 1'b1;
            w_address <= 5'd0;
            w_fault <= 1'b0;
        end else if (w_valid) begin
            w_first <= w_last;
            w_address <= w_following;
            w_fault <= w_fault_now & ~w_last;
        end
    end

    always @(posedge clk) begin
        if (w_valid & w_last)
            write_table_fault[w_index] <= w_fault_now;
    end

    // staging order
    wire stream_candidate = stream_pointer != drained_pointer;
    wire stream_failed = (stream_response != OKAY) | write_table_fault[stream_index];
    wire stream_skip = stream_candidate & stream_failed;

    assign stream_valid = stream_candidate & ~stream_failed;
    assign stream_slot = stream_pointer[4:0];

    // B output register
    wire b_available = b_pointer != w_pointer;
    wire b_accept = ~axi_bvalid | axi_bready;

    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            axi_bvalid <= 1'b0;
            axi_bid <= 6'd0;
            axi_bresp <= OKAY;
        end else if (b_accept) begin
            axi_bvalid <= b_available;
            if (b_available) begin
                axi_bid <= b_id;
                axi_bresp <= (b_stored != OKAY) ? b_stored : {write_table_fault[b_index], 1'b0};
            end
        end
    end

    // table release
    wire write_free = (write_head != b_pointer) & (write_head != stream_pointer);

    wire [4:0] write_count_next = write_count + {4'd0, write_address_handshake} - {4'd0, write_free};
    wire [4:0] w_owed_next = w_owed + {4'd0, write_address_handshake} - {4'd0, last_write_handshake};
    wire [2:0] w_occupancy_next = w_occupancy + {2'd0, write_handshake} - {2'd0, beat_drained};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_alloc <= 6'd0;
            w_pointer <= 6'd0;
            drained_pointer <= 6'd0;
            stream_pointer <= 6'd0;
            b_pointer <= 6'd0;
            write_head <= 6'd0;
            write_count <= 5'd0;
            w_owed <= 5'd0;
            w_occupancy <= 3'd0;
        end else begin
            if (aw_valid)
                write_alloc <= advance(write_alloc);
            w_pointer <= w_pointer_next;
            if (write_drained)
                drained_pointer <= advance(drained_pointer);
            if (stream_skip | stream_done)
                stream_pointer <= advance(stream_pointer);
            if (b_accept & b_available)
                b_pointer <= advance(b_pointer);
            if (write_free)
                write_head <= advance(write_head);
            write_count <= write_count_next;
            w_owed <= w_owed_next;
            w_occupancy <= w_occupancy_next;
        end
    end

    // W is taken only for writes whose AW has been accepted, so the last W always follows its AW
    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            axi_arready <= 1'b0;
            axi_awready <= 1'b0;
            axi_wready <= 1'b0;
        end else begin
            axi_arready <= ports_open & (read_count_next < TABLE_SIZE) & intake_open;
            axi_awready <= ports_open & (write_count_next < TABLE_SIZE);
            axi_wready <= (w_owed_next != 5'd0) & (w_occupancy_next < W_FIFO_DEPTH) & intake_open;
        end
    end

    // R output register and skid, deep enough for the four credits of the read buffer
    wire r_accept = ~axi_rvalid | axi_rready;
    wire skid_valid = skid_count != 2'd0;
    wire skid_push = read_beat_valid & (skid_valid | ~r_accept);
    wire skid_pop = skid_valid & r_accept;

    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            axi_rvalid <= 1'b0;
            axi_rdata <= 64'd0;
            axi_rresp <= OKAY;
            axi_rlast <= 1'b0;
            axi_rid <= 6'd0;
        end else if (r_accept) begin
            axi_rvalid <= skid_valid | read_beat_valid;
            if (skid_valid) begin
                axi_rdata <= skid_data[skid_head];
                axi_rresp <= skid_response[skid_head];
                axi_rlast <= skid_last[skid_head];
                axi_rid <= skid_id[skid_head];
            end else if (read_beat_valid) begin
                axi_rdata <= read_beat_data;
                axi_rresp <= read_beat_response;
                axi_rlast <= read_beat_last;
                axi_rid <= read_beat_id;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_head <= 2'd0;
            skid_tail <= 2'd0;
        end else begin
            skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
            if (skid_pop)
                skid_head <= (skid_head == SKID_LAST) ? 2'd0 : skid_head + 2'd1;
            if (skid_push)
                skid_tail <= (skid_tail == SKID_LAST) ? 2'd0 : skid_tail + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (skid_push) begin
            skid_data[skid_tail] <= read_beat_data;
            skid_response[skid_tail] <= read_beat_response;
            skid_last[skid_tail] <= read_beat_last;
            skid_id[skid_tail] <= read_beat_id;
        end
    end

    assign read_beat_taken = axi_rvalid & axi_rready;

    assign front_idle = (read_count == 5'd0) & (write_count == 5'd0) & ~axi_bvalid;

endmodule
