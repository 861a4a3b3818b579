// ============================================================================
// ring_bridge.v : ring side of the core request handshake
// ============================================================================

module ring_bridge (
    input  wire ring_clk,
    input  wire ring_rst_n,
    input  wire start,
    output wire ready,
    output wire done,
    output reg  request,
    input  wire acknowledge
);

    wire acknowledge_seen;

    // Not reset, so that the ring side sees the true acknowledge level in
    // the first cycle after its own reset ends.
    sync_bit u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (1'b1),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    assign done  = request & acknowledge_seen;
    assign ready = !request & !acknowledge_seen;

    // Cleared as soon as the ring reset is asserted, without a ring_clk edge,
    // so that the core never samples a power-up request when it leaves its own
    // reset first. Like the reset synchronizer, this flop stays off the chains.
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request <= 1'b0;
        end else if (start) begin
            request <= 1'b1;
        end else if (done) begin
            request <= 1'b0;
        end
    end

endmodule
