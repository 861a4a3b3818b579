// ============================================================================
// ack_link.v : credit-based ack request links of a slice
// ============================================================================

module ack_link (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        init_done,

    input  wire        own_ready,
    output wire        own_grant,
    input  wire        own_valid,
    input  wire [47:0] own_data,

    input  wire        ack_in_valid,
    input  wire [47:0] ack_in_data,
    output wire        ack_in_credit,

    output wire        ack_out_valid,
    output wire [47:0] ack_out_data,
    input  wire        ack_out_credit
);

    localparam [2:0] CREDITS = 3'd4;

    // ========================================================================
    // Upstream buffer
    // ========================================================================

    // The buffer entries are the input registers of the link. Its depth
    // equals the credits given upstream, so a request can never find it full.
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  fill;
    wire [191:0] buffer_data;
    wire [3:0]  entry_clk;
    wire        west_grant;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : gen_entry
            localparam [1:0] ENTRY = entry;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (ack_in_valid & (write_pointer == ENTRY)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry])
            );

            reg [47:0] entry_data;

            always @(posedge entry_clk[entry]) begin
                entry_data <= ack_in_data;
            end

            assign buffer_data[48*entry +: 48] = entry_data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            fill          <= 3'd0;
        end else begin
            if (ack_in_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (west_grant) begin
                read_pointer <= read_pointer + 2'd1;
            end
            fill <= fill + {2'd0, ack_in_valid} - {2'd0, west_grant};
        end
    end

    // ========================================================================
    // Credit arbitration
    // ========================================================================

    // An own ack read takes a credit at issue and reaches the output three
    // cycles later. A forwarded request takes one only when the output is
    // free. Once own wins while a request waits, own is held until it has gone.
    reg  [2:0] credits;
    reg        credit_return;
    reg        west_first;

    wire west_waiting = fill != 3'd0;
    wire west_ready   = west_waiting & !own_valid;
    wire any_credit   = credits != 3'd0;
    wire two_credits  = credits >= 3'd2;
    wire west_turn    = west_first & west_waiting;

    assign own_grant  = own_ready & any_credit & !west_turn;
    assign west_grant = west_ready & (own_grant ? two_credits : any_credit);

    always @(posedge clk) begin
        if (!reset_n) begin
            credits       <= 3'd0;
            credit_return <= 1'b0;
            west_first    <= 1'b0;
        end else begin
            credits       <= credits + {2'd0, credit_return} - {2'd0, own_grant} - {2'd0, west_grant};
            credit_return <= ack_out_credit;
            if (west_grant) begin
                west_first <= 1'b0;
            end else if (own_grant && west_waiting) begin
                west_first <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Output registers
    // ========================================================================

    reg         out_valid;
    reg  [47:0] out_data;
    reg         credit_out;
    reg  [2:0]  initial_credits;
    wire        out_clk;

    // The upstream link starts with no credit. Its credits are granted one
    // per cycle after the sweep, when the sender has left reset too.
    wire initial_grant = init_done & (initial_credits != 3'd0) & !west_grant;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (own_valid | west_grant),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        out_data <= own_valid ? own_data : buffer_data[48*read_pointer +: 48];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid       <= 1'b0;
            credit_out      <= 1'b0;
            initial_credits <= CREDITS;
        end else begin
            out_valid  <= own_valid | west_grant;
            credit_out <= west_grant | initial_grant;
            if (initial_grant) begin
                initial_credits <= initial_credits - 3'd1;
            end
        end
    end

    assign ack_out_valid = out_valid;
    assign ack_out_data  = out_data;
    assign ack_in_credit = credit_out;

endmodule
