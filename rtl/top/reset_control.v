// ============================================================================
// reset_control.v : core reset pipeline and init collection
// ============================================================================

module reset_control (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire msg_init_done,
    input  wire slice0_init_done,
    input  wire slice1_init_done,
    input  wire slice2_init_done,
    input  wire slice3_init_done,
    output wire msg_rst_n,
    output wire slice0_rst_n,
    output wire slice1_rst_n,
    output wire slice2_rst_n,
    output wire slice3_rst_n,
    output wire top_rst_n,
    output reg  init_done
);

    wire core_rst_n;

    sync_reset u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // Partition reset stages
    // ------------------------------------------------------------------------

    reg core_rst_stage1_n;
    reg msg_rst_stage2_n;
    reg slice0_rst_stage2_n;
    reg slice1_rst_stage2_n;
    reg slice2_rst_stage2_n;
    reg slice3_rst_stage2_n;

    always @(posedge clk) begin
        core_rst_stage1_n   <= core_rst_n;
        msg_rst_stage2_n    <= core_rst_stage1_n;
        slice0_rst_stage2_n <= core_rst_stage1_n;
        slice1_rst_stage2_n <= core_rst_stage1_n;
        slice2_rst_stage2_n <= core_rst_stage1_n;
        slice3_rst_stage2_n <= core_rst_stage1_n;
    end

    assign msg_rst_n    = msg_rst_stage2_n;
    assign slice0_rst_n = slice0_rst_stage2_n;
    assign slice1_rst_n = slice1_rst_stage2_n;
    assign slice2_rst_n = slice2_rst_stage2_n;
    assign slice3_rst_n = slice3_rst_stage2_n;

    // The top's own logic takes the synchronizer output directly. It leaves
    // reset before the partitions, and waits for init_done before it sends
    // them anything.
    assign top_rst_n = core_rst_n;

    // ------------------------------------------------------------------------
    // Init collection
    // ------------------------------------------------------------------------

    wire partitions_init_done = msg_init_done & slice0_init_done & slice1_init_done & slice2_init_done & slice3_init_done;

    always @(posedge clk) begin
        if (!top_rst_n) begin
            init_done <= 1'b0;
        end else begin
            init_done <= partitions_init_done;
        end
    end

endmodule
