// ============================================================================
// index_decoder.v : one-hot decode of a context index
// ============================================================================

module index_decoder (
    input  wire         valid,
    input  wire [7:0]   index,
    output wire [255:0] onehot
);

    // Two 4-to-16 predecoders
    wire [15:0] low  = 16'd1 << index[3:0];
    wire [15:0] high = {16{valid}} & (16'd1 << index[7:4]);

    genvar position;
    generate
        for (position = 0; position < 256; position = position + 1) begin : gen_line
            assign onehot[position] = high[position / 16] & low[position % 16];
        end
    endgenerate

endmodule
