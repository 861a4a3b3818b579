// ============================================================================
// msg_unit_sides.sv : message unit and a mutant, memories cut
// ============================================================================

// Both sides have the same ports, so that the two copies can be matched
// wire by wire. The register files are cut: their read data are free
// inputs that both copies share, and their inputs are compared.

`define MSG_UNIT_SIDE_PORTS \
    input  wire         clk, \
    input  wire         rst_n, \
    input  wire         scan_en, \
    input  wire         test_mode, \
    input  wire [3:0]   scan_in, \
    output wire [3:0]   scan_out, \
    input  wire         cfg_req_valid, \
    input  wire         cfg_req_write, \
    input  wire [15:0]  cfg_req_addr, \
    input  wire [31:0]  cfg_req_wdata, \
    output wire         cfg_rsp_valid, \
    output wire [31:0]  cfg_rsp_rdata, \
    output wire         init_done, \
    input  wire         op_in_valid, \
    input  wire         op_in_cfg, \
    input  wire [127:0] op_in_data, \
    input  wire [1:0]   op_in_slice, \
    input  wire [7:0]   op_in_index, \
    input  wire [3:0]   op_in_status, \
    output wire [1:0]   queue_release, \
    output wire         queue_drain, \
    output wire         op_out_valid, \
    output wire         op_out_cfg, \
    output wire [127:0] op_out_data, \
    output wire [1:0]   op_out_slice, \
    output wire [7:0]   op_out_index, \
    output wire [3:0]   op_out_status, \
    output wire [9:0]   op_out_msg_id, \
    output wire [8:0]   op_out_endpoint, \
    output wire [7:0]   op_out_count, \
    output wire [7:0]   op_out_total, \
    output wire [23:0]  op_out_first, \
    input  wire         vrd_in_north_valid, \
    input  wire         vrd_in_north_accept, \
    input  wire         vrd_in_north_complete, \
    input  wire [7:0]   vrd_in_north_total, \
    input  wire [23:0]  vrd_in_north_first, \
    input  wire         vrd_in_south_valid, \
    input  wire         vrd_in_south_accept, \
    input  wire         vrd_in_south_complete, \
    input  wire [7:0]   vrd_in_south_total, \
    input  wire [23:0]  vrd_in_south_first, \
    input  wire [767:0]  cut_cell_outputs, \
    output wire [1727:0] cut_cell_inputs

`define MSG_UNIT_SIDE_CONNECTIONS \
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out), \
    .cfg_req_valid(cfg_req_valid), .cfg_req_write(cfg_req_write), .cfg_req_addr(cfg_req_addr), .cfg_req_wdata(cfg_req_wdata), \
    .cfg_rsp_valid(cfg_rsp_valid), .cfg_rsp_rdata(cfg_rsp_rdata), .init_done(init_done), \
    .op_in_valid(op_in_valid), .op_in_cfg(op_in_cfg), .op_in_data(op_in_data), .op_in_slice(op_in_slice), \
    .op_in_index(op_in_index), .op_in_status(op_in_status), .queue_release(queue_release), .queue_drain(queue_drain), \
    .op_out_valid(op_out_valid), .op_out_cfg(op_out_cfg), .op_out_data(op_out_data), .op_out_slice(op_out_slice), \
    .op_out_index(op_out_index), .op_out_status(op_out_status), .op_out_msg_id(op_out_msg_id), \
    .op_out_endpoint(op_out_endpoint), .op_out_count(op_out_count), .op_out_total(op_out_total), .op_out_first(op_out_first), \
    .vrd_in_north_valid(vrd_in_north_valid), .vrd_in_north_accept(vrd_in_north_accept), \
    .vrd_in_north_complete(vrd_in_north_complete), .vrd_in_north_total(vrd_in_north_total), \
    .vrd_in_north_first(vrd_in_north_first), \
    .vrd_in_south_valid(vrd_in_south_valid), .vrd_in_south_accept(vrd_in_south_accept), \
    .vrd_in_south_complete(vrd_in_south_complete), .vrd_in_south_total(vrd_in_south_total), \
    .vrd_in_south_first(vrd_in_south_first), \
    .cut_cell_outputs(cut_cell_outputs), .cut_cell_inputs(cut_cell_inputs)

// ============================================================================
// Reset ACK of mutant 9
// ============================================================================

