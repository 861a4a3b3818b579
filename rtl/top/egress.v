// ============================================================================
// egress.v : result merge, ack merge and east output registers
// ============================================================================

module egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         init_done,

    input  wire         north_res_valid,
    input  wire         north_res_cfg,
    input  wire [127:0] north_res_data,
    input  wire         south_res_valid,
    input  wire         south_res_cfg,
    input  wire [127:0] south_res_data,

    input  wire         north_ack_valid,
    input  wire [47:0]  north_ack_data,
    output reg          north_ack_credit,
    input  wire         south_ack_valid,
    input  wire [47:0]  south_ack_data,
    output reg          south_ack_credit,

    output reg          res_valid,
    output reg  [127:0] res_data,
    output reg          ack_valid,
    output reg  [47:0]  ack_data,
    input  wire         ack_ready,

    output reg          cfg_result_valid,
    output reg  [31:0]  cfg_result_data,
    output reg          result_refused,
    output reg          ack_taken
);

    // Status codes counted as refusals: 1 to 5, 9 and 12 to 15
    localparam [15:0] REFUSED_STATUS = 16'hF23E;
    localparam [2:0]  ACK_CREDITS    = 3'd4;

    // ------------------------------------------------------------------------
    // Result merge register
    // ------------------------------------------------------------------------

    reg         merge_valid;
    reg         merge_cfg;
    reg [127:0] merge_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_cfg   <= 1'b0;
        end else begin
            merge_valid <= north_res_valid | south_res_valid;
            merge_cfg   <= north_res_valid ? north_res_cfg : south_res_cfg;
        end
    end

    always @(posedge clk) begin
        merge_data <= north_res_valid ? north_res_data : south_res_data;
    end

    wire [3:0] merge_status = merge_data[115:112];

    // ------------------------------------------------------------------------
    // East result register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid        <= 1'b0;
            cfg_result_valid <= 1'b0;
            result_refused   <= 1'b0;
        end else begin
            res_valid        <= merge_valid & !merge_cfg;
            cfg_result_valid <= merge_valid & merge_cfg;
            result_refused   <= merge_valid & !merge_cfg & REFUSED_STATUS[merge_status];
        end
    end

    always @(posedge clk) begin
        res_data <= merge_data;
    end

    // ------------------------------------------------------------------------
    // Configuration read data
    // ------------------------------------------------------------------------

    wire cfg_result_clk;

    clock_gate u_cfg_result_gate (
        .clk         (clk),
        .enable      (merge_valid & merge_cfg),
        .test_enable (scan_en),
        .gated_clk   (cfg_result_clk)
    );

    always @(posedge cfg_result_clk) begin
        cfg_result_data <= merge_data[31:0];
    end

    // ------------------------------------------------------------------------
    // Ack buffers
    // ------------------------------------------------------------------------

    wire        north_head_valid;
    wire [47:0] north_head_data;
    wire        north_pop;
    wire        south_head_valid;
    wire [47:0] south_head_data;
    wire        south_pop;

    ack_buffer u_north_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (north_ack_valid),
        .write_data  (north_ack_data),
        .read_enable (north_pop),
        .head_valid  (north_head_valid),
        .head_data   (north_head_data)
    );

    ack_buffer u_south_buffer (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_valid (south_ack_valid),
        .write_data  (south_ack_data),
        .read_enable (south_pop),
        .head_valid  (south_head_valid),
        .head_data   (south_head_data)
    );

    // ------------------------------------------------------------------------
    // Round-robin merge
    // ------------------------------------------------------------------------

    reg last_from_north;

    wire ack_load    = !ack_valid | ack_ready;
    wire pick_south  = south_head_valid & (!north_head_valid | last_from_north);
    wire pick_any    = north_head_valid | south_head_valid;
    wire ack_leaving = ack_valid & ack_ready;

    assign north_pop = ack_load & north_head_valid & !pick_south;
    assign south_pop = ack_load & pick_south;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_valid       <= 1'b0;
            last_from_north <= 1'b0;
        end else if (ack_load) begin
            ack_valid <= pick_any;
            if (pick_any) begin
                last_from_north <= !pick_south;
            end
        end
    end

    // ack_ready arrives late in the cycle, so it reaches the data register
    // only through the enable of its clock gate
    wire ack_data_clk;

    clock_gate u_ack_data_gate (
        .clk         (clk),
        .enable      (ack_load),
        .test_enable (scan_en),
        .gated_clk   (ack_data_clk)
    );

    always @(posedge ack_data_clk) begin
        ack_data <= pick_south ? south_head_data : north_head_data;
    end

    // ------------------------------------------------------------------------
    // Credits back to the chains
    // ------------------------------------------------------------------------

    // A credit goes back when a request leaves its buffer. The initial credits
    // follow one per cycle after init_done, because an east slice that is
    // still in reset would lose them.
    reg [2:0] north_initial_credits;
    reg [2:0] south_initial_credits;

    wire north_initial_grant = init_done & (north_initial_credits != 3'd0) & !north_pop;
    wire south_initial_grant = init_done & (south_initial_credits != 3'd0) & !south_pop;

    always @(posedge clk) begin
        if (!rst_n) begin
            north_initial_credits <= ACK_CREDITS;
            south_initial_credits <= ACK_CREDITS;
            north_ack_credit      <= 1'b0;
            south_ack_credit      <= 1'b0;
            ack_taken             <= 1'b0;
        end else begin
            if (north_initial_grant) begin
                north_initial_credits <= north_initial_credits - 3'd1;
            end
            if (south_initial_grant) begin
                south_initial_credits <= south_initial_credits - 3'd1;
            end
            north_ack_credit <= north_pop | north_initial_grant;
            south_ack_credit <= south_pop | south_initial_grant;
            ack_taken        <= ack_leaving;
        end
    end

endmodule
