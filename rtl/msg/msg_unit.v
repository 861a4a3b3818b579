// ============================================================================
// msg_unit.v : endpoint and message tables, admission and commit
// ============================================================================

module msg_unit (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         cfg_req_valid,
    input  wire         cfg_req_write,
    input  wire [15:0]  cfg_req_addr,
    input  wire [31:0]  cfg_req_wdata,
    output reg          cfg_rsp_valid,
    output reg  [31:0]  cfg_rsp_rdata,
    output reg          init_done,

    input  wire         op_in_valid,
    input  wire         op_in_cfg,
    input  wire [127:0] op_in_data,
    input  wire [1:0]   op_in_slice,
    input  wire [7:0]   op_in_index,
    input  wire [3:0]   op_in_status,

    output wire [1:0]   queue_release,
    output wire         queue_drain,

    output reg          op_out_valid,
    output reg          op_out_cfg,
    output reg  [127:0] op_out_data,
    output reg  [1:0]   op_out_slice,
    output reg  [7:0]   op_out_index,
    output reg  [3:0]   op_out_status,
    output reg  [9:0]   op_out_msg_id,
    output reg  [8:0]   op_out_endpoint,
    output reg  [7:0]   op_out_count,
    output reg  [7:0]   op_out_total,
    output reg  [23:0]  op_out_first,

    input  wire         vrd_in_north_valid,
    input  wire         vrd_in_north_accept,
    input  wire         vrd_in_north_complete,
    input  wire [7:0]   vrd_in_north_total,
    input  wire [23:0]  vrd_in_north_first,

    input  wire         vrd_in_south_valid,
    input  wire         vrd_in_south_accept,
    input  wire         vrd_in_south_complete,
    input  wire [7:0]   vrd_in_south_total,
    input  wire [23:0]  vrd_in_south_first
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam [1:0]  TYPE_SEND               = 2'd0;
    localparam [1:0]  TYPE_DATA               = 2'd1;
    localparam [1:0]  TYPE_ACK                = 2'd2;
    localparam [1:0]  TARGET_ENDPOINT         = 2'd0;
    localparam [2:0]  FIELD_CONFIG            = 3'd0;
    localparam [2:0]  FIELD_COUNT             = 3'd1;

    localparam [3:0]  STATUS_SEND_NO_ENDPOINT = 4'd1;
    localparam [3:0]  STATUS_SEND_NO_VNI      = 4'd2;
    localparam [3:0]  STATUS_SEND_LIMIT       = 4'd3;
    localparam [3:0]  STATUS_SEND_NO_MESSAGE  = 4'd4;
    localparam [3:0]  STATUS_DATA_NO_VNI      = 4'd15;

    localparam [63:0] ENDPOINT_DEFAULT        = 64'h0000_0000_0400_0010;
    localparam [63:0] ENDPOINT_COUNT_MASK     = 64'h0000_0000_000F_FC00;
    localparam [63:0] ENDPOINT_CONFIG_MASK    = 64'h0000_0000_07F0_03FF;
    localparam [63:0] MESSAGE_TOTAL_MASK      = 64'h0000_000F_F000_0000;
    localparam [63:0] FULL_MASK               = 64'hFFFF_FFFF_FFFF_FFFF;

    localparam [1:0]  REPORT_OK               = 2'd1;
    localparam [1:0]  REPORT_COMPLETE         = 2'd2;
    localparam [1:0]  REPORT_STALE            = 2'd3;
    localparam [127:0] REPORT_ONLY_DATA       = {2'b11, 126'd0};

    // ========================================================================
    // Reset pipeline
    // ========================================================================

    reg reset_stage1;
    reg reset_stage2;

    always @(posedge clk) begin
        reset_stage1 <= rst_n;
        reset_stage2 <= reset_stage1;
    end

    wire reset = ~reset_stage2;

    // Scan chains are stitched in the layout
    assign scan_out = 4'd0;

    // ========================================================================
    // Commit stage outputs used by earlier stages
    // ========================================================================

    wire        commit_endpoint_write;
    wire [8:0]  commit_endpoint;
    wire [26:0] commit_entry;
    wire        commit_message_write;
    wire [9:0]  commit_message_id;
    wire [63:0] commit_message_word;

    reg         last_endpoint_write;
    reg  [8:0]  last_endpoint;
    reg  [26:0] last_entry;

    // ========================================================================
    // Commit tracking stages 7 to 17
    // ========================================================================

    reg         track_send     [7:17];
    reg         track_ack      [7:17];
    reg         track_config   [7:17];
    reg         track_south    [7:17];
    reg  [8:0]  track_endpoint [7:17];
    reg  [26:0] track_entry    [7:17];
    reg  [9:0]  track_msg_id   [7:17];
    reg  [9:0]  track_node     [7:17];
    reg  [7:0]  track_count    [7:17];
    reg  [23:0] track_value    [7:17];

    reg         track_retire_update   [7:17];
    reg         track_retire_complete [7:17];
    reg  [7:0]  track_retire_total    [7:17];

    reg  [1:0]  track_queued_count    [7:17];
    reg  [23:0] track_queued_seq      [7:17];
    reg  [9:0]  track_queued1_msg_id  [7:17];
    reg  [7:0]  track_queued1_total   [7:17];
    reg  [9:0]  track_queued2_msg_id  [7:17];
    reg  [7:0]  track_queued2_total   [7:17];

    // Retirements of the two slots ahead, for the forwarding compare
    reg         op5_retire;
    reg  [9:0]  op5_read_id;
    reg         op6_retire;
    reg  [9:0]  op6_read_id;

    // ========================================================================
    // Memories
    // ========================================================================

    wire        sweep_write;
    wire [6:0]  sweep_row;

    wire [255:0] endpoint_read_data;
    wire         endpoint_read_enable;
    wire [6:0]   endpoint_read_address;
    wire [3:0]   endpoint_write_enable;
    wire [6:0]   endpoint_write_address;
    wire [63:0]  endpoint_write_data;
    wire [63:0]  endpoint_write_mask;

    wire [511:0] message_read_data;
    wire         message_read_enable;
    wire [6:0]   message_read_address;
    wire [7:0]   message_write_enable;
    wire [6:0]   message_write_address;
    wire [63:0]  message_write_data;
    wire [63:0]  message_write_mask;

    sram_1r1w_128x64 u_endpoint_bank0 (
        .clk           (clk),
        .read_enable   (endpoint_read_enable),
        .read_address  (endpoint_read_address),
        .read_data     (endpoint_read_data[63:0]),
        .write_enable  (endpoint_write_enable[0]),
        .write_address (endpoint_write_address),
        .write_data    (endpoint_write_data),
        .write_mask    (endpoint_write_mask)
    );

    sram_1r1w_128x64 u_endpoint_bank1 (
        .clk           (clk),
        .read_enable   (endpoint_read_enable),
        .read_address  (endpoint_read_address),
        .read_data     (endpoint_read_data[127:64]),
        .write_enable  (endpoint_write_enable[1]),
        .write_address (endpoint_write_address),
        .write_data    (endpoint_write_data),
        .write_mask    (endpoint_write_mask)
    );

    sram_1r1w_128x64 u_endpoint_bank2 (
        .clk           (clk),
        .read_enable   (endpoint_read_enable),
        .read_address  (endpoint_read_address),
        .read_data     (endpoint_read_data[191:128]),
        .write_enable  (endpoint_write_enable[2]),
        .write_address (endpoint_write_address),
        .write_data    (endpoint_write_data),
        .write_mask    (endpoint_write_mask)
    );

    sram_1r1w_128x64 u_endpoint_bank3 (
        .clk           (clk),
        .read_enable   (endpoint_read_enable),
        .read_address  (endpoint_read_address),
        .read_data     (endpoint_read_data[255:192]),
        .write_enable  (endpoint_write_enable[3]),
        .write_address (endpoint_write_address),
        .write_data    (endpoint_write_data),
        .write_mask    (endpoint_write_mask)
    );

    sram_1r1w_128x64 u_message_bank0 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[63:0]),
        .write_enable  (message_write_enable[0]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank1 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[127:64]),
        .write_enable  (message_write_enable[1]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank2 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[191:128]),
        .write_enable  (message_write_enable[2]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank3 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[255:192]),
        .write_enable  (message_write_enable[3]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank4 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[319:256]),
        .write_enable  (message_write_enable[4]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank5 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[383:320]),
        .write_enable  (message_write_enable[5]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank6 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[447:384]),
        .write_enable  (message_write_enable[6]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    sram_1r1w_128x64 u_message_bank7 (
        .clk           (clk),
        .read_enable   (message_read_enable),
        .read_address  (message_read_address),
        .read_data     (message_read_data[511:448]),
        .write_enable  (message_write_enable[7]),
        .write_address (message_write_address),
        .write_data    (message_write_data),
        .write_mask    (message_write_mask)
    );

    // ========================================================================
    // Cycle 3: op input register, message read
    // ========================================================================

    reg         op3_valid;
    reg         op3_cfg;
    reg [127:0] op3_data;
    reg [1:0]   op3_slice;
    reg [7:0]   op3_index;
    reg [3:0]   op3_status;

    always @(posedge clk) begin
        if (reset) begin
            op3_valid <= 1'b0;
        end else begin
            op3_valid <= op_in_valid;
        end
    end

    always @(posedge clk) begin
        op3_cfg    <= op_in_cfg;
        op3_data   <= op_in_data;
        op3_slice  <= op_in_slice;
        op3_index  <= op_in_index;
        op3_status <= op_in_status;
    end

    // Decode
    wire       op3_checked            = op3_valid & ~op3_cfg & (op3_status == 4'd0);
    wire       op3_is_send            = op3_checked & (op3_data[127:126] == TYPE_SEND);
    wire       op3_is_data            = op3_checked & (op3_data[127:126] == TYPE_DATA);
    wire       op3_is_ack             = op3_checked & (op3_data[127:126] == TYPE_ACK);
    wire       op3_is_endpoint_config = op3_valid & op3_cfg & (op3_data[127:126] == TARGET_ENDPOINT);

    // Retirement slot: no op, a DATA, or an op that the ingress refused
    wire        head_valid;
    wire        head_wait;
    wire [9:0]  head_node;
    wire [23:0] head_seq;
    wire [9:0]  head_msg_id;
    wire [7:0]  head_total;

    wire        op3_retire_slot = ~op3_valid | (~op3_cfg & ((op3_status != 4'd0) | (op3_data[127:126] == TYPE_DATA)));
    wire        op3_retire      = op3_retire_slot & head_valid & ~head_wait;
    wire        op3_active      = op3_valid | op3_retire;

    // Message read: the ACK's entry 0 or the retiring head entry
    wire [9:0]  op3_read_id     = op3_retire ? head_msg_id : op3_data[92:83];
    wire [9:0]  op3_read_node   = op3_retire ? head_node   : op3_data[125:116];

    assign message_read_enable  = op3_is_ack | op3_retire;
    assign message_read_address = op3_read_id[9:3];

    // A word written at the same edge reads back undefined, so the commit
    // landing with this read is captured here and used in its place.
    wire op3_forward_hit = commit_message_write & (commit_message_id == op3_read_id);

    // ========================================================================
    // Cycle 4: message entry, endpoint read
    // ========================================================================

    reg         op4_valid;
    reg         op4_is_send;
    reg         op4_is_data;
    reg         op4_is_ack;
    reg         op4_is_endpoint_config;

    reg         op4_cfg;
    reg [127:0] op4_data;
    reg [1:0]   op4_slice;
    reg [7:0]   op4_index;
    reg [3:0]   op4_status;
    reg         op4_forward_hit;
    reg [59:0]  op4_forward_word;
    reg         op4_retire;
    reg [9:0]   op4_read_id;
    reg [9:0]   op4_read_node;
    reg [23:0]  op4_retire_seq;
    reg [7:0]   op4_retire_total;

    wire        op4_clock;

    always @(posedge clk) begin
        if (reset) begin
            op4_valid              <= 1'b0;
            op4_is_send            <= 1'b0;
            op4_is_data            <= 1'b0;
            op4_is_ack             <= 1'b0;
            op4_is_endpoint_config <= 1'b0;
            op4_retire             <= 1'b0;
        end else begin
            op4_valid              <= op3_valid;
            op4_is_send            <= op3_is_send;
            op4_is_data            <= op3_is_data;
            op4_is_ack             <= op3_is_ack;
            op4_is_endpoint_config <= op3_is_endpoint_config;
            op4_retire             <= op3_retire;
        end
    end

    clock_gate u_gate_op4 (
        .clk         (clk),
        .enable      (op3_active),
        .test_enable (scan_en),
        .gated_clk   (op4_clock)
    );

    always @(posedge op4_clock) begin
        op4_cfg          <= op3_cfg;
        op4_data         <= op3_data;
        op4_slice        <= op3_slice;
        op4_index        <= op3_index;
        op4_status       <= op3_status;
        op4_forward_hit  <= op3_forward_hit;
        op4_forward_word <= commit_message_word[59:0];
        op4_read_id      <= op3_read_id;
        op4_read_node    <= op3_read_node;
        op4_retire_seq   <= head_seq;
        op4_retire_total <= head_total;
    end

    // Message entry: bank select and forward
    wire [63:0] message_bank_data = message_read_data[64*op4_read_id[2:0] +: 64];
    wire [59:0] op4_message       = op4_forward_hit ? op4_forward_word : message_bank_data[59:0];
    wire        op4_reads_message = op4_is_ack | op4_retire;

    // Endpoint from the op, or from the message for an ACK or a retirement
    wire [8:0]  op4_op_endpoint   = op4_cfg ? op4_data[120:112] : op4_data[115:107];
    wire [8:0]  op4_endpoint      = op4_reads_message ? op4_message[9:1] : op4_op_endpoint;
    wire        op4_node_match    = (op4_message[19:10] == op4_read_node);

    assign endpoint_read_enable  = op4_is_send | op4_reads_message | op4_is_endpoint_config;
    assign endpoint_read_address = op4_endpoint[8:2];

    // Retirements of slots k-1 to k-13 on the same message. The read missed
    // their commits, so their outcomes replace the table word. Slots k-1 and
    // k-2 are still being judged and are matched on the ID alone, and the
    // youngest applied one of slots k-3 to k-13 is selected here.
    wire        op4_hit_previous = op5_retire & (op5_read_id == op4_read_id);
    wire        op4_hit_second   = op6_retire & (op6_read_id == op4_read_id);

    reg         op4_older_hit;
    reg         op4_older_complete;
    reg  [7:0]  op4_older_total;
    integer     older_stage;

    always @(*) begin
        op4_older_hit      = 1'b0;
        op4_older_complete = 1'b0;
        op4_older_total    = 8'd0;
        for (older_stage = 17; older_stage >= 7; older_stage = older_stage - 1) begin
            if ((track_retire_update[older_stage] | track_retire_complete[older_stage]) &&
                (track_msg_id[older_stage] == op4_read_id)) begin
                op4_older_hit      = 1'b1;
                op4_older_complete = track_retire_complete[older_stage];
                op4_older_total    = track_retire_total[older_stage];
            end
        end
    end

    // ========================================================================
    // Cycle 5: endpoint entry with forwarding, pending SEND count
    // ========================================================================

    reg         op5_valid;
    reg         op5_is_send;
    reg         op5_is_data;
    reg         op5_is_ack;
    reg         op5_is_endpoint_config;

    reg         op5_cfg;
    reg [127:0] op5_data;
    reg [1:0]   op5_slice;
    reg [7:0]   op5_index;
    reg [3:0]   op5_status;
    reg [8:0]   op5_endpoint;
    reg         op5_message_valid;
    reg         op5_node_match;
    reg [7:0]   op5_message_count;
    reg [7:0]   op5_message_total;
    reg [23:0]  op5_message_first;
    reg [9:0]   op5_read_node;
    reg [23:0]  op5_retire_seq;
    reg [7:0]   op5_retire_total;
    reg         op5_hit_previous;
    reg         op5_hit_second;
    reg         op5_older_hit;
    reg         op5_older_complete;
    reg [7:0]   op5_older_total;

    wire        op5_clock;

    always @(posedge clk) begin
        if (reset) begin
            op5_valid              <= 1'b0;
            op5_is_send            <= 1'b0;
            op5_is_data            <= 1'b0;
            op5_is_ack             <= 1'b0;
            op5_is_endpoint_config <= 1'b0;
            op5_retire             <= 1'b0;
        end else begin
            op5_valid              <= op4_valid;
            op5_is_send            <= op4_is_send;
            op5_is_data            <= op4_is_data;
            op5_is_ack             <= op4_is_ack;
            op5_is_endpoint_config <= op4_is_endpoint_config;
            op5_retire             <= op4_retire;
        end
    end

    clock_gate u_gate_op5 (
        .clk         (clk),
        .enable      (op4_valid | op4_retire),
        .test_enable (scan_en),
        .gated_clk   (op5_clock)
    );

    always @(posedge op5_clock) begin
        op5_cfg            <= op4_cfg;
        op5_data           <= op4_data;
        op5_slice          <= op4_slice;
        op5_index          <= op4_index;
        op5_status         <= op4_status;
        op5_endpoint       <= op4_endpoint;
        op5_message_valid  <= op4_message[0];
        op5_node_match     <= op4_node_match;
        op5_message_count  <= op4_message[27:20];
        op5_message_total  <= op4_message[35:28];
        op5_message_first  <= op4_message[59:36];
        op5_read_id        <= op4_read_id;
        op5_read_node      <= op4_read_node;
        op5_retire_seq     <= op4_retire_seq;
        op5_retire_total   <= op4_retire_total;
        op5_hit_previous   <= op4_hit_previous;
        op5_hit_second     <= op4_hit_second;
        op5_older_hit      <= op4_older_hit;
        op5_older_complete <= op4_older_complete;
        op5_older_total    <= op4_older_total;
    end

    // Message state before slot k-1: slot k-2's retirement has just been
    // judged, then the older retirements, then the table word
    wire        op5_use_second  = op5_hit_second & (track_retire_update[7] | track_retire_complete[7]);
    wire        op5_live_valid  = op5_use_second ? track_retire_update[7] :
                                  op5_older_hit  ? ~op5_older_complete    :
                                                   op5_message_valid;
    wire [7:0]  op5_live_total  = op5_use_second ? track_retire_total[7] :
                                  op5_older_hit  ? op5_older_total       :
                                                   op5_message_total;

    // Total rule of a retirement, with cum_seq also not behind first_seq. A
    // live message always has a total below its packet count, so completion
    // depends on the entry's total alone.
    wire [23:0] op5_seq_ahead   = op5_retire_seq - op5_message_first;
    wire [23:0] op5_seq_margin  = op5_seq_ahead - {16'd0, op5_retire_total};
    wire        op5_reaches     = ~op5_seq_ahead[23] & ~op5_seq_margin[23];
    wire [7:0]  op5_offered     = op5_reaches ? op5_retire_total : 8'd0;
    wire        op5_completes   = op5_reaches & (op5_retire_total >= op5_message_count);

    // The read at the end of cycle 4 misses the commit landing at that edge
    // (held in last_*) and the one landing at the end of this cycle.
    wire [63:0] endpoint_bank_data = endpoint_read_data[64*op5_endpoint[1:0] +: 64];
    wire        op5_hit_commit     = commit_endpoint_write & (commit_endpoint == op5_endpoint);
    wire        op5_hit_last       = last_endpoint_write & (last_endpoint == op5_endpoint);
    wire [26:0] op5_entry          = op5_hit_commit ? commit_entry :
                                     op5_hit_last   ? last_entry   :
                                                      endpoint_bank_data[26:0];

    // Admitted SENDs of slots k-2 to k-11, matched one cycle ahead of the check
    reg  [9:0]  op5_pending_match;
    integer     pending_stage;

    always @(*) begin
        for (pending_stage = 7; pending_stage <= 16; pending_stage = pending_stage + 1) begin
            op5_pending_match[pending_stage - 7] = track_send[pending_stage] &
                                                   (track_endpoint[pending_stage] == op5_endpoint);
        end
    end

    wire [3:0]  op5_pending_partial = {3'd0, op5_pending_match[0]} + {3'd0, op5_pending_match[1]} +
                                      {3'd0, op5_pending_match[2]} + {3'd0, op5_pending_match[3]} +
                                      {3'd0, op5_pending_match[4]} + {3'd0, op5_pending_match[5]} +
                                      {3'd0, op5_pending_match[6]} + {3'd0, op5_pending_match[7]} +
                                      {3'd0, op5_pending_match[8]} + {3'd0, op5_pending_match[9]};

    // ========================================================================
    // Cycle 6: checks, message ID take
    // ========================================================================

    reg         op6_valid;
    reg         op6_is_send;
    reg         op6_is_data;
    reg         op6_is_ack;
    reg         op6_is_endpoint_config;

    reg         op6_cfg;
    reg [127:0] op6_data;
    reg [1:0]   op6_slice;
    reg [7:0]   op6_index;
    reg [3:0]   op6_status;
    reg [8:0]   op6_endpoint;
    reg [26:0]  op6_entry;
    reg         op6_node_match;
    reg [7:0]   op6_message_count;
    reg [23:0]  op6_message_first;
    reg [3:0]   op6_pending_partial;
    reg         op6_same_previous;
    reg [9:0]   op6_read_node;
    reg [7:0]   op6_retire_total;
    reg         op6_hit_previous;
    reg         op6_live_valid;
    reg [7:0]   op6_live_total;
    reg [7:0]   op6_offered;
    reg         op6_completes;

    wire        op6_clock;

    wire        op5_same_previous = (op5_endpoint == op6_endpoint);

    always @(posedge clk) begin
        if (reset) begin
            op6_valid              <= 1'b0;
            op6_is_send            <= 1'b0;
            op6_is_data            <= 1'b0;
            op6_is_ack             <= 1'b0;
            op6_is_endpoint_config <= 1'b0;
            op6_retire             <= 1'b0;
        end else begin
            op6_valid              <= op5_valid;
            op6_is_send            <= op5_is_send;
            op6_is_data            <= op5_is_data;
            op6_is_ack             <= op5_is_ack;
            op6_is_endpoint_config <= op5_is_endpoint_config;
            op6_retire             <= op5_retire;
        end
    end

    clock_gate u_gate_op6 (
        .clk         (clk),
        .enable      (op5_valid | op5_retire),
        .test_enable (scan_en),
        .gated_clk   (op6_clock)
    );

    always @(posedge op6_clock) begin
        op6_cfg             <= op5_cfg;
        op6_data            <= op5_data;
        op6_slice           <= op5_slice;
        op6_index           <= op5_index;
        op6_status          <= op5_status;
        op6_endpoint        <= op5_endpoint;
        op6_entry           <= op5_entry;
        op6_node_match      <= op5_node_match;
        op6_message_count   <= op5_message_count;
        op6_message_first   <= op5_message_first;
        op6_pending_partial <= op5_pending_partial;
        op6_same_previous   <= op5_same_previous;
        op6_read_id         <= op5_read_id;
        op6_read_node       <= op5_read_node;
        op6_retire_total    <= op5_retire_total;
        op6_hit_previous    <= op5_hit_previous;
        op6_live_valid      <= op5_live_valid;
        op6_live_total      <= op5_live_total;
        op6_offered         <= op5_offered;
        op6_completes       <= op5_completes;
    end

    // Endpoint fields
    wire        endpoint_enable = op6_entry[26];
    wire [5:0]  endpoint_vni    = op6_entry[25:20];
    wire [9:0]  endpoint_count  = op6_entry[19:10];
    wire [9:0]  endpoint_limit  = op6_entry[9:0];

    // Admission table and cfg port
    reg         cfg_valid_q;
    reg         cfg_write_q;
    reg  [15:0] cfg_addr_q;
    reg  [31:0] cfg_wdata_q;

    wire        cfg_owned            = (cfg_addr_q[15:12] == 4'h1);
    wire        cfg_admission_select = cfg_owned & (cfg_addr_q[11:8] == 4'h0) & (cfg_addr_q[1:0] == 2'd0);
    wire        cfg_in_use_select    = (cfg_addr_q == 16'h1100);
    wire        admission_write      = cfg_valid_q & cfg_write_q & cfg_admission_select;

    wire        send_allowed;
    wire        data_allowed;
    wire [1:0]  admission_read_data;

    msg_admission u_admission (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .write_enable (admission_write),
        .write_index  (cfg_addr_q[7:2]),
        .write_data   (cfg_wdata_q[1:0]),
        .send_index   (endpoint_vni),
        .data_index   (op6_data[106:101]),
        .read_index   (cfg_addr_q[7:2]),
        .send_allowed (send_allowed),
        .data_allowed (data_allowed),
        .read_data    (admission_read_data)
    );

    // Limit on committed count plus admitted SENDs in flight
    wire [3:0]  pending       = op6_pending_partial + {3'd0, op6_same_previous & track_send[7]};
    wire [10:0] headroom      = {1'b0, endpoint_limit} - {1'b0, endpoint_count};
    wire        limit_reached = headroom[10] | ((headroom[9:4] == 6'd0) & (pending >= headroom[3:0]));

    // Free message IDs
    wire        id_available;
    wire [9:0]  id_head;
    wire        commit_return_valid;

    wire        send_admit = op6_is_send & endpoint_enable & send_allowed & ~limit_reached & id_available;

    msg_free_list u_free_list (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .take         (send_admit),
        .return_valid (commit_return_valid),
        .return_id    (commit_message_id),
        .available    (id_available),
        .head_id      (id_head)
    );

    // Status
    reg  [3:0]  op6_status_out;

    always @(*) begin
        op6_status_out = op6_status;
        if (op6_is_send) begin
            if (!endpoint_enable) begin
                op6_status_out = STATUS_SEND_NO_ENDPOINT;
            end else if (!send_allowed) begin
                op6_status_out = STATUS_SEND_NO_VNI;
            end else if (limit_reached) begin
                op6_status_out = STATUS_SEND_LIMIT;
            end else if (!id_available) begin
                op6_status_out = STATUS_SEND_NO_MESSAGE;
            end
        end
        if (op6_is_data & !data_allowed) begin
            op6_status_out = STATUS_DATA_NO_VNI;
        end
    end

    // Endpoint config read returns the register image in the low word
    wire [2:0]   op6_field          = op6_data[124:122];
    wire         op6_endpoint_read  = op6_is_endpoint_config & ~op6_data[125];
    wire         op6_endpoint_write = op6_is_endpoint_config & op6_data[125] & (op6_field == FIELD_CONFIG);
    wire [31:0]  op6_config_image   = (op6_field == FIELD_CONFIG) ? {5'd0, op6_entry[26:20], 10'd0, op6_entry[9:0]} :
                                      (op6_field == FIELD_COUNT)  ? {22'd0, endpoint_count} :
                                                                    32'd0;
    wire [127:0] op6_data_out       = op6_endpoint_read ? {op6_data[127:32], op6_config_image} : op6_data;

    // ========================================================================
    // Cycle 6: retirement judgement and forwarding of slot k-1
    // ========================================================================

    // Closing cycle of the retirement loop. Slot k-1's outcome was registered
    // at the last edge, and both total compares run beside its select.
    wire        previous_applied = track_retire_update[7] | track_retire_complete[7];
    wire        use_previous     = op6_hit_previous & previous_applied;
    wire        live_valid       = use_previous ? track_retire_update[7] : op6_live_valid;
    wire [7:0]  live_total       = use_previous ? track_retire_total[7]  : op6_live_total;
    wire        message_live     = live_valid & op6_node_match;

    wire        raise_previous   = op6_offered > track_retire_total[7];
    wire        raise_live       = op6_offered > op6_live_total;
    wire [7:0]  retire_new_total = use_previous ? (raise_previous ? op6_offered : track_retire_total[7]) :
                                                  (raise_live     ? op6_offered : op6_live_total);

    wire        retire_applied   = op6_retire & message_live;
    wire        retire_complete  = retire_applied & op6_completes;
    wire        retire_update    = retire_applied & ~op6_completes;

    // Report of the retired entry
    wire [1:0]  report_status    = ~retire_applied ? REPORT_STALE    :
                                   op6_completes   ? REPORT_COMPLETE :
                                                     REPORT_OK;
    wire [7:0]  report_total     = retire_applied ? retire_new_total : op6_retire_total;
    wire [8:0]  report_endpoint  = retire_applied ? op6_endpoint     : 9'd0;

    // An ACK's message entry, sent as free (count 0) when stale
    wire        ack_fields       = op6_is_ack & message_live;

    // ========================================================================
    // Cycle 7: op output register
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            op_out_valid    <= 1'b0;
            op_out_cfg      <= 1'b0;
            op_out_data     <= 128'd0;
            op_out_slice    <= 2'd0;
            op_out_index    <= 8'd0;
            op_out_status   <= 4'd0;
            op_out_msg_id   <= 10'd0;
            op_out_endpoint <= 9'd0;
            op_out_count    <= 8'd0;
            op_out_total    <= 8'd0;
            op_out_first    <= 24'd0;
        end else begin
            op_out_valid    <= op6_valid | op6_retire;
            op_out_cfg      <= op6_valid & op6_cfg;
            op_out_data     <= op6_valid  ? op6_data_out     :
                               op6_retire ? REPORT_ONLY_DATA :
                                            128'd0;
            op_out_slice    <= op6_valid ? op6_slice : 2'd0;
            op_out_index    <= op6_valid ? op6_index : 8'd0;
            op_out_status   <= op6_valid ? op6_status_out : 4'd0;
            op_out_msg_id   <= send_admit ? id_head     :
                               op6_retire ? op6_read_id :
                                            10'd0;
            op_out_endpoint <= ack_fields ? op6_endpoint    :
                               op6_retire ? report_endpoint :
                                            9'd0;
            op_out_count    <= ack_fields ? op6_message_count : 8'd0;
            op_out_total    <= ack_fields ? live_total   :
                               op6_retire ? report_total :
                                            8'd0;
            op_out_first    <= ack_fields ? op6_message_first      :
                               op6_retire ? {22'd0, report_status} :
                                            24'd0;
        end
    end

    // ========================================================================
    // Tracking stages 7 to 17
    // ========================================================================

    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            for (stage = 7; stage <= 17; stage = stage + 1) begin
                track_send[stage]            <= 1'b0;
                track_ack[stage]             <= 1'b0;
                track_config[stage]          <= 1'b0;
                track_retire_update[stage]   <= 1'b0;
                track_retire_complete[stage] <= 1'b0;
            end
        end else begin
            track_send[7]            <= send_admit;
            track_ack[7]             <= op6_is_ack;
            track_config[7]          <= op6_endpoint_write;
            track_retire_update[7]   <= retire_update;
            track_retire_complete[7] <= retire_complete;
            for (stage = 8; stage <= 17; stage = stage + 1) begin
                track_send[stage]            <= track_send[stage - 1];
                track_ack[stage]             <= track_ack[stage - 1];
                track_config[stage]          <= track_config[stage - 1];
                track_retire_update[stage]   <= track_retire_update[stage - 1];
                track_retire_complete[stage] <= track_retire_complete[stage - 1];
            end
        end
    end

    // Every in-flight entry takes the commit of its endpoint as it moves on,
    // so the commit stage always holds the entry after all older commits.
    always @(posedge clk) begin
        track_south[7]    <= op6_slice[1];
        track_endpoint[7] <= op6_endpoint;
        track_msg_id[7]   <= (op6_is_ack | op6_retire) ? op6_read_id : id_head;
        track_node[7]     <= op6_retire ? op6_read_node : op6_data[125:116];
        track_count[7]    <= (op6_is_ack | op6_retire) ? op6_message_count : op6_data[100:93];
        track_value[7]    <= op6_cfg ? {7'd0, op6_data[26:20], op6_data[9:0]} : op6_message_first;
        if (commit_endpoint_write & (commit_endpoint == op6_endpoint)) begin
            track_entry[7] <= commit_entry;
        end else begin
            track_entry[7] <= op6_entry;
        end

        for (stage = 8; stage <= 17; stage = stage + 1) begin
            track_south[stage]    <= track_south[stage - 1];
            track_endpoint[stage] <= track_endpoint[stage - 1];
            track_msg_id[stage]   <= track_msg_id[stage - 1];
            track_node[stage]     <= track_node[stage - 1];
            track_count[stage]    <= track_count[stage - 1];
            track_value[stage]    <= track_value[stage - 1];
            if (commit_endpoint_write & (commit_endpoint == track_endpoint[stage - 1])) begin
                track_entry[stage] <= commit_entry;
            end else begin
                track_entry[stage] <= track_entry[stage - 1];
            end
        end
    end

    // Outcome of each retirement, and entries 1 and 2 of each checked ACK
    integer queued_stage;

    always @(posedge clk) begin
        track_retire_total[7]   <= retire_new_total;
        track_queued_count[7]   <= op6_is_ack ? op6_data[115:114] : 2'd0;
        track_queued_seq[7]     <= op6_data[82:59];
        track_queued1_msg_id[7] <= op6_data[113:104];
        track_queued1_total[7]  <= op6_data[58:51];
        track_queued2_msg_id[7] <= op6_data[50:41];
        track_queued2_total[7]  <= op6_data[40:33];

        for (queued_stage = 8; queued_stage <= 17; queued_stage = queued_stage + 1) begin
            track_retire_total[queued_stage]   <= track_retire_total[queued_stage - 1];
            track_queued_count[queued_stage]   <= track_queued_count[queued_stage - 1];
            track_queued_seq[queued_stage]     <= track_queued_seq[queued_stage - 1];
            track_queued1_msg_id[queued_stage] <= track_queued1_msg_id[queued_stage - 1];
            track_queued1_total[queued_stage]  <= track_queued1_total[queued_stage - 1];
            track_queued2_msg_id[queued_stage] <= track_queued2_msg_id[queued_stage - 1];
            track_queued2_total[queued_stage]  <= track_queued2_total[queued_stage - 1];
        end
    end

    // ========================================================================
    // Cycle 17: verdict register and commit
    // ========================================================================

    reg         north_valid;
    reg         north_accept;
    reg         north_complete;
    reg  [7:0]  north_total;
    reg  [23:0] north_first;
    reg         south_valid;
    reg         south_accept;
    reg         south_complete;
    reg  [7:0]  south_total;
    reg  [23:0] south_first;

    always @(posedge clk) begin
        if (reset) begin
            north_valid <= 1'b0;
            south_valid <= 1'b0;
        end else begin
            north_valid <= vrd_in_north_valid;
            south_valid <= vrd_in_south_valid;
        end
    end

    always @(posedge clk) begin
        north_accept   <= vrd_in_north_accept;
        north_complete <= vrd_in_north_complete;
        north_total    <= vrd_in_north_total;
        north_first    <= vrd_in_north_first;
        south_accept   <= vrd_in_south_accept;
        south_complete <= vrd_in_south_complete;
        south_total    <= vrd_in_south_total;
        south_first    <= vrd_in_south_first;
    end

    // Owner chain's verdict
    wire        verdict_accept   = track_south[17] ? (south_valid & south_accept) : (north_valid & north_accept);
    wire        verdict_complete = track_south[17] ? south_complete : north_complete;
    wire [7:0]  verdict_total    = track_south[17] ? south_total : north_total;
    wire [23:0] verdict_first    = track_south[17] ? south_first : north_first;

    // An ACK's first[0] tells whether entry 0 was applied
    wire        send_accepted    = track_send[17] & verdict_accept;
    wire        send_refused     = track_send[17] & ~verdict_accept;
    wire        ack_accepted     = track_ack[17] & verdict_accept;
    wire        ack_refused      = track_ack[17] & ~verdict_accept;
    wire        ack_applied      = ack_accepted & verdict_first[0];
    wire        ack_complete     = ack_applied & verdict_complete;
    wire        ack_update       = ack_applied & ~verdict_complete;
    wire        config_write     = track_config[17];

    // Entry 0 of an ACK or a retired entry, never both in one slot
    wire        message_complete = ack_complete | track_retire_complete[17];
    wire        message_update   = ack_update | track_retire_update[17];
    wire [7:0]  update_total     = track_ack[17] ? verdict_total : track_retire_total[17];

    // Endpoint count and config
    wire [26:0] current_entry  = track_entry[17];
    wire [9:0]  count_up       = current_entry[19:10] + 10'd1;
    wire [9:0]  count_down     = current_entry[19:10] - 10'd1;
    wire [9:0]  count_next     = send_accepted    ? count_up :
                                 message_complete ? count_down :
                                                    current_entry[19:10];

    assign commit_endpoint       = track_endpoint[17];
    assign commit_endpoint_write = send_accepted | message_complete | config_write;
    assign commit_entry          = config_write ? {track_value[17][16:10], current_entry[19:10], track_value[17][9:0]} :
                                                  {current_entry[26:20], count_next, current_entry[9:0]};

    // Message entry
    wire [63:0] send_word      = {4'd0, verdict_first, 8'd0, track_count[17], track_node[17], track_endpoint[17], 1'b1};
    wire [63:0] update_word    = {4'd0, track_value[17], update_total, track_count[17], track_node[17], track_endpoint[17], 1'b1};

    // The whole word is built for an update, though only the total is
    // written, because the read forward of cycle 3 takes the whole word.
    assign commit_message_id    = track_msg_id[17];
    assign commit_message_write = send_accepted | message_complete | message_update;
    assign commit_message_word  = send_accepted  ? send_word   :
                                  message_update ? update_word :
                                                   64'd0;

    // Free list return
    assign commit_return_valid  = send_refused | message_complete;

    // Entries 1 and 2 into the retirement queue, or dropped with the op
    wire [1:0]  push_count     = ack_accepted ? track_queued_count[17] : 2'd0;
    wire [1:0]  discard_count  = ack_refused  ? track_queued_count[17] : 2'd0;

    always @(posedge clk) begin
        if (reset) begin
            last_endpoint_write <= 1'b0;
        end else begin
            last_endpoint_write <= commit_endpoint_write;
        end
    end

    always @(posedge clk) begin
        last_endpoint <= commit_endpoint;
        last_entry    <= commit_entry;
    end

    // ========================================================================
    // Memory write ports: clearing sweep or commit
    // ========================================================================

    reg        sweep_active;
    reg [6:0]  sweep_counter;

    always @(posedge clk) begin
        if (reset) begin
            sweep_active  <= 1'b1;
            sweep_counter <= 7'd0;
            init_done     <= 1'b0;
        end else if (sweep_active) begin
            sweep_counter <= sweep_counter + 7'd1;
            if (sweep_counter == 7'd127) begin
                sweep_active <= 1'b0;
                init_done    <= 1'b1;
            end
        end
    end

    assign sweep_write = sweep_active;
    assign sweep_row   = sweep_counter;

    wire [3:0] endpoint_commit_bank = commit_endpoint_write ? (4'd1 << commit_endpoint[1:0]) : 4'd0;
    wire [7:0] message_commit_bank  = commit_message_write ? (8'd1 << commit_message_id[2:0]) : 8'd0;

    assign endpoint_write_enable  = sweep_write ? 4'hF : endpoint_commit_bank;
    assign endpoint_write_address = sweep_write ? sweep_row : commit_endpoint[8:2];
    assign endpoint_write_data    = sweep_write ? ENDPOINT_DEFAULT : {37'd0, commit_entry};
    assign endpoint_write_mask    = sweep_write  ? FULL_MASK :
                                    config_write ? ENDPOINT_CONFIG_MASK :
                                                   ENDPOINT_COUNT_MASK;

    assign message_write_enable   = sweep_write ? 8'hFF : message_commit_bank;
    assign message_write_address  = sweep_write ? sweep_row : commit_message_id[9:3];
    assign message_write_data     = sweep_write ? 64'd0 : commit_message_word;
    assign message_write_mask     = sweep_write    ? FULL_MASK          :
                                    message_update ? MESSAGE_TOTAL_MASK :
                                                     FULL_MASK;

    // ========================================================================
    // Messages in use
    // ========================================================================

    reg [10:0] messages_in_use;

    always @(posedge clk) begin
        if (reset) begin
            messages_in_use <= 11'd0;
        end else if (send_accepted) begin
            messages_in_use <= messages_in_use + 11'd1;
        end else if (message_complete) begin
            messages_in_use <= messages_in_use - 11'd1;
        end
    end

    // ========================================================================
    // Retirement queue
    // ========================================================================

    // Checked ACKs of cycles 3 to 15, for the head's wait in the next cycle
    wire [12:0]  recent_ack_valid = {track_ack[15], track_ack[14], track_ack[13], track_ack[12],
                                     track_ack[11], track_ack[10], track_ack[9],  track_ack[8],
                                     track_ack[7],  op6_is_ack,    op5_is_ack,    op4_is_ack,
                                     op3_is_ack};
    wire [129:0] recent_ack_id    = {track_msg_id[15], track_msg_id[14], track_msg_id[13], track_msg_id[12],
                                     track_msg_id[11], track_msg_id[10], track_msg_id[9],  track_msg_id[8],
                                     track_msg_id[7],  op6_data[92:83],  op5_data[92:83],  op4_data[92:83],
                                     op3_data[92:83]};

    msg_retire_queue u_retire_queue (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .pop                (op3_retire),
        .push_count         (push_count),
        .push_node          (track_node[17]),
        .push_seq           (track_queued_seq[17]),
        .push_first_msg_id  (track_queued1_msg_id[17]),
        .push_first_total   (track_queued1_total[17]),
        .push_second_msg_id (track_queued2_msg_id[17]),
        .push_second_total  (track_queued2_total[17]),
        .discard_count      (discard_count),
        .ack_valid          (recent_ack_valid),
        .ack_msg_id         (recent_ack_id),
        .head_valid         (head_valid),
        .head_wait          (head_wait),
        .head_node          (head_node),
        .head_seq           (head_seq),
        .head_msg_id        (head_msg_id),
        .head_total         (head_total),
        .queue_release      (queue_release),
        .queue_drain        (queue_drain)
    );

    // ========================================================================
    // Register port
    // ========================================================================

    always @(posedge clk) begin
        if (reset) begin
            cfg_valid_q <= 1'b0;
        end else begin
            cfg_valid_q <= cfg_req_valid;
        end
    end

    always @(posedge clk) begin
        cfg_write_q <= cfg_req_write;
        cfg_addr_q  <= cfg_req_addr;
        cfg_wdata_q <= cfg_req_wdata;
    end

    wire [31:0] cfg_read_value = cfg_write_q          ? 32'd0 :
                                 cfg_admission_select ? {30'd0, admission_read_data} :
                                 cfg_in_use_select    ? {21'd0, messages_in_use} :
                                                        32'd0;

    always @(posedge clk) begin
        if (reset) begin
            cfg_rsp_valid <= 1'b0;
            cfg_rsp_rdata <= 32'd0;
        end else begin
            cfg_rsp_valid <= cfg_valid_q & cfg_owned;
            cfg_rsp_rdata <= (cfg_valid_q & cfg_owned) ? cfg_read_value : 32'd0;
        end
    end

    // ========================================================================
    // Unused inputs and bits
    // ========================================================================

    wire unused_inputs = &{1'b0, scan_in, test_mode, cfg_wdata_q[31:2],
                           message_bank_data[63:60], endpoint_bank_data[63:27],
                           track_value[17][23:17], op5_seq_ahead[22:0], op5_seq_margin[22:0]};

endmodule
