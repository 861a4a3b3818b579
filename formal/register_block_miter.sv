// ============================================================================
// register_block_miter.sv : register block against a mutant, same inputs
// ============================================================================

module register_block_miter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ring_request,
    input  wire        ring_write,
    input  wire [31:0] ring_address,
    input  wire [31:0] ring_wdata,
    input  wire        init_done,
    input  wire        op_accepted,
    input  wire        op_dropped,
    input  wire        result_refused,
    input  wire        ack_taken,
    input  wire [4:0]  rsp_valid,
    input  wire [31:0] rsp_rdata,
    input  wire        cfg_op_injected,
    input  wire        cfg_result_valid,
    input  wire [31:0] cfg_result_data
);

    wire [131:0] gold_out;
    wire [131:0] mutant_out;

`define PORTS(out) \
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), \
        .ring_request(ring_request), .ring_write(ring_write), .ring_address(ring_address), .ring_wdata(ring_wdata), \
        .ring_acknowledge(out[0]), .ring_error(out[1]), .ring_rdata(out[33:2]), \
        .init_done(init_done), .op_accepted(op_accepted), .op_dropped(op_dropped), .result_refused(result_refused), .ack_taken(ack_taken), \
        .cfg_req_valid(out[34]), .cfg_req_write(out[35]), .cfg_req_addr(out[51:36]), .cfg_req_wdata(out[83:52]), \
        .msg_rsp_valid(rsp_valid[0]), .msg_rsp_rdata(rsp_rdata), .slice0_rsp_valid(rsp_valid[1]), .slice0_rsp_rdata(rsp_rdata), \
        .slice1_rsp_valid(rsp_valid[2]), .slice1_rsp_rdata(rsp_rdata), .slice2_rsp_valid(rsp_valid[3]), .slice2_rsp_rdata(rsp_rdata), \
        .slice3_rsp_valid(rsp_valid[4]), .slice3_rsp_rdata(rsp_rdata), \
        .cfg_op_pending(out[84]), .cfg_op_target(out[85]), .cfg_op_write(out[86]), .cfg_op_field(out[89:87]), .cfg_op_index(out[99:90]), \
        .cfg_op_wdata(out[131:100]), \
        .cfg_op_injected(cfg_op_injected), .cfg_result_valid(cfg_result_valid), .cfg_result_data(cfg_result_data)

    wire [2:0] gold_state;
    wire       gold_request_seen;

    register_block_probe gold (`PORTS(gold_out), .probe_state(gold_state), .probe_request_seen(gold_request_seen));
    register_block_mutant mutant (`PORTS(mutant_out), .probe_state(), .probe_request_seen());

    // Core reset first
    reg [3:0] cycle = 0;
    always @(posedge clk) if (cycle != 4'd15) cycle <= cycle + 4'd1;
    always @(*) if (cycle < 4'd3) assume (!rst_n);

    // Partition answer within 4 cycles of its request
    reg       outstanding = 0;
    reg [2:0] age = 0;
    always @(posedge clk) begin
        if (!rst_n) begin
            outstanding <= 1'b0;
        end else if (gold_out[34]) begin
            outstanding <= 1'b1;
            age <= 3'd0;
        end else if (|rsp_valid) begin
            outstanding <= 1'b0;
        end else if (outstanding) begin
            age <= age + 3'd1;
        end
    end
`ifndef NO_PARTITION_BOUND
    always @(*) if (outstanding && age == 3'd3 && !gold_out[34]) assume (rsp_valid != 5'd0);
`endif

    // A ring request is seen rising only by an idle register block
    reg seen_last = 0;
    always @(posedge clk) seen_last <= gold_request_seen;
`ifndef NO_IDLE_REQUEST
    always @(*) if (!seen_last && gold_request_seen) assume (gold_state == 3'd0);
`endif

    // Same outputs after the reset
    always @(*) if (cycle > 4'd3) assert (gold_out == mutant_out);
endmodule
