// ============================================================================
// scan_flush_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`include "scan_chains.svh"

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    function automatic int longest();
        int result = 0;
        foreach (LENGTH[chain]) begin
            if (LENGTH[chain] > result) begin
                result = LENGTH[chain];
            end
        end
        return result;
    endfunction

    localparam int SEGMENT = longest() + 16;
    localparam int RANDOM  = 64;
    localparam int CYCLES  = 2 * SEGMENT + RANDOM + longest() + 1;

    // A lone one, then alternating bits, then a fixed pseudo-random run
    bit stream [CYCLES];

    initial begin
        automatic bit [15:0] lfsr = 16'hACE1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if (cycle < SEGMENT) begin
                stream[cycle] = (cycle == 0);
            end else if (cycle < 2 * SEGMENT) begin
                stream[cycle] = cycle[0];
            end else begin
                stream[cycle] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Design in shift
    // ------------------------------------------------------------------------

    logic               clk       = 1'b0;
    logic               scan_en   = 1'b1;
    logic               test_mode = 1'b1;
    logic [CHAINS-1:0]  scan_in   = '0;
    wire  [CHAINS-1:0]  scan_out;

    scan_dut dut (
        .clk       (clk),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------------------

    int mismatches [CHAINS];
    int first_bad  [CHAINS];
    int arrival    [CHAINS];

    initial begin
        automatic int failed_chains = 0;
        automatic int total = 0;

        foreach (mismatches[chain]) begin
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
            arrival[chain]    = -1;
        end

        // The pattern leaves scan_out LENGTH cycles after it enters scan_in
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                logic observed;
                observed = scan_out[chain];
                if (arrival[chain] < 0 && observed === (1'b1 ^ INVERT[chain])) begin
                    arrival[chain] = cycle;
                end
                if (cycle >= LENGTH[chain]) begin
                    if (observed !== (stream[cycle - LENGTH[chain]] ^ INVERT[chain])) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0) begin
                            first_bad[chain] = cycle;
                        end
                    end
                end
            end
            scan_in = {CHAINS{stream[cycle]}};
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d  length %0d  invert %0d  first one seen in cycle %0d  mismatches %0d  first in cycle %0d",
                     chain, LENGTH[chain], INVERT[chain], arrival[chain], mismatches[chain], first_bad[chain]);
            total += mismatches[chain];
            if (mismatches[chain] != 0) begin
                failed_chains++;
            end
        end

        if (failed_chains == 0) begin
            $display("SCAN FLUSH PASS %s: %0d chains, %0d cycles, 0 mismatches", LEVEL, CHAINS, CYCLES);
        end else begin
            $display("SCAN FLUSH FAIL %s: %0d of %0d chains, %0d mismatches", LEVEL, failed_chains, CHAINS, total);
            $error("scan flush failed");
        end
        $finish;
    end

endmodule
