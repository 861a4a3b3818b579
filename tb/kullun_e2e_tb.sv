// ============================================================================
// kullun_e2e_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module kullun_e2e_tb;

    import e2e_bench_pkg::*;
    import e2e_model_pkg::*;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic         clk            = 1'b0;
    logic         rst_n          = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         ring_rst_n     = 1'b0;
    logic         scan_en        = 1'b0;
    logic         test_mode      = 1'b0;
    logic [7:0]   scan_in        = 8'd0;
    wire  [7:0]   scan_out;
    logic         op_valid       = 1'b0;
    logic [127:0] op_data        = 128'd0;
    wire          op_credit;
    wire          res_valid;
    wire  [127:0] res_data;
    wire          ack_valid;
    wire  [47:0]  ack_data;
    logic         ack_ready      = 1'b1;
    logic         ring_in_valid  = 1'b0;
    logic [31:0]  ring_in_data   = 32'd0;
    wire          ring_out_valid;
    wire  [31:0]  ring_out_data;

    kullun_e2e dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .op_valid       (op_valid),
        .op_data        (op_data),
        .op_credit      (op_credit),
        .res_valid      (res_valid),
        .res_data       (res_data),
        .ack_valid      (ack_valid),
        .ack_data       (ack_data),
        .ack_ready      (ack_ready),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // ========================================================================
    // Run settings and clocks
    // ========================================================================

    string               test_name   = "one_node";
    int                  seed        = 1;
    real                 period_ns   = 1.0666;
    real                 watchdog_us = 100.0;
    random_source        rng;
    random_source        core_rng;
    random_source        ring_rng;
    e2e_reference_model  model;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        #0.25;
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        #3.1;
        forever begin
            #10.0;
            ring_clk = ~ring_clk;
        end
    end

    // ========================================================================
    // Error reporting
    // ========================================================================

    int     error_count     = 0;
    longint cycle           = 0;
    longint ring_cycle      = 0;

    function automatic void report_error(string text);
        error_count++;
        if (error_count <= 40)
            $display("BENCH ERROR [%0t ps, cycle %0d] %s", $time, cycle, text);
        else if (error_count == 41)
            $display("BENCH ERROR further errors are counted but not printed");
    endfunction

    // ========================================================================
    // Parser, result monitor and ack port state
    // ========================================================================

    typedef struct {
        op_t op;
        int  gap;
        bit  without_credit;
    } request_t;

    typedef struct {
        op_t    op;
        longint slot;
    } inflight_t;

    typedef struct {
        longint      cycle;
        logic [47:0] data;
    } ack_taken_t;

    request_t     requests [$];
    inflight_t    inflight [$];
    ack_taken_t   acks_to_check [$];

    int           credits           = 0;
    bit           driven_valid      = 1'b0;
    bit           driven_counted    = 1'b0;
    op_t          driven_op;
    bit           driven_ready      = 1'b1;
    longint       last_send_cycle   = -100;
    bit           taken_previous    = 1'b0;
    longint       ops_taken         = 0;
    longint       ops_dropped_sent  = 0;
    longint       acks_taken        = 0;
    int           max_latency       = 0;
    int           min_latency       = 1000;
    longint       tag_counter       = 0;

    // Reset and credit phases
    bit           core_in_reset       = 1'b1;
    longint       reset_assert_cycle  = 8;
    longint       reset_release_cycle = 0;
    bit           init_phase          = 1'b0;
    int           initial_credits     = 0;
    longint       last_initial_credit = 0;
    bit           credit_strict       = 1'b0;
    bit           core_x_armed        = 1'b0;
    bit           ring_busy           = 1'b0;
    longint       ring_quiet_cycle    = 0;

    // Ack port
    int           ready_mode          = 0;
    int           ready_percent       = 100;
    int           ready_run           = 0;
    bit           ack_holding         = 1'b0;
    logic [47:0]  ack_hold_data;

    // Throughput window
    longint       measure_start_cycle = 0;
    longint       measure_start_ops   = 0;
    longint       measure_cycles      = 0;
    longint       measure_ops         = 0;
    bit           sustained_run       = 1'b0;

    // Results by tag, for directed tests
    result_t      result_by_tag   [logic [47:0]];
    logic [3:0]   expected_by_tag [logic [47:0]];
    longint       slot_by_tag     [logic [47:0]];

    // ========================================================================
    // Peer knowledge for traffic generation
    // ========================================================================

    typedef struct {
        int          id;
        int          node;
        logic [23:0] first;
        int          count;
        int          endpoint;
    } message_info_t;

    typedef struct {
        int          id;
        int          node;
        logic [23:0] seq;
        int          total;
    } stale_ack_t;

    message_info_t ackable    [$];
    stale_ack_t    stale_acks [$];
    logic [23:0]   peer_send_end [NODES];
    logic [23:0]   rx_base       [NODES];
    logic [31:0]   rx_sent       [NODES];

    int            send_nodes [$];
    int            data_nodes [$];
    int            endpoints  [$];
    int            send_percent     = 30;
    int            data_percent     = 35;
    int            data_vni_percent = 0;
    int            refused_vni_percent = 0;
    int            stream_vni       = 1;
    int            bogus_percent    = 5;
    int            max_send_count   = 3;

    function automatic void forget_traffic();
        ackable.delete();
        stale_acks.delete();
        requests.delete();
        for (int n = 0; n < NODES; n++) begin
            peer_send_end[n] = 0;
            rx_base[n]       = 0;
            rx_sent[n]       = 0;
        end
    endfunction

    function automatic void note_result(op_t op, result_t expected);
        if (op.kind == TYPE_DATA && expected.status == DATA_NO_VNI) begin
            rx_base[op.node] = model.expected[op.node];
            rx_sent[op.node] = model.bitmap[op.node];
        end
        if (op.kind == TYPE_SEND && expected.status == SEND_OK) begin
            ackable.push_back('{id: int'(expected.msg_id), node: int'(op.node), first: expected.seq,
                                count: int'(op.count), endpoint: int'(op.endpoint)});
            if (seq_after(expected.seq + 24'(op.count), peer_send_end[op.node]))
                peer_send_end[op.node] = expected.seq + 24'(op.count);
        end
        if (op.kind == TYPE_ACK && expected.status == ACK_COMPLETE) begin
            foreach (ackable[i]) begin
                if (ackable[i].id == int'(op.msg_id) && ackable[i].node == int'(op.node)) begin
                    ackable.delete(i);
                    break;
                end
            end
            stale_acks.push_back('{id: int'(op.msg_id), node: int'(op.node), seq: op.seq, total: int'(op.count)});
            if (stale_acks.size() > 64)
                void'(stale_acks.pop_front());
        end
    endfunction

    // ========================================================================
    // Result judgement
    // ========================================================================

    function automatic void judge_result(inflight_t item, logic [127:0] data);
        result_t actual;
        result_t expected;
        bit      full;
        string   note;

        if ($isunknown(data))
            report_error($sformatf("res_data has unknown bits: %h (op %s)", data, op_text(item.op)));
        actual   = decode_result(data);
        expected = model.evaluate(item.op, item.slot, actual, full, note);
        if (note != "")
            report_error($sformatf("slot %0d %s: %s", item.slot, op_text(item.op), note));
        if (encode_result(actual) !== encode_result(expected))
            report_error($sformatf("slot %0d op %s\n    expected %s\n    seen     %s%s",
                                   item.slot, op_text(item.op), result_text(expected), result_text(actual),
                                   item.op.kind == TYPE_ACK ? {"\n    ", model.message_text(item.op.msg_id)} : ""));
        result_by_tag[item.op.tag]   = actual;
        expected_by_tag[item.op.tag] = expected.status;
        slot_by_tag[item.op.tag]     = item.slot;
        note_result(item.op, expected);
    endfunction

    function automatic void check_deferred_acks(bit all);
        string text;
        while (acks_to_check.size() > 0 && (all || acks_to_check[0].cycle <= cycle - 3)) begin
            text = model.check_ack(acks_to_check[0].data, acks_to_check[0].cycle);
            if (text != "")
                report_error($sformatf("ack request taken in cycle %0d: %s", acks_to_check[0].cycle, text));
            void'(acks_to_check.pop_front());
        end
    endfunction

    // ========================================================================
    // Core clock edge: monitors, scoreboard and drivers
    // ========================================================================

    always @(posedge clk) begin : core_edge
        bit          rst_low;
        bit          credit_seen;
        bit          grant_ended;
        int          backlog;
        bit          taken_now;
        bit          ring_quiet;
        bit          next_valid;
        logic [127:0] next_data;
        bit          next_counted;
        bit          next_ready;
        op_t         next_op;

        cycle++;
        rst_low    = (rst_n === 1'b0);
        ring_quiet = !ring_busy && (cycle > ring_quiet_cycle);

        // Control outputs known
        if (core_x_armed && $isunknown({res_valid, ack_valid, op_credit}))
            report_error($sformatf("control output unknown: res_valid=%b ack_valid=%b op_credit=%b",
                                   res_valid, ack_valid, op_credit));

        // Op taken at this edge
        taken_now = driven_valid && driven_counted;
        if (driven_valid) begin
            if (driven_counted) begin
                inflight.push_back('{op: driven_op, slot: cycle});
                ops_taken++;
            end else begin
                ops_dropped_sent++;
            end
        end

        // Results
        // Outputs are not judged before the reset has acted on them
        if (res_valid === 1'b1) begin
            if (core_in_reset) begin
                if (cycle > reset_assert_cycle)
                    report_error("res_valid during core reset");
            end else if (init_phase && initial_credits == 0) begin
                report_error("res_valid before the clearing sweep ended");
            end else if (inflight.size() == 0) begin
                report_error($sformatf("result with no op in flight: %s", result_text(decode_result(res_data))));
            end else begin
                inflight_t item;
                int        latency;
                item    = inflight.pop_front();
                latency = int'(cycle - item.slot);
                if (latency != LATENCY)
                    report_error($sformatf("latency %0d cycles for slot %0d %s", latency, item.slot, op_text(item.op)));
                if (latency > max_latency) max_latency = latency;
                if (latency < min_latency) min_latency = latency;
                judge_result(item, res_data);
            end
        end
        while (inflight.size() > 0 && inflight[0].slot + LATENCY <= cycle) begin
            report_error($sformatf("no result in cycle %0d for slot %0d %s",
                                   inflight[0].slot + LATENCY, inflight[0].slot, op_text(inflight[0].op)));
            void'(inflight.pop_front());
        end

        // Credits
        credit_seen = (op_credit === 1'b1);
        grant_ended = 1'b0;
        backlog     = (CREDITS - credits) - int'(taken_now) - int'(taken_previous);
        if (credit_seen) begin
            if (core_in_reset && cycle > reset_assert_cycle)
                report_error("op_credit during core reset");
            credits++;
            if (credits > CREDITS)
                report_error($sformatf("parser holds %0d credits", credits));
            if (init_phase) begin
                if (initial_credits > 0 && ring_quiet && cycle != last_initial_credit + 1)
                    report_error($sformatf("initial credits not one per cycle (gap of %0d)", cycle - last_initial_credit));
                initial_credits++;
                last_initial_credit = cycle;
                if (initial_credits == CREDITS) begin
                    init_phase    = 1'b0;
                    credit_strict = 1'b1;
                    grant_ended   = 1'b1;
                end
            end
        end

        // The parser drops its credits while rst_n is low
        if (rst_low)
            credits = 0;

        // Withheld credits come back one per cycle, behind those of new ops
        if (credit_strict && !grant_ended && !core_in_reset && !init_phase) begin
            if (credit_seen && !taken_previous && backlog <= 0)
                report_error("op_credit in a cycle that follows no op, with no withheld credit owed");
            if (!credit_seen && taken_previous && ring_quiet)
                report_error("no op_credit in the cycle after an accepted op");
        end
        taken_previous = taken_now;

        // Ack port
        if (core_x_armed && ack_holding && !(core_in_reset && cycle > reset_assert_cycle)) begin
            if (ack_valid !== 1'b1 || ack_data !== ack_hold_data)
                report_error($sformatf("ack request changed before it was taken: held %h, now valid=%b data=%h",
                                       ack_hold_data, ack_valid, ack_data));
        end
        ack_holding = 1'b0;
        if (ack_valid === 1'b1 && core_in_reset) begin
            if (cycle > reset_assert_cycle)
                report_error("ack_valid during core reset");
        end else if (ack_valid === 1'b1) begin
            if (init_phase && initial_credits == 0 && cycle > reset_release_cycle + 1)
                report_error("ack_valid before the clearing sweep ended");
            if ($isunknown(ack_data))
                report_error($sformatf("ack_data has unknown bits: %h", ack_data));
            if (driven_ready) begin
                acks_taken++;
                acks_to_check.push_back('{cycle: cycle, data: ack_data});
            end else begin
                ack_holding   = 1'b1;
                ack_hold_data = ack_data;
            end
        end
        check_deferred_acks(1'b0);
        model.settle(cycle);

        // Core reset bookkeeping
        if (rst_low && !core_in_reset) begin
            core_in_reset      = 1'b1;
            reset_assert_cycle = cycle;
            check_deferred_acks(1'b1);
            inflight.delete();
            model.reset();
            forget_traffic();
            credits        = 0;
            init_phase     = 1'b0;
            credit_strict  = 1'b0;
            ack_holding    = 1'b0;
            taken_previous = 1'b0;
        end else if (!rst_low && core_in_reset) begin
            core_in_reset       = 1'b0;
            reset_release_cycle = cycle;
            init_phase          = 1'b1;
            initial_credits     = 0;
        end

        // Next op
        next_valid   = 1'b0;
        next_counted = 1'b0;
        next_data    = core_rng.wide();
        if (requests.size() > 0 && cycle >= last_send_cycle + 1 + requests[0].gap) begin
            if (requests[0].without_credit) begin
                next_op    = requests[0].op;
                next_valid = 1'b1;
                void'(requests.pop_front());
            end else if (credits > 0 && !rst_low) begin
                next_op      = requests[0].op;
                next_valid   = 1'b1;
                next_counted = 1'b1;
                credits--;
                void'(requests.pop_front());
            end
        end
        if (next_valid) begin
            next_data       = encode_op(next_op);
            driven_op       = next_op;
            last_send_cycle = cycle;
        end
        driven_valid   = next_valid;
        driven_counted = next_counted;
        op_valid      <= next_valid;
        op_data       <= next_data;

        // Next ack_ready
        case (ready_mode)
            0: next_ready = 1'b1;
            1: next_ready = core_rng.chance(ready_percent);
            2: next_ready = 1'b0;
            default: begin
                if (ready_run == 0) begin
                    driven_ready = !driven_ready;
                    ready_run    = driven_ready ? core_rng.range(5, 60) : core_rng.range(40, 400);
                end
                ready_run--;
                next_ready = driven_ready;
            end
        endcase
        driven_ready = next_ready;
        ack_ready   <= next_ready;
    end

    // ========================================================================
    // Ring master and monitor
    // ========================================================================

    typedef struct {
        logic        valid;
        logic [31:0] data;
        bit          header;
    } ring_word_t;

    typedef struct {
        logic [31:0] header;
        logic [31:0] address;
        logic [31:0] data;
        longint      cycle;
    } ring_frame_t;

    ring_word_t   ring_words  [$];
    ring_frame_t  ring_frames [$];
    logic [31:0]  frame_words [3];
    int           frame_fill          = 0;
    longint       frame_first_cycle   = 0;
    bit           previous_out_valid  = 1'b0;
    bit           ring_in_reset       = 1'b1;
    longint       ring_reset_cycle    = 4;
    longint       ring_release_cycle  = 0;
    bit           ring_x_armed        = 1'b0;
    longint       header_drive_cycle  = 0;
    int           ring_tag            = 1;
    bit           ring_abandon        = 1'b0;

    always @(posedge ring_clk) begin : ring_edge
        bit         ring_low;
        ring_word_t word;

        ring_cycle++;
        ring_low = (ring_rst_n === 1'b0);
        if (ring_low && !ring_in_reset) begin
            ring_in_reset    = 1'b1;
            ring_reset_cycle = ring_cycle;
        end else if (!ring_low && ring_in_reset) begin
            ring_in_reset      = 1'b0;
            ring_release_cycle = ring_cycle;
        end

        // Ring output
        if (ring_x_armed && $isunknown(ring_out_valid))
            report_error($sformatf("ring_out_valid unknown in ring cycle %0d", ring_cycle));
        if (ring_in_reset && ring_cycle > ring_reset_cycle) begin
            if (ring_out_valid === 1'b1)
                report_error("ring_out_valid during ring reset");
            frame_fill = 0;
        end else if (ring_out_valid === 1'b1) begin
            if (frame_fill == 0 && previous_out_valid)
                report_error("ring frames not separated by an idle word");
            if ($isunknown(ring_out_data))
                report_error($sformatf("ring_out_data unknown: %h", ring_out_data));
            if (frame_fill == 0)
                frame_first_cycle = ring_cycle;
            frame_words[frame_fill] = ring_out_data;
            frame_fill++;
            if (frame_fill == 3) begin
                ring_frames.push_back('{header: frame_words[0], address: frame_words[1],
                                        data: frame_words[2], cycle: frame_first_cycle});
                frame_fill = 0;
            end
        end else if (frame_fill != 0) begin
            if (!(ring_cycle <= ring_reset_cycle + 1))
                report_error($sformatf("ring frame cut after %0d words", frame_fill));
            frame_fill = 0;
        end
        previous_out_valid = (ring_out_valid === 1'b1) && !(ring_in_reset && ring_cycle > ring_reset_cycle);

        // Ring input
        if (ring_words.size() > 0) begin
            word = ring_words.pop_front();
            if (word.header)
                header_drive_cycle = ring_cycle;
            ring_in_valid <= word.valid;
            ring_in_data  <= word.valid ? word.data : 32'(ring_rng.next());
        end else begin
            ring_in_valid <= 1'b0;
            ring_in_data  <= 32'(ring_rng.next());
        end
    end

    function automatic logic [31:0] ring_header(logic [1:0] kind, logic [7:0] tag, logic [7:0] hop);
        return {kind, 6'd0, tag, 8'd0, hop};
    endfunction

    task automatic ring_queue_frame(logic [31:0] header, logic [31:0] address, logic [31:0] data);
        ring_words.push_back('{valid: 1'b1, data: header,  header: 1'b1});
        ring_words.push_back('{valid: 1'b1, data: address, header: 1'b0});
        ring_words.push_back('{valid: 1'b1, data: data,    header: 1'b0});
        ring_words.push_back('{valid: 1'b0, data: 32'd0,   header: 1'b0});
    endtask

    task automatic ring_wait_frame(int timeout, output bit got, output ring_frame_t frame);
        got = 1'b0;
        for (int i = 0; i < timeout; i++) begin
            if (ring_frames.size() > 0) begin
                frame = ring_frames.pop_front();
                got   = 1'b1;
                return;
            end
            if (ring_abandon)
                return;
            @(posedge ring_clk);
        end
    endtask

    // One request with hop 0, waiting for its response
    task automatic ring_transfer(logic [1:0] kind, logic [31:0] address, logic [31:0] data, int timeout,
                                 output bit got, output ring_frame_t response);
        logic [7:0] tag;
        tag = 8'(ring_tag);
        ring_tag++;
        while (ring_words.size() > 0)
            @(posedge ring_clk);
        ring_busy = 1'b1;
        @(negedge ring_clk);
        ring_queue_frame(ring_header(kind, tag, 8'd0), address, data);
        ring_wait_frame(timeout, got, response);
        ring_busy        = 1'b0;
        ring_quiet_cycle = cycle + 40;
        if (got && (response.header[23:16] != tag || response.header[7:0] != 0 || response.address != address
                    || response.header[29:24] != 0 || response.header[15:8] != 0 || response.header[31:30] < 2))
            report_error($sformatf("ring response %h %h %h does not answer request tag %0d address %h",
                                   response.header, response.address, response.data, tag, address));
    endtask

    task automatic ring_read(logic [31:0] address, output logic [31:0] value);
        bit          got;
        ring_frame_t response;
        ring_transfer(RING_READ, address, 32'(ring_rng.next()), 2000, got, response);
        value = response.data;
        if (!got)
            report_error($sformatf("no ring response to read of %h", address));
        else if (response.header[31:30] != RING_RESPONSE)
            report_error($sformatf("ring read of %h answered with an error", address));
    endtask

    task automatic ring_write(logic [31:0] address, logic [31:0] value);
        bit          got;
        ring_frame_t response;
        ring_transfer(RING_WRITE, address, value, 2000, got, response);
        if (!got)
            report_error($sformatf("no ring response to write of %h", address));
        else if (response.header[31:30] != RING_RESPONSE || response.data != value)
            report_error($sformatf("ring write of %h = %h answered %h data %h", address, value,
                                   response.header, response.data));
    endtask

    task automatic ring_expect_error(logic [1:0] kind, logic [31:0] address, logic [31:0] value);
        bit          got;
        ring_frame_t response;
        ring_transfer(kind, address, value, 2000, got, response);
        if (!got)
            report_error($sformatf("no ring response to access of %h", address));
        else if (response.header[31:30] != RING_ERROR || response.data != value)
            report_error($sformatf("access of %h should get an error response with its data, got %h data %h",
                                   address, response.header, response.data));
    endtask

    task automatic expect_register(logic [31:0] address, logic [31:0] value, string what);
        logic [31:0] seen;
        ring_read(address, seen);
        if (seen !== value)
            report_error($sformatf("%s (%h) reads %h, expected %h", what, address, seen, value));
    endtask

    // ========================================================================
    // Configuration through the ring, mirrored in the model
    // ========================================================================

    task automatic wait_model_settled();
        while (model.change_kind != CHANGE_NONE)
            @(posedge clk);
    endtask

    task automatic config_endpoint(int endpoint, bit enable, int vni, int limit);
        logic [31:0] value;
        wait_model_settled();
        value = endpoint_config_word(enable, 6'(vni), 10'(limit));
        model.post_change(CHANGE_ENDPOINT, endpoint, 0, value);
        ring_write(endpoint_config_address(endpoint), value);
        model.force_change(cycle);
    endtask

    task automatic config_window(int node, int value);
        wait_model_settled();
        model.post_change(CHANGE_WINDOW, node, 0, 32'(value));
        ring_write(node_field_address(node, FIELD_WINDOW), 32'(value));
        model.force_change(cycle);
    endtask

    task automatic config_admission(int vni, bit send, bit data);
        wait_model_settled();
        model.post_change(CHANGE_ADMISSION, vni, 0, {30'd0, data, send});
        ring_write(REG_ADMISSION + 32'(4 * vni), {30'd0, data, send});
        model.force_change(cycle);
    endtask

    // Sequence fields, only for a node with nothing in flight
    task automatic config_node_field(int node, int field, logic [31:0] value);
        wait_model_settled();
        model.post_change(CHANGE_NODE_FIELD, node, field, value);
        ring_write(node_field_address(node, field), value);
        model.force_change(cycle);
        wait_model_settled();
        if (field == FIELD_EXPECTED) begin
            rx_base[node] = value[23:0];
            rx_sent[node] = 0;
        end
        if (field == FIELD_SEND_SEQ)
            peer_send_end[node] = value[23:0];
    endtask

    task automatic config_coalesce(int slice, int threshold, int age_limit, int tick_shift);
        ring_write(REG_COALESCE + 32'(32'h1000 * slice), {20'd0, 4'(tick_shift), 1'b0, 3'(age_limit), 2'd0, 2'(threshold)});
    endtask

    // ========================================================================
    // Op builders
    // ========================================================================

    function automatic logic [47:0] next_tag();
        tag_counter++;
        return {16'hE2E0 ^ 16'(seed), 32'(tag_counter)};
    endfunction

    function automatic op_t make_send(int node, int endpoint, int count);
        op_t op;
        op.kind     = TYPE_SEND;
        op.node     = 10'(node);
        op.endpoint = 9'(endpoint);
        op.vni      = 6'(rng.next());
        op.count    = 8'(count);
        op.msg_id   = 10'(rng.next());
        op.seq      = 24'(rng.next());
        op.reserved = 11'(rng.next());
        op.tag      = next_tag();
        return op;
    endfunction

    function automatic op_t make_data(int node, logic [23:0] seq, int vni);
        op_t op;
        op.kind     = TYPE_DATA;
        op.node     = 10'(node);
        op.endpoint = 9'(rng.next());
        op.vni      = 6'(vni);
        op.count    = 8'(rng.next());
        op.msg_id   = 10'(rng.next());
        op.seq      = seq;
        op.reserved = 11'(rng.next());
        op.tag      = next_tag();
        return op;
    endfunction

    function automatic op_t make_ack(int node, int id, logic [23:0] seq, int total);
        op_t op;
        op.kind     = TYPE_ACK;
        op.node     = 10'(node);
        op.endpoint = 9'(rng.next());
        op.vni      = 6'(rng.next());
        op.count    = 8'(total);
        op.msg_id   = 10'(id);
        op.seq      = seq;
        op.reserved = 11'(rng.next());
        op.tag      = next_tag();
        return op;
    endfunction

    function automatic op_t make_bad(int node);
        op_t op;
        op          = make_ack(node, int'(rng.below(MESSAGES)), 24'(rng.next()), int'(rng.below(256)));
        op.kind     = TYPE_BAD;
        op.endpoint = 9'(rng.next());
        return op;
    endfunction

    task automatic push_op(op_t op, int gap = 0);
        requests.push_back('{op: op, gap: gap, without_credit: 1'b0});
    endtask

    task automatic push_dropped_op(op_t op);
        requests.push_back('{op: op, gap: 0, without_credit: 1'b1});
    endtask

    // ========================================================================
    // Stream generator
    // ========================================================================

    function automatic op_t stream_data(int node);
        int          pick;
        int          step;
        int          trailing;
        logic [23:0] seq;
        int          vni;

        vni  = 0;
        pick = rng.below(100);
        if (rng.chance(refused_vni_percent))
            return make_data(node, rx_base[node], 9);
        if (rng.chance(data_vni_percent))
            vni = stream_vni;
        if (pick < 70) begin
            seq      = rx_base[node];
            trailing = 0;
            while (trailing < 32 && rx_sent[node][trailing])
                trailing++;
            rx_base[node] = rx_base[node] + 24'(1 + trailing);
            rx_sent[node] = rx_sent[node] >> (1 + trailing);
        end else if (pick < 85) begin
            step = rng.range(1, 12);
            seq  = rx_base[node] + 24'(step);
            rx_sent[node][step - 1] = 1'b1;
        end else if (pick < 97) begin
            seq = rx_base[node] - 24'(1 + rng.below(4));
        end else begin
            seq = rx_base[node] + 24'(40 + rng.below(500));
        end
        return make_data(node, seq, vni);
    endfunction

    function automatic op_t stream_ack();
        int            pick;
        int            index;
        message_info_t message;
        logic [23:0]   seq;
        int            total;

        pick = rng.below(100);
        if (pick < bogus_percent) begin
            index = rng.below(3);
            if (index == 0)
                return make_ack(send_nodes[rng.below(send_nodes.size())], rng.below(MESSAGES), 24'(rng.next()), rng.range(1, 4));
            if (ackable.size() > 0) begin
                message = ackable[rng.below(ackable.size())];
                if (index == 1)
                    return make_ack(message.node ^ 1, message.id, message.first + 24'(message.count), message.count);
                return make_ack(message.node, message.id, peer_send_end[message.node] + 24'(rng.range(1, 100)), message.count);
            end
        end
        if (pick < bogus_percent + 10 && stale_acks.size() > 0) begin
            stale_ack_t stale;
            stale = stale_acks[rng.below(stale_acks.size())];
            return make_ack(stale.node, stale.id, stale.seq, stale.total);
        end
        index   = rng.below(ackable.size() < 8 ? ackable.size() : 8);
        message = ackable[index];
        seq     = rng.chance(70) ? peer_send_end[message.node] : message.first + 24'(message.count);
        total   = message.count;
        pick    = rng.below(100);
        if (pick < 10 && message.count > 1) begin
            total = rng.range(1, message.count - 1);
        end else if (pick < 15) begin
            seq = message.first + 24'(message.count) - 24'd1;
        end else begin
            ackable.delete(index);
        end
        return make_ack(message.node, message.id, seq, total);
    endfunction

    function automatic op_t stream_op();
        int pick;
        int node;
        int count;
        pick = rng.below(100);
        if (pick >= send_percent + data_percent && ackable.size() == 0)
            pick = rng.below(send_percent + data_percent);
        if (pick < send_percent) begin
            node  = send_nodes[rng.below(send_nodes.size())];
            count = rng.range(1, max_send_count);
            return make_send(node, endpoints[rng.below(endpoints.size())], count);
        end
        if (pick < send_percent + data_percent)
            return stream_data(data_nodes[rng.below(data_nodes.size())]);
        return stream_ack();
    endfunction

    task automatic run_stream(int cycles);
        longint stop;
        stop = cycle + cycles;
        while (cycle < stop) begin
            while (requests.size() < 4 && !core_in_reset && !init_phase)
                push_op(stream_op());
            @(posedge clk);
        end
    endtask

    // ========================================================================
    // Common steps
    // ========================================================================

    task automatic wait_cycles(int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_quiet();
        int guard;
        guard = 0;
        while ((requests.size() > 0 || inflight.size() > 0 || driven_valid) && guard < 20000) begin
            @(posedge clk);
            guard++;
        end
        if (guard >= 20000)
            report_error("ops never drained");
        wait_cycles(2);
    endtask

    task automatic wait_credits_full();
        int guard;
        guard = 0;
        while (credits < CREDITS && guard < 5000) begin
            @(posedge clk);
            guard++;
        end
        if (guard >= 5000)
            report_error($sformatf("parser never got its credits back (holds %0d)", credits));
    endtask

    task automatic wait_initial_credits();
        longint start;
        start = cycle;
        while (core_in_reset || init_phase) begin
            @(posedge clk);
            if (cycle - start > 4000) begin
                report_error($sformatf("no initial credits %0d cycles after reset (got %0d)", cycle - start, initial_credits));
                return;
            end
        end
        wait_cycles(12);
        if (credits != CREDITS)
            report_error($sformatf("parser holds %0d credits after the initial grant", credits));
    endtask

    task automatic bring_up();
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        forget_traffic();
        repeat (5) @(posedge ring_clk);
        #7.3;
        ring_rst_n   = 1'b1;
        ring_x_armed = 1'b1;
        repeat (10) @(posedge clk);
        #(period_ns * 0.3);
        rst_n        = 1'b1;
        core_x_armed = 1'b1;
        wait_initial_credits();
    endtask

    task automatic measure_begin();
        measure_start_cycle = cycle;
        measure_start_ops   = ops_taken;
    endtask

    task automatic measure_end();
        measure_cycles = cycle - measure_start_cycle;
        measure_ops    = ops_taken - measure_start_ops;
        sustained_run  = 1'b1;
    endtask

    // Node whose slice is given, from an index
    function automatic int node_of(int slice, int index);
        logic [7:0] i;
        i = 8'(index);
        return {i, 2'(slice) ^ i[1:0] ^ i[3:2] ^ i[5:4] ^ i[7:6]};
    endfunction

    function automatic void expect_outcome(logic [47:0] tag, logic [3:0] status, string what);
        if (!expected_by_tag.exists(tag))
            report_error($sformatf("%s: no result recorded", what));
        else if (expected_by_tag[tag] != status)
            report_error($sformatf("%s: the scenario gave %s where the test meant %s",
                                   what, status_name(expected_by_tag[tag]), status_name(status)));
    endfunction

    function automatic void expect_spacing(logic [47:0] first, logic [47:0] second, int spacing, string what);
        if (!slot_by_tag.exists(first) || !slot_by_tag.exists(second))
            report_error($sformatf("%s: slots not recorded", what));
        else if (slot_by_tag[second] - slot_by_tag[first] != spacing)
            report_error($sformatf("%s: spacing %0d, meant %0d", what, slot_by_tag[second] - slot_by_tag[first], spacing));
    endfunction

    // Completes a message that a SEND result gave, and waits for the result
    task automatic complete_message(logic [47:0] send_tag, output logic [47:0] ack_tag);
        op_t     ack;
        result_t sent;
        sent = result_by_tag[send_tag];
        ack  = make_ack(sent.node, sent.msg_id, sent.seq + 24'(sent.count), sent.count);
        ack_tag = ack.tag;
        push_op(ack);
        wait_quiet();
        expect_outcome(ack.tag, ACK_COMPLETE, "completion of a directed message");
    endtask

    task automatic drain_acks(int cycles);
        ready_mode = 0;
        wait_quiet();
        wait_cycles(cycles);
        check_deferred_acks(1'b1);
    endtask

    task automatic check_ack_coverage(string phase);
        string nodes;
        int    missing;
        missing = model.unacknowledged(nodes);
        if (missing != 0)
            report_error($sformatf("%s: %0d nodes had flag-setting DATA with no later ack request:%s", phase, missing, nodes));
        else
            $display("INFO %s: every flag-setting DATA was followed by an ack request (%0d requests, %0d DATA)",
                     phase, model.total_acks, model.total_flag_data);
    endtask

    task automatic clear_counters();
        ring_write(REG_OPS_ACCEPTED, 32'd0);
        ring_write(REG_OPS_DROPPED, 32'd0);
        ring_write(REG_RESULTS_REFUSED, 32'd0);
        ring_write(REG_ACK_REQUESTS, 32'd0);
    endtask

    `include "e2e_tests.svh"

    // ========================================================================
    // Run selection and end of run
    // ========================================================================

    task automatic finish_run();
        wait_quiet();
        check_deferred_acks(1'b1);
        if (ring_frames.size() > 0)
            report_error($sformatf("%0d ring frames nobody asked for, first header %h",
                                   ring_frames.size(), ring_frames[0].header));
        if (!core_in_reset && !init_phase && credits != CREDITS)
            report_error($sformatf("parser holds %0d credits at the end", credits));
        if (sustained_run)
            $display("FIGURE ops_per_kcycle %0d", measure_cycles > 0 ? (measure_ops * 1000) / measure_cycles : 0);
        if (max_latency > 0)
            $display("FIGURE latency_cycles %0d", max_latency);
        else
            report_error("no result was seen, so latency was not measured");
        $display("INFO run %s seed %0d: %0d ops, %0d ack requests, %0d cycles, statuses:%s",
                 test_name, seed, ops_taken, acks_taken, cycle, status_summary());
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", error_count);
        $finish;
    endtask

    function automatic string status_summary();
        string text;
        text = "";
        for (int s = 0; s < 16; s++)
            if (model.status_seen[s] > 0)
                text = {text, $sformatf(" %s=%0d", status_name(4'(s)), model.status_seen[s])};
        return text;
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        rng      = new(longint'(seed));
        core_rng = new(longint'(seed) + 1000);
        ring_rng = new(longint'(seed) + 2000);
        model    = new();
        forget_traffic();
        case (test_name)
            "one_node":    test_one_node();
            "workload":    test_workload();
            "refusals":    test_refusals();
            "hazards":     test_hazards();
            "acks":        test_acks();
            "ring":        test_ring();
            "core_reset":  test_core_reset();
            "ring_reset":  test_ring_reset();
            "both_resets": test_both_resets();
            default:       report_error($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

    initial begin
        #1;
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "workload":    watchdog_us = 60.0;
            "hazards":     watchdog_us = 60.0;
            "acks":        watchdog_us = 70.0;
            "core_reset":  watchdog_us = 80.0;
            "ring_reset":  watchdog_us = 80.0;
            default:       watchdog_us = 40.0;
        endcase
        #(watchdog_us * 1000.0);
        report_error($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
