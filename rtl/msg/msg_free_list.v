// ============================================================================
// msg_free_list.v : free message IDs, pipelined finder and prefetch
// ============================================================================

module msg_free_list (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    input  wire       take,
    input  wire       return_valid,
    input  wire [9:0] return_id,
    output wire       available,
    output wire [9:0] head_id
);

    // ========================================================================
    // Helpers
    // ========================================================================

    function [4:0] lowest_index;
        input [31:0] bits;
        integer position;
        begin
            lowest_index = 5'd0;
            for (position = 31; position >= 0; position = position - 1) begin
                if (bits[position]) begin
                    lowest_index = position[4:0];
                end
            end
        end
    endfunction

    function [31:0] lowest_one;
        input [31:0] bits;
        reg   [31:0] below;
        integer      position;
        begin
            below = 32'd0;
            for (position = 1; position < 32; position = position + 1) begin
                below[position] = below[position - 1] | bits[position - 1];
            end
            lowest_one = bits & ~below;
        end
    endfunction

    function two_of_four;
        input [3:0] bits;
        begin
            two_of_four = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[0] & bits[3]) |
                          (bits[1] & bits[2]) | (bits[1] & bits[3]) | (bits[2] & bits[3]);
        end
    endfunction

    // At least two bits set, as a shallow tree
    function two_of_thirty_two;
        input [31:0] bits;
        reg   [7:0]  nibble_any;
        reg   [7:0]  nibble_two;
        integer      nibble;
        begin
            for (nibble = 0; nibble < 8; nibble = nibble + 1) begin
                nibble_any[nibble] = |bits[4*nibble +: 4];
                nibble_two[nibble] = two_of_four(bits[4*nibble +: 4]);
            end
            two_of_thirty_two = (|nibble_two) |
                                two_of_four(nibble_any[3:0]) |
                                two_of_four(nibble_any[7:4]) |
                                ((|nibble_any[3:0]) & (|nibble_any[7:4]));
        end
    endfunction

    // ========================================================================
    // Prefetch queue state
    // ========================================================================

    reg [9:0] queue_id [0:3];
    reg [1:0] read_pointer;
    reg [1:0] write_pointer;
    reg [2:0] queue_count;

    // ========================================================================
    // Finder, first stage: pick a group
    // ========================================================================

    wire [1023:0] free_bits;
    wire [31:0]   group_any;
    wire [31:0]   group_two;

    reg           finder_valid;
    reg  [31:0]   finder_select;
    reg  [4:0]    finder_group;

    genvar summary;
    generate
        for (summary = 0; summary < 32; summary = summary + 1) begin : gen_summary
            assign group_any[summary] = |free_bits[32*summary +: 32];
            assign group_two[summary] = two_of_thirty_two(free_bits[32*summary +: 32]);
        end
    endgenerate

    // Second stage fires while the queue can take one more even without a take
    wire        finder_fire    = finder_valid & (queue_count <= 3'd2);
    wire [31:0] fire_select    = finder_fire ? finder_select : 32'd0;

    // A group that the second stage is emptying now is not picked again, so
    // that the second stage never lands on an empty group and the queue
    // refills at one ID a cycle.
    wire [31:0] group_eligible = group_any & ~(fire_select & ~group_two);
    wire [31:0] group_first    = lowest_one(group_eligible);

    always @(posedge clk) begin
        if (reset) begin
            finder_valid  <= 1'b0;
            finder_select <= 32'd0;
            finder_group  <= 5'd0;
        end else begin
            finder_valid  <= |group_eligible;
            finder_select <= group_first;
            finder_group  <= lowest_index(group_eligible);
        end
    end

    // ========================================================================
    // Finder, second stage: pick a bit and claim it
    // ========================================================================

    reg [31:0] group_word;
    integer    word_group;

    always @(*) begin
        group_word = 32'd0;
        for (word_group = 0; word_group < 32; word_group = word_group + 1) begin
            group_word = group_word | ({32{finder_select[word_group]}} & free_bits[32*word_group +: 32]);
        end
    end

    wire [31:0] found_bit  = lowest_one(group_word);
    wire        found_fire = finder_fire & (|group_word);
    wire [9:0]  found_id   = {finder_group, lowest_index(group_word)};

    // ========================================================================
    // Free bitmap, one gated group of 32 IDs each
    // ========================================================================

    genvar group;
    generate
        for (group = 0; group < 32; group = group + 1) begin : gen_group
            wire       group_clock;
            wire       group_claim;
            wire       group_return;
            wire       group_enable;
            reg [31:0] group_bits;

            assign group_claim  = fire_select[group];
            assign group_return = return_valid & (return_id[9:5] == group);
            assign group_enable = reset | group_claim | group_return;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clock)
            );

            // A claim and a return never name the same ID: only held IDs come back
            always @(posedge group_clock) begin
                if (reset) begin
                    group_bits <= 32'hFFFF_FFFF;
                end else begin
                    group_bits <= (group_bits & ~({32{group_claim}} & found_bit)) |
                                  ({32{group_return}} & (32'd1 << return_id[4:0]));
                end
            end

            assign free_bits[32*group +: 32] = group_bits;
        end
    endgenerate

    // ========================================================================
    // Prefetch queue
    // ========================================================================

    wire queue_pop = take & available;

    always @(posedge clk) begin
        if (found_fire) begin
            queue_id[write_pointer] <= found_id;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            read_pointer  <= 2'd0;
            write_pointer <= 2'd0;
            queue_count   <= 3'd0;
        end else begin
            if (queue_pop) begin
                read_pointer <= read_pointer + 2'd1;
            end

            if (found_fire) begin
                write_pointer <= write_pointer + 2'd1;
            end

            queue_count <= queue_count + {2'd0, found_fire} - {2'd0, queue_pop};
        end
    end

    assign available = (queue_count != 3'd0);
    assign head_id   = queue_id[read_pointer];

endmodule
