// ============================================================================
// event_counter.v : 32-bit status counter with clear
// ============================================================================

module event_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        increment,
    output wire [31:0] count
);

    reg [15:0] low_half;
    reg [15:0] high_half;
    reg        low_all_ones;

    // The carry into the high half is predicted one cycle ahead from the low
    // half alone, so no 32-bit carry chain closes in one cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            low_half     <= 16'd0;
            high_half    <= 16'd0;
            low_all_ones <= 1'b0;
        end else if (clear) begin
            low_half     <= 16'd0;
            high_half    <= 16'd0;
            low_all_ones <= 1'b0;
        end else if (increment) begin
            low_half     <= low_half + 16'd1;
            high_half    <= high_half + {15'd0, low_all_ones};
            low_all_ones <= (low_half == 16'hFFFE);
        end
    end

    assign count = {high_half, low_half};

endmodule
