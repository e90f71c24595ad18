module dmc_secded_encode (
    input  wire [31:0] data,
    output wire [6:0]  check
);

    // data bits whose column has this row set, columns being the weight-3 values of seven bits in ascending order
    function automatic [31:0] hsiao_row;
        input integer row;
        integer value;
        integer position;
        integer weight;
        integer found;
        begin
            hsiao_row = 32'd0;
            found = 0;
            for (value = 0; value < 128; value = value + 1) begin
                weight = 0;
                for (position = 0; position < 7; position = position + 1)
                    weight = weight + ((value >> position) & 1);
                if (weight == 3 && found < 32) begin
                    hsiao_row[found] = ((value >> row) & 1) == 1;
                    found = found + 1;
                end
            end
        end
    endfunction

    genvar row;
    generate
        for (row = 0; row < 7; row = row + 1) begin : parity
            assign check[row] = ^(data & hsiao_row(row));
        end
    endgenerate

endmodule
