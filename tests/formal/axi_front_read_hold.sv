module axi_front_read_hold #(
    parameter OUTSTANDING = 8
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
    input  wire [63:0] axi_wdata,
    input  wire [7:0]  axi_wstrb,
    input  wire        axi_wlast,
    input  wire        axi_wvalid,
    input  wire        axi_bready,
    input  wire [5:0]  axi_arid,
    input  wire [31:0] axi_araddr,
    input  wire [7:0]  axi_arlen,
    input  wire [2:0]  axi_arsize,
    input  wire [1:0]  axi_arburst,
    input  wire        axi_arvalid,
    input  wire        axi_rready,
    input  wire        ports_open,
    input  wire [2:0]  bank_first,
    input  wire [2:0]  bank_second,
    input  wire        map_enable,
    input  wire [2:0]  intake_count,
    input  wire        beat_drained,
    input  wire        write_drained,
    input  wire        stream_done,
    input  wire        return_valid,
    input  wire [4:0]  return_slot,
    input  wire [1:0]  return_word,
    input  wire [63:0] return_data,
    input  wire        return_error
);

`ifdef FRONT_MUTANT
    `define FRONT dmc_axi_front_mutant
`else
    `define FRONT dmc_axi_front
`endif

    wire        axi_awready;
    wire        axi_wready;
    wire [5:0]  axi_bid;
    wire [1:0]  axi_bresp;
    wire        axi_bvalid;
    wire        axi_arready;
    wire [5:0]  axi_rid;
    wire [63:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        axi_rlast;
    wire        axi_rvalid;
    wire        read_entry_valid;
    wire [30:0] read_entry;
    wire        write_entry_valid;
    wire [30:0] write_entry;
    wire        write_beat_valid;
    wire [63:0] write_beat_data;
    wire [1:0]  write_beat_keep;
    wire [4:0]  write_beat_slot;
    wire [1:0]  write_beat_word;
    wire        write_beat_first;
    wire        write_beat_last;
    wire        stream_valid;
    wire [4:0]  stream_slot;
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

    `FRONT #(
        .OUTSTANDING(OUTSTANDING)
    ) front (.*);

    // the slice's own read buffer drives read_issued and the R beats
    dmc_read_buffer #(
        .OUTSTANDING(OUTSTANDING)
    ) read_buffer (.*);

    // environment
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        // power-up: the domain is in reset until the first clock edge
        if (!started)
            assume (!rst_n);

        // scan shift is not part of operation, and it would clock every table entry
        assume (!scan_en);

`ifndef SPLIT_RESETS
        // dmc_reset_sync holds the boundary registers in reset whenever the rest of the domain is
        if (!rst_n)
            assume (!boundary_rst_n);
`endif
    end

    // request hold
    reg        request_before;
    reg [29:0] fields_before;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            request_before <= 1'b0;
        else
            request_before <= read_valid & ~read_issued;
    end

    always @(posedge clk) begin
        fields_before <= {read_slot, read_id, read_response, read_address, read_size, read_wrap, read_length};
    end

    always @(*) begin
        if (request_before & rst_n) begin
            assert (read_valid);
            assert ({read_slot, read_id, read_response, read_address, read_size, read_wrap, read_length} == fields_before);
        end
    end

    // invariants for the induction
`ifndef HOLD_ONLY
    wire [3:0] alloc_place = {front.read_alloc[5], front.read_alloc[2:0]};
    wire [3:0] pointer_place = {front.read_pointer[5], front.read_pointer[2:0]};
    wire [3:0] waiting = alloc_place - pointer_place;

    // last beats between the issue and the R handshake, each still counted in read_count
    wire [1:0] skid_second = (front.skid_head == 2'd2) ? 2'd0 : front.skid_head + 2'd1;
    wire [1:0] skid_third = (skid_second == 2'd2) ? 2'd0 : skid_second + 2'd1;
    wire [2:0] skid_tail_expected = {1'b0, front.skid_head} + {1'b0, front.skid_count};
    wire [2:0] returning = {2'd0, read_buffer.issued_valid & read_buffer.issued_last}
                         + {2'd0, read_buffer.beat_valid & read_buffer.beat_last}
                         + {2'd0, front.axi_rvalid & front.axi_rlast}
                         + {2'd0, (front.skid_count > 2'd0) & front.skid_last[front.skid_head]}
                         + {2'd0, (front.skid_count > 2'd1) & front.skid_last[skid_second]}
                         + {2'd0, (front.skid_count > 2'd2) & front.skid_last[skid_third]};

    // a credit is free or held by one beat on its way out, or lost to a boundary reset ahead of rst_n
    wire [2:0] beats_out = {2'd0, read_buffer.issued_valid} + {2'd0, read_buffer.beat_valid}
                         + {1'b0, front.skid_count} + {2'd0, front.axi_rvalid};

    always @(*) begin
        assert (front.skid_head <= 2'd2);
        assert (front.skid_count <= 2'd3);
        assert (front.skid_tail == (skid_tail_expected >= 3'd3 ? skid_tail_expected - 3'd3 : skid_tail_expected));
        assert ({1'b0, read_buffer.credits} + {1'b0, beats_out} <= 4'd4);
        assert (front.read_alloc[4:3] == 2'd0);
        assert (front.read_pointer[4:3] == 2'd0);
        assert ({1'b0, waiting} + {4'd0, front.ar_valid} + {2'd0, returning} <= front.read_count);
        assert (front.read_count <= 5'd8);
        if (axi_arready)
            assert (front.read_count < 5'd8);
        if (read_issued)
            assert (read_valid);
    end
`endif

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    // read data has no bearing on the request, so the macro is left out
    assign A_DOUT = 64'd0;

endmodule
