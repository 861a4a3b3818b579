// ============================================================================
// ingress.v : west op register, decode, steering and credits
// ============================================================================

module ingress #(
    parameter DESTINATIONS = 256
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         init_done,

    input  wire         op_valid,
    input  wire [127:0] op_data,
    output reg          op_credit,

    input  wire [1:0]   queue_release,
    input  wire         queue_drain,

    input  wire         cfg_op_pending,
    input  wire         cfg_op_target,
    input  wire         cfg_op_write,
    input  wire [2:0]   cfg_op_field,
    input  wire [9:0]   cfg_op_index,
    input  wire [31:0]  cfg_op_wdata,
    output wire         cfg_op_injected,

    output wire         op_accepted,
    output wire         op_dropped,

    output reg          out_valid,
    output reg          out_cfg,
    output reg  [127:0] out_data,
    output reg  [1:0]   out_slice,
    output reg  [7:0]   out_index,
    output reg  [3:0]   out_status
);

    localparam integer NODE_LIMIT     = 4 * DESTINATIONS;
    localparam [3:0]   CREDITS        = 4'd8;
    localparam [3:0]   STATUS_NONE    = 4'd0;
    localparam [3:0]   STATUS_RANGE   = 4'd13;
    localparam [3:0]   STATUS_BAD_OP  = 4'd14;
    localparam [1:0]   TYPE_SEND      = 2'd0;
    localparam [1:0]   TYPE_ACK       = 2'd2;
    localparam [1:0]   TYPE_RESERVED  = 2'd3;
    localparam [5:0]   QUEUE_DEPTH    = 6'd32;

    // ------------------------------------------------------------------------
    // West input register
    // ------------------------------------------------------------------------

    // An op is accepted or dropped as it enters, so that its credit can
    // leave in the next cycle.
    wire op_entering = op_valid & init_done;

    reg         west_valid;
    reg         west_dropped;
    reg [127:0] west_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            west_valid   <= 1'b0;
            west_dropped <= 1'b0;
        end else begin
            west_valid   <= op_entering;
            west_dropped <= op_valid & !init_done;
        end
    end

    always @(posedge clk) begin
        west_data <= op_data;
    end

    assign op_accepted = west_valid;
    assign op_dropped  = west_dropped;

    // ------------------------------------------------------------------------
    // Op decode and hash
    // ------------------------------------------------------------------------

    wire [1:0] op_type      = west_data[127:126];
    wire [9:0] op_node      = west_data[125:116];
    wire [7:0] op_pkt_count = west_data[100:93];
    wire [1:0] op_extra     = west_data[115:114];

    wire node_out_of_range = ({22'd0, op_node} >= NODE_LIMIT);
    wire bad_send          = (op_type == TYPE_SEND) & (op_pkt_count == 8'd0);
    wire bad_ack           = (op_type == TYPE_ACK) & (op_extra == 2'd3);
    wire bad_op            = (op_type == TYPE_RESERVED) | bad_send | bad_ack;

    wire [3:0] op_status = node_out_of_range ? STATUS_RANGE  :
                           bad_op            ? STATUS_BAD_OP :
                                               STATUS_NONE;

    wire [1:0] op_slice = op_node[1:0] ^ op_node[3:2] ^ op_node[5:4] ^ op_node[7:6] ^ op_node[9:8];

    // ------------------------------------------------------------------------
    // Configuration op
    // ------------------------------------------------------------------------

    // Endpoint fields are owned by slice 0
    wire [1:0] cfg_node_slice = cfg_op_index[1:0] ^ cfg_op_index[3:2] ^ cfg_op_index[5:4] ^ cfg_op_index[7:6] ^ cfg_op_index[9:8];
    wire [1:0] cfg_slice      = cfg_op_target ? cfg_node_slice : 2'd0;
    wire [7:0] cfg_index      = cfg_op_target ? cfg_op_index[9:2] : 8'd0;

    wire [127:0] cfg_data = {1'b0, cfg_op_target, cfg_op_write, cfg_op_field, cfg_op_index, 80'd0, cfg_op_wdata};

    assign cfg_op_injected = cfg_op_pending & !west_valid;

    // ------------------------------------------------------------------------
    // Ingress register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_cfg   <= 1'b0;
        end else begin
            out_valid <= op_accepted | cfg_op_injected;
            out_cfg   <= cfg_op_injected;
        end
    end

    always @(posedge clk) begin
        if (west_valid) begin
            out_data   <= west_data;
            out_slice  <= op_slice;
            out_index  <= op_node[9:2];
            out_status <= op_status;
        end else begin
            out_data   <= cfg_data;
            out_slice  <= cfg_slice;
            out_index  <= cfg_index;
            out_status <= STATUS_NONE;
        end
    end

    // ------------------------------------------------------------------------
    // Retirement queue reservations
    // ------------------------------------------------------------------------

    // The message unit's release and drain are sampled once more here. A late
    // release only holds its places one cycle longer.
    reg [1:0] release_q;
    reg       drain_q;
    reg [5:0] queue_reserved;

    wire       ack_reserves        = west_valid & (op_type == TYPE_ACK) & (op_status == STATUS_NONE);
    wire [5:0] queue_reserved_next = queue_reserved + (ack_reserves ? {4'd0, op_extra} : 6'd0) - {4'd0, release_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            release_q      <= 2'd0;
            drain_q        <= 1'b0;
            queue_reserved <= 6'd0;
        end else begin
            release_q      <= queue_release;
            drain_q        <= queue_drain;
            queue_reserved <= queue_reserved_next;
        end
    end

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------

    // Every credit is held back while a configuration op waits, so that the
    // parser runs dry and an empty slot arrives whatever credit count it holds.
    // The same holds for a drain of the retirement queue.
    reg [3:0] credits_owed;
    reg       credits_granted;

    wire credit_grant = init_done & !credits_granted;

    // A credit leaves only while the queue keeps two places for every op that
    // the parser could send with it and with the credits it already holds.
    // The op in the west register is counted by its own entry count, and an op
    // entering now still counts as a parser credit, so the rule needs no op_valid.
    wire [3:0] credits_base   = credits_owed + (credit_grant ? CREDITS : 4'd0);
    wire [3:0] parser_credits = CREDITS - credits_base;
    wire [5:0] places_needed  = {1'b0, parser_credits, 1'b0} + 6'd2;
    wire [6:0] places_taken   = {1'b0, queue_reserved_next} + {1'b0, places_needed};
    wire       queue_room     = places_taken <= {1'b0, QUEUE_DEPTH};
    wire       credit_hold    = cfg_op_pending | drain_q | !queue_room;

    // Both outcomes of the count are formed from registers, so that the op_valid
    // port only selects between them. An entering op either leaves with its own
    // credit or, while credits are held, adds one to the count.
    wire       credit_from_count   = (credits_owed != 4'd0) & !credit_hold;
    wire [3:0] credits_if_entering = credits_base + {3'd0, credit_hold};
    wire [3:0] credits_if_idle     = credits_base - {3'd0, credit_from_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed    <= 4'd0;
            credits_granted <= 1'b0;
            op_credit       <= 1'b0;
        end else begin
            credits_owed    <= op_entering ? credits_if_entering : credits_if_idle;
            credits_granted <= credits_granted | init_done;
            op_credit       <= op_entering ? !credit_hold : credit_from_count;
        end
    end

endmodule
