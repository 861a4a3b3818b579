// ============================================================================
// sync_reset.v : reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module sync_reset (
    input  wire clk,
    input  wire async_rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg release_stage1;
    reg release_stage2;

    // Both stages are reset asynchronously, so neither can be a scan flop in
    // this library; test_mode holds the output released during scan.
    always @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            release_stage1 <= 1'b0;
            release_stage2 <= 1'b0;
        end else begin
            release_stage1 <= 1'b1;
            release_stage2 <= release_stage1;
        end
    end

    assign sync_rst_n = test_mode | release_stage2;

endmodule
