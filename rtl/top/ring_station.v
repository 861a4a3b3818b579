// ============================================================================
// ring_station.v : register ring station with frame claim
// ============================================================================

module ring_station (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,

    output wire        access_start,
    input  wire        access_ready,
    input  wire        access_done,
    output reg         access_write,
    output wire [31:0] access_address,
    output wire [31:0] access_wdata,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_COLLECT = 3'd1;
    localparam [2:0] STATE_ISSUE   = 3'd2;
    localparam [2:0] STATE_ACCESS  = 3'd3;
    localparam [2:0] STATE_RESPOND = 3'd4;

    localparam [1:0] POSITION_DISCARD = 2'd3;

    localparam [1:0] KIND_RESPONSE_OK    = 2'd2;
    localparam [1:0] KIND_RESPONSE_ERROR = 2'd3;

    reg [2:0]  state;
    reg [1:0]  position;
    reg [1:0]  response_word;
    reg        response_active;
    reg [7:0]  frame_tag;
    reg        frame_error;
    reg [31:0] address_buffer;
    reg [31:0] data_buffer;

    // ------------------------------------------------------------------------
    // Incoming word
    // ------------------------------------------------------------------------

    wire [1:0] in_kind = ring_in_data[31:30];
    wire [7:0] in_tag  = ring_in_data[23:16];
    wire [7:0] in_hop  = ring_in_data[7:0];

    wire header_word  = ring_in_valid & (position == 2'd0);
    wire request_word = header_word & !in_kind[1];
    wire addressed    = request_word & (in_hop == 8'd0);
    wire station_free = (state == STATE_IDLE) & access_ready;
    wire claim        = addressed & station_free;
    wire refuse       = addressed & !station_free;
    wire hop_down     = request_word & (in_hop != 8'd0);

    wire collecting    = (state == STATE_COLLECT) & ring_in_valid;
    wire address_taken = collecting & (position == 2'd1);
    wire data_taken    = collecting & (position == 2'd2);

    wire discarding = (position == POSITION_DISCARD);

    // A frame cut by the ring reset is discarded up to the next idle cycle,
    // so that its later words are never parsed as a header.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            position <= POSITION_DISCARD;
        end else if (!ring_in_valid | (position == 2'd2)) begin
            position <= 2'd0;
        end else if (!discarding) begin
            position <= position + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Station state
    // ------------------------------------------------------------------------

    // The response waits for an idle word on both sides and an empty hold
    // buffer, so that it goes out as a frame of its own
    reg  [1:0] held_count;
    wire       holding = (held_count != 2'd0);

    wire response_start = (state == STATE_RESPOND) & !response_active & !ring_in_valid &
                          !ring_out_valid & !holding;
    wire inserting      = response_start | response_active;
    wire response_last  = response_active & (response_word == 2'd2);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (claim) begin
                        state <= STATE_COLLECT;
                    end
                end
                STATE_COLLECT: begin
                    if (!ring_in_valid) begin
                        state <= STATE_IDLE;
                    end else if (data_taken) begin
                        state <= STATE_ISSUE;
                    end
                end
                STATE_ISSUE: begin
                    state <= STATE_ACCESS;
                end
                STATE_ACCESS: begin
                    if (access_done) begin
                        state <= STATE_RESPOND;
                    end
                end
                STATE_RESPOND: begin
                    if (response_last) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    assign access_start = (state == STATE_ISSUE);

    // ------------------------------------------------------------------------
    // Frame buffers
    // ------------------------------------------------------------------------

    always @(posedge ring_clk) begin
        if (claim) begin
            frame_tag    <= in_tag;
            access_write <= in_kind[0];
        end
        if (access_done) begin
            frame_error <= response_error;
        end
    end

    wire address_clk;
    wire data_clk;
    wire data_from_core = access_done & !access_write & !response_error;

    clock_gate u_address_gate (
        .clk         (ring_clk),
        .enable      (address_taken),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    clock_gate u_data_gate (
        .clk         (ring_clk),
        .enable      (data_taken | data_from_core),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge address_clk) begin
        address_buffer <= ring_in_data;
    end

    // A read that succeeds answers with its data. Every other response
    // echoes the request's own data word.
    always @(posedge data_clk) begin
        if (data_from_core) begin
            data_buffer <= response_rdata;
        end else begin
            data_buffer <= ring_in_data;
        end
    end

    assign access_address = address_buffer;
    assign access_wdata   = data_buffer;

    // ------------------------------------------------------------------------
    // Response insertion
    // ------------------------------------------------------------------------

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            response_active <= 1'b0;
            response_word   <= 2'd0;
        end else if (response_start) begin
            response_active <= 1'b1;
            response_word   <= 2'd1;
        end else if (response_last) begin
            response_active <= 1'b0;
            response_word   <= 2'd0;
        end else if (response_active) begin
            response_word <= response_word + 2'd1;
        end
    end

    wire [1:0]  response_kind   = frame_error ? KIND_RESPONSE_ERROR : KIND_RESPONSE_OK;
    wire [31:0] response_header = {response_kind, 6'd0, frame_tag, 16'd0};

    reg [31:0] response_data;

    always @(*) begin
        case (response_word)
            2'd0:    response_data = response_header;
            2'd1:    response_data = address_buffer;
            default: response_data = data_buffer;
        endcase
    end

    // ------------------------------------------------------------------------
    // Hold buffer
    // ------------------------------------------------------------------------

    wire [31:0] forward_data = refuse   ? {KIND_RESPONSE_ERROR, ring_in_data[29:0]}    :
                               hop_down ? {ring_in_data[31:8], in_hop - 8'd1}          :
                                          ring_in_data;

    wire swallow_word  = claim | collecting | discarding;
    wire forward_valid = ring_in_valid & !swallow_word;

    // Words that arrive during a response are held and follow it in order,
    // behind the idle word of its start. While words are held, a run of idle
    // words is cut to one, which empties the buffer.
    reg  [2:0]  held_valid;
    reg  [31:0] held_data0;
    reg  [31:0] held_data1;
    reg  [31:0] held_data2;

    wire       tail_valid  = (held_count == 2'd1) ? held_valid[0] :
                             (held_count == 2'd2) ? held_valid[1] :
                                                    held_valid[2];
    wire       hold_pop    = holding & !inserting;
    wire       hold_push   = (inserting | holding) & (forward_valid | !holding | tail_valid);
    wire [1:0] write_index = held_count - {1'b0, hold_pop};

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            held_count <= 2'd0;
        end else begin
            held_count <= held_count + {1'b0, hold_push} - {1'b0, hold_pop};
        end
    end

    always @(posedge ring_clk) begin
        if (hold_push & (write_index == 2'd0)) begin
            held_valid[0] <= forward_valid;
            held_data0    <= forward_data;
        end else if (hold_pop) begin
            held_valid[0] <= held_valid[1];
            held_data0    <= held_data1;
        end
        if (hold_push & (write_index == 2'd1)) begin
            held_valid[1] <= forward_valid;
            held_data1    <= forward_data;
        end else if (hold_pop) begin
            held_valid[1] <= held_valid[2];
            held_data1    <= held_data2;
        end
        if (hold_push & (write_index == 2'd2)) begin
            held_valid[2] <= forward_valid;
            held_data2    <= forward_data;
        end
    end

    // ------------------------------------------------------------------------
    // Ring output register
    // ------------------------------------------------------------------------

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= inserting | (holding ? held_valid[0] : forward_valid);
        end
    end

    always @(posedge ring_clk) begin
        ring_out_data <= inserting ? response_data :
                         holding   ? held_data0    :
                                     forward_data;
    end

endmodule
