// ============================================================================
// ack_buffer.v : four-entry ack request buffer of one chain
// ============================================================================

module ack_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write_valid,
    input  wire [47:0] write_data,
    input  wire        read_enable,
    output wire        head_valid,
    output wire [47:0] head_data
);

    reg [1:0] write_pointer;
    reg [1:0] read_pointer;
    reg [2:0] entries_used;

    wire [191:0] entry_bus;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    genvar entry;

    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire       gated_clk;
            reg [47:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write_valid & (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= write_data;
            end

            assign entry_bus[entry*48 +: 48] = data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            entries_used  <= 3'd0;
        end else begin
            if (write_valid) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (read_enable) begin
                read_pointer <= read_pointer + 2'd1;
            end
            entries_used <= entries_used + {2'd0, write_valid} - {2'd0, read_enable};
        end
    end

    assign head_valid = (entries_used != 3'd0);
    assign head_data  = entry_bus[read_pointer*48 +: 48];

endmodule
