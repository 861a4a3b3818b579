// ============================================================================
// first_set_encoder.v : lowest set bit of a vector, tree encoded
// ============================================================================

module first_set_encoder #(
    parameter WIDTH = 7
) (
    input  wire [(1 << WIDTH)-1:0] request,
    output reg                     found,
    output reg  [WIDTH-1:0]        index
);

    localparam ENTRIES = 1 << WIDTH;

    reg [ENTRIES-1:0]       tree_valid;
    reg [ENTRIES*WIDTH-1:0] tree_index;
    reg                     left_valid;
    reg [WIDTH-1:0]         left_index;
    reg [WIDTH-1:0]         right_index;
    reg [WIDTH-1:0]         level_bit;
    integer                 level;
    integer                 node;

    // Pairwise tree, lower index wins. Node n of a level is kept in place n
    // of the previous level, which no later node of that level reads again.
    always @* begin
        tree_valid = request;
        tree_index = {ENTRIES*WIDTH{1'b0}};
        level_bit  = {{(WIDTH-1){1'b0}}, 1'b1};
        for (level = 0; level < WIDTH; level = level + 1) begin
            for (node = 0; node < (ENTRIES >> (level + 1)); node = node + 1) begin
                left_valid                      = tree_valid[2*node];
                left_index                      = tree_index[2*node*WIDTH +: WIDTH];
                right_index                     = tree_index[(2*node+1)*WIDTH +: WIDTH];
                tree_valid[node]                = left_valid | tree_valid[2*node+1];
                tree_index[node*WIDTH +: WIDTH] = left_valid ? left_index : (right_index | level_bit);
            end
            level_bit = level_bit << 1;
        end
        found = tree_valid[0];
        index = tree_index[WIDTH-1:0];
    end

endmodule
