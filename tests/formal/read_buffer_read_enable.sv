module read_buffer_read_enable #(
    parameter OUTSTANDING = 8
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
    input  wire        read_beat_taken,
    input  wire [63:0] sram_contents
);

    `define READ_BUFFER_PORTS(prefix) \
        .clk(clk), \
        .rst_n(rst_n), \
        .scan_en(scan_en), \
        .return_valid(return_valid), \
        .return_slot(return_slot), \
        .return_word(return_word), \
        .return_data(return_data), \
        .return_error(return_error), \
        .read_valid(read_valid), \
        .read_slot(read_slot), \
        .read_id(read_id), \
        .read_response(read_response), \
        .read_address(read_address), \
        .read_size(read_size), \
        .read_wrap(read_wrap), \
        .read_length(read_length), \
        .read_issued(prefix``_issued), \
        .read_beat_valid(prefix``_beat_valid), \
        .read_beat_data(prefix``_beat_data), \
        .read_beat_response(prefix``_beat_response), \
        .read_beat_last(prefix``_beat_last), \
        .read_beat_id(prefix``_beat_id), \
        .read_beat_taken(read_beat_taken)

    wire        original_issued;
    wire        original_beat_valid;
    wire [63:0] original_beat_data;
    wire [1:0]  original_beat_response;
    wire        original_beat_last;
    wire [5:0]  original_beat_id;
    wire        mutant_issued;
    wire        mutant_beat_valid;
    wire [63:0] mutant_beat_data;
    wire [1:0]  mutant_beat_response;
    wire        mutant_beat_last;
    wire [5:0]  mutant_beat_id;

    dmc_read_buffer #(.OUTSTANDING(OUTSTANDING)) original (`READ_BUFFER_PORTS(original));
    dmc_read_buffer_mutant #(.OUTSTANDING(OUTSTANDING)) mutant (`READ_BUFFER_PORTS(mutant));

    // register pairs other than the SRAM output and the R data register
    `define READ_BUFFER_STATE(copy) {copy.arrived_valid, copy.arrived_slot, copy.arrived_word, copy.arrived_data, \
        copy.arrived_error, copy.arrived_count, copy.slot_complete, copy.beat_count, copy.beat_following, \
        copy.beat_first, copy.credits, copy.ready_read, copy.ready_failed, copy.pointer_moved, copy.issued_valid, \
        copy.issued_id, copy.issued_response, copy.issued_last, copy.issued_zero, copy.beat_valid, copy.beat_id, \
        copy.beat_response, copy.beat_last, copy.beat_zero}

    wire [OUTSTANDING*4-1:0] original_errors;
    wire [OUTSTANDING*4-1:0] mutant_errors;

    genvar slot;
    generate
        for (slot = 0; slot < OUTSTANDING; slot = slot + 1) begin : errors
            assign original_errors[4 * slot +: 4] = original.slot_error[slot];
            assign mutant_errors[4 * slot +: 4] = mutant.slot_error[slot];
        end
    endgenerate

    wire [63:0] original_sram = original.u_sram.u_macro.read_register;
    wire [63:0] mutant_sram = mutant.u_sram.u_macro.read_register;

    reg started = 1'b0;
    reg request_before = 1'b0;
    reg [29:0] fields_before;

    always @(posedge clk) begin
        started <= 1'b1;
        request_before <= rst_n & read_valid & ~original_issued;
        fields_before <= {read_slot, read_id, read_response, read_address, read_size, read_wrap, read_length};
    end

    always @(*) begin
        // power-up: both copies start alike, in reset
        if (!started) begin
            assume (`READ_BUFFER_STATE(original) == `READ_BUFFER_STATE(mutant));
            assume (original_errors == mutant_errors);
            assume (original.beat_data == mutant.beat_data);
            assume (original_sram == mutant_sram);
            assume (!rst_n);
        end

        // scan shift is not part of operation, and it holds the SRAM idle
        assume (!scan_en);

`ifndef REQUEST_CHANGES
        // the front holds a read request, read from its table at the read pointer, until read_issued moves the pointer
        if (started & request_before & rst_n) begin
            assume (read_valid);
            assume ({read_slot, read_id, read_response, read_address, read_size, read_wrap, read_length} == fields_before);
        end
`endif
    end

    // the R data is taken by the front only with read_beat_valid, so it is compared on valid beats
    always @(*) begin
        if (started) begin
            assert (original_issued == mutant_issued);
            assert (original_beat_valid == mutant_beat_valid);
            assert (original_beat_response == mutant_beat_response);
            assert (original_beat_last == mutant_beat_last);
            assert (original_beat_id == mutant_beat_id);
            if (original_beat_valid)
                assert (original_beat_data == mutant_beat_data);
        end
    end

`ifndef PORTS_ONLY
    always @(*) begin
        if (started) begin
            assert (`READ_BUFFER_STATE(original) == `READ_BUFFER_STATE(mutant));
            assert (original_errors == mutant_errors);

            // a differing SRAM output or R data register is never about to show on a beat that carries data
            if (original_sram != mutant_sram)
                assert (!(original.issued_valid & !original.issued_zero));
            if (original.beat_data != mutant.beat_data)
                assert (!(original.beat_valid & !original.beat_zero));
        end
    end
`endif

endmodule
