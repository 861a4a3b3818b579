// ============================================================================
// round_robin_picker.v : round-robin choice among request bits
// ============================================================================

module round_robin_picker #(
    parameter WIDTH = 7
) (
    input  wire [(1 << WIDTH)-1:0] request,
    input  wire [WIDTH-1:0]        pointer,
    output wire                    found,
    output wire [WIDTH-1:0]        index
);

    localparam ENTRIES = 1 << WIDTH;

    wire [ENTRIES-1:0] upper_request;
    wire               upper_found;
    wire [WIDTH-1:0]   upper_index;
    wire               lower_found;
    wire [WIDTH-1:0]   lower_index;

    // Requests at or above the pointer
    genvar position;
    generate
        for (position = 0; position < ENTRIES - 1; position = position + 1) begin : gen_upper
            localparam [WIDTH-1:0] POSITION = position;
            assign upper_request[position] = request[position] & (pointer <= POSITION);
        end
        assign upper_request[ENTRIES-1] = request[ENTRIES-1];
    endgenerate

    first_set_encoder #(.WIDTH(WIDTH)) u_upper (
        .request (upper_request),
        .found   (upper_found),
        .index   (upper_index)
    );

    first_set_encoder #(.WIDTH(WIDTH)) u_lower (
        .request (request),
        .found   (lower_found),
        .index   (lower_index)
    );

    assign found = lower_found;
    assign index = upper_found ? upper_index : lower_index;

endmodule
