// ============================================================================
// ack_history.v : outcomes of recent ACKs not yet committed upstream
// ============================================================================

module ack_history (
    input  wire       clk,
    input  wire       reset_n,

    input  wire [9:0] lookup_msg_id,

    input  wire       outcome_candidate,
    input  wire       outcome_valid,
    input  wire [9:0] outcome_msg_id,
    input  wire [7:0] outcome_total,
    input  wire       outcome_completed,

    output wire       base_found,
    output wire [7:0] base_total,
    output wire       base_completed
);

    localparam DEPTH = 12;

    // ========================================================================
    // Outcome shift register
    // ========================================================================

    // Entry n holds the outcome of the slot n+1 ahead of the S2 op. A slot
    // moves on every cycle, with or without an op, because the message
    // table upstream sees a commit from 14 slots on.
    reg [DEPTH-1:0] entry_valid;
    reg [9:0]       entry_msg_id    [0:DEPTH-1];
    reg [7:0]       entry_total     [0:DEPTH-1];
    reg [DEPTH-1:0] entry_completed;

    integer position;

    always @(posedge clk) begin
        if (!reset_n) begin
            entry_valid <= {DEPTH{1'b0}};
        end else begin
            entry_valid <= {entry_valid[DEPTH-2:0], outcome_valid};
        end
    end

    always @(posedge clk) begin
        entry_msg_id[0]    <= outcome_msg_id;
        entry_total[0]     <= outcome_total;
        entry_completed[0] <= outcome_completed;
        for (position = 1; position < DEPTH; position = position + 1) begin
            entry_msg_id[position]    <= entry_msg_id[position-1];
            entry_total[position]     <= entry_total[position-1];
            entry_completed[position] <= entry_completed[position-1];
        end
    end

    // ========================================================================
    // Lookup one stage early
    // ========================================================================

    // The S1 op is compared with every entry (two to thirteen slots ahead)
    // and with the S2 op, whose outcome is known only at the next edge.
    reg       older_found;
    reg [7:0] older_total;
    reg       older_completed;
    reg       found_scan;
    reg [7:0] total_scan;
    reg       completed_scan;
    reg       newest_match;

    always @* begin
        found_scan     = 1'b0;
        total_scan     = 8'd0;
        completed_scan = 1'b0;
        for (position = DEPTH - 1; position >= 0; position = position - 1) begin
            if (entry_valid[position] && entry_msg_id[position] == lookup_msg_id) begin
                found_scan     = 1'b1;
                total_scan     = entry_total[position];
                completed_scan = entry_completed[position];
            end
        end
    end

    always @(posedge clk) begin
        newest_match    <= outcome_candidate & (outcome_msg_id == lookup_msg_id);
        older_found     <= found_scan;
        older_total     <= total_scan;
        older_completed <= completed_scan;
    end

    // ========================================================================
    // Base for the S2 op
    // ========================================================================

    wire take_newest = newest_match & entry_valid[0];

    assign base_found     = take_newest | older_found;
    assign base_total     = take_newest ? entry_total[0] : older_total;
    assign base_completed = take_newest ? entry_completed[0] : older_completed;

endmodule
