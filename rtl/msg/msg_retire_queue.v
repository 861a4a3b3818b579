// ============================================================================
// msg_retire_queue.v : queued ACK entries awaiting retirement
// ============================================================================

module msg_retire_queue (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         pop,
    input  wire [1:0]   push_count,
    input  wire [9:0]   push_node,
    input  wire [23:0]  push_seq,
    input  wire [9:0]   push_first_msg_id,
    input  wire [7:0]   push_first_total,
    input  wire [9:0]   push_second_msg_id,
    input  wire [7:0]   push_second_total,
    input  wire [1:0]   discard_count,

    input  wire [12:0]  ack_valid,
    input  wire [129:0] ack_msg_id,

    output reg          head_valid,
    output reg          head_wait,
    output wire [9:0]   head_node,
    output wire [23:0]  head_seq,
    output wire [9:0]   head_msg_id,
    output wire [7:0]   head_total,

    output reg  [1:0]   queue_release,
    output reg          queue_drain
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam       QUEUE_DEPTH = 32;
    localparam       ENTRY_WIDTH = 52;
    localparam [4:0] DRAIN_LAST = 5'd31;

    // Entry: [51:42] node, [41:18] cum_seq, [17:8] msg_id, [7:0] total
    wire [ENTRY_WIDTH-1:0] first_push  = {push_node, push_seq, push_first_msg_id, push_first_total};
    wire [ENTRY_WIDTH-1:0] second_push = {push_node, push_seq, push_second_msg_id, push_second_total};

    // ========================================================================
    // Pointers and fill
    // ========================================================================

    reg  [4:0] read_pointer;
    reg  [4:0] second_pointer;
    reg  [4:0] write_pointer;
    reg  [5:0] fill;

    wire [4:0] second_write_pointer = write_pointer + 5'd1;
    wire [5:0] fill_after_pop       = fill - {5'd0, pop};

    always @(posedge clk) begin
        if (reset) begin
            read_pointer   <= 5'd0;
            second_pointer <= 5'd1;
            write_pointer  <= 5'd0;
            fill           <= 6'd0;
        end else begin
            read_pointer   <= read_pointer + {4'd0, pop};
            second_pointer <= second_pointer + {4'd0, pop};
            write_pointer  <= write_pointer + {3'd0, push_count};
            fill           <= fill_after_pop + {4'd0, push_count};
        end
    end

    // ========================================================================
    // Storage, one gated entry each
    // ========================================================================

    // The two entries of one op always land in entries of opposite parity,
    // so each parity takes its write data from one two-way select.
    wire [ENTRY_WIDTH-1:0] even_data = write_pointer[0] ? second_push : first_push;
    wire [ENTRY_WIDTH-1:0] odd_data  = write_pointer[0] ? first_push  : second_push;

    wire [ENTRY_WIDTH*QUEUE_DEPTH-1:0] entry_bits;

    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : gen_entry
            localparam [4:0]       INDEX = entry;

            wire                   entry_clock;
            wire                   entry_write;
            reg  [ENTRY_WIDTH-1:0] entry_word;

            assign entry_write = ((push_count != 2'd0) & (write_pointer == INDEX)) |
                                 ((push_count == 2'd2) & (second_write_pointer == INDEX));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_word <= INDEX[0] ? odd_data : even_data;
            end

            assign entry_bits[ENTRY_WIDTH*entry +: ENTRY_WIDTH] = entry_word;
        end
    endgenerate

    wire [ENTRY_WIDTH-1:0] second_entry = entry_bits[ENTRY_WIDTH*second_pointer +: ENTRY_WIDTH];

    // ========================================================================
    // Wait compares for each candidate head
    // ========================================================================

    // A head entry waits while a checked ACK of the last 13 slots names its
    // message in entry 0. The ACKs are taken one stage early (cycles 3 to 15)
    // against every entry that can be the head in the next cycle.
    function ack_named;
        input [9:0]   msg_id;
        input [12:0]  valid;
        input [129:0] ids;
        integer       slot;
        begin
            ack_named = 1'b0;
            for (slot = 0; slot < 13; slot = slot + 1) begin
                if (valid[slot] && (ids[10*slot +: 10] == msg_id)) begin
                    ack_named = 1'b1;
                end
            end
        end
    endfunction

    reg  [ENTRY_WIDTH-1:0] head_entry;

    wire wait_current = ack_named(head_entry[17:8], ack_valid, ack_msg_id);
    wire wait_second  = ack_named(second_entry[17:8], ack_valid, ack_msg_id);
    wire wait_push    = ack_named(push_first_msg_id, ack_valid, ack_msg_id);

    // ========================================================================
    // Head register
    // ========================================================================

    wire take_second = pop & (fill >= 6'd2);
    wire take_push   = (fill_after_pop == 6'd0) & (push_count != 2'd0);
    wire head_load   = take_second | take_push;
    wire head_clock;

    clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        head_entry <= take_second ? second_entry : first_push;
    end

    always @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            head_wait  <= 1'b0;
        end else begin
            head_valid <= (fill_after_pop != 6'd0) | (push_count != 2'd0);
            head_wait  <= take_second ? wait_second :
                          take_push   ? wait_push   :
                                        wait_current;
        end
    end

    assign head_node   = head_entry[51:42];
    assign head_seq    = head_entry[41:18];
    assign head_msg_id = head_entry[17:8];
    assign head_total  = head_entry[7:0];

    // ========================================================================
    // Release and drain
    // ========================================================================

    reg  [4:0] stall_count;

    wire stalled = head_valid & ~pop;

    always @(posedge clk) begin
        if (reset) begin
            stall_count   <= 5'd0;
            queue_drain   <= 1'b0;
            queue_release <= 2'd0;
        end else begin
            stall_count   <= stalled ? stall_count + 5'd1 : 5'd0;
            queue_drain   <= head_valid & (queue_drain | (stalled & (stall_count == DRAIN_LAST)));
            queue_release <= {1'b0, pop} + discard_count;
        end
    end

endmodule
