// ============================================================================
// ack_coalescer.v : pending-ack flags and round-robin ack scanner
// ============================================================================

module ack_coalescer #(
    parameter DESTINATIONS = 256
) (
    input  wire       clk,
    input  wire       reset_n,
    input  wire       scan_en,

    input  wire [1:0] threshold,
    input  wire [2:0] age_limit,
    input  wire [3:0] tick_shift,

    input  wire       mark_valid,
    input  wire [7:0] mark_index,
    input  wire       clear_valid,
    input  wire [7:0] clear_index,
    input  wire       flight1_valid,
    input  wire [7:0] flight1_index,
    input  wire       flight2_valid,
    input  wire [7:0] flight2_index,

    input  wire       op_rx_read,
    input  wire       op_rx_bank,
    input  wire       grant,
    output wire       ready,
    output wire       issue_valid,
    output wire [7:0] issue_index
);

    // ========================================================================
    // Tick
    // ========================================================================

    reg  [14:0] tick_counter;
    reg         tick;
    wire [14:0] tick_mask = ~({15{1'b1}} << tick_shift);

    always @(posedge clk) begin
        if (!reset_n) begin
            tick_counter <= 15'd0;
            tick         <= 1'b0;
        end else begin
            tick_counter <= tick_counter + 15'd1;
            tick         <= (tick_counter & tick_mask) == 15'd0;
        end
    end

    // ========================================================================
    // Per-context state
    // ========================================================================

    wire [255:0] mark_line;
    wire [255:0] clear_line;
    wire [255:0] flight1_line;
    wire [255:0] flight2_line;
    wire [255:0] candidate0_line;
    wire [255:0] candidate1_line;
    wire [255:0] eligible;

    reg  [1:0]   candidate_valid;
    reg  [6:0]   candidate0_row;
    reg  [6:0]   candidate1_row;

    index_decoder u_mark_decoder (
        .valid  (mark_valid),
        .index  (mark_index),
        .onehot (mark_line)
    );

    index_decoder u_clear_decoder (
        .valid  (clear_valid),
        .index  (clear_index),
        .onehot (clear_line)
    );

    index_decoder u_flight1_decoder (
        .valid  (flight1_valid),
        .index  (flight1_index),
        .onehot (flight1_line)
    );

    index_decoder u_flight2_decoder (
        .valid  (flight2_valid),
        .index  (flight2_index),
        .onehot (flight2_line)
    );

    index_decoder u_candidate0_decoder (
        .valid  (candidate_valid[0]),
        .index  ({candidate0_row, 1'b0}),
        .onehot (candidate0_line)
    );

    index_decoder u_candidate1_decoder (
        .valid  (candidate_valid[1]),
        .index  ({candidate1_row, 1'b1}),
        .onehot (candidate1_line)
    );

    genvar context_index;
    generate
        for (context_index = 0; context_index < 256; context_index = context_index + 1) begin : gen_context
            if (context_index < DESTINATIONS) begin : gen_used
                coalesce_entry u_entry (
                    .clk       (clk),
                    .reset_n   (reset_n),
                    .scan_en   (scan_en),
                    .mark      (mark_line[context_index]),
                    .clear     (clear_line[context_index]),
                    .tick      (tick),
                    .threshold (threshold),
                    .age_limit (age_limit),
                    .eligible  (eligible[context_index])
                );
            end else begin : gen_unused
                assign eligible[context_index] = 1'b0;
            end
        end
    endgenerate

    // ========================================================================
    // Scanner, one picker per receive bank
    // ========================================================================

    // A context with an ack read in S1 to S3, or held as a candidate, is not
    // offered again. The S3 read clears its flag only at the end of this cycle.
    wire [255:0] blocked      = flight1_line | flight2_line | clear_line | candidate0_line | candidate1_line;
    wire [255:0] open_request = eligible & ~blocked;

    wire [127:0] bank0_request;
    wire [127:0] bank1_request;
    wire         bank0_found;
    wire         bank1_found;
    wire [6:0]   bank0_row;
    wire [6:0]   bank1_row;
    reg  [6:0]   bank0_pointer;
    reg  [6:0]   bank1_pointer;

    genvar row;
    generate
        for (row = 0; row < 128; row = row + 1) begin : gen_bank_request
            assign bank0_request[row] = open_request[2*row];
            assign bank1_request[row] = open_request[2*row+1];
        end
    endgenerate

    round_robin_picker #(.WIDTH(7)) u_bank0_picker (
        .request (bank0_request),
        .pointer (bank0_pointer),
        .found   (bank0_found),
        .index   (bank0_row)
    );

    round_robin_picker #(.WIDTH(7)) u_bank1_picker (
        .request (bank1_request),
        .pointer (bank1_pointer),
        .found   (bank1_found),
        .index   (bank1_row)
    );

    // ========================================================================
    // Issue
    // ========================================================================

    reg  prefer_bank1;

    wire available0  = candidate_valid[0] & !(op_rx_read & !op_rx_bank);
    wire available1  = candidate_valid[1] & !(op_rx_read & op_rx_bank);
    wire chosen_bank = (available0 & available1) ? prefer_bank1 : available1;
    wire issue0      = issue_valid & !chosen_bank;
    wire issue1      = issue_valid & chosen_bank;

    assign ready       = available0 | available1;
    assign issue_valid = grant & ready;
    assign issue_index = chosen_bank ? {candidate1_row, 1'b1} : {candidate0_row, 1'b0};

    always @(posedge clk) begin
        if (!reset_n) begin
            candidate_valid <= 2'b00;
            candidate0_row  <= 7'd0;
            candidate1_row  <= 7'd0;
            bank0_pointer   <= 7'd0;
            bank1_pointer   <= 7'd0;
            prefer_bank1    <= 1'b0;
        end else begin
            if (!candidate_valid[0] || issue0) begin
                candidate_valid[0] <= bank0_found;
                candidate0_row     <= bank0_row;
            end
            if ((!candidate_valid[0] || issue0) && bank0_found) begin
                bank0_pointer <= bank0_row + 7'd1;
            end
            if (!candidate_valid[1] || issue1) begin
                candidate_valid[1] <= bank1_found;
                candidate1_row     <= bank1_row;
            end
            if ((!candidate_valid[1] || issue1) && bank1_found) begin
                bank1_pointer <= bank1_row + 7'd1;
            end
            if (issue_valid) begin
                prefer_bank1 <= !chosen_bank;
            end
        end
    end

endmodule
