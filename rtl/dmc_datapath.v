module dmc_datapath (
    input  wire         clk,
    input  wire [3:0]   stage_clk,
    input  wire         queue_clk,
    input  wire         rst_n,
    input  wire         boundary_rst_n,
    input  wire         scan_en,
    input  wire [3:0]   stage_valid,
    input  wire [255:0] stage_data,
    input  wire [7:0]   stage_keep,
    output wire [3:0]   stage_taken,
    output wire [3:0]   write_staged,
    input  wire         cas_valid,
    input  wire         cas_write,
    input  wire [1:0]   cas_core,
    input  wire [4:0]   cas_slot,
    input  wire [2:0]   cas_bank,
    input  wire [13:0]  cas_row,
    input  wire [6:0]   cas_column,
    output wire [3:0]   return_valid,
    output wire [19:0]  return_slot,
    output wire [7:0]   return_word,
    output wire [255:0] return_data,
    output wire [3:0]   return_error,
    output reg          ecc_corrected_toggle,
    output reg          ecc_uncorrected_toggle,
    output reg  [25:0]  ecc_address,
    output reg          datapath_idle,
    input  wire         odt_enable,
    input  wire [3:0]   t_wrlat,
    input  wire [3:0]   t_rden,
    output reg          dfi_wrdata_en,
    output reg  [79:0]  dfi_wrdata,
    output reg  [9:0]   dfi_wrdata_mask,
    output reg          dfi_odt,
    output reg          dfi_rddata_en,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [79:0]  dfi_rddata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         dfi_rddata_valid
);

    integer core;

    wire write_command = cas_valid & cas_write;
    wire read_command = cas_valid & ~cas_write;
    wire [3:0] cas_select = 4'b0001 << cas_core;

    // write schedule
    reg [13:0] write_due;
    reg [1:0] write_order [0:3];
    reg [1:0] write_order_in;
    reg [1:0] write_order_out;

    // a latency of 0 cannot be met from the registered command, so it is taken as 1
    wire [15:0] write_latency = 16'd1 << t_wrlat;
    wire write_now = write_command & (write_latency[0] | write_latency[1]);
    wire write_start = write_due[0] | write_now;
    wire [3:0] write_start_select = write_due[0] ? (4'b0001 << write_order[write_order_out]) : cas_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_due <= 14'd0;
            write_order_in <= 2'd0;
            write_order_out <= 2'd0;
        end else begin
            write_due <= {1'b0, write_due[13:1]} | ({14{write_command}} & write_latency[15:2]);

            if (write_command & ~write_now)
                write_order_in <= write_order_in + 2'd1;

            if (write_due[0])
                write_order_out <= write_order_out + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (write_command & ~write_now)
            write_order[write_order_in] <= cas_core;
    end

    // write burst, one staged word a cycle
    reg write_busy;
    reg [1:0] write_beat;
    reg [3:0] write_core;

    wire [3:0] write_select = write_busy ? write_core : (write_start ? write_start_select : 4'd0);
    wire write_last = write_busy & (write_beat == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_busy <= 1'b0;
            write_beat <= 2'd0;
            write_core <= 4'd0;
        end else if (write_busy) begin
            write_beat <= write_beat + 2'd1;
            if (write_last)
                write_busy <= 1'b0;
        end else if (write_start) begin
            write_busy <= 1'b1;
            write_beat <= 2'd1;
            write_core <= write_start_select;
        end
    end

    // write staging, shifted in from the slice and out to DFI
    wire [263:0] front_words;
    wire [3:0] write_pending;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : staging
            wire shift_clk;
            wire granted = write_command & cas_select[n];
            wire driven = write_last & write_core[n];
            reg [263:0] words;
            reg [1:0] count;
            reg staged;
            reg pending;
            reg taken;

            // each core's staging shifts with that core's scan group
            dmc_clock_gate shift_gate (
                .clk         (stage_clk[n]),
                .enable      (stage_valid[n] | write_select[n]),
                .test_enable (scan_en),
                .gated_clk   (shift_clk)
            );

            always @(posedge shift_clk)
                words <= {stage_keep[2 * n + 1 -: 2], stage_data[64 * n + 63 -: 64], words[263:66]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 2'd0;
                    staged <= 1'b0;
                    pending <= 1'b0;
                    taken <= 1'b0;
                end else begin
                    if (stage_valid[n])
                        count <= count + 2'd1;

                    if (stage_valid[n] & (count == 2'd3))
                        staged <= 1'b1;
                    else if (granted)
                        staged <= 1'b0;

                    if (granted)
                        pending <= 1'b1;
                    else if (driven)
                        pending <= 1'b0;

                    taken <= driven;
                end
            end

            assign front_words[66 * n + 65 -: 66] = words[65:0];
            assign write_staged[n] = staged;
            assign write_pending[n] = pending;
            assign stage_taken[n] = taken;
        end
    endgenerate

    // encode and drive
    reg [65:0] write_word;

    always @(*) begin
        write_word = 66'd0;
        for (core = 0; core < 4; core = core + 1)
            write_word = write_word | ({66{write_select[core]}} & front_words[66 * core +: 66]);
    end

    wire [6:0] check_low;
    wire [6:0] check_high;

    dmc_secded_encode encode_low (
        .data  (write_word[31:0]),
        .check (check_low)
    );

    dmc_secded_encode encode_high (
        .data  (write_word[63:32]),
        .check (check_high)
    );

    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            dfi_wrdata_en <= 1'b0;
            dfi_odt <= 1'b0;
            dfi_wrdata <= 80'd0;
            dfi_wrdata_mask <= 10'h3ff;
        end else begin
            dfi_wrdata_en <= |write_select;
            dfi_odt <= (|write_select) & odt_enable;
            dfi_wrdata <= {1'b0, check_high, write_word[63:32], 1'b0, check_low, write_word[31:0]};
            dfi_wrdata_mask <= {{5{~write_word[65]}}, {5{~write_word[64]}}};
        end
    end

    // read schedule
    reg [13:0] read_due;
    reg [1:0] read_enable_beat;

    wire [15:0] read_latency = 16'd1 << t_rden;
    wire read_now = read_command & (read_latency[0] | read_latency[1]);
    wire read_start = read_due[0] | read_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_due <= 14'd0;
            read_enable_beat <= 2'd0;
        end else begin
            read_due <= {1'b0, read_due[13:1]} | ({14{read_command}} & read_latency[15:2]);

            if (dfi_rddata_en)
                read_enable_beat <= read_enable_beat + 2'd1;
            else
                read_enable_beat <= 2'd0;
        end
    end

    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n)
            dfi_rddata_en <= 1'b0;
        else
            dfi_rddata_en <= read_start | (dfi_rddata_en & (read_enable_beat != 2'd3));
    end

    // outstanding reads: core, slot, bank, row and column
    // eight entries hold a read every four cycles while RDEN plus the PHY read latency stays within 28 cycles
    reg [3:0] read_in;
    reg [3:0] read_out;
    wire read_empty = read_in == read_out;
    wire [247:0] read_entries;

    generate
        for (n = 0; n < 8; n = n + 1) begin : pending_read
            localparam [2:0] INDEX = n;
            wire load_clk;
            reg [30:0] entry;

            dmc_clock_gate load_gate (
                .clk         (queue_clk),
                .enable      (read_command & (read_in[2:0] == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk)
                entry <= {cas_core, cas_slot, cas_bank, cas_row, cas_column};

            assign read_entries[31 * n + 30 -: 31] = entry;
        end
    endgenerate

    wire [30:0] read_head = read_entries[31 * read_out[2:0] +: 31];

    // read capture at the pins
    reg [77:0] read_data;
    reg read_valid;

    always @(posedge clk)
        read_data <= {dfi_rddata[78:40], dfi_rddata[38:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else
            read_valid <= dfi_rddata_valid;
    end

    // decode
    wire [31:0] corrected_low;
    wire [31:0] corrected_high;
    wire corrected_low_flag;
    wire corrected_high_flag;
    wire uncorrectable_low;
    wire uncorrectable_high;

    dmc_secded_decode decode_low (
        .data           (read_data[31:0]),
        .check          (read_data[38:32]),
        .corrected_data (corrected_low),
        .corrected      (corrected_low_flag),
        .uncorrectable  (uncorrectable_low)
    );

    dmc_secded_decode decode_high (
        .data           (read_data[70:39]),
        .check          (read_data[77:71]),
        .corrected_data (corrected_high),
        .corrected      (corrected_high_flag),
        .uncorrectable  (uncorrectable_high)
    );

    // return to the slice, one word a cycle
    reg [1:0] read_beat;
    reg corrected_seen;
    reg uncorrectable_seen;
    reg [3:0] return_valid_q;
    reg [4:0] return_slot_q;
    reg [1:0] return_word_q;
    reg [63:0] return_data_q;
    reg return_error_q;

    // beats that arrive with no read outstanding are dropped, such as those of reads issued before a core reset
    wire read_accepted = read_valid & ~read_empty;
    wire read_last = read_beat == 2'd3;
    wire word_uncorrectable = uncorrectable_low | uncorrectable_high;
    wire burst_corrected = corrected_low_flag | corrected_high_flag | (corrected_seen & (read_beat != 2'd0));
    wire burst_uncorrectable = word_uncorrectable | (uncorrectable_seen & (read_beat != 2'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_in <= 4'd0;
            read_out <= 4'd0;
            read_beat <= 2'd0;
            corrected_seen <= 1'b0;
            uncorrectable_seen <= 1'b0;
            return_valid_q <= 4'd0;
            datapath_idle <= 1'b1;
        end else begin
            if (read_command)
                read_in <= read_in + 4'd1;

            return_valid_q <= {4{read_accepted}} & (4'b0001 << read_head[30:29]);

            if (read_accepted) begin
                read_beat <= read_beat + 2'd1;
                corrected_seen <= burst_corrected;
                uncorrectable_seen <= burst_uncorrectable;
                if (read_last)
                    read_out <= read_out + 4'd1;
            end

            datapath_idle <= ~cas_valid & ~(|write_pending) & read_empty;
        end
    end

    always @(posedge clk) begin
        return_slot_q <= read_head[28:24];
        return_word_q <= read_beat;
        return_data_q <= {corrected_high, corrected_low};
        return_error_q <= word_uncorrectable;
    end

    assign return_valid = return_valid_q;
    assign return_slot = {4{return_slot_q}};
    assign return_word = {4{return_word_q}};
    assign return_data = {4{return_data_q}};
    assign return_error = {4{return_error_q}};

    // error events for the register file
    always @(posedge clk or negedge boundary_rst_n) begin
        if (!boundary_rst_n) begin
            ecc_corrected_toggle <= 1'b0;
            ecc_uncorrected_toggle <= 1'b0;
            ecc_address <= 26'd0;
        end else if (read_accepted & read_last) begin
            if (burst_corrected)
                ecc_corrected_toggle <= ~ecc_corrected_toggle;
            if (burst_uncorrectable) begin
                ecc_uncorrected_toggle <= ~ecc_uncorrected_toggle;
                ecc_address <= {read_head[30:29], read_head[23:0]};
            end
        end
    end

endmodule
