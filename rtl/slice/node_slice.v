// ============================================================================
// node_slice.v : node context slice with ack coalescer
// ============================================================================

module node_slice #(
    parameter DESTINATIONS = 256
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,
    input  wire [1:0]   slice_id,

    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [15:0]  cfg_req_addr,
    input  wire [31:0]  cfg_req_wdata,
    output wire         cfg_rsp_valid,
    output wire [31:0]  cfg_rsp_rdata,
    output wire         init_done,

    input  wire         op_in_valid,
    input  wire         op_in_cfg,
    input  wire [127:0] op_in_data,
    input  wire [1:0]   op_in_slice,
    input  wire [7:0]   op_in_index,
    input  wire [3:0]   op_in_status,
    input  wire [9:0]   op_in_msg_id,
    input  wire [8:0]   op_in_endpoint,
    input  wire [7:0]   op_in_count,
    input  wire [7:0]   op_in_total,
    input  wire [23:0]  op_in_first,
    output wire         op_out_valid,
    output wire         op_out_cfg,
    output wire [127:0] op_out_data,
    output wire [1:0]   op_out_slice,
    output wire [7:0]   op_out_index,
    output wire [3:0]   op_out_status,
    output wire [9:0]   op_out_msg_id,
    output wire [8:0]   op_out_endpoint,
    output wire [7:0]   op_out_count,
    output wire [7:0]   op_out_total,
    output wire [23:0]  op_out_first,

    input  wire         res_in_valid,
    input  wire         res_in_cfg,
    input  wire [127:0] res_in_data,
    output wire         res_out_valid,
    output wire         res_out_cfg,
    output wire [127:0] res_out_data,

    input  wire         vrd_in_valid,
    input  wire         vrd_in_accept,
    input  wire         vrd_in_complete,
    input  wire [7:0]   vrd_in_total,
    input  wire [23:0]  vrd_in_first,
    output wire         vrd_out_valid,
    output wire         vrd_out_accept,
    output wire         vrd_out_complete,
    output wire [7:0]   vrd_out_total,
    output wire [23:0]  vrd_out_first,

    input  wire         ack_in_valid,
    input  wire [47:0]  ack_in_data,
    output wire         ack_in_credit,
    output wire         ack_out_valid,
    output wire [47:0]  ack_out_data,
    input  wire         ack_out_credit
);

    localparam [63:0] TX_DEFAULT = {16'd64, 24'd0, 24'd0};
    localparam [63:0] RX_DEFAULT = 64'd0;

    localparam [3:0]  STATUS_RANGE    = 4'd13;
    localparam [3:0]  STATUS_BAD_OP   = 4'd14;
    localparam [1:0]  REPORT_OK       = 2'd1;
    localparam [1:0]  REPORT_COMPLETE = 2'd2;
    localparam [1:0]  REPORT_STALE    = 2'd3;

    // ========================================================================
    // Reset pipeline and strap
    // ========================================================================

    reg       reset_stage1;
    reg       reset_stage2;
    reg [1:0] slice_q;

    always @(posedge clk) begin
        reset_stage1 <= rst_n;
        reset_stage2 <= reset_stage1;
        slice_q      <= slice_id;
    end

    wire reset_n = reset_stage2;
    wire east    = slice_q[0];

    // Scan chains are stitched in the layout
    assign scan_out = 4'd0;

    // ========================================================================
    // Clearing sweep
    // ========================================================================

    reg       sweep_active;
    reg [6:0] sweep_row;
    reg       init_done_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            sweep_active <= 1'b1;
            sweep_row    <= 7'd0;
            init_done_q  <= 1'b0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 7'd1;
            if (sweep_row == 7'd127) begin
                sweep_active <= 1'b0;
                init_done_q  <= 1'b1;
            end
        end
    end

    assign init_done = init_done_q;

    // ========================================================================
    // Configuration registers
    // ========================================================================

    reg         cfg_valid_q;
    reg         cfg_write_q;
    reg  [15:0] cfg_addr_q;
    reg  [1:0]  cfg_threshold_q;
    reg  [2:0]  cfg_age_limit_q;
    reg  [3:0]  cfg_tick_shift_q;
    wire        cfg_clk;

    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_req_valid),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        cfg_write_q      <= cfg_req_write;
        cfg_addr_q       <= cfg_req_addr;
        cfg_threshold_q  <= cfg_req_wdata[1:0];
        cfg_age_limit_q  <= cfg_req_wdata[6:4];
        cfg_tick_shift_q <= cfg_req_wdata[11:8];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_req_valid;
        end
    end

    // COALESCE sits at 0x2000 + 0x1000 * slice
    wire [3:0] coalesce_page = {2'd0, slice_q} + 4'd2;
    wire       coalesce_hit  = cfg_valid_q & (cfg_addr_q[15:12] == coalesce_page) & (cfg_addr_q[11:0] == 12'd0);
    wire       coalesce_load = coalesce_hit & cfg_write_q;

    reg  [1:0] threshold;
    reg  [2:0] age_limit;
    reg  [3:0] tick_shift;
    wire       coalesce_clk;

    clock_gate u_coalesce_gate (
        .clk         (clk),
        .enable      (!reset_n | coalesce_load),
        .test_enable (scan_en),
        .gated_clk   (coalesce_clk)
    );

    always @(posedge coalesce_clk) begin
        if (!reset_n) begin
            threshold  <= 2'd3;
            age_limit  <= 3'd4;
            tick_shift <= 4'd6;
        end else begin
            threshold  <= cfg_threshold_q;
            age_limit  <= cfg_age_limit_q;
            tick_shift <= cfg_tick_shift_q;
        end
    end

    // Answer one cycle after the hit, so a write reads back its new value
    reg        response_pending;
    reg        cfg_rsp_valid_q;
    reg [31:0] cfg_rsp_rdata_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            response_pending <= 1'b0;
            cfg_rsp_valid_q  <= 1'b0;
            cfg_rsp_rdata_q  <= 32'd0;
        end else begin
            response_pending <= coalesce_hit;
            cfg_rsp_valid_q  <= response_pending;
            cfg_rsp_rdata_q  <= response_pending ? {20'd0, tick_shift, 1'b0, age_limit, 2'd0, threshold} : 32'd0;
        end
    end

    assign cfg_rsp_valid = cfg_rsp_valid_q;
    assign cfg_rsp_rdata = cfg_rsp_rdata_q;

    // ========================================================================
    // S0: op input register
    // ========================================================================

    reg          op_valid_q;
    reg          op_cfg_q;
    reg  [127:0] op_data_q;
    reg  [1:0]   op_slice_q;
    reg  [7:0]   op_index_q;
    reg  [3:0]   op_status_q;
    reg  [9:0]   op_msg_id_q;
    reg  [8:0]   op_endpoint_q;
    reg  [7:0]   op_count_q;
    reg  [7:0]   op_total_q;
    reg  [23:0]  op_first_q;
    wire         op_clk;

    clock_gate u_op_gate (
        .clk         (clk),
        .enable      (op_in_valid),
        .test_enable (scan_en),
        .gated_clk   (op_clk)
    );

    always @(posedge op_clk) begin
        op_cfg_q      <= op_in_cfg;
        op_data_q     <= op_in_data;
        op_slice_q    <= op_in_slice;
        op_index_q    <= op_in_index;
        op_status_q   <= op_in_status;
        op_msg_id_q   <= op_in_msg_id;
        op_endpoint_q <= op_in_endpoint;
        op_count_q    <= op_in_count;
        op_total_q    <= op_in_total;
        op_first_q    <= op_in_first;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            op_valid_q <= 1'b0;
        end else begin
            op_valid_q <= op_in_valid;
        end
    end

    assign op_out_valid    = op_valid_q;
    assign op_out_cfg      = op_cfg_q;
    assign op_out_data     = op_data_q;
    assign op_out_slice    = op_slice_q;
    assign op_out_index    = op_index_q;
    assign op_out_status   = op_status_q;
    assign op_out_msg_id   = op_msg_id_q;
    assign op_out_endpoint = op_endpoint_q;
    assign op_out_count    = op_count_q;
    assign op_out_total    = op_total_q;
    assign op_out_first    = op_first_q;

    // ========================================================================
    // S0: decode and context read
    // ========================================================================

    wire [1:0] s0_type      = op_data_q[127:126];
    wire       s0_cfg_write = op_data_q[125];
    wire [2:0] s0_cfg_field = op_data_q[124:122];

    // An op seen before the sweep ends is passed on and left alone
    wire s0_owned     = op_valid_q & init_done_q & (op_slice_q == slice_q);
    wire s0_node_cfg  = op_cfg_q & (s0_type == 2'd1) & (s0_cfg_field <= 3'd4);
    wire s0_ctx_valid = s0_owned & (op_status_q == 4'd0) & (op_cfg_q ? s0_node_cfg : (s0_type != 2'd3));
    wire s0_rx        = op_cfg_q ? (s0_cfg_field == 3'd3 || s0_cfg_field == 3'd4) : (s0_type == 2'd1);
    wire s0_bank      = op_index_q[0];
    wire [6:0] s0_row = op_index_q[7:1];

    wire       issue_valid;
    wire [7:0] issue_index;

    wire [1:0] tx_read_enable;
    wire [1:0] rx_op_read;
    wire [1:0] rx_ack_read;
    wire [1:0] rx_read_enable;
    wire [6:0] rx0_read_row;
    wire [6:0] rx1_read_row;

    assign tx_read_enable = {s0_ctx_valid & !s0_rx & s0_bank, s0_ctx_valid & !s0_rx & !s0_bank};
    assign rx_op_read     = {s0_ctx_valid & s0_rx & s0_bank, s0_ctx_valid & s0_rx & !s0_bank};
    assign rx_ack_read    = {issue_valid & issue_index[0], issue_valid & !issue_index[0]};
    assign rx_read_enable = rx_op_read | rx_ack_read;
    assign rx0_read_row   = rx_ack_read[0] ? issue_index[7:1] : s0_row;
    assign rx1_read_row   = rx_ack_read[1] ? issue_index[7:1] : s0_row;

    // ========================================================================
    // Context SRAMs
    // ========================================================================

    reg         s3_ctx_valid;
    reg         s3_rx;
    reg  [7:0]  s3_index;
    reg  [63:0] s3_ctx_data;
    reg         s3_write;

    wire [6:0]  write_row     = sweep_active ? sweep_row : s3_index[7:1];
    wire [63:0] tx_write_data = sweep_active ? TX_DEFAULT : s3_ctx_data;
    wire [63:0] rx_write_data = sweep_active ? RX_DEFAULT : s3_ctx_data;

    wire [1:0]  tx_write_enable;
    wire [1:0]  rx_write_enable;

    assign tx_write_enable = {2{sweep_active}} | {s3_write & !s3_rx & s3_index[0], s3_write & !s3_rx & !s3_index[0]};
    assign rx_write_enable = {2{sweep_active}} | {s3_write & s3_rx & s3_index[0], s3_write & s3_rx & !s3_index[0]};

    wire [63:0] tx0_read_data;
    wire [63:0] tx1_read_data;
    wire [63:0] rx0_read_data;
    wire [63:0] rx1_read_data;

    sram_1r1w_128x64 u_tx_bank0 (
        .clk           (clk),
        .read_enable   (tx_read_enable[0]),
        .read_address  (s0_row),
        .read_data     (tx0_read_data),
        .write_enable  (tx_write_enable[0]),
        .write_address (write_row),
        .write_data    (tx_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_tx_bank1 (
        .clk           (clk),
        .read_enable   (tx_read_enable[1]),
        .read_address  (s0_row),
        .read_data     (tx1_read_data),
        .write_enable  (tx_write_enable[1]),
        .write_address (write_row),
        .write_data    (tx_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_rx_bank0 (
        .clk           (clk),
        .read_enable   (rx_read_enable[0]),
        .read_address  (rx0_read_row),
        .read_data     (rx0_read_data),
        .write_enable  (rx_write_enable[0]),
        .write_address (write_row),
        .write_data    (rx_write_data),
        .write_mask    ({64{1'b1}})
    );

    sram_1r1w_128x64 u_rx_bank1 (
        .clk           (clk),
        .read_enable   (rx_read_enable[1]),
        .read_address  (rx1_read_row),
        .read_data     (rx1_read_data),
        .write_enable  (rx_write_enable[1]),
        .write_address (write_row),
        .write_data    (rx_write_data),
        .write_mask    ({64{1'b1}})
    );

    // ========================================================================
    // S1: read data, early address compares
    // ========================================================================

    reg         s1_owned;
    reg         s1_ctx_valid;
    reg         s1_rx;
    reg  [7:0]  s1_index;
    reg         s1_cfg;
    reg         s1_cfg_write;
    reg  [2:0]  s1_cfg_field;
    reg  [1:0]  s1_type;
    reg  [9:0]  s1_node;
    reg  [8:0]  s1_endpoint;
    reg  [7:0]  s1_count;
    reg  [9:0]  s1_msg_id;
    reg  [23:0] s1_seq;
    reg  [31:0] s1_tag;
    reg  [3:0]  s1_status;
    reg  [9:0]  s1_b_msg_id;
    reg  [8:0]  s1_b_endpoint;
    reg  [7:0]  s1_b_count;
    reg  [7:0]  s1_b_total;
    reg  [23:0] s1_b_first;
    wire        s1_clk;

    clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s0_owned),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always @(posedge s1_clk) begin
        s1_rx         <= s0_rx;
        s1_index      <= op_index_q;
        s1_cfg        <= op_cfg_q;
        s1_cfg_write  <= s0_cfg_write;
        s1_cfg_field  <= s0_cfg_field;
        s1_type       <= s0_type;
        s1_node       <= op_data_q[125:116];
        s1_endpoint   <= op_data_q[115:107];
        s1_count      <= op_data_q[100:93];
        s1_msg_id     <= op_data_q[92:83];
        s1_seq        <= op_data_q[82:59];
        s1_tag        <= op_data_q[31:0];
        s1_status     <= op_status_q;
        s1_b_msg_id   <= op_msg_id_q;
        s1_b_endpoint <= op_endpoint_q;
        s1_b_count    <= op_count_q;
        s1_b_total    <= op_total_q;
        s1_b_first    <= op_first_q;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s1_owned     <= 1'b0;
            s1_ctx_valid <= 1'b0;
        end else begin
            s1_owned     <= s0_owned;
            s1_ctx_valid <= s0_ctx_valid;
        end
    end

    reg         s2_ctx_valid;
    reg         s2_rx;
    reg  [7:0]  s2_index;
    reg         s4_ctx_valid;
    reg         s4_rx;
    reg  [7:0]  s4_index;

    // The three ops ahead write after this op's read; the third one writes
    // at the same edge, which the macro reads as unknown.
    wire [8:0]  s1_key  = {s1_rx, s1_index};
    wire [8:0]  s2_key  = {s2_rx, s2_index};
    wire [8:0]  s3_key  = {s3_rx, s3_index};
    wire [8:0]  s4_key  = {s4_rx, s4_index};
    wire        s1_hit3 = s2_ctx_valid & (s2_key == s1_key);
    wire        s1_hit4 = s3_ctx_valid & (s3_key == s1_key);
    wire        s1_hit5 = s4_ctx_valid & (s4_key == s1_key);

    wire [63:0] s1_tx_read   = s1_index[0] ? tx1_read_data : tx0_read_data;
    wire [63:0] s1_rx_read   = s1_index[0] ? rx1_read_data : rx0_read_data;
    wire [63:0] s1_read_data = s1_rx ? s1_rx_read : s1_tx_read;

    // The total counts only if cum_seq reaches first_seq + total and is not
    // behind first_seq, since serial order does not chain across half the range
    wire [23:0] s1_ahead         = s1_seq - s1_b_first;
    wire [23:0] s1_reach         = s1_ahead - {16'd0, s1_count};
    wire        s1_total_reached = !s1_ahead[23] & !s1_reach[23];

    // ========================================================================
    // S2: forward select and update
    // ========================================================================

    reg         s2_owned;
    reg         s2_cfg;
    reg         s2_cfg_write;
    reg  [2:0]  s2_cfg_field;
    reg  [1:0]  s2_type;
    reg  [9:0]  s2_node;
    reg  [8:0]  s2_endpoint;
    reg  [7:0]  s2_count;
    reg  [9:0]  s2_msg_id;
    reg  [23:0] s2_seq;
    reg  [31:0] s2_tag;
    reg  [3:0]  s2_status;
    reg  [9:0]  s2_b_msg_id;
    reg  [8:0]  s2_b_endpoint;
    reg  [7:0]  s2_b_count;
    reg  [7:0]  s2_b_total;
    reg  [1:0]  s2_b_report;
    reg         s2_total_reached;
    reg  [63:0] s2_read_data;
    reg         s2_from3;
    reg         s2_from4;
    reg         s2_from5;
    wire        s2_clk;

    clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_owned),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always @(posedge s2_clk) begin
        s2_rx            <= s1_rx;
        s2_index         <= s1_index;
        s2_cfg           <= s1_cfg;
        s2_cfg_write     <= s1_cfg_write;
        s2_cfg_field     <= s1_cfg_field;
        s2_type          <= s1_type;
        s2_node          <= s1_node;
        s2_endpoint      <= s1_endpoint;
        s2_count         <= s1_count;
        s2_msg_id        <= s1_msg_id;
        s2_seq           <= s1_seq;
        s2_tag           <= s1_tag;
        s2_status        <= s1_status;
        s2_b_msg_id      <= s1_b_msg_id;
        s2_b_endpoint    <= s1_b_endpoint;
        s2_b_count       <= s1_b_count;
        s2_b_total       <= s1_b_total;
        s2_b_report      <= s1_b_first[1:0];
        s2_total_reached <= s1_total_reached;
        s2_read_data     <= s1_read_data;
        s2_from3         <= s1_hit3;
        s2_from4         <= s1_hit4;
        s2_from5         <= s1_hit5;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s2_owned     <= 1'b0;
            s2_ctx_valid <= 1'b0;
        end else begin
            s2_owned     <= s1_owned;
            s2_ctx_valid <= s1_ctx_valid;
        end
    end

    reg  [63:0] s4_ctx_data;
    reg  [63:0] s5_ctx_data;

    wire [63:0] s2_live = s2_from3 ? s3_ctx_data :
                          s2_from4 ? s4_ctx_data :
                          s2_from5 ? s5_ctx_data :
                                     s2_read_data;

    wire s2_send = !s2_cfg & (s2_type == 2'd0);
    wire s2_ack  = !s2_cfg & (s2_type == 2'd2);
    wire s2_bad  = !s2_cfg & (s2_type == 2'd3);

    // Message total as of the older ACKs still in flight upstream
    wire       history_found;
    wire [7:0] history_total;
    wire       history_completed;
    wire [7:0] s2_base_total     = history_found ? history_total : s2_b_total;
    wire       s2_base_completed = history_found & history_completed;

    wire [63:0] update_context;
    wire        update_write;
    wire [3:0]  update_status;
    wire        update_accept;
    wire        update_complete;
    wire        update_applied;
    wire [7:0]  update_total;
    wire [23:0] update_sequence;
    wire        update_mark;
    wire [31:0] update_cfg_read;

    context_update u_update (
        .active         (s2_ctx_valid),
        .context_in     (s2_live),
        .op_type        (s2_type),
        .op_cfg         (s2_cfg),
        .cfg_write      (s2_cfg_write),
        .cfg_field      (s2_cfg_field),
        .cfg_data       (s2_tag[31:0]),
        .op_count       (s2_count),
        .op_seq         (s2_seq),
        .message_count  (s2_b_count),
        .base_total     (s2_base_total),
        .base_completed (s2_base_completed),
        .total_reached  (s2_total_reached),
        .context_out    (update_context),
        .write_enable   (update_write),
        .status         (update_status),
        .accept         (update_accept),
        .complete       (update_complete),
        .applied        (update_applied),
        .total_after    (update_total),
        .sequence_out   (update_sequence),
        .mark_pending   (update_mark),
        .cfg_read_data  (update_cfg_read)
    );

    ack_history u_history (
        .clk               (clk),
        .reset_n           (reset_n),
        .lookup_msg_id     (s1_msg_id),
        .outcome_candidate (s2_ctx_valid & s2_ack),
        .outcome_valid     (s2_ctx_valid & s2_ack & update_applied),
        .outcome_msg_id    (s2_msg_id),
        .outcome_total     (update_total),
        .outcome_completed (update_complete),
        .base_found        (history_found),
        .base_total        (history_total),
        .base_completed    (history_completed)
    );

    // ========================================================================
    // S2: result and verdict
    // ========================================================================

    wire        s2_send_ok         = s2_send & update_accept;
    wire        s2_ack_ok          = s2_ack & update_accept;
    wire        s2_ack_applied     = s2_ack & update_applied;
    wire [3:0]  s2_result_status   = s2_ctx_valid ? update_status : s2_status;

    wire [9:0]  s2_result_msg_id   = s2_send ? (s2_send_ok ? s2_b_msg_id : 10'd0) :
                                     s2_bad  ? 10'd0 :
                                               s2_msg_id;
    wire [7:0]  s2_result_count    = s2_ack_applied ? update_total :
                                     s2_bad         ? 8'd0 :
                                                      s2_count;
    wire [23:0] s2_result_seq      = (s2_send || s2_ack_ok) ? update_sequence :
                                     s2_bad                 ? 24'd0 :
                                                              s2_seq;
    wire [8:0]  s2_result_endpoint = s2_ack ? (s2_ack_applied ? s2_b_endpoint : 9'd0) :
                                     s2_bad ? 9'd0 :
                                              s2_endpoint;

    // Entry 0 report of an accepted ACK
    wire [1:0]  s2_entry_status    = !s2_ack_applied ? REPORT_STALE :
                                     update_complete ? REPORT_COMPLETE :
                                                       REPORT_OK;
    wire [8:0]  s2_entry_endpoint  = s2_ack_applied ? s2_b_endpoint : 9'd0;
    wire [7:0]  s2_entry_total     = s2_ack_applied ? update_total : s2_count;
    wire [28:0] s2_entry_report    = {s2_entry_status, s2_msg_id, s2_entry_endpoint, s2_entry_total};

    // A retirement rides in the message entry fields of the op bus, on a DATA,
    // on an op that the ingress refused, or on a report-only op
    wire        s2_bus_report_slot = (s2_type == 2'd1) | (s2_type == 2'd3) | (s2_status == STATUS_RANGE) | (s2_status == STATUS_BAD_OP);
    wire [28:0] s2_bus_report      = {s2_b_report, s2_b_msg_id, s2_b_endpoint, s2_b_total};
    wire [28:0] s2_report          = s2_bus_report_slot ? s2_bus_report :
                                     s2_ack_ok          ? s2_entry_report :
                                                          29'd0;
    wire        s2_report_only     = s2_bad & (s2_status == 4'd0);

    wire [127:0] s2_op_result = {s2_type, s2_node, s2_result_status, s2_result_msg_id, s2_result_count,
                                 s2_result_seq, s2_result_endpoint, s2_report, s2_report_only, s2_tag[30:0]};

    // Endpoint fields come back from the message unit in the tag bits
    wire [31:0]  s2_cfg_read   = (s2_type == 2'd0) ? s2_tag[31:0] : update_cfg_read;
    wire [127:0] s2_cfg_result = {96'd0, s2_cfg_read};
    wire [127:0] s2_result     = s2_cfg ? s2_cfg_result : s2_op_result;

    // ========================================================================
    // S3: write-back, own result and verdict
    // ========================================================================

    reg          s3_owned;
    reg          s3_mark;
    reg          s3_cfg;
    reg  [127:0] s3_result;
    reg          s3_accept;
    reg          s3_complete;
    reg  [7:0]   s3_total;
    reg  [23:0]  s3_first;
    wire         s3_clk;

    clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_owned),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always @(posedge s3_clk) begin
        s3_rx       <= s2_rx;
        s3_index    <= s2_index;
        s3_ctx_data <= update_context;
        s3_cfg      <= s2_cfg;
        s3_result   <= s2_result;
        s3_accept   <= update_accept;
        s3_complete <= update_complete;
        s3_total    <= update_total;
        s3_first    <= s2_send_ok ? update_sequence : {23'd0, update_applied};
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s3_owned     <= 1'b0;
            s3_ctx_valid <= 1'b0;
            s3_write     <= 1'b0;
            s3_mark      <= 1'b0;
        end else begin
            s3_owned     <= s2_owned;
            s3_ctx_valid <= s2_ctx_valid;
            s3_write     <= update_write;
            s3_mark      <= update_mark;
        end
    end

    // ========================================================================
    // S4, S5: recent write-backs for forwarding
    // ========================================================================

    wire s4_clk;
    wire s5_clk;

    clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s3_ctx_valid),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (s4_ctx_valid),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always @(posedge s4_clk) begin
        s4_rx       <= s3_rx;
        s4_index    <= s3_index;
        s4_ctx_data <= s3_ctx_data;
    end

    always @(posedge s5_clk) begin
        s5_ctx_data <= s4_ctx_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s4_ctx_valid <= 1'b0;
        end else begin
            s4_ctx_valid <= s3_ctx_valid;
        end
    end

    // ========================================================================
    // Result chain
    // ========================================================================

    reg          res_valid_q;
    reg          res_cfg_q;
    reg  [127:0] res_data_q;
    wire         res_clk;

    clock_gate u_res_gate (
        .clk         (clk),
        .enable      (s3_owned | res_in_valid),
        .test_enable (scan_en),
        .gated_clk   (res_clk)
    );

    always @(posedge res_clk) begin
        res_cfg_q  <= s3_owned ? s3_cfg : res_in_cfg;
        res_data_q <= s3_owned ? s3_result : res_in_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= s3_owned | res_in_valid;
        end
    end

    assign res_out_valid = res_valid_q;
    assign res_out_cfg   = res_cfg_q;
    assign res_out_data  = res_data_q;

    // ========================================================================
    // Verdict chain
    // ========================================================================

    // An east slice answers from S3. A west slice holds its own verdict two
    // more cycles, so both verdicts of a slot meet in its output register.
    wire [33:0] own_verdict = s3_owned ? {s3_accept, s3_complete, s3_total, s3_first} : 34'd0;
    wire [33:0] in_verdict  = {vrd_in_accept, vrd_in_complete, vrd_in_total, vrd_in_first};

    reg         delay1_valid;
    reg  [33:0] delay1_verdict;
    reg         delay2_valid;
    reg  [33:0] delay2_verdict;
    reg         vrd_valid_q;
    reg  [33:0] vrd_verdict_q;

    always @(posedge clk) begin
        delay1_verdict <= own_verdict;
        delay2_verdict <= delay1_verdict;
        if (east) begin
            vrd_verdict_q <= own_verdict;
        end else begin
            vrd_verdict_q <= delay2_valid ? delay2_verdict : in_verdict;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            delay1_valid <= 1'b0;
            delay2_valid <= 1'b0;
            vrd_valid_q  <= 1'b0;
        end else begin
            delay1_valid <= s3_owned;
            delay2_valid <= delay1_valid;
            vrd_valid_q  <= east ? s3_owned : (delay2_valid | vrd_in_valid);
        end
    end

    assign vrd_out_valid    = vrd_valid_q;
    assign vrd_out_accept   = vrd_verdict_q[33];
    assign vrd_out_complete = vrd_verdict_q[32];
    assign vrd_out_total    = vrd_verdict_q[31:24];
    assign vrd_out_first    = vrd_verdict_q[23:0];

    // ========================================================================
    // Ack read lane
    // ========================================================================

    reg         ack_s1_valid;
    reg  [7:0]  ack_s1_index;
    reg         ack_s2_valid;
    reg  [7:0]  ack_s2_index;
    reg  [37:0] ack_s2_read;
    reg         ack_s2_from3;
    reg         ack_s2_from4;
    reg         ack_s2_from5;
    reg         ack_s3_valid;
    reg  [7:0]  ack_s3_index;
    reg  [37:0] ack_s3_state;
    wire        ack_s1_clk;
    wire        ack_s2_clk;
    wire        ack_s3_clk;

    clock_gate u_ack_s1_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (ack_s1_clk)
    );

    clock_gate u_ack_s2_gate (
        .clk         (clk),
        .enable      (ack_s1_valid),
        .test_enable (scan_en),
        .gated_clk   (ack_s2_clk)
    );

    clock_gate u_ack_s3_gate (
        .clk         (clk),
        .enable      (ack_s2_valid),
        .test_enable (scan_en),
        .gated_clk   (ack_s3_clk)
    );

    // Only expected and bitmap[13:0] are carried
    wire [8:0]  ack_s1_key   = {1'b1, ack_s1_index};
    wire [37:0] ack_s1_read  = ack_s1_index[0] ? rx1_read_data[37:0] : rx0_read_data[37:0];
    wire [37:0] ack_s2_live  = ack_s2_from3 ? s3_ctx_data[37:0] :
                               ack_s2_from4 ? s4_ctx_data[37:0] :
                               ack_s2_from5 ? s5_ctx_data[37:0] :
                                              ack_s2_read;

    always @(posedge ack_s1_clk) begin
        ack_s1_index <= issue_index;
    end

    always @(posedge ack_s2_clk) begin
        ack_s2_index <= ack_s1_index;
        ack_s2_read  <= ack_s1_read;
        ack_s2_from3 <= s2_ctx_valid & (s2_key == ack_s1_key);
        ack_s2_from4 <= s3_ctx_valid & (s3_key == ack_s1_key);
        ack_s2_from5 <= s4_ctx_valid & (s4_key == ack_s1_key);
    end

    always @(posedge ack_s3_clk) begin
        ack_s3_index <= ack_s2_index;
        ack_s3_state <= ack_s2_live;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            ack_s1_valid <= 1'b0;
            ack_s2_valid <= 1'b0;
            ack_s3_valid <= 1'b0;
        end else begin
            ack_s1_valid <= issue_valid;
            ack_s2_valid <= ack_s1_valid;
            ack_s3_valid <= ack_s2_valid;
        end
    end

    // Node number from slice and context index
    wire [1:0]  ack_node_low = slice_q ^ ack_s3_index[1:0] ^ ack_s3_index[3:2] ^ ack_s3_index[5:4] ^ ack_s3_index[7:6];
    wire [47:0] ack_request  = {ack_s3_index, ack_node_low, ack_s3_state[23:0], ack_s3_state[37:24]};

    // ========================================================================
    // Coalescer and links
    // ========================================================================

    wire ack_ready;
    wire ack_grant;

    ack_coalescer #(.DESTINATIONS(DESTINATIONS)) u_coalescer (
        .clk           (clk),
        .reset_n       (reset_n),
        .scan_en       (scan_en),
        .threshold     (threshold),
        .age_limit     (age_limit),
        .tick_shift    (tick_shift),
        .mark_valid    (s3_mark),
        .mark_index    (s3_index),
        .clear_valid   (ack_s3_valid),
        .clear_index   (ack_s3_index),
        .flight1_valid (ack_s1_valid),
        .flight1_index (ack_s1_index),
        .flight2_valid (ack_s2_valid),
        .flight2_index (ack_s2_index),
        .op_rx_read    (s0_ctx_valid & s0_rx),
        .op_rx_bank    (s0_bank),
        .grant         (ack_grant),
        .ready         (ack_ready),
        .issue_valid   (issue_valid),
        .issue_index   (issue_index)
    );

    ack_link u_link (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .init_done      (init_done_q),
        .own_ready      (ack_ready),
        .own_grant      (ack_grant),
        .own_valid      (ack_s3_valid),
        .own_data       (ack_request),
        .ack_in_valid   (ack_in_valid),
        .ack_in_data    (ack_in_data),
        .ack_in_credit  (ack_in_credit),
        .ack_out_valid  (ack_out_valid),
        .ack_out_data   (ack_out_data),
        .ack_out_credit (ack_out_credit)
    );

endmodule
