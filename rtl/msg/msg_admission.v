// ============================================================================
// msg_admission.v : network-ID admission table in flops
// ============================================================================

module msg_admission (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       write_enable,
    input  wire [5:0] write_index,
    input  wire [1:0] write_data,
    input  wire [5:0] send_index,
    input  wire [5:0] data_index,
    input  wire [5:0] read_index,
    output wire       send_allowed,
    output wire       data_allowed,
    output wire [1:0] read_data
);

    wire [63:0] send_bits;
    wire [63:0] data_bits;

    // ========================================================================
    // Table, four gated groups of sixteen entries
    // ========================================================================

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : gen_group
            wire       group_clock;
            wire       group_enable;
            reg [15:0] group_send;
            reg [15:0] group_data;
            integer    entry;

            assign group_enable = reset | (write_enable & (write_index[5:4] == group));

            clock_gate u_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clock)
            );

            // Reset state admits send and data on VNI 0 only
            always @(posedge group_clock) begin
                for (entry = 0; entry < 16; entry = entry + 1) begin
                    if (reset) begin
                        group_send[entry] <= (group == 0) && (entry == 0);
                        group_data[entry] <= (group == 0) && (entry == 0);
                    end else if (write_index[3:0] == entry[3:0]) begin
                        group_send[entry] <= write_data[0];
                        group_data[entry] <= write_data[1];
                    end
                end
            end

            assign send_bits[16*group +: 16] = group_send;
            assign data_bits[16*group +: 16] = group_data;
        end
    endgenerate

    // ========================================================================
    // Read ports
    // ========================================================================

    assign send_allowed = send_bits[send_index];
    assign data_allowed = data_bits[data_index];
    assign read_data    = {data_bits[read_index], send_bits[read_index]};

endmodule
