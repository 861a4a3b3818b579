// ============================================================================
// free_list_refill.sv : refill rate of the free-ID prefetch
// ============================================================================

module free_list_refill (
    input wire       clk,
    input wire       reset,
    input wire       take,
    input wire       return_valid,
    input wire [9:0] return_id
);

    wire [1023:0] free_bits;
    wire          found_fire;
    wire [2:0]    queue_count;
    wire [31:0]   fire_select;
    wire [31:0]   found_bit;

`ifdef USE_MUTANT
    msg_free_list_mutant dut (
`else
    msg_free_list_probe dut (
`endif
        .clk               (clk),
        .reset             (reset),
        .scan_en           (1'b0),
        .take              (take),
        .return_valid      (return_valid),
        .return_id         (return_id),
        .available         (),
        .head_id           (),
        .probe_free_bits   (free_bits),
        .probe_found_fire  (found_fire),
        .probe_queue_count (queue_count),
        .probe_fire_select (fire_select),
        .probe_found_bit   (found_bit)
    );

    // Reset first
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) assume (reset);
    end

    // IDs claimed in this cycle
    wire [1023:0] claim_mask;

    genvar group;
    generate
        for (group = 0; group < 32; group = group + 1) begin : gen_claim
            assign claim_mask[32*group +: 32] = fire_select[group] ? found_bit : 32'd0;
        end
    endgenerate

    reg remaining_last = 1'b0;
    reg running_last   = 1'b0;

    always @(posedge clk) begin
        remaining_last <= |(free_bits & ~claim_mask);
        running_last   <= started & !reset;
    end

    // One ID a cycle while an ID stays free and the prefetch holds two or fewer
    always @(*) begin
        if (running_last && !reset && remaining_last && queue_count <= 3'd2) assert (found_fire);
    end

endmodule
