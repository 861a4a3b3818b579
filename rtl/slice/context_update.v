// ============================================================================
// context_update.v : SEND, ACK, DATA and field update of a context
// ============================================================================

module context_update (
    input  wire        active,
    input  wire [63:0] context_in,
    input  wire [1:0]  op_type,
    input  wire        op_cfg,
    input  wire        cfg_write,
    input  wire [2:0]  cfg_field,
    input  wire [31:0] cfg_data,
    input  wire [7:0]  op_count,
    input  wire [23:0] op_seq,
    input  wire [7:0]  message_count,
    input  wire [7:0]  base_total,
    input  wire        base_completed,
    input  wire        total_reached,

    output wire [63:0] context_out,
    output wire        write_enable,
    output wire [3:0]  status,
    output wire        accept,
    output wire        complete,
    output wire        applied,
    output wire [7:0]  total_after,
    output wire [23:0] sequence_out,
    output wire        mark_pending,
    output wire [31:0] cfg_read_data
);

    localparam [3:0] SEND_OK           = 4'd0;
    localparam [3:0] SEND_WINDOW       = 4'd5;
    localparam [3:0] DATA_IN_ORDER     = 4'd6;
    localparam [3:0] DATA_OUT_OF_ORDER = 4'd7;
    localparam [3:0] DATA_DUPLICATE    = 4'd8;
    localparam [3:0] DATA_BEYOND       = 4'd9;
    localparam [3:0] ACK_OK            = 4'd10;
    localparam [3:0] ACK_COMPLETE      = 4'd11;
    localparam [3:0] ACK_INVALID       = 4'd12;

    wire is_send = active & !op_cfg & (op_type == 2'd0);
    wire is_data = active & !op_cfg & (op_type == 2'd1);
    wire is_ack  = active & !op_cfg & (op_type == 2'd2);
    wire is_cfg  = active & op_cfg;

    // Transmit half
    wire [23:0] send_seq  = context_in[23:0];
    wire [23:0] acked_seq = context_in[47:24];
    wire [15:0] window    = context_in[63:48];

    // Receive half
    wire [23:0] expected  = context_in[23:0];
    wire [31:0] bitmap    = context_in[55:24];

    // ========================================================================
    // SEND
    // ========================================================================

    wire [23:0] outstanding = send_seq - acked_seq;
    wire [24:0] demand      = {1'b0, outstanding} + {17'd0, op_count};
    wire        send_fits   = demand <= {9'd0, window};
    wire [23:0] send_next   = send_seq + {16'd0, op_count};

    // ========================================================================
    // ACK
    // ========================================================================

    // A sequence is ahead of another by 1 to 2^23 - 1 in serial arithmetic
    wire [23:0] past_send     = op_seq - send_seq;
    wire        ack_beyond    = (past_send != 24'd0) & !past_send[23];
    wire [23:0] past_acked    = op_seq - acked_seq;
    wire        ack_advances  = (past_acked != 24'd0) & !past_acked[23];
    wire [23:0] acked_next    = ack_advances ? op_seq : acked_seq;
    wire        ack_valid     = !ack_beyond;

    // A packet count of 0 marks a message that is free or of another node
    wire        ack_stale     = (message_count == 8'd0) | base_completed;
    wire [7:0]  raised_total  = (op_count > base_total) ? op_count : base_total;
    wire [7:0]  total_next    = total_reached ? raised_total : base_total;
    wire        ack_completes = total_next >= message_count;

    // ========================================================================
    // DATA
    // ========================================================================

    wire [23:0] distance      = op_seq - expected;
    wire        in_order      = distance == 24'd0;
    wire        within_bitmap = (distance[23:6] == 18'd0) & (distance[5:0] <= 6'd32) & !in_order;
    wire        behind        = distance[23];
    wire [4:0]  bit_position  = distance[4:0] - 5'd1;
    wire        already_seen  = bitmap[bit_position];
    wire        first_arrival = within_bitmap & !already_seen;

    // An in-order packet retires the run of ones above it
    wire        hole_found;
    wire [4:0]  hole_position;
    wire [5:0]  run_length = hole_found ? {1'b0, hole_position} : 6'd32;

    first_set_encoder #(.WIDTH(5)) u_hole (
        .request (~bitmap),
        .found   (hole_found),
        .index   (hole_position)
    );

    wire [23:0] expected_in_order = expected + {18'd0, run_length} + 24'd1;
    wire [31:0] bitmap_in_order   = {1'b0, bitmap[31:1]} >> run_length;
    wire [31:0] bitmap_marked     = bitmap | (32'd1 << bit_position);

    reg  [3:0]  data_status;

    always @* begin
        if (in_order) begin
            data_status = DATA_IN_ORDER;
        end else if (first_arrival) begin
            data_status = DATA_OUT_OF_ORDER;
        end else if (within_bitmap || behind) begin
            data_status = DATA_DUPLICATE;
        end else begin
            data_status = DATA_BEYOND;
        end
    end

    // ========================================================================
    // Node fields
    // ========================================================================

    reg  [63:0] field_mask;
    reg  [63:0] field_value;
    reg  [31:0] field_read;
    wire [63:0] context_written = (context_in & ~field_mask) | (field_value & field_mask);

    always @* begin
        case (cfg_field)
            3'd0: begin
                field_mask  = {16'hFFFF, 48'd0};
                field_value = {cfg_data[15:0], 48'd0};
            end
            3'd1, 3'd3: begin
                field_mask  = {40'd0, 24'hFF_FFFF};
                field_value = {40'd0, cfg_data[23:0]};
            end
            3'd2: begin
                field_mask  = {16'd0, 24'hFF_FFFF, 24'd0};
                field_value = {16'd0, cfg_data[23:0], 24'd0};
            end
            3'd4: begin
                field_mask  = {8'd0, 32'hFFFF_FFFF, 24'd0};
                field_value = {8'd0, cfg_data, 24'd0};
            end
            default: begin
                field_mask  = 64'd0;
                field_value = 64'd0;
            end
        endcase
    end

    wire [63:0] context_field = cfg_write ? context_written : context_in;

    always @* begin
        case (cfg_field)
            3'd0:       field_read = {16'd0, context_field[63:48]};
            3'd1, 3'd3: field_read = {8'd0, context_field[23:0]};
            3'd2:       field_read = {8'd0, context_field[47:24]};
            3'd4:       field_read = context_field[55:24];
            default:    field_read = 32'd0;
        endcase
    end

    // ========================================================================
    // Outcome
    // ========================================================================

    wire send_accept = is_send & send_fits;
    wire ack_accept  = is_ack & ack_valid;
    wire ack_applied = ack_accept & !ack_stale;
    wire data_write  = is_data & (in_order | first_arrival);
    wire cfg_store   = is_cfg & cfg_write;

    reg  [63:0] updated;

    always @* begin
        if (send_accept) begin
            updated = {window, acked_seq, send_next};
        end else if (ack_accept) begin
            updated = {window, acked_next, send_seq};
        end else if (is_data && in_order) begin
            updated = {8'd0, bitmap_in_order, expected_in_order};
        end else if (is_data && first_arrival) begin
            updated = {8'd0, bitmap_marked, expected};
        end else if (cfg_store) begin
            updated = context_written;
        end else begin
            updated = context_in;
        end
    end

    reg  [3:0] outcome_status;

    always @* begin
        if (is_send) begin
            outcome_status = send_fits ? SEND_OK : SEND_WINDOW;
        end else if (is_data) begin
            outcome_status = data_status;
        end else if (is_ack) begin
            outcome_status = !ack_valid                   ? ACK_INVALID  :
                             (ack_applied & ack_completes) ? ACK_COMPLETE :
                                                             ACK_OK;
        end else begin
            outcome_status = 4'd0;
        end
    end

    assign context_out   = updated;
    assign write_enable  = send_accept | (ack_accept & ack_advances) | data_write | cfg_store;
    assign status        = outcome_status;
    assign accept        = send_accept | ack_accept;
    assign complete      = ack_applied & ack_completes;
    assign applied       = ack_applied;
    assign total_after   = ack_applied ? total_next : 8'd0;
    assign sequence_out  = send_accept ? send_seq : (ack_accept ? acked_next : 24'd0);
    assign mark_pending  = is_data & (in_order | within_bitmap | behind);
    assign cfg_read_data = is_cfg ? field_read : 32'd0;

endmodule
