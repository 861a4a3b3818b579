// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 register file macro
// ============================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // Write port, masked per bit
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read port. A word that is written at the same edge reads as unknown, so
    // a missing bypass in the logic around the macro shows in simulation.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= 64'bx;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
