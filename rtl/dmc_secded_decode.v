module dmc_secded_decode (
    input  wire [31:0] data,
    input  wire [6:0]  check,
    output wire [31:0] corrected_data,
    output wire        corrected,
    output wire        uncorrectable
);

    function automatic [6:0] hsiao_column;
        input integer index;
        integer value;
        integer position;
        integer weight;
        integer found;
        begin
            hsiao_column = 7'd0;
            found = 0;
            for (value = 0; value < 128; value = value + 1) begin
                weight = 0;
                for (position = 0; position < 7; position = position + 1)
                    weight = weight + ((value >> position) & 1);
                if (weight == 3) begin
                    if (found == index)
                        hsiao_column = value[6:0];
                    found = found + 1;
                end
            end
        end
    endfunction

    wire [6:0] expected;
    wire [6:0] syndrome;
    wire [31:0] data_error;
    wire [6:0] check_error;

    dmc_secded_encode recompute (
        .data  (data),
        .check (expected)
    );

    assign syndrome = expected ^ check;

    genvar position;
    generate
        for (position = 0; position < 32; position = position + 1) begin : data_match
            assign data_error[position] = syndrome == hsiao_column(position);
        end
        for (position = 0; position < 7; position = position + 1) begin : check_match
            assign check_error[position] = syndrome == (7'd1 << position);
        end
    endgenerate

    assign corrected_data = data ^ data_error;
    assign corrected = (|data_error) | (|check_error);
    assign uncorrectable = (|syndrome) & ~corrected;

endmodule
