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
        bit     has_op;
        op_t    op;
        longint slot;
    } inflight_t;

    typedef struct {
        tag_t        tag;
        logic [9:0]  msg_id;
        longint      slot;
    } entry_owed_t;

    typedef struct {
        longint      cycle;
        logic [47:0] data;
    } ack_taken_t;

    typedef struct {
        longint slot;
        int     extra;
    } extra_taken_t;

    // ACK entries of the last slots: with the model's queue an upper bound
    // on the places that the ingress holds reserved
    localparam int RESERVE_SLOTS = 24;
    extra_taken_t recent_extra [$];

    request_t     requests [$];
    inflight_t    inflight [$];
    int           ops_in_flight     = 0;
    ack_taken_t   acks_to_check [$];
    entry_owed_t  entries_owed [$];
    longint       reports_seen      = 0;
    longint       entries_lost_to_reset = 0;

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
    result_t      result_by_tag   [tag_t];
    result_t      expected_result_by_tag [tag_t];
    logic [3:0]   expected_by_tag [tag_t];
    longint       slot_by_tag     [tag_t];

    // Reports of queued entries, by the tag of their ACK op
    result_t      reports_by_tag  [tag_t][$];
    longint       report_slots_by_tag [tag_t][$];

    // Empty slot that a configuration op may take: one per table access
    longint       table_access_start = -1;
    longint       table_access_end   = -1;
    bit           table_slot_taken   = 1'b1;
    longint       config_slots_taken = 0;
    longint       config_slot        = -1;
    longint       config_lead        = -1;

    // Rate window over slots
    longint       window_first_slot   = -1;
    longint       window_end_slot     = -1;
    longint       window_completions  = 0;
    longint       window_data         = 0;
    longint       window_ack_requests = 0;

    // Nodes of the ack requests taken while the log is on
    bit           ack_log_on = 1'b0;
    int           ack_log    [$];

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
    int            multi_percent    = 0;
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

    function automatic int places_reserved();
        int total;
        total = model.queue.size();
        foreach (recent_extra[i])
            total += recent_extra[i].extra;
        return total;
    endfunction

    // The ingress must return a credit after each op while the queue leaves
    // room for every credit and no drain can have started. The model's drain
    // count is 16 slots old, so it must be far below the drain point.
    function automatic bit queue_quiet();
        return places_reserved() <= QUEUE_DEPTH - 2 * (CREDITS + 1) - 2 && !model.drain
               && model.drain_count <= DRAIN_COUNT - LATENCY - 8;
    endfunction

    function automatic bit config_slot_possible(longint slot);
        return !table_slot_taken && table_access_start >= 0 && slot > table_access_start
               && (table_access_end < 0 || slot <= table_access_end);
    endfunction

    // Reports at the port, matched against the entries that accepted ACK ops
    // queued, in queue order and whatever the model expects
    function automatic void take_report(result_t actual, longint slot);
        entry_owed_t owed;
        reports_seen++;
        if (entries_owed.size() == 0) begin
            report_error($sformatf("slot %0d gives a report of message %0d with no ACK entry queued",
                                   slot, actual.report_msg_id));
            return;
        end
        owed = entries_owed.pop_front();
        if (owed.msg_id != actual.report_msg_id)
            report_error($sformatf("slot %0d reports message %0d where the oldest queued entry is message %0d of the ACK in slot %0d",
                                   slot, actual.report_msg_id, owed.msg_id, owed.slot));
        if (slot < owed.slot + ELIGIBLE_LAG)
            report_error($sformatf("slot %0d reports an entry of the ACK in slot %0d before it is eligible", slot, owed.slot));
        reports_by_tag[owed.tag].push_back(actual);
        report_slots_by_tag[owed.tag].push_back(slot);
    endfunction

    function automatic void note_window(longint slot, result_t expected, bit has_op, op_t op);
        if (window_first_slot < 0 || slot < window_first_slot || (window_end_slot >= 0 && slot >= window_end_slot))
            return;
        if (has_op && op.kind == TYPE_ACK && expected.status == ACK_COMPLETE)
            window_completions++;
        if (!(has_op && op.kind == TYPE_ACK && op.extra <= 2'd2) && expected.report == REPORT_COMPLETE)
            window_completions++;
        if (has_op && op.kind == TYPE_DATA && expected.status inside {DATA_IN_ORDER, DATA_OUT_OF_ORDER, DATA_DUPLICATE})
            window_data++;
    endfunction

    // An ACK that the ingress passes reports its own entry 0, every other
    // result the retirement of its slot
    function automatic bit own_report(inflight_t item);
        return item.has_op && item.op.kind == TYPE_ACK && item.op.extra <= 2'd2;
    endfunction

    function automatic void judge_slot(inflight_t item, bit valid, logic [127:0] data);
        result_t actual;
        result_t expected;
        bit      expect_valid;
        bit      took_config;
        string   note;

        if (valid && $isunknown(data))
            report_error($sformatf("res_data has unknown bits: %h (slot %0d %s)", data, item.slot,
                                   item.has_op ? op_text(item.op) : "empty"));
        actual = valid ? decode_result(data) : '{default: 0};
        expect_valid = model.evaluate_slot(item.has_op, item.op, item.slot, valid, actual,
                                           config_slot_possible(item.slot), expected, took_config, note);
        if (took_config) begin
            table_slot_taken = 1'b1;
            config_slot      = item.slot;
            config_lead      = item.slot - table_access_start;
            config_slots_taken++;
        end
        if (note != "")
            report_error($sformatf("slot %0d %s: %s", item.slot, item.has_op ? op_text(item.op) : "empty", note));
        if (expect_valid && !valid) begin
            report_error($sformatf("no result in cycle %0d for slot %0d %s, expected %s", item.slot + LATENCY, item.slot,
                                   item.has_op ? op_text(item.op) : "(empty)", result_text(expected)));
        end else if (!expect_valid && valid) begin
            report_error($sformatf("result in cycle %0d for empty slot %0d that retires nothing: %s",
                                   item.slot + LATENCY, item.slot, result_text(actual)));
        end else if (valid && encode_result(actual) !== encode_result(expected)) begin
            report_error($sformatf("slot %0d %s\n    expected %s\n    seen     %s%s",
                                   item.slot, item.has_op ? op_text(item.op) : "(empty)",
                                   result_text(expected), result_text(actual),
                                   item.has_op && item.op.kind == TYPE_ACK ? {"\n    ", model.message_text(item.op.msg_id)} :
                                   expected.report != REPORT_NONE || actual.report != REPORT_NONE ?
                                   {"\n    ", model.message_text(actual.report_msg_id)} : ""));
        end
        if (valid) begin
            max_latency = LATENCY;
            min_latency = LATENCY;
            if (!own_report(item) && actual.report != REPORT_NONE)
                take_report(actual, item.slot);
        end
        note_window(item.slot, expected, item.has_op, item.op);
        if (!item.has_op)
            return;

        // Entries of an ACK that the port accepted
        if (valid && item.op.kind == TYPE_ACK && item.op.extra <= 2'd2
            && (actual.status == ACK_OK || actual.status == ACK_COMPLETE)) begin
            if (item.op.extra >= 2'd1)
                entries_owed.push_back('{tag: item.op.tag, msg_id: item.op.msg_id1, slot: item.slot});
            if (item.op.extra == 2'd2)
                entries_owed.push_back('{tag: item.op.tag, msg_id: item.op.msg_id2, slot: item.slot});
        end
        result_by_tag[item.op.tag]          = actual;
        expected_result_by_tag[item.op.tag] = expected;
        expected_by_tag[item.op.tag]        = expected.status;
        slot_by_tag[item.op.tag]            = item.slot;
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

        // Op taken at this edge, and the slot it fills
        taken_now = driven_valid && driven_counted;
        if (driven_valid) begin
            if (driven_counted)
                ops_taken++;
            else
                ops_dropped_sent++;
        end
        if (!core_in_reset) begin
            inflight.push_back('{has_op: taken_now, op: driven_op, slot: cycle});
            if (taken_now) begin
                ops_in_flight++;
                if (driven_op.kind == TYPE_ACK && driven_op.extra <= 2'd2)
                    recent_extra.push_back('{slot: cycle, extra: int'(driven_op.extra)});
            end
        end
        while (recent_extra.size() > 0 && recent_extra[0].slot < cycle - RESERVE_SLOTS)
            void'(recent_extra.pop_front());

        // Results, one judgement for every slot
        if (res_valid === 1'b1) begin
            if (rst_low) begin
                report_error($sformatf("result taken while rst_n is low: %s", result_text(decode_result(res_data))));
            end else if (core_in_reset) begin
                report_error("res_valid during core reset");
            end else if (init_phase && initial_credits == 0 && (inflight.size() == 0 || !inflight[0].has_op)) begin
                report_error("res_valid before the clearing sweep ended");
            end else if (inflight.size() == 0 || inflight[0].slot + LATENCY != cycle) begin
                report_error($sformatf("result with no slot behind it: %s", result_text(decode_result(res_data))));
            end
        end
        if (inflight.size() > 0 && inflight[0].slot + LATENCY == cycle && !core_in_reset && !rst_low) begin
            inflight_t item;
            item = inflight.pop_front();
            if (item.has_op)
                ops_in_flight--;
            judge_slot(item, res_valid === 1'b1, res_data);
        end
        while (inflight.size() > 0 && inflight[0].slot + LATENCY < cycle) begin
            if (inflight[0].has_op) begin
                ops_in_flight--;
                report_error($sformatf("slot %0d %s was never judged", inflight[0].slot, op_text(inflight[0].op)));
            end
            void'(inflight.pop_front());
        end

        // Credits
        credit_seen = (op_credit === 1'b1);
        grant_ended = 1'b0;
        backlog     = (CREDITS - credits) - int'(taken_now) - int'(taken_previous);
        if (credit_seen) begin
            if (rst_low || core_in_reset)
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
        if (credit_strict && !grant_ended && !rst_low && !core_in_reset && !init_phase) begin
            if (credit_seen && !taken_previous && backlog <= 0)
                report_error("op_credit in a cycle that follows no op, with no withheld credit owed");
            if (!credit_seen && taken_previous && ring_quiet && queue_quiet())
                report_error($sformatf("no op_credit in the cycle after an accepted op (at most %0d queue places reserved)",
                                       places_reserved()));
        end
        taken_previous = taken_now;

        // Ack port
        if (core_x_armed && ack_holding && !rst_low && !core_in_reset) begin
            if (ack_valid !== 1'b1 || ack_data !== ack_hold_data)
                report_error($sformatf("ack request changed before it was taken: held %h, now valid=%b data=%h",
                                       ack_hold_data, ack_valid, ack_data));
        end
        ack_holding = 1'b0;
        if (ack_valid === 1'b1 && rst_low) begin
            report_error($sformatf("ack request offered while rst_n is low: %h", ack_data));
        end else if (ack_valid === 1'b1 && core_in_reset) begin
            report_error("ack_valid during core reset");
        end else if (ack_valid === 1'b1) begin
            if (init_phase && initial_credits == 0 && cycle > reset_release_cycle + 1)
                report_error("ack_valid before the clearing sweep ended");
            if ($isunknown(ack_data))
                report_error($sformatf("ack_data has unknown bits: %h", ack_data));
            if (driven_ready) begin
                acks_taken++;
                if (window_first_slot >= 0 && cycle >= window_first_slot
                    && (window_end_slot < 0 || cycle < window_end_slot))
                    window_ack_requests++;
                acks_to_check.push_back('{cycle: cycle, data: ack_data});
                if (ack_log_on)
                    ack_log.push_back(int'(ack_data[47:38]));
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
            check_deferred_acks(1'b1);
            inflight.delete();
            ops_in_flight = 0;
            recent_extra.delete();
            entries_lost_to_reset += entries_owed.size();
            entries_owed.delete();
            if (table_access_start >= 0 && table_access_end < 0)
                table_slot_taken = 1'b0;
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
    longint       last_out_cycle      = 0;
    bit           ring_in_reset       = 1'b1;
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
            ring_in_reset = 1'b1;
        end else if (!ring_low && ring_in_reset) begin
            ring_in_reset      = 1'b0;
            ring_release_cycle = ring_cycle;
        end

        // Ring output
        if (ring_x_armed && $isunknown(ring_out_valid))
            report_error($sformatf("ring_out_valid unknown in ring cycle %0d", ring_cycle));
        if (ring_in_reset) begin
            if (ring_out_valid === 1'b1)
                report_error($sformatf("ring_out_valid during ring reset in ring cycle %0d", ring_cycle));
            frame_fill = 0;
        end else if (ring_out_valid === 1'b1) begin
            if (frame_fill == 0 && previous_out_valid)
                report_error($sformatf("ring_out valid for a fourth word in a row in ring cycle %0d: a frame longer than 3 words or frames not separated by an idle word",
                                       ring_cycle));
            if ($isunknown(ring_out_data))
                report_error($sformatf("ring_out_data unknown: %h", ring_out_data));
            last_out_cycle = ring_cycle;
            if (frame_fill == 0)
                frame_first_cycle = ring_cycle;
            frame_words[frame_fill] = ring_out_data;
            frame_fill++;
            if (frame_fill == 3) begin
                ring_frames.push_back('{header: frame_words[0], address: frame_words[1],
                                        data: frame_words[2], cycle: frame_first_cycle});
                if (table_access_start >= 0 && table_access_end < 0)
                    table_access_end = cycle;
                frame_fill = 0;
            end
        end else if (frame_fill != 0) begin
            report_error($sformatf("ring frame cut after %0d words in ring cycle %0d", frame_fill, ring_cycle));
            frame_fill = 0;
        end
        previous_out_valid = (ring_out_valid === 1'b1) && !ring_in_reset;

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

    // ========================================================================
    // Port valids and credit from the assertion of each reset
    // ========================================================================

    // The clock edges judge every cycle in reset. These add a sample just
    // after each fall, between edges, and one at power-up before the first
    // edges, where a start state of ones would otherwise pass unjudged.
    localparam real RESET_SAMPLE_NS = 0.001;
    localparam real POWER_UP_NS     = 0.1;

    function automatic void core_outputs_low(string when);
        if (res_valid === 1'b1 || ack_valid === 1'b1 || op_credit === 1'b1)
            report_error($sformatf("%s with rst_n low: res_valid=%b ack_valid=%b op_credit=%b",
                                   when, res_valid, ack_valid, op_credit));
    endfunction

    function automatic void ring_output_low(string when);
        if (ring_out_valid === 1'b1)
            report_error($sformatf("%s with ring_rst_n low: ring_out_valid=1 after ring cycle %0d", when, ring_cycle));
    endfunction

    initial begin : power_up_outputs
        #(POWER_UP_NS);
        if (rst_n === 1'b0)
            core_outputs_low("at power-up");
        if (ring_rst_n === 1'b0)
            ring_output_low("at power-up");
    end

    always @(negedge rst_n) begin
        #(RESET_SAMPLE_NS);
        if (rst_n === 1'b0)
            core_outputs_low("right after the fall");
    end

    always @(negedge ring_rst_n) begin
        #(RESET_SAMPLE_NS);
        if (ring_rst_n === 1'b0)
            ring_output_low("right after the fall");
    end

    function automatic logic [31:0] ring_header(logic [1:0] kind, logic [7:0] tag, logic [7:0] hop);
        return {kind, 6'd0, tag, 8'd0, hop};
    endfunction

    task automatic ring_queue_frame(logic [31:0] header, logic [31:0] address, logic [31:0] data);
        if (header[31:30] < RING_RESPONSE && header[7:0] == 8'd0 && address >= REG_ENDPOINT) begin
            table_access_start = cycle;
            table_access_end   = -1;
            table_slot_taken   = 1'b0;
        end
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
    // Design state checks
    // ========================================================================

    // These read registers inside the design, which a gate netlist or a
    // flattened copy does not keep, so they are built only for runs on the
    // RTL (E2E_DESIGN_CHECKS). They sample at the falling edge, where the
    // registers behind the gated clocks have settled.

`ifdef E2E_DESIGN_CHECKS
    localparam logic [2:0] ACCESS_IDLE          = 3'd0;
    localparam logic [2:0] ACCESS_PARTITION     = 3'd2;
    localparam int         PARTITION_ANSWER     = 4;
    localparam logic [3:0] PARTITION_TIMEOUT    = 4'd15;
    localparam int         PARTITION_SETTLE     = 8;
    localparam int         PREFETCH_ROOM        = 2;
    localparam int         MESSAGE_RESET_CYCLES = 8;
    localparam int         MESSAGE_RESET_SETTLE = 6;

    longint verdicts_checked       = 0;
    longint verdict_words_checked  = 0;
    longint message_resets_checked = 0;
    longint sweep_cycles_checked   = 0;
    longint partition_requests     = 0;
    longint request_rises          = 0;
    longint refill_cycles          = 0;

    // Owner verdict at each commit
    always @(negedge clk) begin : verdict_check
        bit    tracked;
        bit    south;
        bit    owner_valid;
        string kind;
        string chain;
        if (dut.u_msg.reset_stage2 === 1'b1) begin
            tracked     = dut.u_msg.track_send[17] | dut.u_msg.track_ack[17] | dut.u_msg.track_config[17];
            south       = dut.u_msg.track_south[17];
            owner_valid = south ? dut.u_msg.south_valid : dut.u_msg.north_valid;
            if (tracked) begin
                verdicts_checked++;
                if (owner_valid !== 1'b1) begin
                    kind  = "configuration op";
                    chain = "north";
                    if (dut.u_msg.track_send[17])
                        kind = "SEND";
                    else if (dut.u_msg.track_ack[17])
                        kind = "ACK";
                    if (south)
                        chain = "south";
                    report_error($sformatf("commit of a tracked %s without a verdict of its %s chain", kind, chain));
                end
            end
        end
    end

    // Message unit in reset through a core reset, and for at least 8 cycles.
    // These checks and the two below start once the core reset input has
    // been low for 6 cycles, because a random start state passes through
    // the reset pipeline before then.
    int message_reset_run   = 0;
    int core_low_cycles     = 0;
    bit message_reset_armed = 1'b0;

    always @(negedge clk) begin : message_reset_check
        core_low_cycles = (rst_n === 1'b0) ? core_low_cycles + 1 : 0;
        if (core_low_cycles >= MESSAGE_RESET_SETTLE) begin
            message_reset_armed = 1'b1;
            if (dut.u_msg.reset_stage2 === 1'b1)
                report_error($sformatf("message unit out of reset %0d cycles into a core reset", core_low_cycles));
        end
        if (message_reset_armed) begin
            if (dut.u_msg.reset_stage2 !== 1'b1) begin
                message_reset_run++;
            end else if (message_reset_run > 0) begin
                message_resets_checked++;
                if (message_reset_run < MESSAGE_RESET_CYCLES)
                    report_error($sformatf("message unit left reset after %0d cycles", message_reset_run));
                message_reset_run = 0;
            end
        end
    end

    // Verdict accept only with its valid, at the message unit's inputs
    always @(negedge clk) begin : pairing_check
        if (message_reset_armed && dut.u_msg.reset_stage2 === 1'b1) begin
            verdict_words_checked++;
            if (dut.u_msg.vrd_in_north_accept === 1'b1 && dut.u_msg.vrd_in_north_valid !== 1'b1)
                report_error("north verdict into the message unit accepts without its valid");
            if (dut.u_msg.vrd_in_south_accept === 1'b1 && dut.u_msg.vrd_in_south_valid !== 1'b1)
                report_error("south verdict into the message unit accepts without its valid");
        end
    end

    // No verdict into the message unit while its clearing sweep runs
    always @(negedge clk) begin : sweep_verdict_check
        if (message_reset_armed && dut.u_msg.reset_stage2 === 1'b1 && dut.u_msg.sweep_active === 1'b1) begin
            sweep_cycles_checked++;
            if (dut.u_msg.vrd_in_north_valid === 1'b1 || dut.u_msg.vrd_in_south_valid === 1'b1)
                report_error($sformatf("verdict into the message unit during its clearing sweep, row %0d",
                                       dut.u_msg.sweep_counter));
        end
    end

    // Partition answers. The partitions leave a core reset after the top,
    // so answers are judged only once the top has run a few cycles.
    bit          partition_pending = 1'b0;
    int          partition_owner   = 0;
    int          partition_age     = 0;
    logic [15:0] partition_address = 16'd0;
    int          top_active_cycles = 0;

    function automatic int partition_of(logic [15:0] address);
        if (address[15:12] == 4'h1)
            return 0;
        if (address[15:12] >= 4'h2 && address[15:12] <= 4'h5)
            return int'(address[15:12]) - 1;
        return -1;
    endfunction

    always @(negedge clk) begin : partition_check
        logic [4:0] answers;
        answers = {dut.slice3_rsp_valid, dut.slice2_rsp_valid, dut.slice1_rsp_valid,
                   dut.slice0_rsp_valid, dut.msg_rsp_valid};
        if (dut.u_register_block.rst_n !== 1'b1) begin
            partition_pending = 1'b0;
            top_active_cycles = 0;
        end else begin
            if (top_active_cycles < PARTITION_SETTLE)
                top_active_cycles++;
            if (partition_pending) begin
                partition_age++;
                if (answers != 5'd0) begin
                    if (answers != 5'(1 << partition_owner))
                        report_error($sformatf("cfg request to %h answered by partitions %b", partition_address, answers));
                    partition_pending = 1'b0;
                end else if (partition_age >= PARTITION_ANSWER) begin
                    report_error($sformatf("cfg request to %h not answered within %0d cycles",
                                           partition_address, PARTITION_ANSWER));
                    partition_pending = 1'b0;
                end
            end else if (answers != 5'd0 && top_active_cycles >= PARTITION_SETTLE) begin
                report_error($sformatf("cfg answer from partitions %b with no request", answers));
            end
            if (dut.u_register_block.state == ACCESS_PARTITION && dut.u_register_block.partition_wait >= PARTITION_TIMEOUT)
                report_error($sformatf("partition time-out reached for %h", dut.cfg_req_addr));
            if (dut.cfg_req_valid === 1'b1) begin
                partition_requests++;
                partition_address = dut.cfg_req_addr;
                partition_owner   = partition_of(dut.cfg_req_addr);
                partition_age     = 0;
                partition_pending = 1'b1;
                if (partition_owner < 0) begin
                    report_error($sformatf("cfg request to %h, which no partition owns", dut.cfg_req_addr));
                    partition_pending = 1'b0;
                end
            end
        end
    end

    // Ring request only into an idle register block
    bit request_seen_before = 1'b0;

    always @(negedge clk) begin : request_check
        bit seen;
        seen = (dut.u_register_block.request_seen === 1'b1);
        if (seen && !request_seen_before) begin
            request_rises++;
            if (dut.u_register_block.state !== ACCESS_IDLE)
                report_error($sformatf("ring request rose while the register block was in state %0d",
                                       dut.u_register_block.state));
        end
        request_seen_before = seen;
    end

    // Free-ID prefetch refill, judged one cycle late from registers. An ID
    // that is free and not being claimed in one cycle must be written in the
    // next, while the prefetch holds at most two IDs and so keeps a place
    // for the finder's second stage.
    logic [1023:0] free_before;
    logic [1:0]    write_pointer_before = 2'd0;
    logic [2:0]    queue_count_before   = 3'd0;
    bit            reset_before         = 1'b1;
    bit            refill_owed          = 1'b0;
    bit            pair_watch           = 1'b0;
    bit            pair_claimed         = 1'b0;

    always @(negedge clk) begin : refill_check
        logic [1:0] write_pointer;
        bit         written;
        write_pointer = dut.u_msg.u_free_list.write_pointer;
        written       = (write_pointer != write_pointer_before);
        if (!reset_before && refill_owed && queue_count_before <= 3'(PREFETCH_ROOM)) begin
            refill_cycles++;
            if (!written)
                report_error($sformatf("free-ID prefetch held %0d IDs and an ID was free in the cycle before, but none was written",
                                       queue_count_before));
        end
        refill_owed = !reset_before && (free_before != '0) && !(written && $onehot(free_before));

        // IDs 285 and 287 alone free, 285 claimed
        if (pair_watch && written && dut.u_msg.u_free_list.queue_id[write_pointer_before] == 10'd285
            && free_before == ((1024'd1 << 285) | (1024'd1 << 287)))
            pair_claimed = 1'b1;

        free_before          = dut.u_msg.u_free_list.free_bits;
        write_pointer_before = write_pointer;
        queue_count_before   = dut.u_msg.u_free_list.queue_count;
        reset_before         = (dut.u_msg.reset_stage2 !== 1'b1);
    end
`endif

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

    function automatic tag_t next_tag();
        tag_counter++;
        return {7'h2E ^ 7'(seed), 24'(tag_counter)};
    endfunction

    // Fields that an op of that type ignores carry random bits
    function automatic op_t random_fields();
        op_t op;
        op.endpoint = 9'(rng.next());
        op.vni      = 6'(rng.next());
        op.count    = 8'(rng.next());
        op.msg_id   = 10'(rng.next());
        op.seq      = 24'(rng.next());
        op.extra    = 2'(rng.next());
        op.msg_id1  = 10'(rng.next());
        op.total1   = 8'(rng.next());
        op.msg_id2  = 10'(rng.next());
        op.total2   = 8'(rng.next());
        op.reserved = 28'(rng.next());
        op.tag      = next_tag();
        return op;
    endfunction

    function automatic op_t make_send(int node, int endpoint, int count);
        op_t op;
        op          = random_fields();
        op.kind     = TYPE_SEND;
        op.node     = 10'(node);
        op.endpoint = 9'(endpoint);
        op.count    = 8'(count);
        return op;
    endfunction

    function automatic op_t make_data(int node, logic [23:0] seq, int vni);
        op_t op;
        op          = random_fields();
        op.kind     = TYPE_DATA;
        op.node     = 10'(node);
        op.vni      = 6'(vni);
        op.seq      = seq;
        return op;
    endfunction

    // ACK of one message: entries 1 and 2 are absent and hold random bits
    function automatic op_t make_ack(int node, int id, logic [23:0] seq, int total);
        op_t op;
        op          = random_fields();
        op.kind     = TYPE_ACK;
        op.node     = 10'(node);
        op.count    = 8'(total);
        op.msg_id   = 10'(id);
        op.seq      = seq;
        op.extra    = 2'd0;
        return op;
    endfunction

    function automatic op_t make_multi_ack(int node, logic [23:0] seq, int ids [$], int totals [$]);
        op_t op;
        op = make_ack(node, ids[0], seq, totals[0]);
        op.extra = 2'(ids.size() - 1);
        if (ids.size() > 1) begin
            op.msg_id1 = 10'(ids[1]);
            op.total1  = 8'(totals[1]);
        end
        if (ids.size() > 2) begin
            op.msg_id2 = 10'(ids[2]);
            op.total2  = 8'(totals[2]);
        end
        return op;
    endfunction

    function automatic op_t make_bad(int node);
        op_t op;
        op      = random_fields();
        op.kind = TYPE_BAD;
        op.node = 10'(node);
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

    // Entries 1 and 2: mostly other messages of the node, some stale
    function automatic void add_entries(ref op_t op);
        int            wanted;
        int            pick;
        int            index;
        int            id;
        int            total;
        logic [23:0]   ahead;
        bit            certain;
        message_info_t message;

        wanted   = rng.range(1, 2);
        op.extra = 2'd0;
        for (int entry = 1; entry <= wanted; entry++) begin
            pick  = rng.below(100);
            id    = rng.below(MESSAGES);
            total = rng.range(1, 4);
            if (pick < 75) begin
                index = -1;
                foreach (ackable[i])
                    if (ackable[i].node == int'(op.node) && ackable[i].id != int'(op.msg_id)
                        && (entry == 1 || ackable[i].id != int'(op.msg_id1))) begin
                        index = i;
                        if (rng.chance(60))
                            break;
                    end
                if (index >= 0) begin
                    message = ackable[index];
                    id      = message.id;
                    total   = message.count;
                    if (rng.chance(10) && message.count > 1)
                        total = rng.range(1, message.count - 1);
                    ahead   = op.seq - message.first;
                    certain = !seq_after(op.seq, peer_send_end[message.node]) && ahead < 24'h80_0000
                              && ahead >= 24'(total) && total == message.count;
                    if (certain) begin
                        ackable.delete(index);
                        stale_acks.push_back('{id: id, node: message.node, seq: op.seq, total: total});
                        if (stale_acks.size() > 64)
                            void'(stale_acks.pop_front());
                    end
                end
            end else if (pick < 90 && stale_acks.size() > 0) begin
                stale_ack_t stale;
                stale = stale_acks[rng.below(stale_acks.size())];
                id    = stale.id;
                total = stale.total;
            end
            if (entry == 1) begin
                op.msg_id1 = 10'(id);
                op.total1  = 8'(total);
            end else begin
                op.msg_id2 = 10'(id);
                op.total2  = 8'(total);
            end
            op.extra = 2'(entry);
        end
    endfunction

    function automatic op_t stream_ack();
        op_t op;
        op = stream_ack_entry0();
        if (rng.chance(multi_percent))
            add_entries(op);
        return op;
    endfunction

    function automatic op_t stream_ack_entry0();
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
        while ((requests.size() > 0 || ops_in_flight > 0 || driven_valid || model.queue.size() > 0) && guard < 20000) begin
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

    function automatic void expect_outcome(tag_t tag, logic [3:0] status, string what);
        if (!expected_by_tag.exists(tag))
            report_error($sformatf("%s: no result recorded", what));
        else if (expected_by_tag[tag] != status)
            report_error($sformatf("%s: the scenario gave %s where the test meant %s",
                                   what, status_name(expected_by_tag[tag]), status_name(status)));
    endfunction

    // Accepted ACK whose entry 0 found its message free or of another node
    function automatic void expect_stale(tag_t tag, string what);
        expect_outcome(tag, ACK_OK, what);
        if (expected_result_by_tag.exists(tag) && expected_result_by_tag[tag].report != REPORT_STALE)
            report_error($sformatf("%s: entry 0 is %s where the test meant STALE", what,
                                   report_name(expected_result_by_tag[tag].report)));
    endfunction

    function automatic void expect_report(tag_t tag, logic [1:0] report, string what);
        if (!expected_result_by_tag.exists(tag))
            report_error($sformatf("%s: no result recorded", what));
        else if (expected_result_by_tag[tag].report != report)
            report_error($sformatf("%s: entry 0 is %s where the test meant %s", what,
                                   report_name(expected_result_by_tag[tag].report), report_name(report)));
    endfunction

    // Reports of entries 1 and 2 as the port gave them
    function automatic void expect_entry_report(tag_t tag, int entry, logic [1:0] report, string what);
        if (!reports_by_tag.exists(tag) || reports_by_tag[tag].size() < entry)
            report_error($sformatf("%s: entry %0d has no report", what, entry));
        else if (reports_by_tag[tag][entry - 1].report != report)
            report_error($sformatf("%s: entry %0d is %s where the test meant %s", what, entry,
                                   report_name(reports_by_tag[tag][entry - 1].report), report_name(report)));
    endfunction

    function automatic longint entry_report_slot(tag_t tag, int entry);
        if (!report_slots_by_tag.exists(tag) || report_slots_by_tag[tag].size() < entry)
            return -1;
        return report_slots_by_tag[tag][entry - 1];
    endfunction

    function automatic void expect_spacing(tag_t first, tag_t second, int spacing, string what);
        if (!slot_by_tag.exists(first) || !slot_by_tag.exists(second))
            report_error($sformatf("%s: slots not recorded", what));
        else if (slot_by_tag[second] - slot_by_tag[first] != spacing)
            report_error($sformatf("%s: spacing %0d, meant %0d", what, slot_by_tag[second] - slot_by_tag[first], spacing));
    endfunction

    // Completes a message that a SEND result gave, and waits for the result
    task automatic complete_message(tag_t send_tag, output tag_t ack_tag);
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

    // Every accepted ACK entry has had its report
    task automatic check_entries_reported(string phase);
        if (entries_owed.size() != 0)
            report_error($sformatf("%s: %0d ACK entries never reported, the first message %0d of the ACK in slot %0d",
                                   phase, entries_owed.size(), entries_owed[0].msg_id, entries_owed[0].slot));
        if (model.queue.size() != 0)
            report_error($sformatf("%s: the model still holds %0d queued entries", phase, model.queue.size()));
    endtask

    localparam string RUN_NAMES [12] = '{"one_node", "workload", "refusals", "hazards", "acks", "ring", "core_reset", "ring_reset", "both_resets", "line_rate", "queue_fill", "queue_hazards"};
    bit run_ready = 1'b0;
    bit run_known;

    task automatic finish_run();
        wait_quiet();
        check_deferred_acks(1'b1);
        if (ring_frames.size() > 0)
            report_error($sformatf("%0d ring frames nobody asked for, first header %h",
                                   ring_frames.size(), ring_frames[0].header));
        if (!core_in_reset && !init_phase && credits != CREDITS)
            report_error($sformatf("parser holds %0d credits at the end", credits));
        check_entries_reported("end of run");
        if (model.longest_report_delay > REPORT_DELAY_BOUND)
            report_error($sformatf("a report came %0d cycles after its ACK op, above the bound of %0d",
                                   model.longest_report_delay, REPORT_DELAY_BOUND));
        if (sustained_run)
            $display("FIGURE ops_per_kcycle %0d", measure_cycles > 0 ? (measure_ops * 1000) / measure_cycles : 0);
        if (max_latency > 0)
            $display("FIGURE latency_cycles %0d", max_latency);
        else
            report_error("no result was seen, so latency was not measured");
        $display("INFO run %s seed %0d: %0d ops, %0d ack requests, %0d cycles, statuses:%s",
                 test_name, seed, ops_taken, acks_taken, cycle, status_summary());
        $display("INFO run %s: %0d queued entries retired (%0d stale), %0d reports seen, %0d entries lost to core resets, at most %0d queued, %0d slots where the head waited, %0d empty slots taken by configuration ops",
                 test_name, model.retirements, model.reports_stale, reports_seen, entries_lost_to_reset,
                 model.max_queue, model.queue_waits, config_slots_taken);
`ifdef E2E_DESIGN_CHECKS
        $display("INFO run %s design checks: %0d commits with an owner verdict, %0d cycles of verdict inputs, %0d message unit resets, %0d sweep cycles, %0d partition accesses, %0d ring requests, %0d cycles of prefetch refill judged",
                 test_name, verdicts_checked, verdict_words_checked, message_resets_checked, sweep_cycles_checked,
                 partition_requests, request_rises, refill_cycles);
`endif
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
        run_known = 1'b0;
        foreach (RUN_NAMES[i])
            if (test_name == RUN_NAMES[i])
                run_known = 1'b1;
        if (!run_known) begin
            report_error($sformatf("unknown run %s", test_name));
            finish_run();
        end
        run_ready = 1'b1;
    end

    // One process for each run keeps each run's code apart in the compiled
    // simulator, which builds far faster than one process holding all runs
    initial begin
        wait (run_ready);
        if (test_name == "one_node") begin
            test_one_node();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "workload") begin
            test_workload();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "refusals") begin
            test_refusals();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "hazards") begin
            test_hazards();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "acks") begin
            test_acks();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "ring") begin
            test_ring();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "core_reset") begin
            test_core_reset();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "ring_reset") begin
            test_ring_reset();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "both_resets") begin
            test_both_resets();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "line_rate") begin
            test_line_rate();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "queue_fill") begin
            test_queue_fill();
            finish_run();
        end
    end

    initial begin
        wait (run_ready);
        if (test_name == "queue_hazards") begin
            test_queue_hazards();
            finish_run();
        end
    end

    initial begin
        #1;
        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "workload":    watchdog_us = 60.0;
            "line_rate":   watchdog_us = 60.0;
            "queue_fill":  watchdog_us = 60.0;
            "queue_hazards": watchdog_us = 80.0;
            "hazards":     watchdog_us = 60.0;
            "acks":        watchdog_us = 70.0;
            "ring":        watchdog_us = 60.0;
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
