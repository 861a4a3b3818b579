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
    localparam [3:0]  STATUS_ACK_INVALID      = 4'd12;
    localparam [3:0]  STATUS_DATA_NO_VNI      = 4'd15;

    localparam [63:0] ENDPOINT_DEFAULT        = 64'h0000_0000_0400_0010;
    localparam [63:0] ENDPOINT_COUNT_MASK     = 64'h0000_0000_000F_FC00;
    localparam [63:0] ENDPOINT_CONFIG_MASK    = 64'h0000_0000_07F0_03FF;
    localparam [63:0] MESSAGE_TOTAL_MASK      = 64'h0000_000F_F000_0000;
    localparam [63:0] FULL_MASK               = 64'hFFFF_FFFF_FFFF_FFFF;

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
    wire       op3_checked              = op3_valid & ~op3_cfg & (op3_status == 4'd0);
    wire       op3_is_send            = op3_checked & (op3_data[127:126] == TYPE_SEND);
    wire       op3_is_data            = op3_checked & (op3_data[127:126] == TYPE_DATA);
    wire       op3_is_ack             = op3_checked & (op3_data[127:126] == TYPE_ACK);
    wire       op3_is_endpoint_config = op3_valid & op3_cfg & (op3_data[127:126] == TARGET_ENDPOINT);
    wire [9:0] op3_msg_id             = op3_data[92:83];

    assign message_read_enable  = op3_is_ack;
    assign message_read_address = op3_msg_id[9:3];

    // A word written at the same edge reads back undefined, so the commit
    // landing with this read is captured here and used in its place.
    wire op3_forward_hit = commit_message_write & (commit_message_id == op3_msg_id);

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

    wire        op4_clock;

    always @(posedge clk) begin
        if (reset) begin
            op4_valid              <= 1'b0;
            op4_is_send            <= 1'b0;
            op4_is_data            <= 1'b0;
            op4_is_ack             <= 1'b0;
            op4_is_endpoint_config <= 1'b0;
        end else begin
            op4_valid              <= op3_valid;
            op4_is_send            <= op3_is_send;
            op4_is_data            <= op3_is_data;
            op4_is_ack             <= op3_is_ack;
            op4_is_endpoint_config <= op3_is_endpoint_config;
        end
    end

    clock_gate u_gate_op4 (
        .clk         (clk),
        .enable      (op3_valid),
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
    end

    // Message entry: bank select and forward
    wire [63:0] message_bank_data = message_read_data[64*op4_data[85:83] +: 64];
    wire [59:0] op4_message       = op4_forward_hit ? op4_forward_word : message_bank_data[59:0];

    // Endpoint from the op, or from the message for an ACK
    wire [8:0]  op4_op_endpoint   = op4_cfg ? op4_data[120:112] : op4_data[115:107];
    wire [8:0]  op4_endpoint      = op4_is_ack ? op4_message[9:1] : op4_op_endpoint;
    wire        op4_node_match    = (op4_message[19:10] == op4_data[125:116]);

    assign endpoint_read_enable  = op4_is_send | op4_is_ack | op4_is_endpoint_config;
    assign endpoint_read_address = op4_endpoint[8:2];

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

    wire        op5_clock;

    always @(posedge clk) begin
        if (reset) begin
            op5_valid              <= 1'b0;
            op5_is_send            <= 1'b0;
            op5_is_data            <= 1'b0;
            op5_is_ack             <= 1'b0;
            op5_is_endpoint_config <= 1'b0;
        end else begin
            op5_valid              <= op4_valid;
            op5_is_send            <= op4_is_send;
            op5_is_data            <= op4_is_data;
            op5_is_ack             <= op4_is_ack;
            op5_is_endpoint_config <= op4_is_endpoint_config;
        end
    end

    clock_gate u_gate_op5 (
        .clk         (clk),
        .enable      (op4_valid),
        .test_enable (scan_en),
        .gated_clk   (op5_clock)
    );

    always @(posedge op5_clock) begin
        op5_cfg           <= op4_cfg;
        op5_data          <= op4_data;
        op5_slice         <= op4_slice;
        op5_index         <= op4_index;
        op5_status        <= op4_status;
        op5_endpoint      <= op4_endpoint;
        op5_message_valid <= op4_message[0];
        op5_node_match    <= op4_node_match;
        op5_message_count <= op4_message[27:20];
        op5_message_total <= op4_message[35:28];
        op5_message_first <= op4_message[59:36];
    end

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
    reg         op6_message_valid;
    reg         op6_node_match;
    reg [7:0]   op6_message_count;
    reg [7:0]   op6_message_total;
    reg [23:0]  op6_message_first;
    reg [3:0]   op6_pending_partial;
    reg         op6_same_previous;

    wire        op6_clock;

    wire        op5_same_previous = (op5_endpoint == op6_endpoint);

    always @(posedge clk) begin
        if (reset) begin
            op6_valid              <= 1'b0;
            op6_is_send            <= 1'b0;
            op6_is_data            <= 1'b0;
            op6_is_ack             <= 1'b0;
            op6_is_endpoint_config <= 1'b0;
        end else begin
            op6_valid              <= op5_valid;
            op6_is_send            <= op5_is_send;
            op6_is_data            <= op5_is_data;
            op6_is_ack             <= op5_is_ack;
            op6_is_endpoint_config <= op5_is_endpoint_config;
        end
    end

    clock_gate u_gate_op6 (
        .clk         (clk),
        .enable      (op5_valid),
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
        op6_message_valid   <= op5_message_valid;
        op6_node_match      <= op5_node_match;
        op6_message_count   <= op5_message_count;
        op6_message_total   <= op5_message_total;
        op6_message_first   <= op5_message_first;
        op6_pending_partial <= op5_pending_partial;
        op6_same_previous   <= op5_same_previous;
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
    wire        ack_found = op6_message_valid & op6_node_match;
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
        if (op6_is_ack & !ack_found) begin
            op6_status_out = STATUS_ACK_INVALID;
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
    // Cycle 7: op output register
    // ========================================================================

    wire ack_fields = op6_is_ack & op6_message_valid;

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
            op_out_valid    <= op6_valid;
            op_out_cfg      <= op6_valid & op6_cfg;
            op_out_data     <= op6_valid ? op6_data_out : 128'd0;
            op_out_slice    <= op6_valid ? op6_slice : 2'd0;
            op_out_index    <= op6_valid ? op6_index : 8'd0;
            op_out_status   <= op6_valid ? op6_status_out : 4'd0;
            op_out_msg_id   <= send_admit ? id_head : 10'd0;
            op_out_endpoint <= ack_fields ? op6_endpoint : 9'd0;
            op_out_count    <= ack_fields ? op6_message_count : 8'd0;
            op_out_total    <= ack_fields ? op6_message_total : 8'd0;
            op_out_first    <= ack_fields ? op6_message_first : 24'd0;
        end
    end

    // ========================================================================
    // Tracking stages 7 to 17
    // ========================================================================

    integer stage;

    always @(posedge clk) begin
        if (reset) begin
            for (stage = 7; stage <= 17; stage = stage + 1) begin
                track_send[stage]   <= 1'b0;
                track_ack[stage]    <= 1'b0;
                track_config[stage] <= 1'b0;
            end
        end else begin
            track_send[7]   <= send_admit;
            track_ack[7]    <= op6_is_ack & ack_found;
            track_config[7] <= op6_endpoint_write;
            for (stage = 8; stage <= 17; stage = stage + 1) begin
                track_send[stage]   <= track_send[stage - 1];
                track_ack[stage]    <= track_ack[stage - 1];
                track_config[stage] <= track_config[stage - 1];
            end
        end
    end

    // Every in-flight entry takes the commit of its endpoint as it moves on,
    // so the commit stage always holds the entry after all older commits.
    always @(posedge clk) begin
        track_south[7]    <= op6_slice[1];
        track_endpoint[7] <= op6_endpoint;
        track_msg_id[7]   <= op6_is_ack ? op6_data[92:83] : id_head;
        track_node[7]     <= op6_data[125:116];
        track_count[7]    <= op6_is_ack ? op6_message_count : op6_data[100:93];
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

    wire        send_accepted  = track_send[17] & verdict_accept;
    wire        send_refused   = track_send[17] & ~verdict_accept;
    wire        ack_accepted   = track_ack[17] & verdict_accept;
    wire        ack_complete   = ack_accepted & verdict_complete;
    wire        ack_update     = ack_accepted & ~verdict_complete;
    wire        config_write   = track_config[17];

    // Endpoint count and config
    wire [26:0] current_entry  = track_entry[17];
    wire [9:0]  count_up       = current_entry[19:10] + 10'd1;
    wire [9:0]  count_down     = current_entry[19:10] - 10'd1;
    wire [9:0]  count_next     = send_accepted ? count_up :
                                 ack_complete  ? count_down :
                                                 current_entry[19:10];

    assign commit_endpoint       = track_endpoint[17];
    assign commit_endpoint_write = send_accepted | ack_complete | config_write;
    assign commit_entry          = config_write ? {track_value[17][16:10], current_entry[19:10], track_value[17][9:0]} :
                                                  {current_entry[26:20], count_next, current_entry[9:0]};

    // Message entry
    wire [63:0] send_word      = {4'd0, verdict_first, 8'd0, track_count[17], track_node[17], track_endpoint[17], 1'b1};
    wire [63:0] ack_word       = {4'd0, track_value[17], verdict_total, track_count[17], track_node[17], track_endpoint[17], 1'b1};

    assign commit_message_id    = track_msg_id[17];
    assign commit_message_write = send_accepted | ack_accepted;
    assign commit_message_word  = send_accepted ? send_word :
                                  ack_update    ? ack_word  :
                                                  64'd0;

    // Free list return
    assign commit_return_valid  = send_refused | ack_complete;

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
    assign message_write_mask     = sweep_write ? FULL_MASK :
                                    ack_update  ? MESSAGE_TOTAL_MASK :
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
        end else if (ack_complete) begin
            messages_in_use <= messages_in_use - 11'd1;
        end
    end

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
                           track_value[17][23:17]};

endmodule
