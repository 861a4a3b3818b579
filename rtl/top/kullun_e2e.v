// ============================================================================
// kullun_e2e.v : end-to-end context engine top level
// ============================================================================

module kullun_e2e (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    input  wire         op_valid,
    input  wire [127:0] op_data,
    output wire         op_credit,

    output wire         res_valid,
    output wire [127:0] res_data,

    output wire         ack_valid,
    output wire [47:0]  ack_data,
    input  wire         ack_ready,

    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data
);

    // Must equal the node_slice default, which the top never overrides
    localparam integer DESTINATIONS = 256;

    // ========================================================================
    // Resets and init
    // ========================================================================

    wire msg_rst_n;
    wire slice0_rst_n;
    wire slice1_rst_n;
    wire slice2_rst_n;
    wire slice3_rst_n;
    wire top_rst_n;
    wire ring_core_rst_n;
    wire init_done;

    wire msg_init_done;
    wire slice0_init_done;
    wire slice1_init_done;
    wire slice2_init_done;
    wire slice3_init_done;

    reset_control u_reset_control (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .msg_init_done    (msg_init_done),
        .slice0_init_done (slice0_init_done),
        .slice1_init_done (slice1_init_done),
        .slice2_init_done (slice2_init_done),
        .slice3_init_done (slice3_init_done),
        .msg_rst_n        (msg_rst_n),
        .slice0_rst_n     (slice0_rst_n),
        .slice1_rst_n     (slice1_rst_n),
        .slice2_rst_n     (slice2_rst_n),
        .slice3_rst_n     (slice3_rst_n),
        .top_rst_n        (top_rst_n),
        .init_done        (init_done)
    );

    sync_reset u_ring_reset_sync (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Port valids and credit
    // ------------------------------------------------------------------------

    // The reset inputs clear these ports themselves, so that they are 0 from
    // the assertion and at power-up, before any edge reaches their registers
    wire core_ports_on = rst_n | test_mode;
    wire ring_ports_on = ring_rst_n | test_mode;

    wire op_credit_q;
    wire res_valid_q;
    wire ack_valid_q;
    wire ring_out_valid_q;

    assign op_credit      = op_credit_q & core_ports_on;
    assign res_valid      = res_valid_q & core_ports_on;
    assign ack_valid      = ack_valid_q & core_ports_on;
    assign ring_out_valid = ring_out_valid_q & ring_ports_on;

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched in the layout, so the RTL leaves them open
    wire [3:0] partition_scan_in = 4'd0;
    wire [3:0] msg_scan_out;
    wire [3:0] slice0_scan_out;
    wire [3:0] slice1_scan_out;
    wire [3:0] slice2_scan_out;
    wire [3:0] slice3_scan_out;

    assign scan_out = 8'd0;

    // ========================================================================
    // Register ring
    // ========================================================================

    wire        access_start;
    wire        access_ready;
    wire        access_done;
    wire        access_write;
    wire [31:0] access_address;
    wire [31:0] access_wdata;
    wire        ring_request;
    wire        ring_acknowledge;
    wire        ring_error;
    wire [31:0] ring_rdata;

    ring_station u_ring_station (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_core_rst_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid_q),
        .ring_out_data  (ring_out_data),
        .access_start   (access_start),
        .access_ready   (access_ready),
        .access_done    (access_done),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .response_error (ring_error),
        .response_rdata (ring_rdata)
    );

    ring_bridge u_ring_bridge (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_core_rst_n),
        .start       (access_start),
        .ready       (access_ready),
        .done        (access_done),
        .request     (ring_request),
        .acknowledge (ring_acknowledge)
    );

    // ========================================================================
    // Registers and cfg bus
    // ========================================================================

    wire        cfg_req_valid;
    wire        cfg_req_write;
    wire [15:0] cfg_req_addr;
    wire [31:0] cfg_req_wdata;

    wire        msg_rsp_valid;
    wire [31:0] msg_rsp_rdata;
    wire        slice0_rsp_valid;
    wire [31:0] slice0_rsp_rdata;
    wire        slice1_rsp_valid;
    wire [31:0] slice1_rsp_rdata;
    wire        slice2_rsp_valid;
    wire [31:0] slice2_rsp_rdata;
    wire        slice3_rsp_valid;
    wire [31:0] slice3_rsp_rdata;

    wire        cfg_op_pending;
    wire        cfg_op_target;
    wire        cfg_op_write;
    wire [2:0]  cfg_op_field;
    wire [9:0]  cfg_op_index;
    wire [31:0] cfg_op_wdata;
    wire        cfg_op_injected;
    wire        cfg_result_valid;
    wire [31:0] cfg_result_data;

    wire        op_accepted;
    wire        op_dropped;
    wire        result_refused;
    wire        ack_taken;

    register_block #(
        .DESTINATIONS (DESTINATIONS)
    ) u_register_block (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .ring_request     (ring_request),
        .ring_write       (access_write),
        .ring_address     (access_address),
        .ring_wdata       (access_wdata),
        .ring_acknowledge (ring_acknowledge),
        .ring_error       (ring_error),
        .ring_rdata       (ring_rdata),
        .init_done        (init_done),
        .op_accepted      (op_accepted),
        .op_dropped       (op_dropped),
        .result_refused   (result_refused),
        .ack_taken        (ack_taken),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_wdata    (cfg_req_wdata),
        .msg_rsp_valid    (msg_rsp_valid),
        .msg_rsp_rdata    (msg_rsp_rdata),
        .slice0_rsp_valid (slice0_rsp_valid),
        .slice0_rsp_rdata (slice0_rsp_rdata),
        .slice1_rsp_valid (slice1_rsp_valid),
        .slice1_rsp_rdata (slice1_rsp_rdata),
        .slice2_rsp_valid (slice2_rsp_valid),
        .slice2_rsp_rdata (slice2_rsp_rdata),
        .slice3_rsp_valid (slice3_rsp_valid),
        .slice3_rsp_rdata (slice3_rsp_rdata),
        .cfg_op_pending   (cfg_op_pending),
        .cfg_op_target    (cfg_op_target),
        .cfg_op_write     (cfg_op_write),
        .cfg_op_field     (cfg_op_field),
        .cfg_op_index     (cfg_op_index),
        .cfg_op_wdata     (cfg_op_wdata),
        .cfg_op_injected  (cfg_op_injected),
        .cfg_result_valid (cfg_result_valid),
        .cfg_result_data  (cfg_result_data)
    );

    // ========================================================================
    // Ingress
    // ========================================================================

    wire         ingress_valid;
    wire         ingress_cfg;
    wire [127:0] ingress_data;
    wire [1:0]   ingress_slice;
    wire [7:0]   ingress_index;
    wire [3:0]   ingress_status;

    wire [1:0]   queue_release;
    wire         queue_drain;

    ingress #(
        .DESTINATIONS (DESTINATIONS)
    ) u_ingress (
        .clk             (clk),
        .rst_n           (top_rst_n),
        .init_done       (init_done),
        .op_valid        (op_valid),
        .op_data         (op_data),
        .op_credit       (op_credit_q),
        .queue_release   (queue_release),
        .queue_drain     (queue_drain),
        .cfg_op_pending  (cfg_op_pending),
        .cfg_op_target   (cfg_op_target),
        .cfg_op_write    (cfg_op_write),
        .cfg_op_field    (cfg_op_field),
        .cfg_op_index    (cfg_op_index),
        .cfg_op_wdata    (cfg_op_wdata),
        .cfg_op_injected (cfg_op_injected),
        .op_accepted     (op_accepted),
        .op_dropped      (op_dropped),
        .out_valid       (ingress_valid),
        .out_cfg         (ingress_cfg),
        .out_data        (ingress_data),
        .out_slice       (ingress_slice),
        .out_index       (ingress_index),
        .out_status      (ingress_status)
    );

    // ========================================================================
    // Message unit
    // ========================================================================

    wire         msg_op_valid;
    wire         msg_op_cfg;
    wire [127:0] msg_op_data;
    wire [1:0]   msg_op_slice;
    wire [7:0]   msg_op_index;
    wire [3:0]   msg_op_status;
    wire [9:0]   msg_op_msg_id;
    wire [8:0]   msg_op_endpoint;
    wire [7:0]   msg_op_count;
    wire [7:0]   msg_op_total;
    wire [23:0]  msg_op_first;

    reg          north_vrd_valid;
    reg          north_vrd_accept;
    reg          north_vrd_complete;
    reg  [7:0]   north_vrd_total;
    reg  [23:0]  north_vrd_first;
    reg          south_vrd_valid;
    reg          south_vrd_accept;
    reg          south_vrd_complete;
    reg  [7:0]   south_vrd_total;
    reg  [23:0]  south_vrd_first;

    msg_unit u_msg (
        .clk                    (clk),
        .rst_n                  (msg_rst_n),
        .scan_en                (scan_en),
        .test_mode              (test_mode),
        .scan_in                (partition_scan_in),
        .scan_out               (msg_scan_out),
        .cfg_req_valid          (cfg_req_valid),
        .cfg_req_write          (cfg_req_write),
        .cfg_req_addr           (cfg_req_addr),
        .cfg_req_wdata          (cfg_req_wdata),
        .cfg_rsp_valid          (msg_rsp_valid),
        .cfg_rsp_rdata          (msg_rsp_rdata),
        .init_done              (msg_init_done),
        .op_in_valid            (ingress_valid),
        .op_in_cfg              (ingress_cfg),
        .op_in_data             (ingress_data),
        .op_in_slice            (ingress_slice),
        .op_in_index            (ingress_index),
        .op_in_status           (ingress_status),
        .queue_release          (queue_release),
        .queue_drain            (queue_drain),
        .op_out_valid           (msg_op_valid),
        .op_out_cfg             (msg_op_cfg),
        .op_out_data            (msg_op_data),
        .op_out_slice           (msg_op_slice),
        .op_out_index           (msg_op_index),
        .op_out_status          (msg_op_status),
        .op_out_msg_id          (msg_op_msg_id),
        .op_out_endpoint        (msg_op_endpoint),
        .op_out_count           (msg_op_count),
        .op_out_total           (msg_op_total),
        .op_out_first           (msg_op_first),
        .vrd_in_north_valid     (north_vrd_valid),
        .vrd_in_north_accept    (north_vrd_accept),
        .vrd_in_north_complete  (north_vrd_complete),
        .vrd_in_north_total     (north_vrd_total),
        .vrd_in_north_first     (north_vrd_first),
        .vrd_in_south_valid     (south_vrd_valid),
        .vrd_in_south_accept    (south_vrd_accept),
        .vrd_in_south_complete  (south_vrd_complete),
        .vrd_in_south_total     (south_vrd_total),
        .vrd_in_south_first     (south_vrd_first)
    );

    // ========================================================================
    // Op spine registers
    // ========================================================================

    // Plain pipeline stages between partition registers, without reset: they
    // copy the message unit's outputs, which are reset inside the partition.
    reg          north_op_valid;
    reg          north_op_cfg;
    reg  [127:0] north_op_data;
    reg  [1:0]   north_op_slice;
    reg  [7:0]   north_op_index;
    reg  [3:0]   north_op_status;
    reg  [9:0]   north_op_msg_id;
    reg  [8:0]   north_op_endpoint;
    reg  [7:0]   north_op_count;
    reg  [7:0]   north_op_total;
    reg  [23:0]  north_op_first;

    reg          south_op_valid;
    reg          south_op_cfg;
    reg  [127:0] south_op_data;
    reg  [1:0]   south_op_slice;
    reg  [7:0]   south_op_index;
    reg  [3:0]   south_op_status;
    reg  [9:0]   south_op_msg_id;
    reg  [8:0]   south_op_endpoint;
    reg  [7:0]   south_op_count;
    reg  [7:0]   south_op_total;
    reg  [23:0]  south_op_first;

    always @(posedge clk) begin
        north_op_valid    <= msg_op_valid;
        north_op_cfg      <= msg_op_cfg;
        north_op_data     <= msg_op_data;
        north_op_slice    <= msg_op_slice;
        north_op_index    <= msg_op_index;
        north_op_status   <= msg_op_status;
        north_op_msg_id   <= msg_op_msg_id;
        north_op_endpoint <= msg_op_endpoint;
        north_op_count    <= msg_op_count;
        north_op_total    <= msg_op_total;
        north_op_first    <= msg_op_first;
    end

    always @(posedge clk) begin
        south_op_valid    <= msg_op_valid;
        south_op_cfg      <= msg_op_cfg;
        south_op_data     <= msg_op_data;
        south_op_slice    <= msg_op_slice;
        south_op_index    <= msg_op_index;
        south_op_status   <= msg_op_status;
        south_op_msg_id   <= msg_op_msg_id;
        south_op_endpoint <= msg_op_endpoint;
        south_op_count    <= msg_op_count;
        south_op_total    <= msg_op_total;
        south_op_first    <= msg_op_first;
    end

    // ========================================================================
    // Verdict spine registers
    // ========================================================================

    wire         slice0_vrd_valid;
    wire         slice0_vrd_accept;
    wire         slice0_vrd_complete;
    wire [7:0]   slice0_vrd_total;
    wire [23:0]  slice0_vrd_first;
    wire         slice2_vrd_valid;
    wire         slice2_vrd_accept;
    wire         slice2_vrd_complete;
    wire [7:0]   slice2_vrd_total;
    wire [23:0]  slice2_vrd_first;

    always @(posedge clk) begin
        north_vrd_valid    <= slice0_vrd_valid;
        north_vrd_accept   <= slice0_vrd_accept;
        north_vrd_complete <= slice0_vrd_complete;
        north_vrd_total    <= slice0_vrd_total;
        north_vrd_first    <= slice0_vrd_first;
    end

    always @(posedge clk) begin
        south_vrd_valid    <= slice2_vrd_valid;
        south_vrd_accept   <= slice2_vrd_accept;
        south_vrd_complete <= slice2_vrd_complete;
        south_vrd_total    <= slice2_vrd_total;
        south_vrd_first    <= slice2_vrd_first;
    end

    // ========================================================================
    // North chain
    // ========================================================================

    wire         slice0_op_valid;
    wire         slice0_op_cfg;
    wire [127:0] slice0_op_data;
    wire [1:0]   slice0_op_slice;
    wire [7:0]   slice0_op_index;
    wire [3:0]   slice0_op_status;
    wire [9:0]   slice0_op_msg_id;
    wire [8:0]   slice0_op_endpoint;
    wire [7:0]   slice0_op_count;
    wire [7:0]   slice0_op_total;
    wire [23:0]  slice0_op_first;

    wire         slice0_res_valid;
    wire         slice0_res_cfg;
    wire [127:0] slice0_res_data;

    wire         slice1_vrd_valid;
    wire         slice1_vrd_accept;
    wire         slice1_vrd_complete;
    wire [7:0]   slice1_vrd_total;
    wire [23:0]  slice1_vrd_first;

    wire         slice0_ack_valid;
    wire [47:0]  slice0_ack_data;
    wire         slice0_ack_credit;
    wire         slice0_unused_ack_credit;

    node_slice u_slice0 (
        .clk              (clk),
        .rst_n            (slice0_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (partition_scan_in),
        .scan_out         (slice0_scan_out),
        .slice_id         (2'd0),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_wdata    (cfg_req_wdata),
        .cfg_rsp_valid    (slice0_rsp_valid),
        .cfg_rsp_rdata    (slice0_rsp_rdata),
        .init_done        (slice0_init_done),
        .op_in_valid      (north_op_valid),
        .op_in_cfg        (north_op_cfg),
        .op_in_data       (north_op_data),
        .op_in_slice      (north_op_slice),
        .op_in_index      (north_op_index),
        .op_in_status     (north_op_status),
        .op_in_msg_id     (north_op_msg_id),
        .op_in_endpoint   (north_op_endpoint),
        .op_in_count      (north_op_count),
        .op_in_total      (north_op_total),
        .op_in_first      (north_op_first),
        .op_out_valid     (slice0_op_valid),
        .op_out_cfg       (slice0_op_cfg),
        .op_out_data      (slice0_op_data),
        .op_out_slice     (slice0_op_slice),
        .op_out_index     (slice0_op_index),
        .op_out_status    (slice0_op_status),
        .op_out_msg_id    (slice0_op_msg_id),
        .op_out_endpoint  (slice0_op_endpoint),
        .op_out_count     (slice0_op_count),
        .op_out_total     (slice0_op_total),
        .op_out_first     (slice0_op_first),
        .res_in_valid     (1'b0),
        .res_in_cfg       (1'b0),
        .res_in_data      (128'd0),
        .res_out_valid    (slice0_res_valid),
        .res_out_cfg      (slice0_res_cfg),
        .res_out_data     (slice0_res_data),
        .vrd_in_valid     (slice1_vrd_valid),
        .vrd_in_accept    (slice1_vrd_accept),
        .vrd_in_complete  (slice1_vrd_complete),
        .vrd_in_total     (slice1_vrd_total),
        .vrd_in_first     (slice1_vrd_first),
        .vrd_out_valid    (slice0_vrd_valid),
        .vrd_out_accept   (slice0_vrd_accept),
        .vrd_out_complete (slice0_vrd_complete),
        .vrd_out_total    (slice0_vrd_total),
        .vrd_out_first    (slice0_vrd_first),
        .ack_in_valid     (1'b0),
        .ack_in_data      (48'd0),
        .ack_in_credit    (slice0_unused_ack_credit),
        .ack_out_valid    (slice0_ack_valid),
        .ack_out_data     (slice0_ack_data),
        .ack_out_credit   (slice0_ack_credit)
    );

    wire         slice1_unused_op_valid;
    wire         slice1_unused_op_cfg;
    wire [127:0] slice1_unused_op_data;
    wire [1:0]   slice1_unused_op_slice;
    wire [7:0]   slice1_unused_op_index;
    wire [3:0]   slice1_unused_op_status;
    wire [9:0]   slice1_unused_op_msg_id;
    wire [8:0]   slice1_unused_op_endpoint;
    wire [7:0]   slice1_unused_op_count;
    wire [7:0]   slice1_unused_op_total;
    wire [23:0]  slice1_unused_op_first;

    wire         slice1_res_valid;
    wire         slice1_res_cfg;
    wire [127:0] slice1_res_data;

    wire         slice1_ack_valid;
    wire [47:0]  slice1_ack_data;
    wire         slice1_ack_credit;

    node_slice u_slice1 (
        .clk              (clk),
        .rst_n            (slice1_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (partition_scan_in),
        .scan_out         (slice1_scan_out),
        .slice_id         (2'd1),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_wdata    (cfg_req_wdata),
        .cfg_rsp_valid    (slice1_rsp_valid),
        .cfg_rsp_rdata    (slice1_rsp_rdata),
        .init_done        (slice1_init_done),
        .op_in_valid      (slice0_op_valid),
        .op_in_cfg        (slice0_op_cfg),
        .op_in_data       (slice0_op_data),
        .op_in_slice      (slice0_op_slice),
        .op_in_index      (slice0_op_index),
        .op_in_status     (slice0_op_status),
        .op_in_msg_id     (slice0_op_msg_id),
        .op_in_endpoint   (slice0_op_endpoint),
        .op_in_count      (slice0_op_count),
        .op_in_total      (slice0_op_total),
        .op_in_first      (slice0_op_first),
        .op_out_valid     (slice1_unused_op_valid),
        .op_out_cfg       (slice1_unused_op_cfg),
        .op_out_data      (slice1_unused_op_data),
        .op_out_slice     (slice1_unused_op_slice),
        .op_out_index     (slice1_unused_op_index),
        .op_out_status    (slice1_unused_op_status),
        .op_out_msg_id    (slice1_unused_op_msg_id),
        .op_out_endpoint  (slice1_unused_op_endpoint),
        .op_out_count     (slice1_unused_op_count),
        .op_out_total     (slice1_unused_op_total),
        .op_out_first     (slice1_unused_op_first),
        .res_in_valid     (slice0_res_valid),
        .res_in_cfg       (slice0_res_cfg),
        .res_in_data      (slice0_res_data),
        .res_out_valid    (slice1_res_valid),
        .res_out_cfg      (slice1_res_cfg),
        .res_out_data     (slice1_res_data),
        .vrd_in_valid     (1'b0),
        .vrd_in_accept    (1'b0),
        .vrd_in_complete  (1'b0),
        .vrd_in_total     (8'd0),
        .vrd_in_first     (24'd0),
        .vrd_out_valid    (slice1_vrd_valid),
        .vrd_out_accept   (slice1_vrd_accept),
        .vrd_out_complete (slice1_vrd_complete),
        .vrd_out_total    (slice1_vrd_total),
        .vrd_out_first    (slice1_vrd_first),
        .ack_in_valid     (slice0_ack_valid),
        .ack_in_data      (slice0_ack_data),
        .ack_in_credit    (slice0_ack_credit),
        .ack_out_valid    (slice1_ack_valid),
        .ack_out_data     (slice1_ack_data),
        .ack_out_credit   (slice1_ack_credit)
    );

    // ========================================================================
    // South chain
    // ========================================================================

    wire         slice2_op_valid;
    wire         slice2_op_cfg;
    wire [127:0] slice2_op_data;
    wire [1:0]   slice2_op_slice;
    wire [7:0]   slice2_op_index;
    wire [3:0]   slice2_op_status;
    wire [9:0]   slice2_op_msg_id;
    wire [8:0]   slice2_op_endpoint;
    wire [7:0]   slice2_op_count;
    wire [7:0]   slice2_op_total;
    wire [23:0]  slice2_op_first;

    wire         slice2_res_valid;
    wire         slice2_res_cfg;
    wire [127:0] slice2_res_data;

    wire         slice3_vrd_valid;
    wire         slice3_vrd_accept;
    wire         slice3_vrd_complete;
    wire [7:0]   slice3_vrd_total;
    wire [23:0]  slice3_vrd_first;

    wire         slice2_ack_valid;
    wire [47:0]  slice2_ack_data;
    wire         slice2_ack_credit;
    wire         slice2_unused_ack_credit;

    node_slice u_slice2 (
        .clk              (clk),
        .rst_n            (slice2_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (partition_scan_in),
        .scan_out         (slice2_scan_out),
        .slice_id         (2'd2),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_wdata    (cfg_req_wdata),
        .cfg_rsp_valid    (slice2_rsp_valid),
        .cfg_rsp_rdata    (slice2_rsp_rdata),
        .init_done        (slice2_init_done),
        .op_in_valid      (south_op_valid),
        .op_in_cfg        (south_op_cfg),
        .op_in_data       (south_op_data),
        .op_in_slice      (south_op_slice),
        .op_in_index      (south_op_index),
        .op_in_status     (south_op_status),
        .op_in_msg_id     (south_op_msg_id),
        .op_in_endpoint   (south_op_endpoint),
        .op_in_count      (south_op_count),
        .op_in_total      (south_op_total),
        .op_in_first      (south_op_first),
        .op_out_valid     (slice2_op_valid),
        .op_out_cfg       (slice2_op_cfg),
        .op_out_data      (slice2_op_data),
        .op_out_slice     (slice2_op_slice),
        .op_out_index     (slice2_op_index),
        .op_out_status    (slice2_op_status),
        .op_out_msg_id    (slice2_op_msg_id),
        .op_out_endpoint  (slice2_op_endpoint),
        .op_out_count     (slice2_op_count),
        .op_out_total     (slice2_op_total),
        .op_out_first     (slice2_op_first),
        .res_in_valid     (1'b0),
        .res_in_cfg       (1'b0),
        .res_in_data      (128'd0),
        .res_out_valid    (slice2_res_valid),
        .res_out_cfg      (slice2_res_cfg),
        .res_out_data     (slice2_res_data),
        .vrd_in_valid     (slice3_vrd_valid),
        .vrd_in_accept    (slice3_vrd_accept),
        .vrd_in_complete  (slice3_vrd_complete),
        .vrd_in_total     (slice3_vrd_total),
        .vrd_in_first     (slice3_vrd_first),
        .vrd_out_valid    (slice2_vrd_valid),
        .vrd_out_accept   (slice2_vrd_accept),
        .vrd_out_complete (slice2_vrd_complete),
        .vrd_out_total    (slice2_vrd_total),
        .vrd_out_first    (slice2_vrd_first),
        .ack_in_valid     (1'b0),
        .ack_in_data      (48'd0),
        .ack_in_credit    (slice2_unused_ack_credit),
        .ack_out_valid    (slice2_ack_valid),
        .ack_out_data     (slice2_ack_data),
        .ack_out_credit   (slice2_ack_credit)
    );

    wire         slice3_unused_op_valid;
    wire         slice3_unused_op_cfg;
    wire [127:0] slice3_unused_op_data;
    wire [1:0]   slice3_unused_op_slice;
    wire [7:0]   slice3_unused_op_index;
    wire [3:0]   slice3_unused_op_status;
    wire [9:0]   slice3_unused_op_msg_id;
    wire [8:0]   slice3_unused_op_endpoint;
    wire [7:0]   slice3_unused_op_count;
    wire [7:0]   slice3_unused_op_total;
    wire [23:0]  slice3_unused_op_first;

    wire         slice3_res_valid;
    wire         slice3_res_cfg;
    wire [127:0] slice3_res_data;

    wire         slice3_ack_valid;
    wire [47:0]  slice3_ack_data;
    wire         slice3_ack_credit;

    node_slice u_slice3 (
        .clk              (clk),
        .rst_n            (slice3_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (partition_scan_in),
        .scan_out         (slice3_scan_out),
        .slice_id         (2'd3),
        .cfg_req_valid    (cfg_req_valid),
        .cfg_req_write    (cfg_req_write),
        .cfg_req_addr     (cfg_req_addr),
        .cfg_req_wdata    (cfg_req_wdata),
        .cfg_rsp_valid    (slice3_rsp_valid),
        .cfg_rsp_rdata    (slice3_rsp_rdata),
        .init_done        (slice3_init_done),
        .op_in_valid      (slice2_op_valid),
        .op_in_cfg        (slice2_op_cfg),
        .op_in_data       (slice2_op_data),
        .op_in_slice      (slice2_op_slice),
        .op_in_index      (slice2_op_index),
        .op_in_status     (slice2_op_status),
        .op_in_msg_id     (slice2_op_msg_id),
        .op_in_endpoint   (slice2_op_endpoint),
        .op_in_count      (slice2_op_count),
        .op_in_total      (slice2_op_total),
        .op_in_first      (slice2_op_first),
        .op_out_valid     (slice3_unused_op_valid),
        .op_out_cfg       (slice3_unused_op_cfg),
        .op_out_data      (slice3_unused_op_data),
        .op_out_slice     (slice3_unused_op_slice),
        .op_out_index     (slice3_unused_op_index),
        .op_out_status    (slice3_unused_op_status),
        .op_out_msg_id    (slice3_unused_op_msg_id),
        .op_out_endpoint  (slice3_unused_op_endpoint),
        .op_out_count     (slice3_unused_op_count),
        .op_out_total     (slice3_unused_op_total),
        .op_out_first     (slice3_unused_op_first),
        .res_in_valid     (slice2_res_valid),
        .res_in_cfg       (slice2_res_cfg),
        .res_in_data      (slice2_res_data),
        .res_out_valid    (slice3_res_valid),
        .res_out_cfg      (slice3_res_cfg),
        .res_out_data     (slice3_res_data),
        .vrd_in_valid     (1'b0),
        .vrd_in_accept    (1'b0),
        .vrd_in_complete  (1'b0),
        .vrd_in_total     (8'd0),
        .vrd_in_first     (24'd0),
        .vrd_out_valid    (slice3_vrd_valid),
        .vrd_out_accept   (slice3_vrd_accept),
        .vrd_out_complete (slice3_vrd_complete),
        .vrd_out_total    (slice3_vrd_total),
        .vrd_out_first    (slice3_vrd_first),
        .ack_in_valid     (slice2_ack_valid),
        .ack_in_data      (slice2_ack_data),
        .ack_in_credit    (slice2_ack_credit),
        .ack_out_valid    (slice3_ack_valid),
        .ack_out_data     (slice3_ack_data),
        .ack_out_credit   (slice3_ack_credit)
    );

    // ========================================================================
    // Egress
    // ========================================================================

    egress u_egress (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .init_done        (init_done),
        .north_res_valid  (slice1_res_valid),
        .north_res_cfg    (slice1_res_cfg),
        .north_res_data   (slice1_res_data),
        .south_res_valid  (slice3_res_valid),
        .south_res_cfg    (slice3_res_cfg),
        .south_res_data   (slice3_res_data),
        .north_ack_valid  (slice1_ack_valid),
        .north_ack_data   (slice1_ack_data),
        .north_ack_credit (slice1_ack_credit),
        .south_ack_valid  (slice3_ack_valid),
        .south_ack_data   (slice3_ack_data),
        .south_ack_credit (slice3_ack_credit),
        .res_valid        (res_valid_q),
        .res_data         (res_data),
        .ack_valid        (ack_valid_q),
        .ack_data         (ack_data),
        .ack_ready        (ack_ready),
        .cfg_result_valid (cfg_result_valid),
        .cfg_result_data  (cfg_result_data),
        .result_refused   (result_refused),
        .ack_taken        (ack_taken)
    );

    // ========================================================================
    // Open ends
    // ========================================================================

    // Chain ends and scan ports have no load in the RTL
    wire unused_ends = ^{scan_in,
                         msg_scan_out,
                         slice0_scan_out,
                         slice1_scan_out,
                         slice2_scan_out,
                         slice3_scan_out,
                         slice0_unused_ack_credit,
                         slice2_unused_ack_credit,
                         slice1_unused_op_valid,
                         slice1_unused_op_cfg,
                         slice1_unused_op_data,
                         slice1_unused_op_slice,
                         slice1_unused_op_index,
                         slice1_unused_op_status,
                         slice1_unused_op_msg_id,
                         slice1_unused_op_endpoint,
                         slice1_unused_op_count,
                         slice1_unused_op_total,
                         slice1_unused_op_first,
                         slice3_unused_op_valid,
                         slice3_unused_op_cfg,
                         slice3_unused_op_data,
                         slice3_unused_op_slice,
                         slice3_unused_op_index,
                         slice3_unused_op_status,
                         slice3_unused_op_msg_id,
                         slice3_unused_op_endpoint,
                         slice3_unused_op_count,
                         slice3_unused_op_total,
                         slice3_unused_op_first};

endmodule
