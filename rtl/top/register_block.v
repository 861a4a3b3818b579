// ============================================================================
// register_block.v : top registers, cfg bus master and table access
// ============================================================================

module register_block #(
    parameter DESTINATIONS = 256
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        ring_request,
    input  wire        ring_write,
    input  wire [31:0] ring_address,
    input  wire [31:0] ring_wdata,
    output reg         ring_acknowledge,
    output reg         ring_error,
    output reg  [31:0] ring_rdata,

    input  wire        init_done,
    input  wire        op_accepted,
    input  wire        op_dropped,
    input  wire        result_refused,
    input  wire        ack_taken,

    output reg         cfg_req_valid,
    output wire        cfg_req_write,
    output wire [15:0] cfg_req_addr,
    output wire [31:0] cfg_req_wdata,
    input  wire        msg_rsp_valid,
    input  wire [31:0] msg_rsp_rdata,
    input  wire        slice0_rsp_valid,
    input  wire [31:0] slice0_rsp_rdata,
    input  wire        slice1_rsp_valid,
    input  wire [31:0] slice1_rsp_rdata,
    input  wire        slice2_rsp_valid,
    input  wire [31:0] slice2_rsp_rdata,
    input  wire        slice3_rsp_valid,
    input  wire [31:0] slice3_rsp_rdata,

    output wire        cfg_op_pending,
    output wire        cfg_op_target,
    output wire        cfg_op_write,
    output wire [2:0]  cfg_op_field,
    output wire [9:0]  cfg_op_index,
    output wire [31:0] cfg_op_wdata,
    input  wire        cfg_op_injected,
    input  wire        cfg_result_valid,
    input  wire [31:0] cfg_result_data
);

    localparam integer NODE_LIMIT = 4 * DESTINATIONS;
    localparam [31:0]  CHIP_ID    = 32'h4B55_0100;

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_DECODE      = 3'd1;
    localparam [2:0] STATE_PARTITION   = 3'd2;
    localparam [2:0] STATE_HOLD        = 3'd3;
    localparam [2:0] STATE_INJECT      = 3'd4;
    localparam [2:0] STATE_RESULT      = 3'd5;
    localparam [2:0] STATE_ACKNOWLEDGE = 3'd6;

    // A partition answers within 4 cycles; a missing answer ends the access
    // with an error instead of hanging the ring.
    localparam [3:0] PARTITION_TIMEOUT = 4'd15;

    reg [2:0] state;
    reg       abandoned;
    reg [3:0] partition_wait;

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    wire request_seen;

    // Not reset, so that a request held across a core reset is seen, and
    // performed again, as soon as the reset ends.
    sync_bit u_request_sync (
        .clk      (clk),
        .rst_n    (1'b1),
        .data_in  (ring_request),
        .data_out (request_seen)
    );

    wire capture = (state == STATE_IDLE) & request_seen;

    wire        request_clk;
    reg         access_write;
    reg  [31:0] access_address;
    reg  [31:0] access_wdata;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        access_write   <= ring_write;
        access_address <= ring_address;
        access_wdata   <= ring_wdata;
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire [15:0] local_address = access_address[15:0];
    wire        local_space   = (access_address[31:16] == 16'h0000);
    wire        word_aligned  = (access_address[1:0] == 2'b00);

    wire select_id           = local_space & (local_address == 16'h0000);
    wire select_status       = local_space & (local_address == 16'h0004);
    wire select_accepted     = local_space & (local_address == 16'h0010);
    wire select_dropped      = local_space & (local_address == 16'h0014);
    wire select_refused      = local_space & (local_address == 16'h0018);
    wire select_ack_requests = local_space & (local_address == 16'h001C);
    wire select_admission    = local_space & (local_address[15:8] == 8'h10) & word_aligned;
    wire select_in_use       = local_space & (local_address == 16'h1100);
    wire select_coalesce     = local_space & (local_address[11:0] == 12'h000) & (local_address[15:12] >= 4'h2) & (local_address[15:12] <= 4'h5);

    wire [9:0] node          = access_address[14:5];
    wire [2:0] node_field    = access_address[4:2];
    wire       node_in_range = ({22'd0, node} < NODE_LIMIT);
    wire       select_node   = (access_address[31:15] == 17'h04000) & word_aligned & (node_field <= 3'd4) & node_in_range;

    wire [8:0] endpoint        = access_address[11:3];
    wire       endpoint_count  = access_address[2];
    wire       select_endpoint = (access_address[31:12] == 20'h10000) & word_aligned;

    wire select_counter = select_accepted | select_dropped | select_refused | select_ack_requests;

    wire flop_access      = ((select_id | select_status) & !access_write) | select_counter;
    wire partition_access = select_admission | select_coalesce | (select_in_use & !access_write);
    wire table_access     = select_node | (select_endpoint & !(endpoint_count & access_write));
    wire local_access     = !partition_access & !table_access;

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    wire counter_write = (state == STATE_DECODE) & access_write;

    wire [31:0] ops_accepted_count;
    wire [31:0] ops_dropped_count;
    wire [31:0] results_refused_count;
    wire [31:0] ack_requests_count;

    event_counter u_accepted_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (counter_write & select_accepted),
        .increment (op_accepted),
        .count     (ops_accepted_count)
    );

    event_counter u_dropped_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (counter_write & select_dropped),
        .increment (op_dropped),
        .count     (ops_dropped_count)
    );

    event_counter u_refused_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (counter_write & select_refused),
        .increment (result_refused),
        .count     (results_refused_count)
    );

    event_counter u_ack_request_counter (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (counter_write & select_ack_requests),
        .increment (ack_taken),
        .count     (ack_requests_count)
    );

    wire [31:0] local_rdata = ({32{select_id}}           & CHIP_ID)               |
                              ({32{select_status}}       & {31'd0, init_done})    |
                              ({32{select_accepted}}     & ops_accepted_count)    |
                              ({32{select_dropped}}      & ops_dropped_count)     |
                              ({32{select_refused}}      & results_refused_count) |
                              ({32{select_ack_requests}} & ack_requests_count);

    // ------------------------------------------------------------------------
    // Partition responses
    // ------------------------------------------------------------------------

    reg        partition_rsp_valid;
    reg [31:0] partition_rsp_rdata;

    wire [31:0] any_rsp_rdata = ({32{msg_rsp_valid}}    & msg_rsp_rdata)    |
                                ({32{slice0_rsp_valid}} & slice0_rsp_rdata) |
                                ({32{slice1_rsp_valid}} & slice1_rsp_rdata) |
                                ({32{slice2_rsp_valid}} & slice2_rsp_rdata) |
                                ({32{slice3_rsp_valid}} & slice3_rsp_rdata);

    always @(posedge clk) begin
        if (!rst_n) begin
            partition_rsp_valid <= 1'b0;
        end else begin
            partition_rsp_valid <= msg_rsp_valid | slice0_rsp_valid | slice1_rsp_valid | slice2_rsp_valid | slice3_rsp_valid;
        end
    end

    always @(posedge clk) begin
        partition_rsp_rdata <= any_rsp_rdata;
    end

    // ------------------------------------------------------------------------
    // cfg bus request
    // ------------------------------------------------------------------------

    // Partitions leave a core reset after the top, so their registers, like
    // the tables, are reached only once init_done is set.
    wire partition_issue = (state == STATE_HOLD) & init_done & partition_access & !drop_response;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_req_valid <= 1'b0;
        end else begin
            cfg_req_valid <= partition_issue;
        end
    end

    assign cfg_req_write = access_write;
    assign cfg_req_addr  = local_address;
    assign cfg_req_wdata = access_wdata;

    always @(posedge clk) begin
        if (state == STATE_PARTITION) begin
            partition_wait <= partition_wait + 4'd1;
        end else begin
            partition_wait <= 4'd0;
        end
    end

    wire partition_timeout = (state == STATE_PARTITION) & (partition_wait == PARTITION_TIMEOUT);

    // ------------------------------------------------------------------------
    // Configuration op
    // ------------------------------------------------------------------------

    assign cfg_op_pending = (state == STATE_INJECT);
    assign cfg_op_target  = select_node;
    assign cfg_op_write   = access_write;
    assign cfg_op_field   = select_node ? node_field : {2'd0, endpoint_count};
    assign cfg_op_index   = select_node ? node : {1'b0, endpoint};
    assign cfg_op_wdata   = access_wdata;

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    wire local_done     = (state == STATE_DECODE) & local_access;
    wire partition_done = (state == STATE_PARTITION) & (partition_rsp_valid | partition_timeout);
    wire table_done     = (state == STATE_RESULT) & cfg_result_valid;
    wire complete       = local_done | partition_done | table_done;

    wire complete_error = local_done ? !flop_access : partition_timeout & !partition_rsp_valid;

    wire [31:0] complete_rdata = local_done     ? local_rdata         :
                                 partition_done ? partition_rsp_rdata :
                                                  cfg_result_data;

    // A request that drops before its access leaves the core side is
    // cancelled. One already sent on completes but is not acknowledged, so
    // that its result never answers a later request. This also discards a
    // request read from the ring side's power-up state.
    wire drop_response = abandoned | !request_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (capture) begin
                        state <= STATE_DECODE;
                    end
                end
                STATE_DECODE: begin
                    if (partition_access | table_access) begin
                        state <= STATE_HOLD;
                    end else if (drop_response) begin
                        state <= STATE_IDLE;
                    end else begin
                        state <= STATE_ACKNOWLEDGE;
                    end
                end
                STATE_PARTITION: begin
                    if (partition_done & drop_response) begin
                        state <= STATE_IDLE;
                    end else if (partition_done) begin
                        state <= STATE_ACKNOWLEDGE;
                    end
                end
                STATE_HOLD: begin
                    if (drop_response) begin
                        state <= STATE_IDLE;
                    end else if (partition_issue) begin
                        state <= STATE_PARTITION;
                    end else if (init_done) begin
                        state <= STATE_INJECT;
                    end
                end
                STATE_INJECT: begin
                    if (cfg_op_injected) begin
                        state <= STATE_RESULT;
                    end else if (drop_response) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_RESULT: begin
                    if (table_done & drop_response) begin
                        state <= STATE_IDLE;
                    end else if (table_done) begin
                        state <= STATE_ACKNOWLEDGE;
                    end
                end
                STATE_ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            abandoned <= 1'b0;
        end else if (capture) begin
            abandoned <= 1'b0;
        end else if (!request_seen) begin
            abandoned <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_acknowledge <= 1'b0;
        end else begin
            ring_acknowledge <= (state == STATE_ACKNOWLEDGE) ? request_seen : complete & !drop_response;
        end
    end

    // ------------------------------------------------------------------------
    // Response hold
    // ------------------------------------------------------------------------

    wire response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        ring_error <= complete_error;
        ring_rdata <= complete_rdata;
    end

endmodule
