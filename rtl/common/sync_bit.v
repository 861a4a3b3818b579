// ============================================================================
// sync_bit.v : two-stage synchronizer for a level signal
// ============================================================================

module sync_bit (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    // First stage stays off the scan chains: it is the only flop that may go metastable
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= data_in;
            sync_stage2 <= sync_stage1;
        end
    end

    assign data_out = sync_stage2;

endmodule