// The mutant writes an ACK into stage 8 at every reset edge, and that ACK
// moves on to the commit after the reset. Each side follows it from its own
// reset, taps the registers around it and compares them with its stage
// masked. Each side also keeps the state that makes the ACK harmless: no
// older op beyond it, no queued entry and no count to discard, the sweep
// running and no verdict.
`define RESET_ACK_TRACKER \
    (* keep *) wire [9:0]  tap_track_send; \
    (* keep *) wire [9:0]  tap_track_ack; \
    (* keep *) wire [9:0]  tap_track_config; \
    (* keep *) wire [9:0]  tap_track_update; \
    (* keep *) wire [9:0]  tap_track_complete; \
    (* keep *) wire [19:0] tap_queued_count; \
    (* keep *) wire [1:0]  tap_queued_count_first; \
    (* keep *) wire        tap_op6_is_ack; \
    (* keep *) wire        tap_sweep_active; \
    (* keep *) wire [6:0]  tap_sweep_counter; \
    (* keep *) wire        tap_north_valid; \
    (* keep *) wire        tap_south_valid; \
    (* keep *) wire [5:0]  tap_fill; \
    (* keep *) wire        tap_head_valid; \
    (* keep *) wire        tap_head_wait; \
    (* keep *) wire        tap_ack_refused; \
    \
    reg        ack_live    = 1'b0; \
    reg        ack_clean   = 1'b0; \
    reg  [3:0] ack_offset  = 4'd0; \
    reg  [3:0] reset_edges = 4'd0; \
    \
    always @(posedge clk) begin \
        reset_edges <= out_of_reset ? 4'd0 : reset_edges + {3'd0, reset_edges != 4'd15}; \
        if (!out_of_reset) begin \
            ack_live   <= 1'b1; \
            ack_clean  <= reset_edges >= 4'd2; \
            ack_offset <= 4'd0; \
        end else if (ack_live) begin \
            ack_live   <= ack_offset != 4'd9; \
            ack_offset <= ack_offset + 4'd1; \
        end \
    end \
    \
    wire [9:0] ack_stage = ack_live ? 10'd1 << ack_offset : 10'd0; \
    wire [9:0] ack_front = ack_live ? 10'h3FF << ack_offset : 10'd0; \
    wire [1:0] ack_count = tap_queued_count[2*ack_offset +: 2]; \
    \
    (* keep *) wire [9:0] track_ack_other   = tap_track_ack & ~ack_stage; \
    (* keep *) wire       head_wait_used    = tap_head_valid & tap_head_wait; \
    (* keep *) wire       ack_refused_other = tap_ack_refused & ~ack_stage[9]; \
    \
    wire [9:0] older_ops = tap_track_send | track_ack_other | tap_track_config | tap_track_update | tap_track_complete;

`define RESET_ACK_INVARIANTS \
    always @(*) begin \
        if (reset_edges >= 4'd1) assert (!tap_op6_is_ack); \
        if (reset_edges >= 4'd2) assert (tap_queued_count_first == 2'd0); \
        if (ack_live) begin \
            assert (ack_offset <= 4'd9); \
            assert ((older_ops & ack_front) == 10'd0); \
            assert (tap_sweep_active && tap_sweep_counter == {3'd0, ack_offset}); \
            assert (!tap_north_valid && !tap_south_valid); \
            assert (tap_fill == 6'd0 && !tap_head_valid); \
            if (out_of_reset) assert (ack_clean); \
            if (ack_clean) assert (ack_count == 2'd0); \
        end \
    end

// ============================================================================
// RTL side, with the testbench's conditions
// ============================================================================

module msg_unit_gold_side (
    `MSG_UNIT_SIDE_PORTS
);

    wire out_of_reset;

    msg_unit_probe u_unit (
        `MSG_UNIT_SIDE_CONNECTIONS,
        .probe_out_of_reset (out_of_reset)
    );

    // South verdict accepted only with its valid, while out of reset
`ifdef VERDICT_PAIRING
    always @(*) if (out_of_reset) assume (vrd_in_south_valid | ~vrd_in_south_accept);
`endif

`ifdef RESET_ACK
    `RESET_ACK_TRACKER
`ifndef DIFFERENCE_SEARCH
    `RESET_ACK_INVARIANTS
`endif

    // Core reset of at least 8 cycles
`ifdef RESET_LENGTH
    always @(*) assume (!out_of_reset || reset_edges == 4'd0 || reset_edges >= 4'd8);
`endif

    // No verdict while the clearing sweep runs
`ifdef SWEEP_SILENCE
    always @(*) if (out_of_reset && tap_sweep_active) assume (!vrd_in_north_valid && !vrd_in_south_valid);
`endif
`endif

    // A search for a difference toggles the clock at every step and holds
    // the other inputs at an ACK op with one queued entry for a south slice,
    // so that it reaches the commit stage in few steps. The invariants of
    // the reset ACK are left out, so that only the copies are compared.
`ifdef DIFFERENCE_SEARCH
    reg clock_before = 1'b0;

    always @($global_clock) clock_before <= clk;

    always @(*) begin
        assume (clk != clock_before);
        assume (!scan_en && !test_mode && !cfg_req_valid && !op_in_cfg);
        assume (op_in_status == 4'd0 && op_in_slice == 2'd2 && op_in_data == {2'd2, 10'd0, 2'd1, 114'd0});
        assume (!vrd_in_north_valid && !vrd_in_north_accept);
        assume (cut_cell_outputs == 768'd0);
    end
`endif

endmodule

// ============================================================================
// Mutant side
// ============================================================================

module msg_unit_mutant_side (
    `MSG_UNIT_SIDE_PORTS
);

    wire out_of_reset;

    msg_unit_mutant u_unit (
        `MSG_UNIT_SIDE_CONNECTIONS,
        .probe_out_of_reset (out_of_reset)
    );

`ifdef RESET_ACK
    `RESET_ACK_TRACKER
`ifndef DIFFERENCE_SEARCH
    `RESET_ACK_INVARIANTS
`endif
`endif

endmodule
