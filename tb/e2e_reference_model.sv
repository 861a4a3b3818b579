// ============================================================================
// e2e_reference_model.sv : transaction-level reference model of the engine
// ============================================================================

package e2e_model_pkg;

    import e2e_bench_pkg::*;

    typedef struct {
        longint slot;
        int     endpoint;
        int     delta;
    } count_change_t;

    typedef struct {
        longint slot;
        int     endpoint;
        bit     refused;
    } admission_entry_t;

    typedef struct {
        longint      slot;
        int          index;
        logic [23:0] expected;
        logic [31:0] bitmap;
        bit          flag;
    } rx_state_t;

    typedef struct {
        longint      slot;
        logic [31:0] value;
    } watch_entry_t;

    typedef struct {
        longint      slot;
        logic [9:0]  node;
        logic [23:0] seq;
        logic [9:0]  msg_id;
        logic [7:0]  total;
        tag_t        tag;
    } queue_entry_t;

    typedef struct {
        longint      slot;
        logic [9:0]  msg_id;
    } recent_ack_t;

    typedef struct {
        logic [1:0]  report;
        logic [9:0]  msg_id;
        logic [8:0]  endpoint;
        logic [7:0]  total;
    } report_t;

    typedef enum int {
        CHANGE_NONE,
        CHANGE_WINDOW,
        CHANGE_ENDPOINT,
        CHANGE_ADMISSION,
        CHANGE_NODE_FIELD
    } change_kind_t;

    class e2e_reference_model;

        // ====================================================================
        // State
        // ====================================================================

        logic [23:0] send_seq   [NODES];
        logic [23:0] acked_seq  [NODES];
        logic [15:0] window     [NODES];
        logic [23:0] expected   [NODES];
        logic [31:0] bitmap     [NODES];

        bit          enable     [ENDPOINTS];
        logic [5:0]  vni        [ENDPOINTS];
        logic [9:0]  limit      [ENDPOINTS];
        int          count      [ENDPOINTS];
        int          committed  [ENDPOINTS];

        bit          send_allowed [VNIS];
        bit          data_allowed [VNIS];

        bit          message_valid    [MESSAGES];
        logic [8:0]  message_endpoint [MESSAGES];
        logic [9:0]  message_node     [MESSAGES];
        logic [7:0]  message_count    [MESSAGES];
        logic [7:0]  message_total    [MESSAGES];
        logic [23:0] message_first    [MESSAGES];
        longint      message_slot     [MESSAGES];
        longint      message_freed    [MESSAGES];
        int          messages_live;
        longint      last_send_slot;
        longint      last_completion_slot;

        // Retirement queue and the ACKs whose entry 0 holds its head back
        queue_entry_t     queue         [$];
        recent_ack_t      recent_acks   [$];
        int               drain_count;
        bit               drain;
        longint           retirements;
        longint           reports_stale;
        longint           completions_total;
        int               max_report_delay;
        int               longest_report_delay;
        int               max_queue;
        int               queue_waits;

        count_change_t    count_changes [$];
        admission_entry_t admitted      [$];
        longint           completions   [$];

        // Configuration write whose landing slot is not known yet
        change_kind_t change_kind;
        int           change_target;
        int           change_field;
        logic [31:0]  change_value;
        longint       change_force_slot;
        bit           change_forced;

        // Receive history for ack requests
        rx_state_t   rx_history      [NODES][$];
        int          rx_next_index   [NODES];
        int          last_flag_index [NODES];
        int          last_ack_index  [NODES];
        int          ack_point       [NODES];
        int          flag_count      [NODES];
        int          ack_count       [NODES];
        int          total_flag_data;
        int          total_acks;

        // Watched values for reads under traffic
        int           watch_node;
        int           watch_endpoint;
        watch_entry_t send_seq_watch  [$];
        watch_entry_t committed_watch [$];

        // Counters
        longint      results_refused;
        longint      no_message_seen;
        longint      status_seen [16];

        function new();
            reset();
            clear_statistics();
            retirements          = 0;
            reports_stale        = 0;
            completions_total    = 0;
            queue_waits          = 0;
            longest_report_delay = 0;
        endfunction

        function void clear_statistics();
            max_report_delay  = 0;
            max_queue         = 0;
        endfunction

        // ====================================================================
        // Reset and clearing sweep
        // ====================================================================

        function void reset();
            for (int n = 0; n < NODES; n++) begin
                send_seq[n]        = 0;
                acked_seq[n]       = 0;
                window[n]          = 16'd64;
                expected[n]        = 0;
                bitmap[n]          = 0;
                rx_history[n].delete();
                rx_next_index[n]   = 0;
                last_flag_index[n] = -1;
                last_ack_index[n]  = -1;
                ack_point[n]       = -1;
                flag_count[n]      = 0;
                ack_count[n]       = 0;
            end
            for (int e = 0; e < ENDPOINTS; e++) begin
                enable[e]    = 1'b1;
                vni[e]       = 6'd0;
                limit[e]     = 10'd16;
                count[e]     = 0;
                committed[e] = 0;
            end
            for (int v = 0; v < VNIS; v++) begin
                send_allowed[v] = (v == 0);
                data_allowed[v] = (v == 0);
            end
            for (int m = 0; m < MESSAGES; m++) begin
                message_valid[m] = 1'b0;
                message_slot[m]  = -1000;
                message_freed[m] = -1000;
            end
            messages_live        = 0;
            last_send_slot       = -1000;
            last_completion_slot = -1000;
            queue.delete();
            recent_acks.delete();
            drain_count       = 0;
            drain             = 1'b0;
            count_changes.delete();
            admitted.delete();
            completions.delete();
            change_kind       = CHANGE_NONE;
            change_force_slot = 0;
            change_forced     = 1'b0;
            total_flag_data   = 0;
            total_acks        = 0;
            watch_node        = -1;
            watch_endpoint    = -1;
            send_seq_watch.delete();
            committed_watch.delete();
        endfunction

        // ====================================================================
        // Slot bookkeeping
        // ====================================================================

        function void advance(longint slot);
            while (count_changes.size() > 0 && count_changes[0].slot <= slot - COMMIT_LAG) begin
                committed[count_changes[0].endpoint] += count_changes[0].delta;
                if (count_changes[0].endpoint == watch_endpoint)
                    note_committed(slot);
                void'(count_changes.pop_front());
            end
            while (admitted.size() > 0 && admitted[0].slot < slot - WINDOW_SLOTS)
                void'(admitted.pop_front());
            while (completions.size() > 0 && completions[0] < slot - WINDOW_SLOTS)
                void'(completions.pop_front());
            if (change_kind != CHANGE_NONE && change_forced && slot >= change_force_slot)
                apply_change();
        endfunction

        // Called every cycle, when every op of a slot before cycle - LATENCY is judged
        function void settle(longint cycle);
            while (count_changes.size() > 0 && count_changes[0].slot <= cycle - LATENCY - COMMIT_LAG) begin
                committed[count_changes[0].endpoint] += count_changes[0].delta;
                if (count_changes[0].endpoint == watch_endpoint)
                    note_committed(cycle - LATENCY);
                void'(count_changes.pop_front());
            end
            if (change_kind != CHANGE_NONE && change_forced && cycle > change_force_slot + LATENCY + 1)
                apply_change();
        endfunction

        function int pending_admitted(int endpoint, longint slot);
            int total;
            total = 0;
            foreach (admitted[i])
                if (admitted[i].endpoint == endpoint && admitted[i].slot >= slot - WINDOW_SLOTS && admitted[i].slot < slot)
                    total++;
            return total;
        endfunction

        function int ids_held(longint slot);
            int total;
            total = messages_live;
            foreach (admitted[i])
                if (admitted[i].refused && admitted[i].slot >= slot - WINDOW_SLOTS)
                    total++;
            foreach (completions[i])
                if (completions[i] >= slot - WINDOW_SLOTS)
                    total++;
            return total;
        endfunction

        // ====================================================================
        // Configuration writes
        // ====================================================================

        function void post_change(change_kind_t kind, int target, int field, logic [31:0] value);
            if (change_kind != CHANGE_NONE)
                apply_change();
            change_kind       = kind;
            change_target     = target;
            change_field      = field;
            change_value      = value;
            change_force_slot = 0;
            change_forced     = 1'b0;
        endfunction

        function void force_change(longint slot);
            if (change_kind != CHANGE_NONE) begin
                change_force_slot = slot;
                change_forced     = 1'b1;
            end
        endfunction

        function void drop_change();
            change_kind = CHANGE_NONE;
        endfunction

        function void apply_change();
            case (change_kind)
                CHANGE_WINDOW: begin
                    window[change_target] = change_value[15:0];
                end
                CHANGE_ENDPOINT: begin
                    enable[change_target] = change_value[26];
                    vni[change_target]    = change_value[25:20];
                    limit[change_target]  = change_value[9:0];
                end
                CHANGE_ADMISSION: begin
                    send_allowed[change_target] = change_value[0];
                    data_allowed[change_target] = change_value[1];
                end
                CHANGE_NODE_FIELD: begin
                    case (change_field)
                        FIELD_WINDOW:    window[change_target]    = change_value[15:0];
                        FIELD_SEND_SEQ:  send_seq[change_target]  = change_value[23:0];
                        FIELD_ACKED_SEQ: acked_seq[change_target] = change_value[23:0];
                        FIELD_EXPECTED:  expected[change_target]  = change_value[23:0];
                        FIELD_BITMAP:    bitmap[change_target]    = change_value;
                        default: ;
                    endcase
                    if (change_field == FIELD_EXPECTED || change_field == FIELD_BITMAP)
                        push_rx(change_target, change_force_slot, 1'b0);
                    if (change_field == FIELD_SEND_SEQ && change_target == watch_node)
                        note_send_seq(change_force_slot);
                end
                default: ;
            endcase
            change_kind = CHANGE_NONE;
        endfunction

        // ====================================================================
        // Op evaluation
        // ====================================================================

        // SEND verdict with or without the pending configuration write
        function logic [3:0] send_verdict(op_t op, longint slot, bit with_change, output bit admitted_by_b);
            bit          entry_enable;
            logic [5:0]  entry_vni;
            logic [9:0]  entry_limit;
            bit          vni_send;
            logic [15:0] node_window;
            logic [23:0] outstanding;

            admitted_by_b = 1'b0;
            entry_enable  = enable[op.endpoint];
            entry_vni     = vni[op.endpoint];
            entry_limit   = limit[op.endpoint];
            node_window   = window[op.node];
            if (with_change && change_kind == CHANGE_ENDPOINT && change_target == op.endpoint) begin
                entry_enable = change_value[26];
                entry_vni    = change_value[25:20];
                entry_limit  = change_value[9:0];
            end
            vni_send = send_allowed[entry_vni];
            if (with_change && change_kind == CHANGE_ADMISSION && change_target == entry_vni)
                vni_send = change_value[0];
            if (with_change && change_kind == CHANGE_WINDOW && change_target == op.node)
                node_window = change_value[15:0];

            if (op.count == 0)
                return BAD_OP;
            if (!entry_enable)
                return SEND_NO_ENDPOINT;
            if (!vni_send)
                return SEND_NO_VNI;
            if (committed[op.endpoint] + pending_admitted(op.endpoint, slot) >= entry_limit)
                return SEND_LIMIT;
            if (ids_held(slot) >= MESSAGES)
                return SEND_NO_MESSAGE;
            admitted_by_b = 1'b1;
            outstanding = send_seq[op.node] - acked_seq[op.node];
            if (32'(outstanding) + 32'(op.count) > 32'(node_window))
                return SEND_WINDOW;
            return SEND_OK;
        endfunction

        function bit data_verdict_vni(op_t op, bit with_change);
            bit allowed;
            allowed = data_allowed[op.vni];
            if (with_change && change_kind == CHANGE_ADMISSION && change_target == op.vni)
                allowed = change_value[1];
            return allowed;
        endfunction

        // Ingress refusals retire queued entries like an empty slot
        function bit ingress_refused(op_t op);
            if (op.kind == TYPE_BAD)
                return 1'b1;
            if (op.kind == TYPE_SEND && op.count == 0)
                return 1'b1;
            return op.kind == TYPE_ACK && op.extra == 2'd3;
        endfunction

        function bit head_waits(longint slot);
            foreach (recent_acks[i])
                if (recent_acks[i].slot >= slot - WAIT_SLOTS && recent_acks[i].slot < slot
                    && recent_acks[i].msg_id == queue[0].msg_id)
                    return 1'b1;
            return 1'b0;
        endfunction

        // The retirement that slot would make, if any
        function bit retirement_due(bit has_op, op_t op, longint slot);
            bit retiring_slot;
            retiring_slot = !has_op || (op.kind == TYPE_DATA) || ingress_refused(op);
            if (!retiring_slot || queue.size() == 0)
                return 1'b0;
            if (queue[0].slot + ELIGIBLE_LAG > slot)
                return 1'b0;
            if (head_waits(slot)) begin
                queue_waits++;
                return 1'b0;
            end
            return 1'b1;
        endfunction

        // Message rules for one ACK entry, in the slot that judges it. A SEND
        // of the 13 slots before is not seen, so its ID still looks free.
        function report_t apply_entry(logic [9:0] node, logic [23:0] seq, logic [9:0] id, logic [7:0] total,
                                      longint slot);
            report_t     report;
            bit          visible;
            logic [23:0] ahead;
            logic [7:0]  new_total;

            report.msg_id = id;
            visible = message_valid[id] && (slot >= message_slot[id] + VISIBLE_SLOTS) && message_node[id] == node;
            if (!visible) begin
                report.report   = REPORT_STALE;
                report.endpoint = 9'd0;
                report.total    = total;
                return report;
            end

            // Total applied only with cum_seq in [first_seq + total, first_seq + 2^23)
            ahead     = seq - message_first[id];
            new_total = message_total[id];
            if (ahead < 24'h80_0000 && ahead >= 24'(total) && total > new_total)
                new_total = total;
            report.total    = new_total;
            report.endpoint = message_endpoint[id];
            if (new_total >= message_count[id]) begin
                report.report        = REPORT_COMPLETE;
                message_valid[id]    = 1'b0;
                message_freed[id]    = slot;
                messages_live--;
                last_completion_slot = slot;
                completions_total++;
                count[message_endpoint[id]]--;
                count_changes.push_back('{slot: slot, endpoint: int'(message_endpoint[id]), delta: -1});
                completions.push_back(slot);
            end else begin
                report.report     = REPORT_OK;
                message_total[id] = new_total;
            end
            return report;
        endfunction

        function report_t retire(longint slot);
            queue_entry_t entry;
            report_t      report;
            int           delay;
            entry  = queue.pop_front();
            report = apply_entry(entry.node, entry.seq, entry.msg_id, entry.total, slot);
            delay  = int'(slot + LATENCY - entry.slot);
            if (delay > max_report_delay)
                max_report_delay = delay;
            if (delay > longest_report_delay)
                longest_report_delay = delay;
            if (report.report == REPORT_STALE)
                reports_stale++;
            retirements++;
            return report;
        endfunction

        // Judges one slot in slot order, with or without an op. actual is what
        // the port showed; it only settles where the specification leaves a
        // choice (landing slot of a configuration write, the free ID, the edge
        // of ID exhaustion, the empty slot that a configuration op took).
        function bit evaluate_slot(bit has_op, op_t op, longint slot, bit actual_valid, result_t actual,
                                   bit config_possible, output result_t expect_result, output bit took_config,
                                   output string note);
            bit      due;
            report_t report;

            note        = "";
            took_config = 1'b0;
            advance(slot);
            while (recent_acks.size() > 0 && recent_acks[0].slot < slot - WAIT_SLOTS)
                void'(recent_acks.pop_front());

            due = retirement_due(has_op, op, slot);
            if (due && !has_op && !actual_valid && config_possible) begin
                due         = 1'b0;
                took_config = 1'b1;
            end
            report = '{report: REPORT_NONE, msg_id: 0, endpoint: 0, total: 0};
            if (due)
                report = retire(slot);

            // Drain rule, for the credit checks
            if (queue.size() > 0 && queue[0].slot + ELIGIBLE_LAG <= slot && !due)
                drain_count++;
            else
                drain_count = 0;
            if (drain_count >= DRAIN_COUNT)
                drain = 1'b1;
            if (queue.size() == 0 || queue[0].slot + ELIGIBLE_LAG > slot)
                drain = 1'b0;

            if (!has_op) begin
                expect_result = report_only_result(report.report, report.msg_id, report.endpoint, report.total);
                return due;
            end

            expect_result = evaluate(op, slot, actual, note);
            if (op.kind != TYPE_ACK || expect_result.status != ACK_OK && expect_result.status != ACK_COMPLETE) begin
                expect_result.report          = report.report;
                expect_result.report_msg_id   = report.msg_id;
                expect_result.report_endpoint = report.endpoint;
                expect_result.report_total    = report.total;
            end
            if (queue.size() > max_queue)
                max_queue = queue.size();
            if (queue.size() > QUEUE_DEPTH)
                note = $sformatf("%0d ACK entries are queued, more than the %0d places", queue.size(), QUEUE_DEPTH);
            return 1'b1;
        endfunction

        function result_t evaluate(op_t op, longint slot, result_t actual, ref string note);
            result_t expect_result;

            expect_result                 = '{default: 0};
            expect_result.kind            = op.kind;
            expect_result.node            = op.node;
            expect_result.tag             = op.tag;
            expect_result.msg_id          = op.msg_id;
            expect_result.count           = op.count;
            expect_result.seq             = op.seq;
            expect_result.endpoint        = op.endpoint;

            case (op.kind)
                TYPE_SEND: evaluate_send(op, slot, actual, expect_result, note);
                TYPE_DATA: evaluate_data(op, slot, actual, expect_result, note);
                TYPE_ACK:  evaluate_ack(op, slot, expect_result);
                default: begin
                    expect_result.status   = BAD_OP;
                    expect_result.msg_id   = 0;
                    expect_result.count    = 0;
                    expect_result.seq      = 0;
                    expect_result.endpoint = 0;
                end
            endcase

            status_seen[expect_result.status]++;
            if (expect_result.status inside {[4'd1:4'd5], 4'd9, [4'd12:4'd15]})
                results_refused++;
            return expect_result;
        endfunction

        function void evaluate_send(op_t op, longint slot, result_t actual, ref result_t expect_result, ref string note);
            logic [3:0] status_now;
            logic [3:0] status_changed;
            bit         admitted_now;
            bit         admitted_changed;
            bit         admitted_by_b;
            logic [3:0] status;
            int         held;
            bit         quiet;

            status_now    = send_verdict(op, slot, 1'b0, admitted_now);
            status        = status_now;
            admitted_by_b = admitted_now;
            if (change_kind != CHANGE_NONE) begin
                status_changed = send_verdict(op, slot, 1'b1, admitted_changed);
                if (status_changed != status_now && actual.status == status_changed) begin
                    apply_change();
                    status        = status_changed;
                    admitted_by_b = admitted_changed;
                end
            end

            // Near exhaustion the free-ID prefetch may already be empty, except after a quiet stretch
            held  = ids_held(slot);
            quiet = (slot - last_send_slot > QUIET_SLOTS) && (slot - last_completion_slot > QUIET_SLOTS);
            last_send_slot = slot;
            if (admitted_by_b && actual.status == SEND_NO_MESSAGE && held >= EXHAUSTION_EDGE && !quiet) begin
                status        = SEND_NO_MESSAGE;
                admitted_by_b = 1'b0;
            end
            if (status == SEND_NO_MESSAGE)
                no_message_seen++;

            if (admitted_by_b)
                admitted.push_back('{slot: slot, endpoint: int'(op.endpoint), refused: status != SEND_OK});

            expect_result.status = status;
            expect_result.msg_id = 0;
            expect_result.seq    = 0;
            if (status == SEND_OK) begin
                logic [9:0] id;
                id = actual.msg_id;
                if (message_valid[id]) begin
                    note = $sformatf("allocated message ID %0d is still held by node %0d", id, message_node[id]);
                end
                message_valid[id]    = 1'b1;
                message_endpoint[id] = op.endpoint;
                message_node[id]     = op.node;
                message_count[id]    = op.count;
                message_total[id]    = 0;
                message_first[id]    = send_seq[op.node];
                message_slot[id]     = slot;
                messages_live++;
                expect_result.msg_id = id;
                expect_result.seq    = send_seq[op.node];
                send_seq[op.node]    = send_seq[op.node] + 24'(op.count);
                if (op.node == watch_node)
                    note_send_seq(slot);
                count[op.endpoint]++;
                count_changes.push_back('{slot: slot, endpoint: int'(op.endpoint), delta: 1});
            end
        endfunction

        function void evaluate_data(op_t op, longint slot, result_t actual, ref result_t expect_result, ref string note);
            bit          allowed;
            logic [23:0] distance;
            logic [3:0]  status;
            int          trailing;

            allowed = data_verdict_vni(op, 1'b0);
            if (change_kind != CHANGE_NONE && data_verdict_vni(op, 1'b1) != allowed) begin
                if ((actual.status == DATA_NO_VNI) == !data_verdict_vni(op, 1'b1)) begin
                    apply_change();
                    allowed = !allowed;
                end
            end

            if (!allowed) begin
                expect_result.status = DATA_NO_VNI;
                return;
            end

            distance = op.seq - expected[op.node];
            if (distance == 0) begin
                trailing = 0;
                while (trailing < 32 && bitmap[op.node][trailing])
                    trailing++;
                expected[op.node] = expected[op.node] + 24'(1 + trailing);
                bitmap[op.node]   = bitmap[op.node] >> (1 + trailing);
                status = DATA_IN_ORDER;
            end else if (distance <= 32) begin
                if (bitmap[op.node][distance - 1]) begin
                    status = DATA_DUPLICATE;
                end else begin
                    bitmap[op.node][distance - 1] = 1'b1;
                    status = DATA_OUT_OF_ORDER;
                end
            end else if (distance >= 24'h80_0000) begin
                status = DATA_DUPLICATE;
            end else begin
                status = DATA_BEYOND;
            end
            expect_result.status = status;
            if (status != DATA_BEYOND)
                push_rx(op.node, slot, 1'b1);
        endfunction

        function void evaluate_ack(op_t op, longint slot, ref result_t expect_result);
            report_t report;

            expect_result.endpoint = 9'd0;
            if (op.extra == 2'd3) begin
                expect_result.status = BAD_OP;
                return;
            end
            recent_acks.push_back('{slot: slot, msg_id: op.msg_id});
            if (seq_after(op.seq, send_seq[op.node])) begin
                expect_result.status = ACK_INVALID;
                return;
            end

            if (seq_after(op.seq, acked_seq[op.node]))
                acked_seq[op.node] = op.seq;
            report = apply_entry(op.node, op.seq, op.msg_id, op.count, slot);
            expect_result.status          = (report.report == REPORT_COMPLETE) ? ACK_COMPLETE : ACK_OK;
            expect_result.count           = report.total;
            expect_result.seq             = acked_seq[op.node];
            expect_result.endpoint        = report.endpoint;
            expect_result.report          = report.report;
            expect_result.report_msg_id   = op.msg_id;
            expect_result.report_endpoint = report.endpoint;
            expect_result.report_total    = report.total;

            if (op.extra >= 2'd1)
                queue.push_back('{slot: slot, node: op.node, seq: op.seq, msg_id: op.msg_id1, total: op.total1, tag: op.tag});
            if (op.extra == 2'd2)
                queue.push_back('{slot: slot, node: op.node, seq: op.seq, msg_id: op.msg_id2, total: op.total2, tag: op.tag});
        endfunction

        function string message_text(int id);
            return $sformatf("model: message %0d valid=%0d node=%0d endpoint=%0d count=%0d total=%0d first=0x%06h allocated in slot %0d, last freed in slot %0d",
                             id, message_valid[id], message_node[id], message_endpoint[id], message_count[id],
                             message_total[id], message_first[id], message_slot[id], message_freed[id]);
        endfunction

        // ====================================================================
        // Ack requests
        // ====================================================================

        function void push_rx(int node, longint slot, bit flag);
            rx_state_t entry;
            entry.slot     = slot;
            entry.index    = rx_next_index[node];
            entry.expected = expected[node];
            entry.bitmap   = bitmap[node];
            entry.flag     = flag;
            rx_next_index[node]++;
            rx_history[node].push_back(entry);
            if (flag) begin
                last_flag_index[node] = entry.index;
                flag_count[node]++;
                total_flag_data++;
            end
            while (rx_history[node].size() > 512 && rx_history[node][0].index < ack_point[node])
                void'(rx_history[node].pop_front());
        endfunction

        // An ack request must show a state of its node that a DATA left at least
        // 14 cycles before the request, and never an older one than the last
        // request. It clears a pending state, so a DATA that set the flag lies
        // between the two requests. Equal states make the point that a request
        // shows ambiguous, so each request takes the earliest point that can
        // follow the previous one, and a later request is never judged too
        // strictly.
        function string check_ack(logic [47:0] data, longint cycle);
            int          node;
            logic [23:0] ack_expected;
            logic [13:0] ack_bitmap;
            int          found;
            bit          flagged;
            bit          matched;

            node         = data[47:38];
            ack_expected = data[37:14];
            ack_bitmap   = data[13:0];
            found        = -1;
            for (int i = rx_history[node].size() - 1; i >= 0; i--) begin
                if (rx_history[node][i].index < last_ack_index[node])
                    break;
                if (rx_history[node][i].slot > cycle - VISIBLE_SLOTS)
                    continue;
                if (rx_history[node][i].expected == ack_expected && rx_history[node][i].bitmap[13:0] == ack_bitmap) begin
                    found = rx_history[node][i].index;
                    break;
                end
            end
            total_acks++;
            ack_count[node]++;
            if (found < 0)
                return $sformatf("ack request node=%0d E=0x%06h bitmap=0x%04h matches no receive state of the node since its last request (model now E=0x%06h bitmap=0x%08h, %0d DATA set its flag)",
                                 node, ack_expected, ack_bitmap, expected[node], bitmap[node], flag_count[node]);
            flagged = 1'b0;
            matched = 1'b0;
            foreach (rx_history[node][i]) begin
                if (rx_history[node][i].index <= ack_point[node] || rx_history[node][i].slot > cycle - VISIBLE_SLOTS)
                    continue;
                if (rx_history[node][i].flag)
                    flagged = 1'b1;
                if (flagged && rx_history[node][i].expected == ack_expected
                    && rx_history[node][i].bitmap[13:0] == ack_bitmap) begin
                    ack_point[node] = rx_history[node][i].index;
                    matched         = 1'b1;
                    break;
                end
            end
            if (!matched)
                return $sformatf("ack request node=%0d E=0x%06h bitmap=0x%04h follows no flag-setting DATA since the node's last request",
                                 node, ack_expected, ack_bitmap);
            last_ack_index[node] = found;
            if (ack_count[node] > flag_count[node])
                return $sformatf("node %0d has %0d ack requests for %0d flag-setting DATA", node, ack_count[node], flag_count[node]);
            return "";
        endfunction

        // Every node whose flag a DATA set has a later request
        function int unacknowledged(output string first_nodes);
            int total;
            total = 0;
            first_nodes = "";
            for (int n = 0; n < NODES; n++) begin
                if (last_flag_index[n] > last_ack_index[n]) begin
                    if (total < 8)
                        first_nodes = {first_nodes, $sformatf(" %0d(E=0x%06h)", n, expected[n])};
                    total++;
                end
            end
            return total;
        endfunction

        // ====================================================================
        // Watched values
        // ====================================================================

        function void start_watch(int node, int endpoint, longint slot);
            watch_node     = node;
            watch_endpoint = endpoint;
            send_seq_watch.delete();
            committed_watch.delete();
            if (node >= 0)
                send_seq_watch.push_back('{slot: slot, value: 32'(send_seq[node])});
            if (endpoint >= 0)
                committed_watch.push_back('{slot: slot, value: 32'(committed[endpoint])});
        endfunction

        function void note_send_seq(longint slot);
            send_seq_watch.push_back('{slot: slot, value: 32'(send_seq[watch_node])});
        endfunction

        function void note_committed(longint slot);
            committed_watch.push_back('{slot: slot, value: 32'(committed[watch_endpoint])});
        endfunction

        // True if the value held at some slot in [low, high]
        function bit watched(bit endpoint_count, logic [31:0] value, longint low, longint high);
            watch_entry_t history[$];
            history = endpoint_count ? committed_watch : send_seq_watch;
            foreach (history[i]) begin
                if (history[i].value != value)
                    continue;
                if (history[i].slot > high)
                    continue;
                if (i + 1 < history.size() && history[i + 1].slot <= low)
                    continue;
                return 1'b1;
            end
            return 1'b0;
        endfunction

    endclass

endpackage
