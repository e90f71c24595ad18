module dmc_request_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        read_entry_valid,
    input  wire [30:0] read_entry,
    input  wire        write_entry_valid,
    input  wire [30:0] write_entry,
    output reg  [2:0]  intake_count,

    output reg         entry_valid,
    output reg  [30:0] entry,
    input  wire        entry_pop,

    output wire        queue_idle
);

    reg [30:0] intake [0:3];
    reg [1:0]  intake_head;
    reg [5:0]  sram_write_pointer;
    reg [5:0]  sram_read_pointer;
    reg [6:0]  sram_count;
    reg        read_pending;
    reg        stored_valid;
    reg [30:0] stored_entry;
    reg        pop_arrived;
    reg [1:0]  credits;

    // upper half of the word is written as zero and never read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] sram_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // output register
    wire credit = credits != 2'd0;
    wire intake_empty = intake_count == 3'd0;
    wire behind_empty = (sram_count == 7'd0) & ~read_pending & ~stored_valid;
    wire [30:0] intake_first = intake[intake_head];

    wire take_stored = stored_valid & credit;
    wire take_intake = behind_empty & ~intake_empty & credit;
    wire take_read = behind_empty & intake_empty & credit & read_entry_valid;
    wire take_write = behind_empty & intake_empty & credit & ~read_entry_valid & write_entry_valid;
    wire load_output = take_stored | take_intake | take_read | take_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            entry_valid <= 1'b0;
        else
            entry_valid <= load_output;
    end

    always @(posedge clk) begin
        if (take_stored)
            entry <= stored_entry;
        else if (take_intake)
            entry <= intake_first;
        else if (take_read)
            entry <= read_entry;
        else if (take_write)
            entry <= write_entry;
    end

    // SRAM port
    wire sram_read = (sram_count != 7'd0) & ~read_pending & (~stored_valid | take_stored);
    wire sram_write = ~sram_read & ~intake_empty & ~take_intake;

    dmc_sram_64x64 u_sram (
        .clk(clk),
        .enable(sram_read | sram_write),
        .write(sram_write),
        .address(sram_write ? sram_write_pointer : sram_read_pointer),
        .write_data({33'd0, intake_first}),
        .write_mask({64{1'b1}}),
        .read_data(sram_read_data),
        .scan_en(scan_en)
    );

    // the macro holds its output until the next read, so the register reloads it every cycle
    always @(posedge clk) begin
        stored_entry <= sram_read_data[30:0];
    end

    // intake, read before write
    wire push_read = read_entry_valid & ~take_read;
    wire push_write = write_entry_valid & ~take_write;
    wire pop_intake = take_intake | sram_write;
    wire [1:0] read_position = intake_head + intake_count[1:0];
    wire [1:0] write_position = read_position + {1'b0, push_read};

    always @(posedge clk) begin
        if (push_read)
            intake[read_position] <= read_entry;
        if (push_write)
            intake[write_position] <= write_entry;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_head <= 2'd0;
            intake_count <= 3'd0;
            sram_write_pointer <= 6'd0;
            sram_read_pointer <= 6'd0;
            sram_count <= 7'd0;
            read_pending <= 1'b0;
            stored_valid <= 1'b0;
            pop_arrived <= 1'b0;
            credits <= 2'd2;
        end else begin
            if (pop_intake)
                intake_head <= intake_head + 2'd1;
            intake_count <= intake_count + {2'd0, push_read} + {2'd0, push_write} - {2'd0, pop_intake};
            if (sram_write)
                sram_write_pointer <= sram_write_pointer + 6'd1;
            if (sram_read)
                sram_read_pointer <= sram_read_pointer + 6'd1;
            sram_count <= sram_count + {6'd0, sram_write} - {6'd0, sram_read};
            read_pending <= sram_read;
            stored_valid <= read_pending | (stored_valid & ~take_stored);
            pop_arrived <= entry_pop;
            credits <= credits - {1'b0, load_output} + {1'b0, pop_arrived};
        end
    end

    assign queue_idle = (credits == 2'd2) & behind_empty & intake_empty;

endmodule
