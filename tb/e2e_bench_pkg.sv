// ============================================================================
// e2e_bench_pkg.sv : op and result formats, random source
// ============================================================================

package e2e_bench_pkg;

    // ========================================================================
    // Sizes and timing
    // ========================================================================

    localparam int LATENCY        = 16;
    localparam int CREDITS        = 8;
    localparam int WINDOW_SLOTS   = 11;
    localparam int COMMIT_LAG     = 12;
    localparam int VISIBLE_SLOTS  = 14;
    localparam int NODES          = 1024;
    localparam int ENDPOINTS      = 512;
    localparam int MESSAGES       = 1024;
    localparam int VNIS           = 64;
    localparam int SWEEP_CYCLES   = 128;

    // Retirement queue of the extra ACK entries
    localparam int QUEUE_DEPTH    = 32;
    localparam int ELIGIBLE_LAG   = 15;
    localparam int WAIT_SLOTS     = 13;
    localparam int DRAIN_COUNT    = 32;

    // Report delay for any stream, and for a burst into an empty queue
    // followed by empty slots
    localparam int REPORT_DELAY_BOUND = 1253;
    localparam int BURST_DELAY        = 48;
    localparam int BURST_OPS          = 16;

    // The model accepts SEND_NO_MESSAGE only with this many IDs held or reserved,
    // and after QUIET_SLOTS slots with no SEND and no completion only with every ID held
    localparam int EXHAUSTION_EDGE = MESSAGES - 8 - 11 - 13;
    localparam int QUIET_SLOTS     = 16;

    // ========================================================================
    // Op types and status codes
    // ========================================================================

    localparam logic [1:0] TYPE_SEND = 2'd0;
    localparam logic [1:0] TYPE_DATA = 2'd1;
    localparam logic [1:0] TYPE_ACK  = 2'd2;
    localparam logic [1:0] TYPE_BAD  = 2'd3;

    localparam logic [3:0] SEND_OK           = 4'd0;
    localparam logic [3:0] SEND_NO_ENDPOINT  = 4'd1;
    localparam logic [3:0] SEND_NO_VNI       = 4'd2;
    localparam logic [3:0] SEND_LIMIT        = 4'd3;
    localparam logic [3:0] SEND_NO_MESSAGE   = 4'd4;
    localparam logic [3:0] SEND_WINDOW       = 4'd5;
    localparam logic [3:0] DATA_IN_ORDER     = 4'd6;
    localparam logic [3:0] DATA_OUT_OF_ORDER = 4'd7;
    localparam logic [3:0] DATA_DUPLICATE    = 4'd8;
    localparam logic [3:0] DATA_BEYOND       = 4'd9;
    localparam logic [3:0] ACK_OK            = 4'd10;
    localparam logic [3:0] ACK_COMPLETE      = 4'd11;
    localparam logic [3:0] ACK_INVALID       = 4'd12;
    localparam logic [3:0] NODE_RANGE        = 4'd13;
    localparam logic [3:0] BAD_OP            = 4'd14;
    localparam logic [3:0] DATA_NO_VNI       = 4'd15;

    localparam logic [1:0] REPORT_NONE       = 2'd0;
    localparam logic [1:0] REPORT_OK         = 2'd1;
    localparam logic [1:0] REPORT_COMPLETE   = 2'd2;
    localparam logic [1:0] REPORT_STALE      = 2'd3;

    // ========================================================================
    // Ring
    // ========================================================================

    localparam logic [1:0] RING_READ      = 2'd0;
    localparam logic [1:0] RING_WRITE     = 2'd1;
    localparam logic [1:0] RING_RESPONSE  = 2'd2;
    localparam logic [1:0] RING_ERROR     = 2'd3;

    localparam logic [31:0] REG_ID              = 32'h0000_0000;
    localparam logic [31:0] REG_STATUS          = 32'h0000_0004;
    localparam logic [31:0] REG_OPS_ACCEPTED    = 32'h0000_0010;
    localparam logic [31:0] REG_OPS_DROPPED     = 32'h0000_0014;
    localparam logic [31:0] REG_RESULTS_REFUSED = 32'h0000_0018;
    localparam logic [31:0] REG_ACK_REQUESTS    = 32'h0000_001C;
    localparam logic [31:0] REG_ADMISSION       = 32'h0000_1000;
    localparam logic [31:0] REG_MESSAGES_IN_USE = 32'h0000_1100;
    localparam logic [31:0] REG_COALESCE        = 32'h0000_2000;
    localparam logic [31:0] REG_ENDPOINT        = 32'h1000_0000;
    localparam logic [31:0] REG_NODE            = 32'h2000_0000;
    localparam logic [31:0] ID_VALUE            = 32'h4B55_0100;

    localparam int FIELD_WINDOW    = 0;
    localparam int FIELD_SEND_SEQ  = 1;
    localparam int FIELD_ACKED_SEQ = 2;
    localparam int FIELD_EXPECTED  = 3;
    localparam int FIELD_BITMAP    = 4;

    function automatic logic [31:0] endpoint_config_address(int endpoint);
        return REG_ENDPOINT + 32'(8 * endpoint);
    endfunction

    function automatic logic [31:0] endpoint_count_address(int endpoint);
        return REG_ENDPOINT + 32'(8 * endpoint) + 32'd4;
    endfunction

    function automatic logic [31:0] node_field_address(int node, int field);
        return REG_NODE + 32'(32 * node) + 32'(4 * field);
    endfunction

    function automatic logic [31:0] endpoint_config_word(bit enable, logic [5:0] vni, logic [9:0] limit);
        return {5'd0, enable, vni, 10'd0, limit};
    endfunction

    // ========================================================================
    // Op and result records
    // ========================================================================

    typedef logic [30:0] tag_t;

    // count and msg_id are entry 0 of an ACK; extra counts entries 1 and 2
    typedef struct {
        logic [1:0]   kind;
        logic [9:0]   node;
        logic [8:0]   endpoint;
        logic [5:0]   vni;
        logic [7:0]   count;
        logic [9:0]   msg_id;
        logic [23:0]  seq;
        logic [1:0]   extra;
        logic [9:0]   msg_id1;
        logic [7:0]   total1;
        logic [9:0]   msg_id2;
        logic [7:0]   total2;
        logic [27:0]  reserved;
        tag_t         tag;
    } op_t;

    typedef struct {
        logic [1:0]   kind;
        logic [9:0]   node;
        logic [3:0]   status;
        logic [9:0]   msg_id;
        logic [7:0]   count;
        logic [23:0]  seq;
        logic [8:0]   endpoint;
        logic [1:0]   report;
        logic [9:0]   report_msg_id;
        logic [8:0]   report_endpoint;
        logic [7:0]   report_total;
        logic         report_only;
        tag_t         tag;
    } result_t;

    // ACK entries sit where SEND and DATA keep endpoint, vni and reserved bits
    function automatic logic [127:0] encode_op(op_t op);
        if (op.kind == TYPE_ACK)
            return {op.kind, op.node, op.extra, op.msg_id1, op.reserved[2:0], op.count, op.msg_id, op.seq,
                    op.total1, op.msg_id2, op.total2, op.reserved[4:3], op.tag};
        return {op.kind, op.node, op.endpoint, op.vni, op.count, op.msg_id, op.seq, op.reserved, op.tag};
    endfunction

    function automatic result_t decode_result(logic [127:0] data);
        result_t result;
        result.kind            = data[127:126];
        result.node            = data[125:116];
        result.status          = data[115:112];
        result.msg_id          = data[111:102];
        result.count           = data[101:94];
        result.seq             = data[93:70];
        result.endpoint        = data[69:61];
        result.report          = data[60:59];
        result.report_msg_id   = data[58:49];
        result.report_endpoint = data[48:40];
        result.report_total    = data[39:32];
        result.report_only     = data[31];
        result.tag             = data[30:0];
        return result;
    endfunction

    function automatic logic [127:0] encode_result(result_t result);
        return {result.kind, result.node, result.status, result.msg_id, result.count, result.seq,
                result.endpoint, result.report, result.report_msg_id, result.report_endpoint,
                result.report_total, result.report_only, result.tag};
    endfunction

    function automatic result_t report_only_result(logic [1:0] report, logic [9:0] msg_id, logic [8:0] endpoint,
                                                   logic [7:0] total);
        result_t result;
        result                 = '{default: 0};
        result.kind            = TYPE_BAD;
        result.report          = report;
        result.report_msg_id   = msg_id;
        result.report_endpoint = endpoint;
        result.report_total    = total;
        result.report_only     = 1'b1;
        return result;
    endfunction

    function automatic string status_name(logic [3:0] status);
        case (status)
            SEND_OK:           return "SEND_OK";
            SEND_NO_ENDPOINT:  return "SEND_NO_ENDPOINT";
            SEND_NO_VNI:       return "SEND_NO_VNI";
            SEND_LIMIT:        return "SEND_LIMIT";
            SEND_NO_MESSAGE:   return "SEND_NO_MESSAGE";
            SEND_WINDOW:       return "SEND_WINDOW";
            DATA_IN_ORDER:     return "DATA_IN_ORDER";
            DATA_OUT_OF_ORDER: return "DATA_OUT_OF_ORDER";
            DATA_DUPLICATE:    return "DATA_DUPLICATE";
            DATA_BEYOND:       return "DATA_BEYOND";
            ACK_OK:            return "ACK_OK";
            ACK_COMPLETE:      return "ACK_COMPLETE";
            ACK_INVALID:       return "ACK_INVALID";
            NODE_RANGE:        return "NODE_RANGE";
            BAD_OP:            return "BAD_OP";
            DATA_NO_VNI:       return "DATA_NO_VNI";
            default:           return "UNKNOWN";
        endcase
    endfunction

    function automatic string type_name(logic [1:0] kind);
        case (kind)
            TYPE_SEND: return "SEND";
            TYPE_DATA: return "DATA";
            TYPE_ACK:  return "ACK";
            default:   return "TYPE3";
        endcase
    endfunction

    function automatic string report_name(logic [1:0] report);
        case (report)
            REPORT_OK:       return "OK";
            REPORT_COMPLETE: return "COMPLETE";
            REPORT_STALE:    return "STALE";
            default:         return "none";
        endcase
    endfunction

    function automatic string op_text(op_t op);
        if (op.kind == TYPE_ACK)
            return $sformatf("ACK node=%0d S=0x%06h E=%0d [%0d/%0d] [%0d/%0d] [%0d/%0d] tag=0x%08h", op.node, op.seq,
                             op.extra, op.msg_id, op.count, op.msg_id1, op.total1, op.msg_id2, op.total2, op.tag);
        return $sformatf("%s node=%0d ep=%0d vni=%0d count=%0d msg=%0d seq=0x%06h tag=0x%08h",
                         type_name(op.kind), op.node, op.endpoint, op.vni, op.count, op.msg_id, op.seq, op.tag);
    endfunction

    function automatic string result_text(result_t result);
        string text;
        text = $sformatf("%s node=%0d %s msg=%0d count=%0d seq=0x%06h ep=%0d tag=0x%08h",
                         type_name(result.kind), result.node, status_name(result.status), result.msg_id,
                         result.count, result.seq, result.endpoint, result.tag);
        if (result.report != REPORT_NONE || result.report_only || result.report_msg_id != 0
            || result.report_endpoint != 0 || result.report_total != 0)
            text = {text, $sformatf(" | report %s msg=%0d ep=%0d total=%0d only=%0d", report_name(result.report),
                                    result.report_msg_id, result.report_endpoint, result.report_total,
                                    result.report_only)};
        return text;
    endfunction

    // ========================================================================
    // Serial arithmetic on 24-bit sequences
    // ========================================================================

    function automatic logic [23:0] seq_distance(logic [23:0] later, logic [23:0] earlier);
        return later - earlier;
    endfunction

    function automatic bit seq_after(logic [23:0] a, logic [23:0] b);
        logic [23:0] difference;
        difference = a - b;
        return (difference != 0) && (difference < 24'h80_0000);
    endfunction

    function automatic logic [1:0] slice_of(logic [9:0] node);
        return node[1:0] ^ node[3:2] ^ node[5:4] ^ node[7:6] ^ node[9:8];
    endfunction

    // ========================================================================
    // Random source
    // ========================================================================

    // Own generator, so that every simulator draws the same traffic from a seed
    class random_source;
        logic [63:0] state;

        function new(longint unsigned seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
            if (state == 0) state = 64'd1;
            void'(next());
        endfunction

        function logic [63:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int below(int limit);
            logic [63:0] value;
            if (limit <= 1) return 0;
            value = next();
            return int'(value[62:31] % 32'(limit));
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function logic [127:0] wide();
            return {next(), next()};
        endfunction
    endclass

endpackage
