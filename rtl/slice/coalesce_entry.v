// ============================================================================
// coalesce_entry.v : pending-ack state of one context
// ============================================================================

module coalesce_entry (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       scan_en,
    input  wire       mark,
    input  wire       clear,
    input  wire       tick,
    input  wire [1:0] threshold,
    input  wire [2:0] age_limit,
    output wire       eligible
);

    reg       pending;
    reg [1:0] count;
    reg [2:0] age;
    wire      gated_clk;

    // Load only on an event for this context
    wire update = !reset_n | mark | clear | (tick & pending);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!reset_n || clear) begin
            pending <= 1'b0;
            count   <= 2'd0;
            age     <= 3'd0;
        end else begin
            if (mark) begin
                pending <= 1'b1;
            end
            if (mark && count != 2'd3) begin
                count <= count + 2'd1;
            end
            if (mark && !pending) begin
                age <= 3'd0;
            end else if (tick && pending && age != 3'd7) begin
                age <= age + 3'd1;
            end
        end
    end

    assign eligible = pending & ((count >= threshold) | (age >= age_limit));

endmodule
