// ============================================================================
// e2e_tests.svh : runs of the top-level testbench
// ============================================================================

    // ========================================================================
    // Traffic profiles
    // ========================================================================

    task automatic profile_one_node(int node);
        send_nodes.delete();
        data_nodes.delete();
        endpoints.delete();
        send_nodes.push_back(node);
        data_nodes.push_back(node);
        for (int e = 0; e < 16; e++)
            endpoints.push_back(e);
        send_percent        = 30;
        data_percent        = 35;
        bogus_percent       = 5;
        multi_percent       = 40;
        max_send_count      = 3;
        data_vni_percent    = 0;
        refused_vni_percent = 0;
    endtask

    // Nodes 896 and up are left idle for the reset runs' ring writes
    task automatic profile_mixed(int send_count, int data_count, int endpoint_count);
        int node;
        bit used [NODES];
        send_nodes.delete();
        data_nodes.delete();
        endpoints.delete();
        for (int n = 0; n < NODES; n++)
            used[n] = 1'b0;
        while (send_nodes.size() < send_count) begin
            node = rng.below(NODES - 128);
            if (!used[node]) begin
                used[node] = 1'b1;
                send_nodes.push_back(node);
            end
        end
        while (data_nodes.size() < data_count) begin
            node = rng.below(NODES - 128);
            if (!used[node]) begin
                used[node] = 1'b1;
                data_nodes.push_back(node);
            end
        end
        for (int e = 0; e < endpoint_count; e++)
            endpoints.push_back(e);
        send_percent        = 30;
        data_percent        = 42;
        bogus_percent       = 5;
        multi_percent       = 40;
        max_send_count      = 4;
        data_vni_percent    = 0;
        refused_vni_percent = 0;
    endtask

    // ========================================================================
    // one_node: sustained stream on one node
    // ========================================================================

    task automatic test_one_node();
        bring_up();
        profile_one_node(10'h2D3);
        run_stream(300);
        measure_begin();
        run_stream(6000);
        measure_end();
        drain_acks(700);
        check_ack_coverage("one_node");
    endtask

    // ========================================================================
    // workload: sustained mixed traffic over many nodes and endpoints
    // ========================================================================

    task automatic test_workload();
        longint ops_base;
        longint refused_base;
        longint acks_base;

        bring_up();
        profile_mixed(192, 16, 64);
        config_admission(1, 1'b1, 1'b1);
        for (int e = 32; e < 36; e++)
            config_endpoint(e, 1'b1, 1, 16);
        config_endpoint(60, 1'b1, 9, 16);
        config_endpoint(61, 1'b0, 0, 16);
        data_vni_percent    = 8;
        refused_vni_percent = 2;
        wait_quiet();
        clear_counters();
        ops_base     = ops_taken;
        refused_base = model.results_refused;
        acks_base    = acks_taken;

        run_stream(300);
        measure_begin();
        run_stream(8000);
        measure_end();
        drain_acks(900);
        check_ack_coverage("workload");

        // Ack requests per DATA
        $display("INFO workload: %0d ack requests for %0d flag-setting DATA (%0d per 1000)",
                 model.total_acks, model.total_flag_data,
                 model.total_flag_data > 0 ? (model.total_acks * 1000) / model.total_flag_data : 0);
        if (model.total_flag_data == 0)
            report_error("workload: no DATA set a pending flag");
        else if (model.total_acks * 10 > model.total_flag_data * 4)
            report_error($sformatf("workload: %0d ack requests for %0d DATA is above 0.4 per DATA",
                                   model.total_acks, model.total_flag_data));

        // Status counters
        expect_register(REG_OPS_ACCEPTED, 32'(ops_taken - ops_base), "OPS_ACCEPTED");
        expect_register(REG_RESULTS_REFUSED, 32'(model.results_refused - refused_base), "RESULTS_REFUSED");
        expect_register(REG_ACK_REQUESTS, 32'(acks_taken - acks_base), "ACK_REQUESTS");
        expect_register(REG_OPS_DROPPED, 32'd0, "OPS_DROPPED");
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE");
    endtask

    // ========================================================================
    // Free-list rounds
    // ========================================================================

    // A burst of SENDs that the window refuses cycles one free ID in each
    // band group, with group 31 to feed it, so that each group is emptied
    // several times in one burst. A refill that stalls then shows as
    // SEND_NO_MESSAGE with more than 30 IDs free. Group 31 has no group above
    // it, so its positions are not reached.
    localparam int ROUND_BURST = 36;

    int free_rounds_exact = 0;
    int retake_count      = 0;

    function automatic int round_position(int group, int round);
        return (round + 7 * group + 3) % 32;
    endfunction

    task automatic free_list_round(int first, int last, int round);
        int          ids [$];
        tag_t burst [$];
        tag_t retakes [$];
        op_t         op;
        bit          exact;

        // Groups up to the band's end full before the round frees its IDs
        exact = 1'b1;
        for (int id = 0; id < 32 * last; id++)
            if (!model.message_valid[id])
                exact = 1'b0;
        if (exact)
            free_rounds_exact++;

        for (int group = first; group < last; group++)
            ids.push_back(32 * group + round_position(group, round));
        for (int id = 992; id < MESSAGES; id++)
            if (model.message_valid[id])
                ids.push_back(id);
        complete_ids(ids);

        // Burst behind the completions' commits
        for (int i = 0; i < ROUND_BURST; i++) begin
            op = make_send(340, 202, 1);
            burst.push_back(op.tag);
            push_op(op, i == 0 ? 20 : 0);
        end

        // The band's IDs taken back, and the prefetch emptied of group 31
        for (int i = 0; i < last - first + 3; i++) begin
            op = make_send(400 + (retake_count % 400), 200 + (i % 2), 1);
            retake_count++;
            retakes.push_back(op.tag);
            push_op(op, i == 0 ? QUIET_SLOTS : 0);
        end
        wait_quiet();
        foreach (burst[i])
            expect_outcome(burst[i], SEND_WINDOW, $sformatf("SEND refused by a window of 0, band %0d to %0d, round %0d",
                                                             first, last - 1, round));
        foreach (retakes[i])
            expect_outcome(retakes[i], SEND_OK, "SEND that takes a band ID back");
    endtask

    // ========================================================================
    // refusals: every refusal and DATA outcome, sequence wrap
    // ========================================================================

    // SENDs until the model holds this many IDs. The last ones each follow
    // QUIET_SLOTS empty slots, so each must be accepted while any ID is free.
    task automatic fill_message_ids(int held, int alone);
        op_t         op;
        tag_t tags [$];
        int          burst;
        burst = held - alone - model.messages_live;
        for (int i = 0; i < burst; i++)
            push_op(make_send(300 + (i % 40), 200 + (i % 2), 1));
        for (int i = 0; i < alone; i++) begin
            op = make_send(300 + (i % 40), 200 + (i % 2), 1);
            tags.push_back(op.tag);
            push_op(op, QUIET_SLOTS);
        end
        wait_quiet();
        foreach (tags[i])
            expect_outcome(tags[i], SEND_OK, $sformatf("SEND after a quiet stretch with %0d IDs free", alone - i));
        if (model.messages_live != held)
            report_error($sformatf("%0d IDs held after the fill, meant %0d", model.messages_live, held));
    endtask

    // ACKs that complete the messages holding these IDs
    task automatic complete_ids(int ids [$]);
        int node;
        foreach (ids[i]) begin
            node = model.message_node[ids[i]];
            push_op(make_ack(node, ids[i], peer_send_end[node], int'(model.message_count[ids[i]])));
        end
    endtask

    task automatic complete_message_ids(bit chosen [MESSAGES]);
        message_info_t message;
        message_info_t kept [$];
        while (ackable.size() > 0) begin
            message = ackable.pop_front();
            if (!chosen[message.id]) begin
                kept.push_back(message);
                continue;
            end
            push_op(make_ack(message.node, message.id, peer_send_end[message.node], message.count));
            if (requests.size() > 64)
                wait_cycles(32);
        end
        wait_quiet();
        wait_cycles(VISIBLE_SLOTS);
        foreach (kept[i])
            ackable.push_back(kept[i]);
    endtask

    task automatic complete_every_message();
        bit chosen [MESSAGES];
        for (int id = 0; id < MESSAGES; id++)
            chosen[id] = 1'b1;
        complete_message_ids(chosen);
    endtask

    task automatic test_refusals();
        op_t         op;
        tag_t tags [$];
        tag_t ack_tag;
        longint      ops_base;
        longint      refused_base;
        int          node;
        int          free_id;
        result_t     sent;
        int          vni;
        logic [23:0] first_patterns [2] = '{24'hA5_A5A5, 24'h5A_5A5A};

        bring_up();
        wait_quiet();
        clear_counters();
        ops_base     = ops_taken;
        refused_base = model.results_refused;

        // Data admission of every VNI after reset
        for (vni = 0; vni < VNIS; vni++) begin
            op = make_data(4, 24'd0, vni);
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        for (vni = 1; vni < VNIS; vni++)
            expect_outcome(tags[vni], DATA_NO_VNI, "DATA on a VNI after reset");
        tags.delete();

        // Bad ops
        op = make_bad(5);
        tags.push_back(op.tag);
        push_op(op);
        op = make_send(6, 1, 0);
        tags.push_back(op.tag);
        push_op(op);
        wait_quiet();
        expect_outcome(tags[0], BAD_OP, "type 3");
        expect_outcome(tags[1], BAD_OP, "SEND with count 0");
        tags.delete();

        // Endpoint, VNI and limit refusals
        config_endpoint(100, 1'b0, 0, 16);
        config_endpoint(101, 1'b1, 5, 16);
        config_endpoint(102, 1'b1, 0, 2);
        wait_model_settled();
        op = make_send(7, 100, 1);      tags.push_back(op.tag); push_op(op);
        op = make_send(7, 101, 1);      tags.push_back(op.tag); push_op(op);
        op = make_send(7, 100, 0);      tags.push_back(op.tag); push_op(op);
        op = make_send(8, 102, 1);      tags.push_back(op.tag); push_op(op);
        op = make_send(8, 102, 1);      tags.push_back(op.tag); push_op(op, 12);
        op = make_send(8, 102, 1);      tags.push_back(op.tag); push_op(op, 12);
        op = make_send(9, 103, 65);     tags.push_back(op.tag); push_op(op);
        op = make_send(9, 103, 64);     tags.push_back(op.tag); push_op(op);
        op = make_send(9, 103, 1);      tags.push_back(op.tag); push_op(op);
        op = make_send(9, 100, 255);    tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[0], SEND_NO_ENDPOINT, "disabled endpoint");
        expect_outcome(tags[1], SEND_NO_VNI, "VNI not admitted for sending");
        expect_outcome(tags[2], BAD_OP, "count 0 ahead of a disabled endpoint");
        expect_outcome(tags[3], SEND_OK, "first SEND under limit 2");
        expect_outcome(tags[4], SEND_OK, "second SEND under limit 2");
        expect_outcome(tags[5], SEND_LIMIT, "third SEND under limit 2");
        expect_outcome(tags[6], SEND_WINDOW, "65 packets in a window of 64");
        expect_outcome(tags[7], SEND_OK, "64 packets in a window of 64");
        expect_outcome(tags[8], SEND_WINDOW, "one packet more");
        expect_outcome(tags[9], SEND_NO_ENDPOINT, "disabled endpoint ahead of the window");
        tags.delete();

        // Admission bits one at a time
        config_admission(5, 1'b1, 1'b0);
        wait_model_settled();
        op = make_send(7, 101, 1);      tags.push_back(op.tag); push_op(op);
        op = make_data(10, 0, 5);       tags.push_back(op.tag); push_op(op);
        wait_quiet();
        config_admission(5, 1'b0, 1'b1);
        wait_model_settled();
        op = make_send(7, 101, 1);      tags.push_back(op.tag); push_op(op);
        op = make_data(10, 0, 5);       tags.push_back(op.tag); push_op(op);
        wait_quiet();
        config_admission(5, 1'b0, 1'b0);
        expect_outcome(tags[0], SEND_OK, "VNI 5 admitted for sending");
        expect_outcome(tags[1], DATA_NO_VNI, "VNI 5 not admitted for data");
        expect_outcome(tags[2], SEND_NO_VNI, "VNI 5 no longer admitted for sending");
        expect_outcome(tags[3], DATA_IN_ORDER, "VNI 5 admitted for data");
        tags.delete();

        // Two entries in each group of sixteen, each with one bit, then DATA on every VNI
        for (int group = 0; group < 4; group++) begin
            vni = 16 * group + 4 + 3 * group;
            config_admission(vni, 1'b1, 1'b0);
            expect_register(REG_ADMISSION + 32'(4 * vni), 32'd1, "ADMISSION written with send alone");
            config_admission(vni + 1, 1'b0, 1'b1);
            expect_register(REG_ADMISSION + 32'(4 * (vni + 1)), 32'd2, "ADMISSION written with data alone");
        end
        for (vni = 0; vni < VNIS; vni++) begin
            op = make_data(10, 24'd0, vni);
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        for (vni = 1; vni < VNIS; vni++)
            if (vni % 16 != 5 + 3 * (vni / 16))
                expect_outcome(tags[vni], DATA_NO_VNI, "DATA on a VNI not admitted for data");
        tags.delete();

        // DATA outcomes
        node = 11;
        op = make_data(node, 24'd0, 0);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd2, 0);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd2, 0);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd1, 0);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd0, 0);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd35, 0);          tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd36, 0);          tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'h80_0002, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'h80_0003, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd3, 9);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd3, 0);           tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[0], DATA_IN_ORDER, "first in-order DATA");
        expect_outcome(tags[1], DATA_OUT_OF_ORDER, "DATA one ahead");
        expect_outcome(tags[2], DATA_DUPLICATE, "DATA whose bit is set");
        expect_outcome(tags[3], DATA_IN_ORDER, "in-order DATA over a set bit");
        expect_outcome(tags[4], DATA_DUPLICATE, "DATA behind the expected sequence");
        expect_outcome(tags[5], DATA_OUT_OF_ORDER, "DATA 32 ahead");
        expect_outcome(tags[6], DATA_BEYOND, "DATA 33 ahead");
        expect_outcome(tags[7], DATA_BEYOND, "DATA 2^23-1 ahead");
        expect_outcome(tags[8], DATA_DUPLICATE, "DATA 2^23 ahead counts as behind");
        expect_outcome(tags[9], DATA_NO_VNI, "DATA on a VNI not admitted");
        expect_outcome(tags[10], DATA_IN_ORDER, "in-order DATA with bit 31 set");
        tags.delete();

        // Full bitmap, then one in-order DATA clears it
        for (int d = 1; d <= 32; d++)
            push_op(make_data(node, 24'(4 + d), 0));
        op = make_data(node, 24'd4, 0);           tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'd37, 0);          tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[0], DATA_IN_ORDER, "in-order DATA over 32 set bits");
        expect_outcome(tags[1], DATA_IN_ORDER, "DATA after the full shift");
        tags.delete();

        // Receive sequence across the 24-bit wrap
        node = 12;
        config_node_field(node, FIELD_EXPECTED, 32'h00FF_FFFA);
        op = make_data(node, 24'hFF_FFFA, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'hFF_FFFD, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'h00_0001, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'hFF_FFFB, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'hFF_FFFC, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'hFF_FFFE, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'hFF_FFFF, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'h00_0000, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'hFF_FFF0, 0);     tags.push_back(op.tag); push_op(op);
        op = make_data(node, 24'h00_0022, 0);     tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[2], DATA_OUT_OF_ORDER, "DATA beyond the wrap");
        expect_outcome(tags[7], DATA_IN_ORDER, "in-order DATA at the wrap");
        expect_outcome(tags[8], DATA_DUPLICATE, "DATA behind across the wrap");
        expect_outcome(tags[9], DATA_OUT_OF_ORDER, "DATA 32 ahead after the wrap");
        expect_register(node_field_address(node, FIELD_EXPECTED), 32'(model.expected[node]), "EXPECTED after the wrap");
        expect_register(node_field_address(node, FIELD_BITMAP), model.bitmap[node], "BITMAP after the wrap");
        tags.delete();

        // Send sequence and acks across the wrap
        node = 13;
        config_node_field(node, FIELD_SEND_SEQ, 32'h00FF_FFF0);
        config_node_field(node, FIELD_ACKED_SEQ, 32'h00FF_FFF0);
        op = make_send(node, 104, 20);            tags.push_back(op.tag); push_op(op);
        op = make_send(node, 104, 45);            tags.push_back(op.tag); push_op(op);
        op = make_send(node, 104, 44);            tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[0], SEND_OK, "SEND across the wrap");
        expect_outcome(tags[1], SEND_WINDOW, "window across the wrap");
        expect_outcome(tags[2], SEND_OK, "SEND that fills the window after the wrap");
        sent = result_by_tag[tags[0]];
        op = make_ack(node, sent.msg_id, 24'h00_0031, 20);   tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, 24'h00_0004, 20);   tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, 24'h00_0004, 20);   tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[3], ACK_INVALID, "ACK beyond send_seq after the wrap");
        expect_outcome(tags[4], ACK_COMPLETE, "ACK across the wrap");
        expect_stale(tags[5], "ACK of a completed message");
        expect_register(node_field_address(node, FIELD_ACKED_SEQ), 32'(model.acked_seq[node]), "ACKED_SEQ after the wrap");
        expect_register(node_field_address(node, FIELD_SEND_SEQ), 32'(model.send_seq[node]), "SEND_SEQ after the wrap");
        tags.delete();

        // ACK outcomes
        node = 14;
        op = make_send(node, 105, 3);             tags.push_back(op.tag); push_op(op);
        wait_quiet();
        sent = result_by_tag[tags[0]];
        free_id = (sent.msg_id + 512) % MESSAGES;
        while (model.message_valid[free_id])
            free_id = (free_id + 1) % MESSAGES;
        op = make_ack(node, free_id, sent.seq + 24'd3, 3);              tags.push_back(op.tag); push_op(op);
        op = make_ack(node + 1, sent.msg_id, sent.seq + 24'd3, 3);      tags.push_back(op.tag); push_op(op);
        op = make_ack(node + 1, sent.msg_id, model.send_seq[node + 1], 3); tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, sent.seq + 24'd4, 3);          tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, sent.seq + 24'd1, 2);          tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, sent.seq + 24'd1, 1);          tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, sent.seq + 24'd2, 1);          tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, sent.seq + 24'd3, 3);          tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent.msg_id, sent.seq + 24'd3, 3);          tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_stale(tags[1], "ACK of a free message");
        expect_outcome(tags[2], ACK_INVALID, "ACK from another node beyond that node's send_seq");
        expect_stale(tags[3], "ACK from another node within its send_seq");
        expect_outcome(tags[4], ACK_INVALID, "ACK beyond send_seq");
        expect_outcome(tags[5], ACK_OK, "ACK whose total is not reached");
        expect_outcome(tags[6], ACK_OK, "partial ACK");
        expect_outcome(tags[7], ACK_OK, "older total kept");
        expect_outcome(tags[8], ACK_COMPLETE, "completing ACK");
        expect_stale(tags[9], "ACK after completion");
        tags.delete();

        // Totals held back or applied by one sequence, with alternate bits in first_seq
        foreach (first_patterns[i]) begin
            node = 15 + i;
            config_node_field(node, FIELD_SEND_SEQ, 32'(first_patterns[i]));
            config_node_field(node, FIELD_ACKED_SEQ, 32'(first_patterns[i]));
            op = make_send(node, 106, 3);
            push_op(op);
            wait_quiet();
            sent = result_by_tag[op.tag];
            wait_cycles(VISIBLE_SLOTS);
            op = make_ack(node, sent.msg_id, sent.seq + 24'd1, 2);          tags.push_back(op.tag); push_op(op);
            op = make_ack(node, sent.msg_id, sent.seq + 24'd2, 2);          tags.push_back(op.tag); push_op(op);
            op = make_ack(node, sent.msg_id, sent.seq + 24'd3, 3);          tags.push_back(op.tag); push_op(op);
            wait_quiet();
            expect_outcome(tags[0], ACK_OK, "total one short of its cum_seq");
            expect_outcome(tags[1], ACK_OK, "total reached by its cum_seq");
            expect_outcome(tags[2], ACK_COMPLETE, "completion after a held total");
            if (result_by_tag[tags[0]].count != 0 || result_by_tag[tags[1]].count != 2)
                report_error($sformatf("totals %0d and %0d after ACKs around first_seq %h, meant 0 and 2",
                                       result_by_tag[tags[0]].count, result_by_tag[tags[1]].count, first_patterns[i]));
            tags.delete();
        end

        // Message-ID exhaustion
        config_endpoint(200, 1'b1, 0, 1023);
        config_endpoint(201, 1'b1, 0, 1023);
        wait_model_settled();
        for (int i = 0; i < 1060; i++)
            push_op(make_send(300 + (i % 40), 200 + (i % 2), 1));
        wait_quiet();
        if (model.no_message_seen == 0)
            report_error("refusals: message IDs never ran out");
        wait_cycles(20);
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE when full");
        while (ackable.size() > 0) begin
            message_info_t message;
            message = ackable.pop_front();
            push_op(make_ack(message.node, message.id, peer_send_end[message.node], message.count));
            if (requests.size() > 64)
                wait_cycles(32);
        end
        wait_quiet();
        wait_cycles(20);
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after completion");
        expect_register(endpoint_count_address(200), 32'(model.committed[200]), "ENDPOINT[200].COUNT");
        op = make_send(301, 200, 1);              tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[0], SEND_OK, "SEND after the IDs came back");
        tags.delete();

        // Every ID once more, the last ones after quiet stretches, so none is lost
        fill_message_ids(MESSAGES, 24);
        op = make_send(301, 200, 1);
        push_op(op, QUIET_SLOTS);
        wait_quiet();
        expect_outcome(op.tag, SEND_NO_MESSAGE, "SEND after a quiet stretch with every ID held");

        // IDs 285 and 287 alone free, returned in consecutive slots, so the
        // finder claims 285 while 287 is the only other free ID
`ifdef E2E_DESIGN_CHECKS
        pair_claimed = 1'b0;
        pair_watch   = 1'b1;
`endif
        complete_ids('{287, 285});
        wait_quiet();
`ifdef E2E_DESIGN_CHECKS
        pair_watch = 1'b0;
        if (!pair_claimed)
            report_error("refusals: ID 285 was never claimed with ID 287 the only other free ID");
`endif
        for (int i = 0; i < 2; i++) begin
            op = make_send(302 + i, 200 + i, 1);
            tags.push_back(op.tag);
            push_op(op, QUIET_SLOTS);
        end
        wait_quiet();
        expect_outcome(tags[0], SEND_OK, "SEND that takes ID 285 or 287 back");
        expect_outcome(tags[1], SEND_OK, "SEND that takes the last free ID back");
        tags.delete();

        // Free-list rounds over three bands of groups
        config_window(340, 0);
        config_endpoint(202, 1'b1, 0, 1023);
        wait_model_settled();
        for (int round = 0; round < 32; round++)
            free_list_round(0, 11, round);
        for (int round = 0; round < 32; round++)
            free_list_round(11, 21, round);
        for (int round = 0; round < 32; round++)
            free_list_round(21, 31, round);
        $display("INFO refusals: %0d of 96 free-list rounds began with every ID of their band held", free_rounds_exact);
        complete_every_message();
        wait_cycles(20);
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after the second exhaustion");

        // Counters
        expect_register(REG_OPS_ACCEPTED, 32'(ops_taken - ops_base), "OPS_ACCEPTED");
        expect_register(REG_RESULTS_REFUSED, 32'(model.results_refused - refused_base), "RESULTS_REFUSED");
        $display("NOTE refusals: NODE_RANGE is not reachable, because every 10-bit node is below 4 x DESTINATIONS = 1024");
    endtask

    // ========================================================================
    // hazards: back-to-back ops on every loop at spacings 1 to N+1
    // ========================================================================

    task automatic test_hazards();
        op_t         op;
        op_t         second;
        op_t         third;
        tag_t tags [$];
        tag_t ack_tag;
        result_t     sent;
        result_t     sent_other;
        int          node;
        int          blocked_node;
        tag_t live_tag;
        logic [23:0] first_seq;
        int          reused_id;
        int          reused_pair;
        logic [23:0] first_pair;
        int          rounds;
        int          in_use;
        bit          found;
        bit          found_pair;

        bring_up();

        // Same node: SEND/SEND, DATA/DATA and ACK/ACK
        for (int spacing = 1; spacing <= WINDOW_SLOTS + 1; spacing++) begin
            wait_credits_full();
            node   = 16 + spacing;
            op     = make_send(node, 1, 3);
            second = make_send(node, 2, 2);
            push_op(op);
            push_op(second, spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "SEND/SEND");
            expect_outcome(second.tag, SEND_OK, "second SEND on one node");

            wait_credits_full();
            node   = 48 + spacing;
            op     = make_data(node, 24'd1, 0);
            second = make_data(node, 24'd0, 0);
            third  = make_data(node, 24'd2, 0);
            push_op(op);
            push_op(second, spacing - 1);
            push_op(third, spacing - 1);
            push_op(make_data(node, 24'd2, 0), spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "DATA/DATA");
            expect_outcome(third.tag, DATA_IN_ORDER, "DATA after an in-order DATA over a set bit");

            node = 80 + spacing;
            op     = make_send(node, 3, 2);
            second = make_send(node, 3, 1);
            push_op(op);
            push_op(second);
            wait_quiet();
            sent       = result_by_tag[op.tag];
            sent_other = result_by_tag[second.tag];
            wait_credits_full();
            op     = make_ack(node, sent.msg_id, sent.seq + 24'd1, 1);
            second = make_ack(node, sent.msg_id, sent.seq + 24'd2, 2);
            third  = make_ack(node, sent_other.msg_id, sent_other.seq + 24'd1, 1);
            push_op(op);
            push_op(second, spacing - 1);
            push_op(third, spacing - 1);
            push_op(make_ack(node, sent.msg_id, sent.seq + 24'd2, 2), spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "ACK/ACK");
            expect_outcome(second.tag, ACK_COMPLETE, "second ACK on one message");
            expect_outcome(third.tag, ACK_COMPLETE, "ACK of another message on the node");
        end

        // Limit pairs with the first SEND refused by its window
        blocked_node = 200;
        config_window(blocked_node, 2);
        config_endpoint(11, 1'b1, 0, 2);
        op = make_send(blocked_node, 10, 2);
        push_op(op);
        second = make_send(201, 11, 1);
        push_op(second);
        wait_quiet();
        expect_outcome(op.tag, SEND_OK, "SEND that fills a window of 2");
        expect_outcome(second.tag, SEND_OK, "SEND that takes one place of limit 2");
        for (int spacing = 1; spacing <= WINDOW_SLOTS + 1; spacing++) begin
            wait_cycles(COMMIT_LAG);
            wait_credits_full();
            op     = make_send(blocked_node, 11, 1);
            second = make_send(202, 11, 1);
            push_op(op);
            push_op(second, spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "limit pair");
            expect_outcome(op.tag, SEND_WINDOW, "first SEND of a limit pair");
            expect_outcome(second.tag, spacing <= WINDOW_SLOTS ? SEND_LIMIT : SEND_OK, "second SEND of a limit pair");
            if (expected_by_tag[second.tag] == SEND_OK) begin
                wait_cycles(VISIBLE_SLOTS);
                complete_message(second.tag, ack_tag);
            end
        end

        // A completion followed by a SEND inside the window
        config_endpoint(12, 1'b1, 0, 1);
        op = make_send(203, 12, 1);
        push_op(op);
        wait_quiet();
        live_tag = op.tag;
        for (int spacing = 1; spacing <= WINDOW_SLOTS + 1; spacing++) begin
            wait_cycles(COMMIT_LAG);
            wait_credits_full();
            sent   = result_by_tag[live_tag];
            op     = make_ack(sent.node, sent.msg_id, sent.seq + 24'd1, 1);
            second = make_send(204, 12, 1);
            push_op(op);
            push_op(second, spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "completion then SEND");
            expect_outcome(op.tag, ACK_COMPLETE, "completion ahead of a SEND");
            expect_outcome(second.tag, spacing <= WINDOW_SLOTS ? SEND_LIMIT : SEND_OK, "SEND after a completion");
            if (expected_by_tag[second.tag] == SEND_OK) begin
                live_tag = second.tag;
            end else begin
                wait_cycles(COMMIT_LAG);
                op = make_send(203, 12, 1);
                push_op(op);
                wait_quiet();
                live_tag = op.tag;
            end
            wait_cycles(VISIBLE_SLOTS);
        end

        // ACKs on one message with the first invalid
        node = 205;
        for (int spacing = 1; spacing <= WINDOW_SLOTS + 1; spacing++) begin
            op = make_send(node, 13, 2);
            push_op(op);
            second = make_send(node, 13, 3);
            push_op(second);
            wait_quiet();
            sent       = result_by_tag[op.tag];
            sent_other = result_by_tag[second.tag];
            wait_credits_full();
            tags.delete();
            op = make_ack(node, sent.msg_id, model.send_seq[node] + 24'd3, 2);              tags.push_back(op.tag); push_op(op);
            op = make_ack(node, sent.msg_id, sent.seq + 24'd2, 2);                          tags.push_back(op.tag); push_op(op, spacing - 1);
            op = make_ack(node + 1, sent_other.msg_id, sent_other.seq + 24'd3, 3);          tags.push_back(op.tag); push_op(op, spacing - 1);
            op = make_ack(node, sent_other.msg_id, sent_other.seq + 24'd1, 2);              tags.push_back(op.tag); push_op(op, spacing - 1);
            op = make_ack(node, sent_other.msg_id, sent_other.seq + 24'd1, 1);              tags.push_back(op.tag); push_op(op, spacing - 1);
            op = make_ack(node, sent_other.msg_id, sent_other.seq + 24'd3, 3);              tags.push_back(op.tag); push_op(op, spacing - 1);
            wait_quiet();
            expect_spacing(tags[0], tags[1], spacing, "invalid then valid ACK");
            expect_outcome(tags[0], ACK_INVALID, "ACK beyond send_seq ahead of a valid one");
            expect_outcome(tags[1], ACK_COMPLETE, "valid ACK after an invalid one");
            expect_outcome(tags[2], ACK_INVALID, "ACK from another node ahead of valid ones");
            expect_outcome(tags[3], ACK_OK, "ACK whose total is not reached");
            expect_outcome(tags[4], ACK_OK, "partial ACK");
            expect_outcome(tags[5], ACK_COMPLETE, "completing ACK");
        end

        // Two ACKs inside the window complete once, with a SEND between them from 13 slots on
        node = 207;
        wait_cycles(COMMIT_LAG);
        in_use = model.messages_live;
        for (int spacing = 1; spacing <= VISIBLE_SLOTS + 1; spacing++) begin
            op = make_send(node, 14, 1);
            push_op(op);
            wait_quiet();
            sent = result_by_tag[op.tag];
            wait_credits_full();
            op     = make_ack(node, sent.msg_id, sent.seq + 24'd1, 1);
            second = make_ack(node, sent.msg_id, sent.seq + 24'd1, 1);
            push_op(op);
            if (spacing > COMMIT_LAG) begin
                third = make_send(node, 14, 1);
                push_op(third, COMMIT_LAG - 1);
                push_op(second, spacing - COMMIT_LAG - 1);
            end else begin
                push_op(second, spacing - 1);
            end
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "duplicate ACK");
            expect_outcome(op.tag, ACK_COMPLETE, "first of two equal ACKs");
            expect_stale(second.tag, "second of two equal ACKs");
            if (spacing > COMMIT_LAG) begin
                expect_outcome(third.tag, SEND_OK, "SEND between two equal ACKs");
                wait_cycles(VISIBLE_SLOTS);
                complete_message(third.tag, ack_tag);
            end
        end
        wait_cycles(COMMIT_LAG + 4);
        expect_register(endpoint_count_address(14), 32'(model.committed[14]), "ENDPOINT[14].COUNT after duplicate ACKs");
        expect_register(REG_MESSAGES_IN_USE, 32'(in_use), "MESSAGES_IN_USE after duplicate ACKs");
        op = make_send(node, 14, 1);
        push_op(op);
        wait_quiet();
        expect_outcome(op.tag, SEND_OK, "SEND after duplicate ACKs");

        // Stale total held back, then a completing ACK, on a message with one packet acknowledged
        node = 209;
        for (int spacing = 1; spacing <= WINDOW_SLOTS + 1; spacing++) begin
            op = make_send(node, 24, 3);
            push_op(op);
            wait_quiet();
            sent = result_by_tag[op.tag];
            push_op(make_ack(node, sent.msg_id, sent.seq + 24'd1, 1));
            wait_quiet();
            wait_cycles(VISIBLE_SLOTS);
            op     = make_ack(node, sent.msg_id, sent.seq + 24'd1, 2);
            second = make_ack(node, sent.msg_id, sent.seq + 24'd3, 3);
            push_op(op);
            push_op(second, spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "stale total then completion");
            expect_outcome(op.tag, ACK_OK, "ACK whose total its cum_seq does not reach");
            expect_outcome(second.tag, ACK_COMPLETE, "completing ACK behind a stale total");
        end

        // Totals above 127 taken from the slice's recent ACKs
        node = 211;
        config_window(node, 255);
        for (int spacing = 1; spacing < VISIBLE_SLOTS; spacing++) begin
            op = make_send(node, 27, 200);
            push_op(op);
            wait_quiet();
            sent = result_by_tag[op.tag];
            wait_cycles(VISIBLE_SLOTS);
            wait_credits_full();
            op     = make_ack(node, sent.msg_id, sent.seq + 24'd150, 150);
            second = make_ack(node, sent.msg_id, sent.seq + 24'd150, 140);
            third  = make_ack(node, sent.msg_id, sent.seq + 24'd200, 200);
            push_op(op);
            push_op(second, spacing - 1);
            push_op(third, spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "ACK totals above 127");
            expect_outcome(second.tag, ACK_OK, "lower total behind a total of 150");
            expect_outcome(third.tag, ACK_COMPLETE, "completing ACK of 200 packets");
        end

        // Transmit and receive halves of one node, and four ops on one context
        node = 210;
        for (int spacing = 1; spacing <= 4; spacing++) begin
            wait_credits_full();
            op     = make_send(node, 25, 1);
            second = make_data(node, model.expected[node], 0);
            push_op(op);
            push_op(second, spacing - 1);
            push_op(make_send(node, 25, 2), spacing - 1);
            push_op(make_data(node, model.expected[node] + 24'd1, 0), spacing - 1);
            wait_quiet();
            expect_spacing(op.tag, second.tag, spacing, "SEND then DATA");
            expect_outcome(second.tag, DATA_IN_ORDER, "DATA right behind a SEND on its node");
            sent = result_by_tag[op.tag];
            wait_credits_full();
            op     = make_ack(node, sent.msg_id, sent.seq + 24'd1, 1);
            second = make_send(node, 25, 1);
            third  = make_ack(node, sent.msg_id, sent.seq + 24'd1, 1);
            push_op(op);
            push_op(second, spacing - 1);
            push_op(third, spacing - 1);
            wait_quiet();
            expect_outcome(op.tag, ACK_COMPLETE, "ACK ahead of a SEND on its node");
            expect_stale(third.tag, "ACK behind a SEND, message already complete");
            sent = result_by_tag[second.tag];
            wait_credits_full();
            for (int i = 0; i < 4; i++) begin
                op = make_send(node, 26 + i, 1);
                push_op(op);
            end
            push_op(make_ack(node, sent.msg_id, sent.seq + 24'd1, 1), spacing - 1);
            wait_quiet();
            foreach (ackable[i])
                if (ackable[i].node == node)
                    push_op(make_ack(node, ackable[i].id, peer_send_end[node], ackable[i].count));
            wait_quiet();
        end

        // Late duplicate ACKs on reused message IDs: a one-packet message acknowledged twice,
        // and a two-packet message named again with the total it had
        node = 208;
        op = make_send(node, 15, 1);
        push_op(op);
        second = make_send(node, 15, 2);
        push_op(second);
        wait_quiet();
        sent        = result_by_tag[op.tag];
        sent_other  = result_by_tag[second.tag];
        reused_id   = sent.msg_id;
        reused_pair = sent_other.msg_id;
        first_seq   = sent.seq;
        first_pair  = sent_other.seq;
        wait_cycles(VISIBLE_SLOTS);
        push_op(make_ack(node, reused_id, first_seq + 24'd1, 1));
        push_op(make_ack(node, reused_pair, first_pair + 24'd2, 2));
        wait_quiet();
        found       = 1'b0;
        found_pair  = 1'b0;
        rounds      = 0;
        tags.delete();
        while (!(found && found_pair) && rounds < 80) begin
            tag_t batch [$];
            for (int i = 0; i < 16; i++) begin
                op = make_send(node, 16 + (i % 8), 1 + (i % 2));
                batch.push_back(op.tag);
                push_op(op);
            end
            foreach (tags[i]) begin
                sent = result_by_tag[tags[i]];
                if (sent.status == SEND_OK)
                    push_op(make_ack(node, sent.msg_id, sent.seq + 24'(sent.count), sent.count));
            end
            wait_quiet();
            tags.delete();
            foreach (batch[i]) begin
                sent = result_by_tag[batch[i]];
                if (sent.status == SEND_OK && sent.msg_id == reused_id && !found) begin
                    found = 1'b1;
                    wait_credits_full();
                    op = make_ack(node, reused_id, first_seq + 24'd1, 1);
                    push_op(op);
                    wait_quiet();
                    expect_outcome(op.tag, ACK_OK, "late duplicate ACK on a reused ID");
                end
                if (sent.status == SEND_OK && sent.msg_id == reused_pair && !found_pair) begin
                    found_pair = 1'b1;
                    wait_credits_full();
                    op = make_ack(node, reused_pair, first_pair + 24'd2, 2);
                    push_op(op);
                    wait_quiet();
                    expect_outcome(op.tag, ACK_OK, "stale total of two on a reused ID");
                end
                tags.push_back(batch[i]);
            end
            rounds++;
        end
        foreach (tags[i]) begin
            sent = result_by_tag[tags[i]];
            if (sent.status == SEND_OK)
                push_op(make_ack(node, sent.msg_id, sent.seq + 24'(sent.count), sent.count));
        end
        wait_quiet();
        if (!found || !found_pair)
            report_error($sformatf("hazards: message IDs %0d and %0d were not both allocated again in %0d SENDs",
                                   reused_id, reused_pair, rounds * 16));

        // Mixed SEND, DATA and ACK on one node, every op back to back
        profile_one_node(10'h155);
        max_send_count = 2;
        run_stream(1500);
        drain_acks(600);
        check_ack_coverage("hazards");
    endtask

    // ========================================================================
    // Admission walk beside another run's traffic
    // ========================================================================

    // The walk and the run take turns on the ring, and the run goes first
    localparam int RING_RUN  = 1;
    localparam int RING_WALK = 2;

    int ring_owner       = 0;
    bit ring_run_waiting = 1'b0;

    task automatic claim_ring(int owner);
        if (owner == RING_RUN)
            ring_run_waiting = 1'b1;
        while (ring_owner != 0 || (owner == RING_WALK && ring_run_waiting))
            @(posedge ring_clk);
        ring_owner = owner;
        if (owner == RING_RUN)
            ring_run_waiting = 1'b0;
    endtask

    task automatic release_ring();
        ring_owner = 0;
    endtask

    // Probes change no state: a DATA far beyond its node's expected sequence
    // is BEYOND when admitted, and a SEND on a node with window 0 is refused
    // by the window when admitted.
    localparam int WALK_DATA_NODE = 1022;
    localparam int WALK_SEND_NODE = 1023;
    localparam int WALK_ENDPOINT  = 448;

    tag_t walk_tags  [$];
    logic [3:0]  walk_meant [$];
    string       walk_what  [$];

    task automatic probe_admission(int vni, logic [1:0] value, string what);
        op_t op;
        op = make_data(WALK_DATA_NODE, model.expected[WALK_DATA_NODE] + 24'h1000, vni);
        walk_tags.push_back(op.tag);
        walk_meant.push_back(value[1] ? DATA_BEYOND : DATA_NO_VNI);
        walk_what.push_back($sformatf("DATA on VNI %0d %s", vni, what));
        push_op(op);
        op = make_send(WALK_SEND_NODE, WALK_ENDPOINT + vni, 1);
        walk_tags.push_back(op.tag);
        walk_meant.push_back(value[0] ? SEND_WINDOW : SEND_NO_VNI);
        walk_what.push_back($sformatf("SEND on VNI %0d %s", vni, what));
        push_op(op);
    endtask

    // Send alone on VNIs of even bit parity and data alone on the others, so
    // that VNIs one index bit apart differ
    function automatic logic [1:0] walk_value(int vni);
        logic [5:0] index;
        index = 6'(vni);
        return ^index ? 2'd2 : 2'd1;
    endfunction

    // Every entry but VNI 0 probed after reset, written once and probed
    // again. A ring access takes about 260 cycles, so the complement is not
    // written, and only VNI 0, the VNIs of one set index bit and VNI 63 are
    // read back.
    task automatic admission_walk();
        logic [1:0]  value;
        logic [31:0] seen;

        claim_ring(RING_WALK);
        config_window(WALK_SEND_NODE, 0);
        release_ring();
        for (int vni = 1; vni < VNIS; vni++) begin
            claim_ring(RING_WALK);
            config_endpoint(WALK_ENDPOINT + vni, 1'b1, vni, 16);
            release_ring();
        end
        wait_model_settled();
        for (int vni = 1; vni < VNIS; vni++)
            probe_admission(vni, 2'd0, "after reset");

        for (int vni = 1; vni < VNIS; vni++) begin
            value = walk_value(vni);
            claim_ring(RING_WALK);
            config_admission(vni, value[0], value[1]);
            release_ring();
        end
        wait_model_settled();
        for (int vni = 1; vni < VNIS; vni++)
            probe_admission(vni, walk_value(vni), "after its write");
        for (int vni = 0; vni < VNIS; vni = (vni == 0) ? 1 : (vni == 32 ? 63 : 2 * vni)) begin
            claim_ring(RING_WALK);
            ring_read(REG_ADMISSION + 32'(4 * vni), seen);
            release_ring();
            if (seen !== (vni == 0 ? 32'd3 : {30'd0, walk_value(vni)}))
                report_error($sformatf("ADMISSION[%0d] reads %h after its write", vni, seen));
        end
    endtask

    // ========================================================================
    // acks: multi-message acks, and the ack port held not ready
    // ========================================================================

    task automatic data_burst(int cycles);
        longint stop;
        stop = cycle + cycles;
        while (cycle < stop) begin
            while (requests.size() < 4)
                push_op(stream_data(data_nodes[rng.below(data_nodes.size())]));
            @(posedge clk);
        end
        wait_quiet();
        foreach (data_nodes[i])
            push_op(make_data(data_nodes[i], model.expected[data_nodes[i]], 0));
        wait_quiet();
    endtask

    // One in-order DATA to every context of every slice, index by index
    task automatic data_to_every_context(int gap, bit falling = 1'b0);
        int node;
        for (int i = 0; i < 256; i++)
            for (int slice = 0; slice < 4; slice++) begin
                node = node_of(slice, falling ? 255 - i : i);
                push_op(make_data(node, model.expected[node], 0), slice == 0 ? gap : 0);
            end
        wait_quiet();
    endtask

    task automatic note_ack_counts(output int counts [NODES]);
        check_deferred_acks(1'b1);
        for (int n = 0; n < NODES; n++)
            counts[n] = model.ack_count[n];
    endtask

    // Every node got this many ack requests since the counts were noted
    task automatic expect_context_acks(int counts [NODES], int wanted, string phase);
        int    wrong;
        int    seen;
        string nodes;
        check_deferred_acks(1'b1);
        wrong = 0;
        nodes = "";
        for (int n = 0; n < NODES; n++) begin
            seen = model.ack_count[n] - counts[n];
            if (seen != wanted) begin
                if (wrong < 8)
                    nodes = {nodes, $sformatf(" %0d(slice %0d index %0d: %0d)", n, slice_of(10'(n)), n >> 2, seen)};
                wrong++;
            end
        end
        if (wrong != 0)
            report_error($sformatf("%s: %0d nodes gave other than %0d ack requests:%s", phase, wrong, wanted, nodes));
    endtask

    // Round robin within one receive bank of slice 0. One row waits while two
    // others of the bank get DATA again and again behind a slow ack port.
    // The rows are taken in turn from the pointer, which starts just past
    // the waiting row, so at most the held candidate and one more request of
    // the other two may come before the request of the waiting row.
    task automatic scanner_turns(int bank, int waiting_row, int first_row, int second_row);
        int first;
        int second;
        int waiting;
        int fillers [$];
        int ahead;

        waiting = node_of(0, 2 * waiting_row + bank);
        first   = node_of(0, 2 * first_row + bank);
        second  = node_of(0, 2 * second_row + bank);

        // Pointer just past the waiting row
        push_op(make_data(waiting, model.expected[waiting], 0));
        drain_acks(40);

        // Fill the ack path from the other bank, then hold the first row as the candidate
        ready_mode = 2;
        for (int i = 0; i < 24; i++) begin
            fillers.push_back(node_of(0, 80 + 2 * i + 1 - bank));
            push_op(make_data(fillers[i], model.expected[fillers[i]], 0), 2);
        end
        wait_quiet();
        wait_cycles(20);
        push_op(make_data(first, model.expected[first], 0));
        wait_quiet();
        push_op(make_data(waiting, model.expected[waiting], 0));
        push_op(make_data(second, model.expected[second], 0));
        wait_quiet();
        wait_cycles(20);

        ack_log.delete();
        ack_log_on = 1'b1;
        for (int i = 0; i < 120; i++) begin
            push_op(make_data(first, model.expected[first], 0), 2);
            push_op(make_data(second, model.expected[second], 0));
        end
        wait_cycles(40);
        ready_mode    = 1;
        ready_percent = 15;
        drain_acks(200);
        ack_log_on = 1'b0;

        ahead = 0;
        foreach (ack_log[i]) begin
            if (ack_log[i] == waiting)
                break;
            if (ack_log[i] == first || ack_log[i] == second)
                ahead++;
        end
        if (ahead > 2)
            report_error($sformatf("scanner, bank %0d: %0d requests of rows %0d and %0d came before the request of row %0d",
                                   bank, ahead, first_row, second_row, waiting_row));
        else
            $display("INFO scanner, bank %0d: %0d requests of rows %0d and %0d before the request of row %0d",
                     bank, ahead, first_row, second_row, waiting_row);
    endtask

    task automatic config_every_coalesce(int threshold, int age_limit, int tick_shift);
        claim_ring(RING_RUN);
        for (int slice = 0; slice < 4; slice++)
            config_coalesce(slice, threshold, age_limit, tick_shift);
        release_ring();
    endtask

    // Threshold, age and count of every context, against bounds in time. Tick
    // shift 15 keeps the age still until the tick counter wraps, 32768 cycles
    // after the reset, and tick shift 13 gives a tick every 8192 cycles.
    task automatic coalescer_contexts();
        int     counts [NODES];
        longint tick_cycle;

        // Each context alone in its slice, threshold 1
        config_every_coalesce(1, 7, 15);
        note_ack_counts(counts);
        data_to_every_context(2);
        wait_cycles(60);
        expect_context_acks(counts, 1, "one DATA at threshold 1, one context of a slice at a time");

        // Falling order, so that each pick wraps around the scanner's pointer
        note_ack_counts(counts);
        data_to_every_context(2, 1'b1);
        wait_cycles(60);
        expect_context_acks(counts, 1, "one DATA at threshold 1, contexts in falling order");
        scanner_turns(0, 0, 16, 17);
        scanner_turns(1, 0, 16, 17);
        scanner_turns(1, 85, 74, 80);

        // Below threshold 3 and below age limit 1
        config_every_coalesce(3, 1, 15);
        note_ack_counts(counts);
        data_to_every_context(0);
        wait_cycles(60);
        expect_context_acks(counts, 0, "one DATA at threshold 3, age limit 1");
        data_to_every_context(0);
        wait_cycles(60);
        expect_context_acks(counts, 0, "two DATA at threshold 3, age limit 1");

        // Count saturates at 3 while the ack port is held
        ready_mode = 2;
        data_to_every_context(0);
        wait_cycles(100);
        data_to_every_context(0);
        wait_cycles(20);
        ready_mode = 0;
        wait_cycles(2200);
        expect_context_acks(counts, 1, "three and four DATA at threshold 3 behind a held ack port");

        // Age limit 3 at a tick every 16 cycles
        config_every_coalesce(3, 3, 4);
        note_ack_counts(counts);
        data_to_every_context(1);
        wait_cycles(300);
        expect_context_acks(counts, 1, "one or two DATA, age limit 3 at a tick every 16 cycles");

        // Age limit 1 at the next tick of 8192 cycles
        config_every_coalesce(3, 1, 13);
        note_ack_counts(counts);
        data_to_every_context(0);
        tick_cycle = reset_release_cycle + 8192;
        while (tick_cycle < cycle + 64)
            tick_cycle += 8192;
        wait_cycles(int'(tick_cycle - cycle - 48));
        expect_context_acks(counts, 0, "one DATA before the tick, age limit 1");
        wait_cycles(1200);
        expect_context_acks(counts, 1, "one DATA after the tick, age limit 1");
        config_every_coalesce(3, 4, 6);
        check_ack_coverage("every context");
    endtask

    task automatic acks_traffic();
        op_t         op;
        tag_t sends [$];
        tag_t tags  [$];
        result_t     sent  [6];
        logic [23:0] packet_end;
        int          node;
        int          counts [6];
        op_t         acks [$];
        int          pick;
        int          previous_acks;
        logic [23:0] repeat_seq;

        coalescer_contexts();

        // One ack packet for several messages, duplicated and reordered
        node   = 300;
        counts = '{1, 2, 3, 1, 2, 3};
        for (int i = 0; i < 6; i++) begin
            op = make_send(node, 30, counts[i]);
            sends.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        for (int i = 0; i < 6; i++)
            sent[i] = result_by_tag[sends[i]];
        packet_end = sent[2].seq + 24'(counts[2]);
        for (int repeat_count = 0; repeat_count < 2; repeat_count++)
            for (int i = 0; i < 3; i++) begin
                op = make_ack(node, sent[i].msg_id, packet_end, counts[i]);
                tags.push_back(op.tag);
                push_op(op);
            end
        op = make_ack(node, sent[4].msg_id, sent[4].seq + 24'd2, 2);                 tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent[3].msg_id, sent[3].seq + 24'd1, 1);                 tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent[5].msg_id, sent[5].seq + 24'd1, 1);                 tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent[5].msg_id, sent[5].seq + 24'd3, 3);                 tags.push_back(op.tag); push_op(op);
        op = make_ack(node, sent[5].msg_id, sent[5].seq + 24'd2, 2);                 tags.push_back(op.tag); push_op(op);
        wait_quiet();
        for (int i = 0; i < 3; i++) begin
            expect_outcome(tags[i], ACK_COMPLETE, "ACK op of a packet that covers three messages");
            expect_stale(tags[i + 3], "duplicate of that ack packet");
        end
        expect_outcome(tags[6], ACK_COMPLETE, "later message acknowledged first");
        expect_outcome(tags[7], ACK_COMPLETE, "earlier message acknowledged behind acked_seq");
        expect_outcome(tags[8], ACK_OK, "partial ACK before a lost ack packet");
        expect_outcome(tags[9], ACK_COMPLETE, "ACK after a lost ack packet");
        expect_stale(tags[10], "stale ACK after completion");
        tags.delete();

        // The same ack packet as one op of three entries, then repeated
        sends.delete();
        node = 302;
        for (int i = 0; i < 3; i++) begin
            op = make_send(node, 30, counts[i]);
            sends.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        wait_cycles(VISIBLE_SLOTS);
        for (int i = 0; i < 3; i++)
            sent[i] = result_by_tag[sends[i]];
        packet_end = sent[2].seq + 24'(counts[2]);
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            op = make_multi_ack(node, packet_end, '{int'(sent[0].msg_id), int'(sent[1].msg_id), int'(sent[2].msg_id)},
                                '{counts[0], counts[1], counts[2]});
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        expect_outcome(tags[0], ACK_COMPLETE, "ACK op of three entries for one ack packet");
        expect_entry_report(tags[0], 1, REPORT_COMPLETE, "ACK op of three entries for one ack packet");
        expect_entry_report(tags[0], 2, REPORT_COMPLETE, "ACK op of three entries for one ack packet");
        expect_stale(tags[1], "repeated ACK op of three entries");
        expect_entry_report(tags[1], 1, REPORT_STALE, "repeated ACK op of three entries");
        expect_entry_report(tags[1], 2, REPORT_STALE, "repeated ACK op of three entries");
        tags.delete();

        // A duplicate DATA after its node's ack request was taken asks for another request
        node          = 901;
        previous_acks = model.ack_count[node];
        repeat_seq    = model.expected[node];
        op            = make_data(node, repeat_seq, 0);
        push_op(op);
        drain_acks(450);
        if (model.ack_count[node] != previous_acks + 1)
            report_error($sformatf("one DATA on node %0d gave %0d ack requests", node, model.ack_count[node] - previous_acks));
        previous_acks = model.ack_count[node];
        op = make_data(node, repeat_seq, 0);
        push_op(op);
        drain_acks(450);
        expect_outcome(op.tag, DATA_DUPLICATE, "DATA repeated after its ack request");
        if (model.ack_count[node] != previous_acks + 1)
            report_error($sformatf("a duplicate DATA on node %0d gave %0d more ack requests, not 1",
                                   node, model.ack_count[node] - previous_acks));

        // Ack packets over four nodes, shuffled and repeated
        profile_mixed(4, 8, 8);
        for (int round = 0; round < 6; round++) begin
            for (int i = 0; i < 24; i++)
                push_op(make_send(send_nodes[i % 4], endpoints[i % 8], rng.range(1, 4)));
            wait_quiet();
            acks.delete();
            foreach (ackable[i]) begin
                acks.push_back(make_ack(ackable[i].node, ackable[i].id, peer_send_end[ackable[i].node], ackable[i].count));
                if (rng.chance(30))
                    acks.push_back(make_ack(ackable[i].node, ackable[i].id, ackable[i].first + 24'(ackable[i].count),
                                            ackable[i].count));
                if (rng.chance(20))
                    acks.push_back(make_ack(ackable[i].node, ackable[i].id, ackable[i].first + 24'(ackable[i].count),
                                            rng.range(0, ackable[i].count)));
            end
            for (int i = acks.size() - 1; i > 0; i--) begin
                op_t held;
                pick       = rng.below(i + 1);
                held       = acks[i];
                acks[i]    = acks[pick];
                acks[pick] = held;
            end
            foreach (acks[i])
                push_op(acks[i], rng.chance(80) ? 0 : rng.range(1, 14));
            wait_quiet();
        end
        wait_cycles(20);
        claim_ring(RING_RUN);
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after shuffled acks");
        release_ring();

        // Ack port held low while DATA arrives
        profile_mixed(4, 40, 8);
        ready_mode = 2;
        data_burst(1500);
        wait_cycles(1500);
        ready_mode    = 1;
        ready_percent = 50;
        wait_cycles(400);
        drain_acks(800);
        check_ack_coverage("ack_ready held low");

        // Toggled at random with every DATA eligible at once
        config_every_coalesce(1, 1, 2);
        ready_mode    = 1;
        ready_percent = 30;
        data_burst(2000);
        drain_acks(400);
        check_ack_coverage("ack_ready at random, threshold 1");
        config_every_coalesce(3, 4, 6);

        // Long stretches low, short ones high
        ready_mode = 3;
        data_burst(3000);
        drain_acks(800);
        check_ack_coverage("ack_ready in long stretches");
    endtask

    // ========================================================================
    // acks: total rule with cum_seq far from first_seq
    // ========================================================================

    localparam int          FAR_NODE     = 1000;
    localparam int          FAR_OTHER    = 1001;
    localparam int          FAR_ENDPOINT = 40;
    localparam logic [23:0] FAR_FIRST    = 24'h10_0000;
    localparam logic [23:0] HALF_RANGE   = 24'h80_0000;

    message_info_t far_other;

    // SENDs on an idle node, one after another
    task automatic far_messages(int node, int counts [$], output message_info_t messages [$]);
        tag_t tags [$];
        op_t  op;
        foreach (counts[i]) begin
            op = make_send(node, FAR_ENDPOINT, counts[i]);
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        messages.delete();
        foreach (tags[i]) begin
            expect_outcome(tags[i], SEND_OK, "SEND of a message for the total rule");
            messages.push_back('{id: int'(result_by_tag[tags[i]].msg_id), node: node, first: result_by_tag[tags[i]].seq,
                                 count: counts[i], endpoint: FAR_ENDPOINT});
        end
    endtask

    // One entry on message, in entry 0 or queued behind an entry 0 on
    // another node's message, with cum_seq = first_seq + offset
    task automatic far_entry(message_info_t message, logic [23:0] offset, int total, bit queued,
                             logic [1:0] report, int new_total, string what, output tag_t tag);
        op_t         op;
        logic [23:0] seq;
        string       text;
        string       entry;
        seq   = message.first + offset;
        entry = queued ? "queued entry" : "entry 0";
        if (offset <= HALF_RANGE)
            text = $sformatf("%s, %s, cum_seq first_seq + 0x%06h, total %0d", what, entry, offset, total);
        else
            text = $sformatf("%s, %s, cum_seq first_seq - 0x%06h, total %0d", what, entry, -offset, total);
        if (queued)
            op = make_multi_ack(message.node, seq, '{far_other.id, message.id}, '{1, total});
        else
            op = make_ack(message.node, message.id, seq, total);
        tag = op.tag;
        push_op(op);
        wait_quiet();
        if (!queued) begin
            expect_outcome(op.tag, report == REPORT_COMPLETE ? ACK_COMPLETE : ACK_OK, text);
            expect_report(op.tag, report, text);
            if (result_by_tag.exists(op.tag) && result_by_tag[op.tag].report_total != 8'(new_total))
                report_error($sformatf("%s: total %0d after the ACK, meant %0d", text, result_by_tag[op.tag].report_total, new_total));
        end else begin
            expect_stale(op.tag, text);
            expect_entry_report(op.tag, 1, report, text);
            if (reports_by_tag.exists(op.tag) && reports_by_tag[op.tag].size() > 0
                && reports_by_tag[op.tag][0].report_total != 8'(new_total))
                report_error($sformatf("%s: total %0d after the entry, meant %0d", text, reports_by_tag[op.tag][0].report_total,
                                       new_total));
        end
    endtask

    task automatic far_behind_totals();
        message_info_t messages [$];
        message_info_t others   [$];
        logic [31:0]   count_before;
        logic [31:0]   in_use_before;
        logic [31:0]   seen;
        logic [23:0]   behind;
        tag_t          tag;

        claim_ring(RING_RUN);
        config_node_field(FAR_NODE, FIELD_SEND_SEQ, 32'(FAR_FIRST));
        config_node_field(FAR_NODE, FIELD_ACKED_SEQ, 32'(FAR_FIRST));
        release_ring();
        far_messages(FAR_OTHER, '{1}, others);
        far_other = others[0];

        // Messages 0 to 8 from first_seq FAR_FIRST on
        far_messages(FAR_NODE, '{1, 1, 4, 4, 2, 2, 3, 3, 5}, messages);
        wait_cycles(COMMIT_LAG + 4);
        claim_ring(RING_RUN);
        ring_read(endpoint_count_address(FAR_ENDPOINT), count_before);
        ring_read(REG_MESSAGES_IN_USE, in_use_before);
        release_ring();

        // cum_seq half the range behind first_seq, total 200
        behind = 24'd100 - HALF_RANGE;
        far_entry(messages[0], behind, 200, 1'b0, REPORT_OK, 0, "far behind first_seq", tag);
        if (result_by_tag.exists(tag) && result_by_tag[tag].seq != FAR_FIRST)
            report_error($sformatf("far behind first_seq: acked_seq %h after the ACK, meant %h", result_by_tag[tag].seq, FAR_FIRST));
        far_entry(messages[1], behind, 200, 1'b1, REPORT_OK, 0, "far behind first_seq", tag);
        wait_cycles(COMMIT_LAG + 4);
        claim_ring(RING_RUN);
        ring_read(endpoint_count_address(FAR_ENDPOINT), seen);
        if (seen !== count_before)
            report_error($sformatf("ENDPOINT[%0d].COUNT %0d after entries far behind first_seq, %0d before",
                                   FAR_ENDPOINT, seen, count_before));
        ring_read(REG_MESSAGES_IN_USE, seen);
        if (seen !== in_use_before)
            report_error($sformatf("MESSAGES_IN_USE %0d after entries far behind first_seq, %0d before", seen, in_use_before));
        release_ring();

        // Boundaries below half the range
        far_entry(messages[2], 24'd2, 2, 1'b0, REPORT_OK, 2, "exactly first_seq + total", tag);
        far_entry(messages[3], 24'd3, 3, 1'b1, REPORT_OK, 3, "exactly first_seq + total", tag);
        far_entry(messages[6], 24'd3, 3, 1'b0, REPORT_COMPLETE, 3, "exactly first_seq + total", tag);
        far_entry(messages[7], 24'd3, 3, 1'b1, REPORT_COMPLETE, 3, "exactly first_seq + total", tag);
        far_entry(messages[8], 24'd2, 3, 1'b0, REPORT_OK, 0, "first_seq + total - 1", tag);
        far_entry(messages[4], 24'hFF_FFFF, 2, 1'b0, REPORT_OK, 0, "one behind first_seq", tag);
        far_entry(messages[5], 24'hFF_FFFF, 2, 1'b1, REPORT_OK, 0, "one behind first_seq", tag);

        // Boundaries at half the range, with send_seq moved past them
        wait_quiet();
        claim_ring(RING_RUN);
        config_node_field(FAR_NODE, FIELD_SEND_SEQ, 32'(FAR_FIRST + HALF_RANGE + 24'd64));
        release_ring();
        far_entry(messages[0], HALF_RANGE, 200, 1'b0, REPORT_OK, 0, "half the range from first_seq", tag);
        far_entry(messages[1], HALF_RANGE, 200, 1'b1, REPORT_OK, 0, "half the range from first_seq", tag);
        far_entry(messages[4], HALF_RANGE - 24'd1, 1, 1'b0, REPORT_OK, 1, "last sequence before half the range", tag);
        far_entry(messages[5], HALF_RANGE - 24'd1, 2, 1'b1, REPORT_COMPLETE, 2, "last sequence before half the range", tag);
        far_entry(messages[8], HALF_RANGE - 24'd1, 5, 1'b0, REPORT_COMPLETE, 5, "last sequence before half the range", tag);

        wait_cycles(COMMIT_LAG + 4);
        claim_ring(RING_RUN);
        expect_register(endpoint_count_address(FAR_ENDPOINT), 32'(model.committed[FAR_ENDPOINT]),
                        "endpoint count after the total rule boundaries");
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after the total rule boundaries");
        release_ring();
    endtask

    task automatic test_acks();
        logic [1:0] value;

        bring_up();
        fork
            acks_traffic();
            admission_walk();
        join

        // VNI 0 alone, once the run's own traffic on it has ended
        value = 2'd2;
        repeat (2) begin
            config_admission(0, value[0], value[1]);
            wait_model_settled();
            probe_admission(0, value, "VNI 0 with one bit");
            value = ~value;
        end
        config_admission(0, 1'b1, 1'b1);
        wait_quiet();
        foreach (walk_tags[i])
            expect_outcome(walk_tags[i], walk_meant[i], walk_what[i]);

        far_behind_totals();
    endtask

    // ========================================================================
    // ring: register accesses, errors, hops and writes under traffic
    // ========================================================================

    task automatic ring_hop_check(logic [1:0] kind, int hop, logic [31:0] address, logic [31:0] data);
        bit          got;
        ring_frame_t frame;
        logic [7:0]  tag;
        logic [7:0]  hop_out;
        tag = 8'(ring_tag);
        ring_tag++;
        while (ring_words.size() > 0)
            @(posedge ring_clk);
        @(negedge ring_clk);
        ring_busy = 1'b1;
        ring_queue_frame(ring_header(kind, tag, 8'(hop)), address, data);
        ring_wait_frame(20, got, frame);
        ring_busy        = 1'b0;
        ring_quiet_cycle = cycle + 40;
        hop_out = (kind < RING_RESPONSE) ? 8'(hop - 1) : 8'(hop);
        if (!got)
            report_error($sformatf("ring frame kind %0d hop %0d was not passed on", kind, hop));
        else if (frame.header != ring_header(kind, tag, hop_out) || frame.address != address || frame.data != data)
            report_error($sformatf("ring frame kind %0d hop %0d passed on as %h %h %h", kind, hop,
                                   frame.header, frame.address, frame.data));
        else if (frame.cycle != header_drive_cycle + 2)
            report_error($sformatf("ring frame passed on after %0d ring cycles, not 1", frame.cycle - header_drive_cycle - 1));
    endtask

    // ========================================================================
    // ring: frames that meet the station while it is busy
    // ========================================================================

    // Requests with hop 0 take tags below 0x80 and passing responses tags
    // from 0x80, so that a response of the station itself is told apart
    localparam logic [7:0] PASSING_TAGS  = 8'h80;
    localparam int         STATION_QUIET = 16;
    localparam int         STATION_WAIT  = 200;

    ring_frame_t  sent_frames [$];
    longint       stream_start = 0;

    // Frame words straight after the last, then idle words. cycle holds the
    // ring cycle that drives the header.
    task automatic stream_frame(logic [31:0] header, logic [31:0] address, logic [31:0] data, int idle_words);
        sent_frames.push_back('{header: header, address: address, data: data,
                                cycle: stream_start + longint'(ring_words.size())});
        ring_words.push_back('{valid: 1'b1, data: header,  header: 1'b1});
        ring_words.push_back('{valid: 1'b1, data: address, header: 1'b0});
        ring_words.push_back('{valid: 1'b1, data: data,    header: 1'b0});
        repeat (idle_words)
            ring_words.push_back('{valid: 1'b0, data: 32'd0, header: 1'b0});
    endtask

    task automatic stream_begin();
        while (ring_words.size() > 0)
            @(posedge ring_clk);
        ring_busy = 1'b1;
        @(negedge ring_clk);
        sent_frames.delete();
        stream_start = ring_cycle + 1;
    endtask

    function automatic logic [31:0] station_read_value(logic [31:0] address);
        if (address == REG_ID)
            return ID_VALUE;
        if (address == REG_STATUS)
            return 32'd1;
        return 32'd0;
    endfunction

    function automatic bit station_addressed(logic [31:0] header);
        return header[31:30] < RING_RESPONSE && header[7:0] == 8'd0;
    endfunction

    // A request with hop 0 leaves in place as an error response, or is
    // claimed and answered by a frame of the station's own, never while an
    // earlier response is not yet out. Whole frames and the idle words
    // between them are the ring monitor's to judge.
    task automatic station_stream_check(string what, bit first_claimed, int claims_meant = -1);
        ring_frame_t received  [$];
        ring_frame_t forwarded [$];
        ring_frame_t own       [$];
        ring_frame_t expected  [$];
        ring_frame_t frame;
        bit          claimed   [$];
        int          index;
        int          claims;
        int          mismatches;
        int          longest;
        int          inserted;
        longint      guard;

        // Drain and collect
        guard = 0;
        while ((ring_words.size() > 0 || frame_fill != 0 || ring_cycle - last_out_cycle < STATION_QUIET)
               && guard < STATION_WAIT) begin
            @(posedge ring_clk);
            guard++;
        end
        if (guard >= STATION_WAIT)
            report_error($sformatf("%s: ring_out still busy %0d ring cycles after the stream", what, guard));
        while (ring_frames.size() > 0)
            received.push_back(ring_frames.pop_front());
        foreach (sent_frames[i])
            claimed.push_back(1'b0);

        // Responses of the station itself
        foreach (received[i]) begin
            if (received[i].header[31:30] == RING_RESPONSE && received[i].header[23:16] < PASSING_TAGS)
                own.push_back(received[i]);
            else
                forwarded.push_back(received[i]);
        end
        claims   = 0;
        inserted = 0;
        foreach (own[i]) begin
            index = -1;
            foreach (sent_frames[j])
                if (station_addressed(sent_frames[j].header) && sent_frames[j].header[23:16] == own[i].header[23:16])
                    index = j;
            if (index < 0) begin
                report_error($sformatf("%s: station response %h %h %h answers no request with hop 0",
                                       what, own[i].header, own[i].address, own[i].data));
                continue;
            end
            if (claimed[index])
                report_error($sformatf("%s: request %0d answered twice", what, index));
            claimed[index] = 1'b1;
            claims++;
            if (own[i].header != ring_header(RING_RESPONSE, own[i].header[23:16], 8'd0)
                || own[i].address != sent_frames[index].address
                || own[i].data != station_read_value(sent_frames[index].address))
                report_error($sformatf("%s: request %0d (%h %h) answered %h %h %h", what, index,
                                       sent_frames[index].header, sent_frames[index].address,
                                       own[i].header, own[i].address, own[i].data));
            if (own[i].cycle <= sent_frames[index].cycle)
                report_error($sformatf("%s: response to request %0d leaves before the request arrives", what, index));
            if (i > 0 && sent_frames[index].cycle <= own[i - 1].cycle)
                report_error($sformatf("%s: request %0d (header driven in ring cycle %0d) claimed while the response of ring cycle %0d was not out, so the station was busy",
                                       what, index, sent_frames[index].cycle, own[i - 1].cycle));
            if (own[i].cycle < sent_frames[sent_frames.size() - 1].cycle)
                inserted++;
        end
        if (first_claimed && !claimed[0])
            report_error($sformatf("%s: the first request, on an idle ring, was not claimed", what));
        if (claims_meant >= 0 && claims != claims_meant)
            report_error($sformatf("%s: %0d requests claimed, meant %0d", what, claims, claims_meant));

        // Every other frame once and in order
        foreach (sent_frames[j]) begin
            frame = sent_frames[j];
            if (station_addressed(frame.header)) begin
                if (claimed[j])
                    continue;
                frame.header[31:30] = RING_ERROR;
            end else if (frame.header[31:30] < RING_RESPONSE) begin
                frame.header[7:0] = frame.header[7:0] - 8'd1;
            end
            expected.push_back(frame);
        end
        mismatches = 0;
        longest    = 0;
        for (int i = 0; i < expected.size() || i < forwarded.size(); i++) begin
            if (i >= forwarded.size()) begin
                report_error($sformatf("%s: frame %h %h %h (header driven in ring cycle %0d) never left the station",
                                       what, expected[i].header, expected[i].address, expected[i].data, expected[i].cycle));
                mismatches++;
            end else if (i >= expected.size()) begin
                report_error($sformatf("%s: frame %h %h %h (ring cycle %0d) left with nothing sent for it",
                                       what, forwarded[i].header, forwarded[i].address, forwarded[i].data, forwarded[i].cycle));
                mismatches++;
            end else if (forwarded[i].header != expected[i].header || forwarded[i].address != expected[i].address
                         || forwarded[i].data != expected[i].data) begin
                report_error($sformatf("%s: frame %0d out is %h %h %h (ring cycle %0d), meant %h %h %h (header driven in ring cycle %0d)",
                                       what, i, forwarded[i].header, forwarded[i].address, forwarded[i].data, forwarded[i].cycle,
                                       expected[i].header, expected[i].address, expected[i].data, expected[i].cycle));
                mismatches++;
            end else if (forwarded[i].cycle - expected[i].cycle - 2 > longest) begin
                longest = int'(forwarded[i].cycle - expected[i].cycle - 2);
            end
            if (mismatches >= 3)
                break;
        end
        ring_busy        = 1'b0;
        ring_quiet_cycle = cycle + 40;
        $display("INFO %s: %0d frames in, %0d forwarded, %0d claimed (%0d answered while frames still arrived), at most %0d ring cycles of extra delay",
                 what, sent_frames.size(), forwarded.size(), claims, inserted, longest);
    endtask

    // Read of ID claimed on an idle ring, then two reads with hop 0 while
    // the station is busy, each with one idle word before it
    task automatic station_busy_pair();
        stream_begin();
        stream_frame(ring_header(RING_READ, 8'h01, 8'd0), REG_ID, 32'h5EED_0001, 1);
        stream_frame(ring_header(RING_READ, 8'h02, 8'd0), REG_ADMISSION + 32'd20, 32'hB05E_0002, 1);
        stream_frame(ring_header(RING_READ, 8'h03, 8'd0), REG_ADMISSION + 32'd24, 32'hB05E_0003, 1);
        station_stream_check("busy station, two requests", 1'b1, 1);
    endtask

    // One claimed read, then frames of every kind, with one idle word
    // between them or now and then two
    task automatic station_busy_stream(logic [31:0] address, int frames, int two_idle_percent, string what);
        logic [7:0]  own_tag;
        logic [7:0]  passing_tag;
        logic [31:0] targets [3];
        int          pick;
        int          idle_words;

        targets     = '{REG_ID, REG_STATUS, REG_ADMISSION + 32'd20};
        own_tag     = 8'h01;
        passing_tag = PASSING_TAGS;
        stream_begin();
        stream_frame(ring_header(RING_READ, own_tag, 8'd0), address, 32'h5EED_0000, 1);
        for (int i = 0; i < frames; i++) begin
            idle_words = rng.chance(two_idle_percent) ? 2 : 1;
            pick       = rng.below(100);
            if (pick < 35) begin
                own_tag++;
                stream_frame(ring_header(RING_READ, own_tag, 8'd0), targets[rng.below(3)], 32'hB05E_0000 + 32'(i), idle_words);
            end else if (pick < 70) begin
                stream_frame(ring_header(2'(rng.below(2)), 8'(rng.next()), 8'(rng.range(1, 255))), 32'(rng.next()),
                             32'(rng.next()), idle_words);
            end else begin
                passing_tag++;
                stream_frame(ring_header(rng.chance(50) ? RING_RESPONSE : RING_ERROR, passing_tag, 8'(rng.below(256))),
                             32'(rng.next()), 32'(rng.next()), idle_words);
            end
        end
        station_stream_check(what, 1'b1);
    endtask

    task automatic test_ring();
        logic [31:0] value;
        int          window_node;
        longint      issue_cycle;

        bring_up();

        // Registers after reset
        expect_register(REG_ID, ID_VALUE, "ID");
        expect_register(REG_STATUS, 32'd1, "STATUS");
        expect_register(REG_ADMISSION, 32'd3, "ADMISSION[0]");
        expect_register(REG_ADMISSION + 32'd20, 32'd0, "ADMISSION[5]");
        expect_register(REG_ADMISSION + 32'd252, 32'd0, "ADMISSION[63]");
        for (int s = 0; s < 4; s++)
            expect_register(REG_COALESCE + 32'(32'h1000 * s), 32'h0000_0643, "COALESCE");
        expect_register(REG_MESSAGES_IN_USE, 32'd0, "MESSAGES_IN_USE");
        expect_register(endpoint_config_address(7), 32'h0400_0010, "ENDPOINT[7].CONFIG");
        expect_register(endpoint_config_address(511), 32'h0400_0010, "ENDPOINT[511].CONFIG");
        expect_register(endpoint_count_address(7), 32'd0, "ENDPOINT[7].COUNT");
        expect_register(node_field_address(5, FIELD_WINDOW), 32'd64, "NODE[5].WINDOW");
        expect_register(node_field_address(1023, FIELD_SEND_SEQ), 32'd0, "NODE[1023].SEND_SEQ");
        expect_register(node_field_address(1022, FIELD_BITMAP), 32'd0, "NODE[1022].BITMAP");

        // Writes and read-back
        config_admission(9, 1'b0, 1'b1);
        expect_register(REG_ADMISSION + 32'd36, 32'd2, "ADMISSION[9]");
        config_coalesce(2, 1, 5, 2);
        expect_register(REG_COALESCE + 32'h2000, 32'h0000_0251, "COALESCE[2]");
        config_coalesce(2, 3, 4, 6);
        config_endpoint(500, 1'b1, 3, 100);
        expect_register(endpoint_config_address(500), 32'h0430_0064, "ENDPOINT[500].CONFIG");
        config_window(1000, 300);
        expect_register(node_field_address(1000, FIELD_WINDOW), 32'd300, "NODE[1000].WINDOW");
        for (int s = 0; s < 4; s++) begin
            int node;
            node = node_of(s, 17 + s);
            config_node_field(node, FIELD_BITMAP, 32'hA5A5_0F0F ^ 32'(s));
            expect_register(node_field_address(node, FIELD_BITMAP), 32'hA5A5_0F0F ^ 32'(s), "NODE BITMAP in each slice");
        end

        // Error responses
        ring_expect_error(RING_READ,  32'h0000_0008, 32'h1234_5678);
        ring_expect_error(RING_READ,  32'h0000_0100, 32'h0);
        ring_expect_error(RING_READ,  32'h0000_1104, 32'h0);
        ring_expect_error(RING_READ,  32'h0000_2004, 32'h0);
        ring_expect_error(RING_READ,  32'h0000_6000, 32'h0);
        ring_expect_error(RING_READ,  32'h3000_0000, 32'h0);
        ring_expect_error(RING_READ,  endpoint_config_address(512), 32'h0);
        ring_expect_error(RING_WRITE, endpoint_config_address(512), 32'h0400_0001);
        ring_expect_error(RING_READ,  node_field_address(1024, FIELD_WINDOW), 32'h0);
        ring_expect_error(RING_WRITE, node_field_address(1024, FIELD_WINDOW), 32'd5);
        ring_expect_error(RING_READ,  node_field_address(3, 5), 32'h0);
        ring_expect_error(RING_WRITE, node_field_address(3, 7), 32'h0);
        ring_expect_error(RING_WRITE, REG_ID, 32'h0);
        ring_expect_error(RING_WRITE, REG_STATUS, 32'h0);
        ring_expect_error(RING_WRITE, REG_MESSAGES_IN_USE, 32'h5);
        ring_expect_error(RING_WRITE, endpoint_count_address(3), 32'h5);
        expect_register(REG_ID, ID_VALUE, "ID after a write");
        expect_register(endpoint_count_address(3), 32'd0, "ENDPOINT[3].COUNT after a write");
        $display("NOTE ring: node-range refusal of ops is not reachable at 1024 nodes; the ring's node and endpoint range errors were run");

        // Hops and passing responses
        ring_hop_check(RING_READ, 3, REG_ID, 32'h0);
        ring_hop_check(RING_WRITE, 1, REG_ADMISSION + 32'd40, 32'd3);
        ring_hop_check(RING_RESPONSE, 0, 32'hDEAD_0000, 32'h0BAD_F00D);
        ring_hop_check(RING_ERROR, 7, 32'h0000_0004, 32'h1);
        expect_register(REG_ADMISSION + 32'd40, 32'd0, "ADMISSION[10] after a write meant for another station");

        // Requests and passing frames while the station is busy
        station_busy_pair();
        station_busy_stream(REG_STATUS, 20, 0, "busy station, frames one idle word apart");
        station_busy_stream(REG_ADMISSION + 32'd20, 20, 30, "busy station, frames one or two idle words apart");
        expect_register(REG_ADMISSION + 32'd20, 32'd0, "ADMISSION[5] after reads refused while busy");

        // Writes and reads under traffic, link saturated
        profile_mixed(48, 16, 32);
        config_endpoint(33, 1'b1, 1, 16);
        config_admission(1, 1'b1, 1'b1);
        endpoints.push_back(33);
        data_vni_percent = 10;
        window_node = send_nodes[0];
        for (int i = 0; i < 6; i++)
            send_nodes.push_back(window_node);
        max_send_count = 6;
        fork
            run_stream(9000);
            begin
                wait_cycles(300);
                config_window(window_node, 8);
                wait_cycles(200);
                config_endpoint(5, 1'b1, 0, 2);
                wait_cycles(200);
                config_admission(1, 1'b0, 1'b1);
                wait_cycles(150);
                config_admission(1, 1'b1, 1'b0);
                wait_cycles(150);
                config_endpoint(5, 1'b1, 0, 16);
                wait_cycles(100);
                config_window(window_node, 200);
                wait_cycles(100);
                config_endpoint(6, 1'b0, 0, 16);
                wait_cycles(100);
                config_endpoint(6, 1'b1, 0, 16);
                config_admission(1, 1'b1, 1'b1);

                // Reads under traffic
                wait_model_settled();
                model.start_watch(window_node, 5, cycle);
                issue_cycle = cycle;
                ring_read(node_field_address(window_node, FIELD_SEND_SEQ), value);
                wait_cycles(LATENCY + 2);
                if (!model.watched(1'b0, value, issue_cycle, cycle))
                    report_error($sformatf("SEND_SEQ of node %0d read %h under traffic, a value it never held then", window_node, value));
                issue_cycle = cycle;
                ring_read(endpoint_count_address(5), value);
                wait_cycles(LATENCY + 2);
                if (!model.watched(1'b1, value, issue_cycle, cycle))
                    report_error($sformatf("ENDPOINT[5].COUNT read %0d under traffic, a value it never held then", value));
                expect_register(node_field_address(window_node, FIELD_WINDOW), 32'd200, "window under traffic");
                expect_register(endpoint_config_address(5), 32'h0400_0010, "ENDPOINT[5].CONFIG under traffic");
                expect_register(REG_ID, ID_VALUE, "ID under traffic");
                expect_register(REG_ADMISSION + 32'd4, 32'd3, "ADMISSION[1] under traffic");
                for (int i = 0; i < 8; i++) begin
                    issue_cycle = cycle;
                    ring_read(endpoint_config_address(i), value);
                    if (cycle - issue_cycle > 600)
                        report_error($sformatf("table read took %0d cycles under a saturated link", cycle - issue_cycle));
                end
            end
        join
        wait_quiet();
        wait_cycles(COMMIT_LAG + 4);
        expect_register(endpoint_count_address(5), 32'(model.committed[5]), "ENDPOINT[5].COUNT after traffic");
        expect_register(node_field_address(window_node, FIELD_SEND_SEQ), 32'(model.send_seq[window_node]), "SEND_SEQ after traffic");
        expect_register(node_field_address(window_node, FIELD_ACKED_SEQ), 32'(model.acked_seq[window_node]), "ACKED_SEQ after traffic");
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after traffic");
        drain_acks(700);
        check_ack_coverage("ring");
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic pulse_core_reset(int cycles);
        #(period_ns * 0.37);
        rst_n = 1'b0;
        repeat (cycles) @(posedge clk);
        #(period_ns * 0.41);
        rst_n = 1'b1;
    endtask

    task automatic pulse_ring_reset(int cycles);
        #3.7;
        ring_rst_n = 1'b0;
        repeat (cycles) @(posedge ring_clk);
        #4.1;
        ring_rst_n = 1'b1;
    endtask

    // Header is driven in the third ring cycle after the release, so that the
    // station sees one idle word after its synchronizer lets go. A transfer
    // still waiting for its dropped response is abandoned first.
    task automatic ring_access_after_ring_reset(logic [31:0] address, output logic [31:0] value, input string what);
        bit          got;
        ring_frame_t response;
        logic [7:0]  tag;
        int          tries;
        tries        = 0;
        value        = 32'hx;
        ring_abandon = 1'b1;
        repeat (2) @(posedge ring_clk);
        ring_abandon = 1'b0;
        @(negedge ring_clk);
        do begin
            tag = 8'(ring_tag);
            ring_tag++;
            ring_busy = 1'b1;
            ring_queue_frame(ring_header(RING_READ, tag, 8'd0), address, 32'h0);
            ring_wait_frame(2000, got, response);
            ring_busy        = 1'b0;
            ring_quiet_cycle = cycle + 40;
            tries++;
            if (!got) begin
                report_error($sformatf("%s: no response to an access right after the ring reset", what));
                return;
            end
            if (response.header[23:16] != tag || response.address != address)
                report_error($sformatf("%s: response %h %h does not answer tag %0d", what, response.header, response.address, tag));
            if (response.header[31:30] == RING_ERROR)
                repeat (4) @(posedge ring_clk);
        end while (response.header[31:30] == RING_ERROR && tries < 8);
        if (response.header[31:30] != RING_RESPONSE)
            report_error($sformatf("%s: access after the ring reset still refused after %0d tries", what, tries));
        else if (tries > 1)
            $display("INFO %s: first access after the ring reset got %0d busy responses", what, tries - 1);
        value = response.data;
    endtask

    task automatic reset_with_entries_queued();
        message_info_t messages [$];
        message_info_t node_messages [$];
        op_t           first_op;
        longint        lost_before;

        config_window(FILL_NODE, 0);
        for (int node = 560; node < 564; node++) begin
            new_messages(node, 3, 1, 33, node_messages);
            foreach (node_messages[i])
                messages.push_back(node_messages[i]);
        end
        wait_credits_full();
        lost_before = entries_lost_to_reset;
        for (int i = 0; i < 4; i++)
            push_op(ack_of(messages, 3 * i, 3));
        fill_slots(28);
        wait_cycles(40);
        first_op = make_multi_ack(messages[0].node, 24'd0, '{messages[0].id, messages[1].id, messages[2].id}, '{1, 1, 1});
        fork
            pulse_core_reset(8);
            begin
                wait (core_in_reset);
                requests.delete();
                push_op(first_op);
            end
        join
        wait_initial_credits();
        wait_quiet();
        if (entries_lost_to_reset - lost_before < 6)
            report_error($sformatf("core reset with entries queued: only %0d entries were queued at the reset",
                                   entries_lost_to_reset - lost_before));
        if (!slot_by_tag.exists(first_op.tag) || slot_by_tag[first_op.tag] != last_initial_credit - CREDITS + 2)
            report_error("ACK op after the reset was not taken in the slot after the first credit");
        expect_stale(first_op.tag, "ACK op on a message freed by the core reset");
        expect_entry_report(first_op.tag, 1, REPORT_STALE, "queued entry on a message freed by the core reset");
        expect_entry_report(first_op.tag, 2, REPORT_STALE, "queued entry on a message freed by the core reset");
        first_op = make_multi_ack(messages[0].node, messages[0].first + 24'd1,
                                  '{messages[0].id, messages[1].id, messages[2].id}, '{1, 1, 1});
        push_op(first_op);
        wait_quiet();
        expect_outcome(first_op.tag, ACK_INVALID, "ACK op after a core reset, cum_seq beyond the cleared send_seq");
        expect_register(REG_MESSAGES_IN_USE, 32'd0, "MESSAGES_IN_USE after a reset with entries queued");
    endtask

    // A stream of DATA at one op per cycle with every pending node eligible
    // at once, so that op_credit, res_valid and ack_valid are at 1 in most
    // cycles. rst_n falls between two edges in a cycle with all three at 1.
    localparam int LIVE_SEARCH = 2000;

    task automatic reset_with_outputs_live();
        bit live;
        bit fallen;
        int searched;

        config_every_coalesce(0, 0, 6);
        ready_mode = 0;
        live       = 1'b0;
        fallen     = 1'b0;
        searched   = 0;
        fork
            begin
                while (!fallen) begin
                    while (requests.size() < 4 && !core_in_reset)
                        push_op(stream_data(data_nodes[rng.below(data_nodes.size())]));
                    @(posedge clk);
                end
            end
            begin
                wait_cycles(2 * LATENCY);
                while (!live && searched < LIVE_SEARCH) begin
                    @(posedge clk);
                    #(period_ns * 0.37);
                    live = (op_credit === 1'b1) && (res_valid === 1'b1) && (ack_valid === 1'b1);
                    searched++;
                end
                if (!live)
                    report_error($sformatf("op_credit, res_valid and ack_valid never all at 1 in %0d cycles of traffic", searched));
                rst_n  = 1'b0;
                fallen = 1'b1;
                repeat (8) @(posedge clk);
                #(period_ns * 0.41);
                rst_n = 1'b1;
            end
        join
        $display("INFO core_reset: rst_n fell with op_credit, res_valid and ack_valid at 1, after %0d cycles of search", searched);
        wait_initial_credits();
    endtask

    task automatic test_core_reset();
        bit          got;
        ring_frame_t response;
        ring_frame_t busy_frame;
        logic [31:0] value;
        logic [31:0] seen;
        logic [31:0] address;
        logic [31:0] reset_value;
        longint      response_cycle;
        longint      assert_cycle;
        longint      busy_drive;
        logic [7:0]  tag;
        int          answered_before;
        int          written_after;

        answered_before = 0;
        written_after   = 0;
        bring_up();
        profile_mixed(64, 16, 32);
        config_admission(37, 1'b1, 1'b1);

        // Reset in mid-traffic at the minimum length
        fork
            run_stream(1200);
            begin
                wait_cycles(500);
                pulse_core_reset(8);
            end
        join
        wait_initial_credits();
        expect_register(REG_ADMISSION + 32'd148, 32'd0, "ADMISSION[37] after a core reset");
        run_stream(400);
        wait_quiet();

        // Reset with the port valids and the credit at 1
        reset_with_outputs_live();

        // Reset with ACK entries queued, then an ACK op of three entries in
        // the first slot after the sweep, on messages that the reset freed
        reset_with_entries_queued();

        // Ops while in reset are discarded, ops in the sweep are counted
        fork
            pulse_core_reset(8);
            begin
                wait (core_in_reset);
                @(posedge clk);
                for (int i = 0; i < 3; i++)
                    push_dropped_op(make_send(40 + i, 0, 1));
            end
        join
        wait_cycles(30);
        for (int i = 0; i < 5; i++)
            push_dropped_op(make_data(44 + i, 24'd0, 0));
        wait_initial_credits();
        expect_register(REG_OPS_DROPPED, 32'd5, "OPS_DROPPED after ops in the sweep");
        expect_register(REG_OPS_ACCEPTED, 32'd0, "OPS_ACCEPTED after a reset");
        expect_register(endpoint_config_address(0), 32'h0400_0010, "ENDPOINT[0].CONFIG after a reset");

        // Ring accesses in the first cycle after the reset
        pulse_core_reset(8);
        fork
            config_endpoint(77, 1'b1, 2, 77);
            begin
                wait_initial_credits();
            end
        join
        config_admission(3, 1'b1, 1'b1);
        expect_register(endpoint_config_address(77), endpoint_config_word(1'b1, 6'd2, 10'd77), "ENDPOINT[77] written right after reset");
        expect_register(REG_ADMISSION + 32'd12, 32'd3, "ADMISSION[3] written right after reset");
        expect_register(REG_STATUS, 32'd1, "STATUS after the sweep");

        // Reset swept over a ring transfer
        for (int i = 0; i < 28; i++) begin
            int offset;
            offset = (i < 24) ? 3 + 7 * i : 164 + 45 * (i - 23);
            if (i % 3 == 1) begin
                address     = REG_ADMISSION + 32'(4 * (20 + i));
                value       = 32'd3;
                reset_value = 32'd0;
            end else begin
                address     = endpoint_config_address(120 + i);
                value       = endpoint_config_word(1'b1, 6'(i), 10'(200 + i));
                reset_value = 32'h0400_0010;
            end
            response_cycle = 0;
            fork
                begin
                    ring_transfer(i % 3 == 2 ? RING_READ : RING_WRITE, address, value, 3000, got, response);
                    response_cycle = cycle;
                end
                begin
                    wait (ring_busy);
                    wait_cycles(offset);
                    assert_cycle = cycle;
                    pulse_core_reset(8);
                end
            join
            wait_initial_credits();
            if (!got)
                report_error($sformatf("reset sweep %0d: no response to the access", i));
            else if (response.header[31:30] != RING_RESPONSE)
                report_error($sformatf("reset sweep %0d: access answered with an error", i));
            if (response_cycle < assert_cycle)
                answered_before++;
            if (i % 3 != 2) begin
                ring_read(address, seen);
                if (seen === value)
                    written_after++;
                if (response_cycle < assert_cycle && seen !== reset_value)
                    report_error($sformatf("reset sweep %0d: %h reads %h after a reset that followed its response", i, address, seen));
                else if (seen !== reset_value && seen !== value)
                    report_error($sformatf("reset sweep %0d: %h reads %h, neither written nor reset value", i, address, seen));
            end
        end
        $display("INFO core_reset sweep: 28 accesses, %0d answered before the reset, %0d of 19 writes hold the written value",
                 answered_before, written_after);

        // A request while the core is held in reset, then a second one finds the station busy
        #(period_ns * 0.37);
        rst_n = 1'b0;
        wait_cycles(20);
        address = endpoint_config_address(150);
        value   = endpoint_config_word(1'b1, 6'd1, 10'd150);
        tag     = 8'(ring_tag);
        ring_tag++;
        @(negedge ring_clk);
        ring_busy = 1'b1;
        ring_queue_frame(ring_header(RING_WRITE, tag, 8'd0), address, value);
        while (ring_words.size() > 0)
            @(posedge ring_clk);
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_queue_frame(ring_header(RING_READ, tag + 8'd1, 8'd0), REG_ID, 32'h5A5A_0001);
        while (ring_words.size() > 0)
            @(posedge ring_clk);
        busy_drive = header_drive_cycle;
        ring_wait_frame(20, got, busy_frame);
        if (!got)
            report_error("request to a busy station got no response");
        else if (busy_frame.header != ring_header(RING_ERROR, tag + 8'd1, 8'd0) || busy_frame.address != REG_ID
                 || busy_frame.data != 32'h5A5A_0001)
            report_error($sformatf("request to a busy station answered %h %h %h", busy_frame.header, busy_frame.address, busy_frame.data));
        else if (busy_frame.cycle != busy_drive + 2)
            report_error($sformatf("busy error response after %0d ring cycles, not in place", busy_frame.cycle - busy_drive - 1));
        wait_cycles(200);
        #(period_ns * 0.41);
        rst_n = 1'b1;
        ring_wait_frame(2000, got, response);
        ring_busy        = 1'b0;
        ring_quiet_cycle = cycle + 40;
        if (!got || response.header != ring_header(RING_RESPONSE, tag, 8'd0) || response.data != value)
            report_error($sformatf("request held over a core reset answered %0d %h %h", got, response.header, response.data));
        wait_initial_credits();
        expect_register(address, value, "ENDPOINT[150] written while the core was in reset");

        // Traffic after all of it
        run_stream(600);
        drain_acks(600);
        check_ack_coverage("core_reset");
    endtask

    task automatic response_passing_reset();
        int          guard;
        logic [31:0] seen;

        while (ring_words.size() > 0)
            @(posedge ring_clk);
        @(negedge ring_clk);
        ring_queue_frame(ring_header(RING_RESPONSE, 8'd230, 8'd0), 32'hC0DE_0040, 32'h0BAD_CAFE);
        guard = 0;
        do begin
            @(posedge ring_clk);
            #1.0;
            guard++;
        end while (ring_out_valid !== 1'b1 && guard < 20);
        @(posedge ring_clk);
        #3.7;
        if (ring_out_valid !== 1'b1)
            report_error("response frame not on ring_out when ring_rst_n falls");
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #4.1;
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        if (ring_frames.size() > 0) begin
            report_error($sformatf("response frame cut by the ring reset still left whole: %h", ring_frames[0].header));
            ring_frames.delete();
        end
        ring_access_after_ring_reset(REG_ID, seen, "ring reset while a response passes");
        if (seen !== ID_VALUE)
            report_error($sformatf("ID reads %h after a ring reset that cut a passing response", seen));
    endtask

    task automatic test_ring_reset();
        bit          got;
        ring_frame_t response;
        logic [31:0] address;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] seen;
        longint      assert_ring_cycle;
        int          answered;
        int          dropped_taken;
        int          dropped_lost;

        answered      = 0;
        dropped_taken = 0;
        dropped_lost  = 0;
        bring_up();
        profile_mixed(64, 16, 32);
        fork
            run_stream(12000);
            begin
                // Ring reset alone with the ring idle
                wait_cycles(200);
                pulse_ring_reset(4);
                ring_access_after_ring_reset(REG_ID, seen, "ring reset while idle");
                if (seen !== ID_VALUE)
                    report_error($sformatf("ID reads %h right after the ring reset", seen));

                // Ring reset between two edges while a response frame passes
                response_passing_reset();

                // A frame during the reset is ignored
                #3.7;
                ring_rst_n = 1'b0;
                @(negedge ring_clk);
                ring_queue_frame(ring_header(RING_READ, 8'd200, 8'd0), REG_ID, 32'h0);
                repeat (6) @(posedge ring_clk);
                #4.1;
                ring_rst_n = 1'b1;
                repeat (30) @(posedge ring_clk);
                if (ring_frames.size() > 0) begin
                    report_error($sformatf("ring answered a frame sent during its reset: %h", ring_frames[0].header));
                    ring_frames.delete();
                end

                // A stream of valid words across the release is not taken as a frame
                #3.7;
                ring_rst_n = 1'b0;
                @(negedge ring_clk);
                for (int i = 0; i < 3; i++) begin
                    ring_words.push_back('{valid: 1'b1, data: ring_header(RING_READ, 8'(210 + i), 8'd0), header: 1'b0});
                    ring_words.push_back('{valid: 1'b1, data: REG_ID, header: 1'b0});
                    ring_words.push_back('{valid: 1'b1, data: 32'h0, header: 1'b0});
                end
                ring_words.push_back('{valid: 1'b0, data: 32'h0, header: 1'b0});
                repeat (4) @(posedge ring_clk);
                #4.1;
                ring_rst_n = 1'b1;
                repeat (30) @(posedge ring_clk);
                if (ring_frames.size() > 0) begin
                    report_error($sformatf("ring took a frame cut by its reset: %h", ring_frames[0].header));
                    ring_frames.delete();
                end
                expect_register(REG_ID, ID_VALUE, "ID after a cut frame");

                // Reset swept over a ring write
                for (int i = 0; i < 32; i++) begin
                    int offset;
                    offset = i % 16;
                    case (i % 4)
                        0: begin
                            address   = endpoint_config_address(90 + i);
                            value     = endpoint_config_word(1'b1, 6'(i), 10'(300 + i));
                            old_value = 32'h0400_0010;
                        end
                        1: begin
                            address   = REG_ADMISSION + 32'(4 * (40 + (i % 20)));
                            value     = 32'(i % 4) ^ 32'd3;
                            old_value = 32'hFFFF_FFFF;
                        end
                        2: begin
                            address   = node_field_address(900 + i, FIELD_WINDOW);
                            value     = 32'(100 + i);
                            old_value = 32'd64;
                        end
                        default: begin
                            address   = REG_COALESCE + 32'(32'h1000 * (i % 4));
                            value     = 32'h0000_0643;
                            old_value = 32'h0000_0643;
                        end
                    endcase
                    if (i % 4 == 1)
                        ring_read(address, old_value);
                    assert_ring_cycle = 0;
                    fork
                        ring_transfer(RING_WRITE, address, value, 200, got, response);
                        begin
                            wait (ring_busy);
                            repeat (offset) @(posedge ring_clk);
                            if (i >= 16)
                                #7.0;
                            assert_ring_cycle = ring_cycle;
                            pulse_ring_reset(4);

                            // A table write may still be in the core: the next request must get its own answer
                            if (i % 4 == 0) begin
                                ring_access_after_ring_reset(REG_ID, seen, "ring sweep ID read");
                                if (seen !== ID_VALUE)
                                    report_error($sformatf("ring sweep %0d: ID reads %h after the ring reset", i, seen));
                                ring_read(address, seen);
                            end else begin
                                ring_access_after_ring_reset(address, seen, "ring sweep read-back");
                            end
                        end
                    join
                    if (got)
                        answered++;
                    else if (seen === value)
                        dropped_taken++;
                    else
                        dropped_lost++;
                    if (got && response.cycle > assert_ring_cycle + 1)
                        report_error($sformatf("ring sweep %0d: response sent %0d ring cycles after the ring reset",
                                               i, response.cycle - assert_ring_cycle));
                    if (got && seen !== value)
                        report_error($sformatf("ring sweep %0d: %h reads %h after its write was answered, wrote %h",
                                               i, address, seen, value));
                    else if (seen !== value && seen !== old_value)
                        report_error($sformatf("ring sweep %0d: %h reads %h, neither old %h nor written %h",
                                               i, address, seen, old_value, value));
                end
            end
        join
        $display("INFO ring_reset sweep: %0d writes answered before the reset, %0d dropped but performed, %0d dropped before the core",
                 answered, dropped_taken, dropped_lost);
        wait_quiet();
        drain_acks(600);
        check_ack_coverage("ring_reset");
    endtask

    task automatic test_both_resets();
        bit          got;
        ring_frame_t response;
        logic [31:0] address;
        logic [31:0] value;
        logic [31:0] read_value;

        bring_up();
        profile_mixed(64, 16, 32);
        for (int round = 0; round < 4; round++) begin
            address = endpoint_config_address(130 + round);
            value   = endpoint_config_word(1'b1, 6'd4, 10'(round + 1));
            fork
                run_stream(500);
                begin
                    wait_cycles(150);
                    fork
                        ring_transfer(RING_WRITE, address, value, 40, got, response);
                        begin
                            wait (ring_busy);
                            repeat (round + 1) @(posedge ring_clk);
                            case (round)
                                0: fork
                                       pulse_core_reset(8);
                                       pulse_ring_reset(4);
                                   join
                                1: begin
                                       fork
                                           pulse_ring_reset(4);
                                           begin
                                               wait_cycles(30);
                                               pulse_core_reset(8);
                                           end
                                       join
                                   end
                                2: begin
                                       fork
                                           pulse_core_reset(8);
                                           begin
                                               wait_cycles(4);
                                               pulse_ring_reset(4);
                                           end
                                       join
                                   end
                                default: begin
                                       fork
                                           pulse_ring_reset(4);
                                           begin
                                               repeat (3) @(posedge ring_clk);
                                               pulse_core_reset(8);
                                           end
                                       join
                                   end
                            endcase
                            ring_access_after_ring_reset(REG_ID, read_value, "both resets");
                            if (read_value !== ID_VALUE)
                                report_error($sformatf("ID reads %h right after both resets", read_value));
                        end
                    join
                    ring_frames.delete();
                    wait_initial_credits();
                end
            join
            expect_register(address, 32'h0400_0010, "endpoint written across both resets");
            expect_register(REG_OPS_DROPPED, 32'd0, "OPS_DROPPED after both resets");
        end
        run_stream(500);
        drain_acks(600);
        check_ack_coverage("both_resets");
    endtask

    // ========================================================================
    // Queue traffic tasks
    // ========================================================================

    // SENDs on this node are refused by a window of 0, so they change
    // nothing and never retire a queued entry
    localparam int FILL_NODE = 990;

    task automatic fill_slots(int slots);
        for (int i = 0; i < slots; i++)
            push_op(make_send(FILL_NODE, 300 + (i % 4), 1));
    endtask

    // Messages of one node, visible to ACKs when the task returns
    task automatic new_messages(int node, int number, int packets, int endpoint, output message_info_t messages [$]);
        tag_t tags [$];
        op_t  op;
        messages.delete();
        for (int i = 0; i < number; i++) begin
            op = make_send(node, endpoint, packets);
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        wait_cycles(VISIBLE_SLOTS);
        foreach (tags[i]) begin
            result_t sent;
            expect_outcome(tags[i], SEND_OK, "SEND of a message for the queue runs");
            sent = result_by_tag[tags[i]];
            messages.push_back('{id: int'(sent.msg_id), node: node, first: sent.seq, count: packets, endpoint: endpoint});
            foreach (ackable[k])
                if (ackable[k].id == int'(sent.msg_id)) begin
                    ackable.delete(k);
                    break;
                end
        end
    endtask

    // ACK of up to three messages of one node, all acknowledged in full
    function automatic op_t ack_of(message_info_t messages [$], int first, int number);
        int ids [$];
        int totals [$];
        for (int i = first; i < first + number; i++) begin
            ids.push_back(messages[i].id);
            totals.push_back(messages[i].count);
        end
        return make_multi_ack(messages[first].node, peer_send_end[messages[first].node], ids, totals);
    endfunction

    // ========================================================================
    // line_rate: one-packet messages at line rate over 64 nodes
    // ========================================================================

    localparam int LINE_NODES     = 64;
    localparam int LINE_ENDPOINTS = 8;
    localparam int LINE_WARM_UP   = 4 * LINE_NODES;

    int line_nodes [$];
    int line_sends  = 0;
    int line_data   = 0;
    int line_acks   = 0;
    int line_short  = 0;

    // Three SENDs, three DATA and one ACK op of three entries in every 7 slots.
    // SENDs and DATA go round the nodes, and so do the ACK ops, which take the
    // three oldest messages of their node.
    function automatic op_t line_op(int position, bit with_acks);
        int            node;
        int            ids [$];
        int            totals [$];
        op_t           op;
        if (position == 6 && with_acks) begin
            node = line_nodes[line_acks % LINE_NODES];
            line_acks++;
            for (int i = 0; i < ackable.size() && ids.size() < 3; ) begin
                if (ackable[i].node == node) begin
                    ids.push_back(ackable[i].id);
                    totals.push_back(ackable[i].count);
                    ackable.delete(i);
                end else begin
                    i++;
                end
            end
            if (ids.size() < 3)
                line_short++;
            if (ids.size() > 0)
                return make_multi_ack(node, peer_send_end[node], ids, totals);
        end
        if (position % 2 == 1) begin
            node = line_nodes[line_data % LINE_NODES];
            line_data++;
            op = make_data(node, rx_base[node], 0);
            rx_base[node] = rx_base[node] + 24'd1;
            return op;
        end
        node = line_nodes[line_sends % LINE_NODES];
        op   = make_send(node, line_sends % LINE_ENDPOINTS, 1);
        line_sends++;
        return op;
    endfunction

    task automatic line_stream(int slots, bit with_acks);
        int position;
        int pushed;
        position = 0;
        pushed   = 0;
        while (pushed < slots) begin
            while (requests.size() < 4 && pushed < slots) begin
                push_op(line_op(position, with_acks));
                position = (position + 1) % (with_acks ? 7 : 6);
                pushed++;
            end
            @(posedge clk);
        end
    endtask

    task automatic test_line_rate();
        longint completions;
        longint slots;
        int     per_kcycle;

        bring_up();
        config_window(FILL_NODE, 0);
        for (int i = 0; i < LINE_NODES / 4; i++)
            for (int slice = 0; slice < 4; slice++)
                line_nodes.push_back(node_of(slice, 7 + 11 * i));
        for (int e = 0; e < LINE_ENDPOINTS; e++)
            config_endpoint(e, 1'b1, 0, 200);
        config_every_coalesce(3, 6, 6);
        wait_model_settled();
        wait_quiet();

        // Four messages on every node before the first ACK op
        line_stream(2 * LINE_WARM_UP, 1'b0);
        line_stream(7 * 60, 1'b1);
        measure_begin();
        window_first_slot = cycle + 1;
        line_stream(7 * 850, 1'b1);
        measure_end();
        window_end_slot = cycle + 1;
        drain_acks(900);
        check_ack_coverage("line_rate");

        slots       = window_end_slot - window_first_slot;
        completions = window_completions;
        per_kcycle  = int'((completions * 1000) / slots);
        $display("FIGURE messages_completed_per_kcycle %0d", per_kcycle);
        $display("FIGURE ack_requests_per_data %0.3f", window_data > 0 ? real'(window_ack_requests) / real'(window_data) : 0.0);
        $display("INFO line_rate: %0d messages completed, %0d DATA and %0d ack requests in %0d slots, %0d ACK ops short of three messages, report delay at most %0d cycles",
                 completions, window_data, window_ack_requests, slots, line_short, model.max_report_delay);
        if (per_kcycle < 416)
            report_error($sformatf("line_rate: %0d messages completed per 1000 cycles, below 416", per_kcycle));
        if (measure_cycles == 0 || (measure_ops * 1000) / measure_cycles < 1000)
            report_error($sformatf("line_rate: %0d ops in %0d cycles is below one op per cycle", measure_ops, measure_cycles));
        if (window_data == 0 || window_ack_requests * 10 > window_data * 4)
            report_error($sformatf("line_rate: %0d ack requests for %0d DATA is above 0.4 per DATA", window_ack_requests, window_data));
        if (line_short > 0)
            report_error($sformatf("line_rate: %0d ACK ops found fewer than three messages of their node", line_short));
        if (model.reports_stale != 0)
            report_error($sformatf("line_rate: %0d queued entries found their message stale", model.reports_stale));
    endtask

    // ========================================================================
    // queue_fill: bursts that fill the retirement queue
    // ========================================================================

    // Sixteen three-entry ACK ops back to back into an empty queue, then
    // empty slots: entry e of op i retires 16 + 2i + e - 1 slots after op 0
    task automatic pure_burst(message_info_t messages [$]);
        tag_t   tags [$];
        op_t    op;
        longint first;
        longint meant;

        wait_credits_full();
        model.clear_statistics();
        for (int i = 0; i < BURST_OPS; i++) begin
            op = ack_of(messages, 3 * i, 3);
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        first = slot_by_tag[tags[0]];
        foreach (tags[i]) begin
            expect_outcome(tags[i], ACK_COMPLETE, "ACK op of a burst into an empty queue");
            if (slot_by_tag[tags[i]] != first + i)
                report_error($sformatf("burst op %0d entered in slot %0d, not back to back", i, slot_by_tag[tags[i]] - first));
            for (int entry = 1; entry <= 2; entry++) begin
                meant = first + 16 + 2 * i + entry - 1;
                expect_entry_report(tags[i], entry, REPORT_COMPLETE, "entry of a burst into an empty queue");
                if (entry_report_slot(tags[i], entry) != meant)
                    report_error($sformatf("burst op %0d entry %0d retired %0d slots after op 0, meant %0d", i, entry,
                                           entry_report_slot(tags[i], entry) - first, meant - first));
            end
        end
        $display("FIGURE burst_report_delay_cycles %0d", model.max_report_delay);
        if (model.max_report_delay != BURST_DELAY)
            report_error($sformatf("queue_fill: a burst of %0d ACK ops into an empty queue gave a report delay of %0d, meant %0d",
                                   BURST_OPS, model.max_report_delay, BURST_DELAY));
    endtask

    // The burst starts this many cycles after the ring request, so that the
    // access reaches the core while the drain empties the queue and its
    // configuration op takes a slot in which an entry was due
    localparam int CONFIG_LEAD = 10;
    localparam int SETTLED_OP  = 32;

    task automatic test_queue_fill();
        message_info_t messages [$];
        message_info_t node_messages [$];
        tag_t          tags [$];
        op_t           op;
        longint        first_slot;
        longint        last_slot;
        int            burst_delay;
        int            per_kcycle;
        longint        retired_before;

        bring_up();
        config_window(FILL_NODE, 0);
        for (int e = 0; e < 24; e++)
            config_endpoint(e, 1'b1, 0, 64);
        wait_model_settled();

        // Burst into an empty queue, with only empty slots behind it
        for (int node = 600; node < 616; node++) begin
            new_messages(node, 3, 1, node % 24, node_messages);
            foreach (node_messages[i])
                messages.push_back(node_messages[i]);
        end
        pure_burst(messages);
        messages.delete();

        // Burst of three-entry ACK ops with a table write waiting, then SENDs
        // that retire nothing until the drain empties the queue
        for (int node = 600; node < 620; node++) begin
            new_messages(node, 3, 1, node % 24, node_messages);
            foreach (node_messages[i])
                messages.push_back(node_messages[i]);
        end
        wait_credits_full();
        model.clear_statistics();
        fork
            config_endpoint(40, 1'b1, 0, 40);
            begin
                wait (ring_busy);
                wait_cycles(CONFIG_LEAD);
                for (int i = 0; i < 20; i++) begin
                    op = ack_of(messages, 3 * i, 3);
                    tags.push_back(op.tag);
                    push_op(op);
                end
                fill_slots(120);
            end
        join
        wait_quiet();
        burst_delay = model.max_report_delay;
        foreach (tags[i]) begin
            expect_outcome(tags[i], ACK_COMPLETE, "ACK op of a queue-filling burst");
            expect_entry_report(tags[i], 1, REPORT_COMPLETE, "entry 1 of a queue-filling burst");
            expect_entry_report(tags[i], 2, REPORT_COMPLETE, "entry 2 of a queue-filling burst");
        end
        expect_register(endpoint_config_address(40), endpoint_config_word(1'b1, 6'd0, 10'd40),
                        "ENDPOINT[40] written beside a queue-filling burst");
        if (config_slots_taken == 0)
            report_error("queue_fill: the configuration op took no empty slot in which an entry was due");
        else
            $display("INFO queue_fill: the configuration op took slot %0d, %0d cycles after its ring request",
                     config_slot, config_lead);
        $display("INFO queue_fill burst: at most %0d entries queued, %0d slots where the head waited", model.max_queue, model.queue_waits);
        $display("INFO queue_fill: report delay at most %0d cycles on a burst behind which SENDs wait for the drain",
                 burst_delay);

        // ACK ops alone, throttled by credits: one slot for the op and one for
        // each queued entry
        messages.delete();
        for (int node = 640; node < 670; node++) begin
            new_messages(node, 9, 1, node % 24, node_messages);
            foreach (node_messages[i])
                messages.push_back(node_messages[i]);
        end
        tags.delete();
        wait_credits_full();
        retired_before = model.retirements;
        for (int i = 0; i < messages.size() / 3; i++) begin
            op = ack_of(messages, 3 * i, 3);
            tags.push_back(op.tag);
            push_op(op);
        end
        wait_quiet();
        foreach (tags[i])
            expect_outcome(tags[i], ACK_COMPLETE, "ACK op of a stream of ACK ops alone");
        // Rate once the first ops, which enter on credits already held, are past
        first_slot = slot_by_tag[tags[SETTLED_OP]];
        last_slot  = slot_by_tag[tags[tags.size() - 1]];
        per_kcycle = int'((longint'(tags.size() - 1 - SETTLED_OP) * 1000) / (last_slot - first_slot));
        $display("FIGURE ack_only_ops_per_kcycle %0d", per_kcycle);
        if (per_kcycle < 333 - 10 || per_kcycle > 333 + 10)
            report_error($sformatf("queue_fill: three-entry ACK ops alone settle at %0d per 1000 cycles, not one every three cycles",
                                   per_kcycle));
        $display("INFO queue_fill stream: %0d ACK ops of three entries in slots %0d to %0d, %0d entries retired, report delay at most %0d cycles",
                 tags.size(), first_slot, last_slot, model.retirements - retired_before, model.max_report_delay);
        if (model.retirements - retired_before != 2 * tags.size())
            report_error($sformatf("queue_fill: %0d entries retired for %0d ACK ops of three entries",
                                   model.retirements - retired_before, tags.size()));
        check_entries_reported("queue_fill");

        // A retirement every 32 slots keeps the drain count from reaching its limit
        sparse_retirement();
        $display("FIGURE max_report_delay_cycles %0d", model.longest_report_delay);
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after the bursts");
    endtask

    // Entries of seven ACK ops, then 31 SENDs and one DATA over and over, so
    // that one slot in every 32 retires
    task automatic sparse_retirement();
        message_info_t messages [$];
        message_info_t node_messages [$];
        int            rounds;

        for (int node = 680; node < 687; node++) begin
            new_messages(node, 3, 1, node % 24, node_messages);
            foreach (node_messages[i])
                messages.push_back(node_messages[i]);
        end
        wait_credits_full();
        model.clear_statistics();
        for (int i = 0; i < 7; i++)
            push_op(ack_of(messages, 3 * i, 3));
        rounds = 0;
        while ((model.queue.size() > 0 || rounds < 2) && rounds < 40) begin
            fill_slots(31);
            push_op(make_data(FILL_NODE, model.expected[FILL_NODE] + 24'h1000, 0));
            while (requests.size() > 4)
                @(posedge clk);
            rounds++;
        end
        wait_quiet();
        $display("FIGURE sparse_report_delay_cycles %0d", model.max_report_delay);
        if (model.max_report_delay > 30 + 32 * 32)
            report_error($sformatf("queue_fill: report delay of %0d cycles with a retirement slot in every 32, above %0d",
                                   model.max_report_delay, 30 + 32 * 32));
        $display("INFO queue_fill sparse: 14 entries retired with one DATA every 32 slots over %0d rounds, at most %0d queued",
                 rounds, model.max_queue);
    endtask

    // ========================================================================
    // queue_hazards: one message in entry 0 and in a queued entry
    // ========================================================================

    localparam int HAZARD_NODE = 620;

    // Entry 0 of op Y and entry 1 of op X name one message of three packets.
    // X goes 15 slots before Y, so that its entry is due in Y's slot, and only
    // SENDs that retire nothing come between. With entry0_first the first
    // empty slot is spacing slots after Y and the entry waits for Y until 14
    // slots after it. Otherwise the entry retires in the empty slot 15 slots
    // after X, and Y follows it by spacing slots. With complete the first
    // action completes the message and the second finds it stale; else the
    // first leaves a total of 2 and the second, with a total of 1, must keep it.
    task automatic entry_pair(bit entry0_first, bit complete, int spacing, bit invalid_y = 1'b0);
        message_info_t messages [$];
        op_t           x;
        op_t           y;
        int            first_total;
        int            second_total;
        int            x_total;
        int            y_total;
        longint        due;
        string         what;

        what = $sformatf("%s, %s, spacing %0d%s", entry0_first ? "entry 0 first" : "queued entry first",
                         complete ? "completion" : "total", spacing, invalid_y ? ", entry 0 refused" : "");
        new_messages(HAZARD_NODE, 2, 3, 50, messages);
        first_total  = complete ? 3 : 2;
        second_total = complete ? 3 : 1;
        x_total = entry0_first ? second_total : first_total;
        y_total = entry0_first ? first_total : second_total;
        x = make_multi_ack(HAZARD_NODE, peer_send_end[HAZARD_NODE], '{messages[1].id, messages[0].id}, '{1, x_total});
        y = make_ack(HAZARD_NODE, messages[0].id, invalid_y ? peer_send_end[HAZARD_NODE] + 24'd5 : peer_send_end[HAZARD_NODE],
                     y_total);
        wait_credits_full();
        push_op(x);
        if (entry0_first) begin
            fill_slots(14);
            push_op(y);
            fill_slots(spacing - 1);
        end else begin
            fill_slots(14);
            fill_slots(spacing - 1);
            if (spacing > 1)
                requests[requests.size() - spacing + 1].gap = 1;
            push_op(y, spacing == 1 ? 1 : 0);
        end
        wait_quiet();

        if (entry0_first) begin
            expect_spacing(x.tag, y.tag, ELIGIBLE_LAG, what);
            due = slot_by_tag[y.tag] + ((spacing <= WAIT_SLOTS) ? WAIT_SLOTS + 1 : spacing);
            if (invalid_y) begin
                expect_outcome(y.tag, ACK_INVALID, what);
                expect_entry_report(x.tag, 1, complete ? REPORT_COMPLETE : REPORT_OK, what);
            end else begin
                expect_outcome(y.tag, complete ? ACK_COMPLETE : ACK_OK, what);
                expect_entry_report(x.tag, 1, complete ? REPORT_STALE : REPORT_OK, what);
            end
        end else begin
            expect_spacing(x.tag, y.tag, ELIGIBLE_LAG + spacing, what);
            due = slot_by_tag[x.tag] + ELIGIBLE_LAG;
            expect_entry_report(x.tag, 1, complete ? REPORT_COMPLETE : REPORT_OK, what);
            if (complete)
                expect_stale(y.tag, what);
            else
                expect_report(y.tag, REPORT_OK, what);
        end
        if (entry_report_slot(x.tag, 1) != due)
            report_error($sformatf("%s: entry retired in slot %0d, meant %0d", what, entry_report_slot(x.tag, 1), due));
        if (!complete && !invalid_y && reports_by_tag.exists(x.tag) && reports_by_tag[x.tag].size() > 0
            && (entry0_first ? reports_by_tag[x.tag][0].report_total : result_by_tag[y.tag].count) != 8'd2)
            report_error($sformatf("%s: the second action left a total of %0d, not 2", what,
                                   entry0_first ? reports_by_tag[x.tag][0].report_total : result_by_tag[y.tag].count));

        // Both messages completed before the next pair
        push_op(make_ack(HAZARD_NODE, messages[0].id, peer_send_end[HAZARD_NODE], 3));
        push_op(make_ack(HAZARD_NODE, messages[1].id, peer_send_end[HAZARD_NODE], 3));
        wait_quiet();
    endtask

    // Entry 1 of op Z names message m with the sequence and total of an older
    // message that m held. That older message was completed by a retirement,
    // and the only free ID went to a new message m of the same node in slot s.
    // Z's entry retires in slot s + spacing: before slot s + 14 the new message
    // is not seen and the entry is stale, from then on the entry is judged
    // against it and its sequence does not reach the new first_seq.
    task automatic reused_by_retirement(int spacing, ref message_info_t current, input int stale_id);
        op_t         x;
        op_t         z;
        op_t         b;
        longint      x_slot;
        result_t     sent;
        string       what;

        what = $sformatf("late entry %0d slots after its message ID was allocated again", spacing);
        x = make_multi_ack(current.node, current.first + 24'(current.count), '{stale_id, current.id}, '{1, current.count});
        z = make_multi_ack(current.node, current.first + 24'(current.count), '{stale_id, current.id}, '{1, current.count});
        b = make_send(current.node, 60, 1);

        // X in slot x, its entry completes the message in slot x + 15, and B
        // in slot x + 34 follows 16 slots with no SEND and no completion
        wait_credits_full();
        push_op(x);
        if (spacing < ELIGIBLE_LAG) begin
            push_op(z, 18 + spacing);
            push_op(b, 14 - spacing);
        end else begin
            push_op(z, 32);
            push_op(b);
            fill_slots(spacing - 14);
            requests[requests.size() - (spacing - 14)].gap = 13;
        end
        wait_quiet();

        x_slot = slot_by_tag[x.tag];
        expect_entry_report(x.tag, 1, REPORT_COMPLETE, "retirement that frees the ID");
        if (entry_report_slot(x.tag, 1) != x_slot + ELIGIBLE_LAG)
            report_error($sformatf("%s: the freeing entry retired in slot %0d, meant %0d", what,
                                   entry_report_slot(x.tag, 1), x_slot + ELIGIBLE_LAG));
        expect_outcome(b.tag, SEND_OK, "SEND that takes the ID freed by a retirement");
        sent = result_by_tag[b.tag];
        if (sent.msg_id != 10'(current.id))
            report_error($sformatf("%s: the SEND took ID %0d, not the only free ID %0d", what, sent.msg_id, current.id));
        if (entry_report_slot(z.tag, 1) != slot_by_tag[b.tag] + spacing)
            report_error($sformatf("%s: the late entry retired %0d slots after the SEND", what,
                                   entry_report_slot(z.tag, 1) - slot_by_tag[b.tag]));
        expect_entry_report(z.tag, 1, spacing < VISIBLE_SLOTS ? REPORT_STALE : REPORT_OK, what);
        current = '{id: int'(sent.msg_id), node: current.node, first: sent.seq, count: 1, endpoint: 60};
        foreach (ackable[k])
            if (ackable[k].id == current.id) begin
                ackable.delete(k);
                break;
            end
        wait_cycles(VISIBLE_SLOTS);
    endtask

    // Traces of the pipeline model at full size, on a node with send_seq 0.
    // The first ACK op stands in slot 14 of the trace, and every slot not
    // named is empty. A is the node's one-packet message and C a free ID.
    localparam int TRACE_NO_WAIT            = 0;
    localparam int TRACE_NO_RETIRE_FORWARD  = 1;
    localparam int TRACE_NO_ENTRY_FORWARD   = 2;
    localparam int TRACE_STALE_MATCH        = 3;

    task automatic pipeline_trace(int trace, int node);
        message_info_t messages [$];
        op_t           x;
        op_t           y;
        int            a;
        int            c;
        longint        start;
        string         what;

        what = $sformatf("pipeline trace %0d", trace);
        new_messages(node, 1, 1, 52, messages);
        a = messages[0].id;
        c = (a + 100) % MESSAGES;
        while (model.message_valid[c] || c == a)
            c = (c + 1) % MESSAGES;
        case (trace)
            TRACE_NO_WAIT: begin
                x = make_multi_ack(node, 24'd0, '{a, a}, '{1, 1});
                y = make_ack(node, a, 24'd1, 1);
            end
            TRACE_NO_ENTRY_FORWARD: begin
                x = make_multi_ack(node, 24'd1, '{c, a}, '{1, 1});
                y = make_ack(node, a, 24'd0, 1);
            end
            default: begin
                x = make_multi_ack(node, 24'd1, '{c, a, a}, '{1, 1, 1});
                y = make_ack(node, a, 24'd0, 1);
            end
        endcase
        wait_credits_full();
        push_op(x);
        case (trace)
            TRACE_NO_WAIT:          push_op(y, 14);
            TRACE_NO_ENTRY_FORWARD: push_op(y, 15);
            TRACE_STALE_MATCH:      push_op(y, 16);
            default: ;
        endcase
        wait_quiet();

        start = slot_by_tag[x.tag];
        case (trace)
            TRACE_NO_WAIT: begin
                expect_report(x.tag, REPORT_OK, what);
                if (result_by_tag[x.tag].count != 0)
                    report_error($sformatf("%s: entry 0 left a total of %0d, not 0", what, result_by_tag[x.tag].count));
                expect_spacing(x.tag, y.tag, 15, what);
                expect_outcome(y.tag, ACK_COMPLETE, what);
                expect_entry_report(x.tag, 1, REPORT_STALE, what);
                if (entry_report_slot(x.tag, 1) != start + 29)
                    report_error($sformatf("%s: entry retired in slot %0d of the trace, not 43", what,
                                           entry_report_slot(x.tag, 1) - start + 14));
            end
            default: begin
                expect_stale(x.tag, what);
                expect_entry_report(x.tag, 1, REPORT_COMPLETE, what);
                if (entry_report_slot(x.tag, 1) != start + 15)
                    report_error($sformatf("%s: entry 1 retired in slot %0d of the trace, not 29", what,
                                           entry_report_slot(x.tag, 1) - start + 14));
                if (trace != TRACE_NO_ENTRY_FORWARD) begin
                    expect_entry_report(x.tag, 2, REPORT_STALE, what);
                    if (entry_report_slot(x.tag, 2) != start + 16)
                        report_error($sformatf("%s: entry 2 retired in slot %0d of the trace, not 30", what,
                                               entry_report_slot(x.tag, 2) - start + 14));
                end
                if (trace != TRACE_NO_RETIRE_FORWARD) begin
                    expect_spacing(x.tag, y.tag, trace == TRACE_STALE_MATCH ? 17 : 16, what);
                    expect_stale(y.tag, what);
                    if (result_by_tag[y.tag].seq != 24'd1)
                        report_error($sformatf("%s: acked_seq %0d after the late ACK, not 1", what, result_by_tag[y.tag].seq));
                end
            end
        endcase
    endtask

    // transport_no_stale_advance at full size: a stale entry 0 still moves
    // acked_seq, so a SEND of a full window fits behind it
    task automatic stale_advance_trace(int node);
        message_info_t messages [$];
        op_t           first;
        op_t           second;
        op_t           send;

        new_messages(node, 2, 1, 52, messages);
        first  = make_ack(node, messages[0].id, 24'd1, 1);
        second = make_multi_ack(node, 24'd2, '{messages[0].id, messages[1].id, messages[1].id}, '{1, 1, 1});
        send   = make_send(node, 52, 64);
        push_op(first);
        push_op(second);
        push_op(send);
        wait_quiet();
        expect_outcome(first.tag, ACK_COMPLETE, "stale advance trace, first ACK");
        expect_stale(second.tag, "stale advance trace, entry 0 completed just before");
        if (result_by_tag[second.tag].seq != 24'd2)
            report_error($sformatf("stale advance trace: acked_seq %0d after the second ACK, not 2", result_by_tag[second.tag].seq));
        expect_entry_report(second.tag, 1, REPORT_COMPLETE, "stale advance trace, entry 1");
        expect_entry_report(second.tag, 2, REPORT_STALE, "stale advance trace, entry 2");
        expect_outcome(send.tag, SEND_OK, "stale advance trace, SEND of a full window");
        expect_register(node_field_address(node, FIELD_ACKED_SEQ), 32'd2, "ACKED_SEQ after the stale advance trace");
        push_op(make_ack(node, int'(result_by_tag[send.tag].msg_id), 24'd66, 64));
        wait_quiet();
    endtask

    task automatic test_queue_hazards();
        message_info_t messages [$];
        message_info_t others [$];
        message_info_t current;
        op_t           op;
        op_t           second;
        tag_t          tags [$];
        int            free_id;
        int            spacings [6] = '{1, 7, 13, 14, 15, 20};
        result_t       sent;

        bring_up();
        config_window(FILL_NODE, 0);
        config_endpoint(50, 1'b1, 0, 64);
        wait_model_settled();

        // One message in entry 0 and in a queued entry, spacings 1 to 15, both orders
        for (int spacing = 1; spacing <= ELIGIBLE_LAG; spacing++)
            for (int order = 0; order < 2; order++)
                for (int complete = 0; complete < 2; complete++)
                    entry_pair(order == 0, complete == 1, spacing);
        entry_pair(1'b1, 1'b1, 1, 1'b1);
        entry_pair(1'b1, 1'b0, 7, 1'b1);

        // Counterexamples of the protocol models at full size
        for (int trace = 0; trace < 4; trace++)
            pipeline_trace(trace, 710 + trace);
        stale_advance_trace(714);

        // Entry 0 free with entries 1 and 2 live: acked_seq still advances,
        // so a SEND right behind it fits the window
        config_node_field(630, FIELD_SEND_SEQ, 32'd100);
        config_node_field(630, FIELD_ACKED_SEQ, 32'd100);
        new_messages(630, 2, 32, 51, messages);
        free_id = 5;
        while (model.message_valid[free_id])
            free_id++;
        wait_credits_full();
        op     = make_multi_ack(630, 24'd164, '{free_id, messages[0].id, messages[1].id}, '{1, 32, 32});
        second = make_send(630, 51, 10);
        push_op(op);
        push_op(second);
        wait_quiet();
        expect_stale(op.tag, "entry 0 free, entries 1 and 2 live");
        if (result_by_tag[op.tag].seq != 24'd164)
            report_error($sformatf("entry 0 free: acked_seq %0h after the op, meant 164", result_by_tag[op.tag].seq));
        expect_outcome(second.tag, SEND_OK, "SEND behind an ACK op whose entry 0 is free");
        expect_entry_report(op.tag, 1, REPORT_COMPLETE, "entry 1 behind a free entry 0");
        expect_entry_report(op.tag, 2, REPORT_COMPLETE, "entry 2 behind a free entry 0");
        push_op(make_ack(630, int'(result_by_tag[second.tag].msg_id), 24'd174, 10));
        wait_quiet();

        // Entry 0 of another node, and entry 0 completed by the op just before
        new_messages(631, 1, 1, 51, others);
        new_messages(632, 3, 1, 51, messages);
        wait_credits_full();
        tags.delete();
        op = make_ack(632, messages[0].id, peer_send_end[632], 1);                                 tags.push_back(op.tag); push_op(op);
        op = make_multi_ack(632, peer_send_end[632], '{messages[0].id, messages[1].id}, '{1, 1});   tags.push_back(op.tag); push_op(op);
        op = make_multi_ack(632, peer_send_end[632], '{others[0].id, messages[2].id}, '{1, 1});     tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[0], ACK_COMPLETE, "ACK that completes entry 0 of the next op");
        expect_stale(tags[1], "entry 0 completed by the op one slot before");
        expect_entry_report(tags[1], 1, REPORT_COMPLETE, "entry 1 behind an entry 0 completed just before");
        expect_stale(tags[2], "entry 0 of another node");
        expect_entry_report(tags[2], 1, REPORT_COMPLETE, "entry 1 behind an entry 0 of another node");

        // Queued entries of another node, of a free message, and twice one message
        new_messages(633, 3, 2, 51, messages);
        tags.delete();
        op = make_multi_ack(632, peer_send_end[632], '{others[0].id, others[0].id}, '{1, 1});           tags.push_back(op.tag); push_op(op);
        op = make_multi_ack(633, peer_send_end[633], '{messages[0].id, messages[0].id, messages[1].id}, '{1, 2, 1});
        tags.push_back(op.tag); push_op(op);
        op = make_multi_ack(633, peer_send_end[633], '{messages[2].id, messages[1].id, messages[1].id}, '{1, 1, 2});
        tags.push_back(op.tag); push_op(op);
        op = make_multi_ack(633, peer_send_end[633], '{messages[2].id, free_id}, '{2, 1});              tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_stale(tags[0], "entry 0 of another node");
        expect_entry_report(tags[0], 1, REPORT_STALE, "queued entry of another node");
        expect_report(tags[1], REPORT_OK, "entry 0 that a queued entry of its op completes");
        expect_entry_report(tags[1], 1, REPORT_COMPLETE, "queued entry on the message of entry 0");
        expect_entry_report(tags[1], 2, REPORT_OK, "entry 2 with a total below the count");
        expect_entry_report(tags[2], 1, REPORT_OK, "entry 1 that repeats a total");
        expect_entry_report(tags[2], 2, REPORT_COMPLETE, "entry 2 on the message of entry 1");
        expect_outcome(tags[3], ACK_COMPLETE, "completion after a partial entry 0");
        expect_entry_report(tags[3], 1, REPORT_STALE, "queued entry of a free message");
        op = make_ack(631, others[0].id, peer_send_end[631], 1);
        push_op(op);
        wait_quiet();
        expect_outcome(op.tag, ACK_COMPLETE, "message untouched by entries of another node");

        // E = 3 is a bad op, whose slot retires a due entry like an empty one
        new_messages(634, 3, 1, 51, messages);
        tags.delete();
        wait_credits_full();
        op = make_multi_ack(634, peer_send_end[634], '{messages[0].id, messages[1].id}, '{1, 1});   tags.push_back(op.tag); push_op(op);
        fill_slots(14);
        op = make_ack(634, messages[2].id, peer_send_end[634], 1);
        op.extra = 2'd3;                                                                           tags.push_back(op.tag); push_op(op);
        op = make_ack(634, messages[2].id, peer_send_end[634] + 24'd9, 1);
        op.extra = 2'd3;                                                                           tags.push_back(op.tag); push_op(op);
        fill_slots(3);
        op = make_bad(634);                                                                        tags.push_back(op.tag); push_op(op);
        op = make_send(634, 51, 0);                                                                tags.push_back(op.tag); push_op(op);
        wait_quiet();
        expect_outcome(tags[1], BAD_OP, "ACK op with E = 3");
        expect_outcome(tags[2], BAD_OP, "ACK op with E = 3 and S beyond send_seq");
        expect_outcome(tags[3], BAD_OP, "type 3");
        expect_outcome(tags[4], BAD_OP, "SEND with count 0");
        if (entry_report_slot(tags[0], 1) != slot_by_tag[tags[1]])
            report_error($sformatf("entry due in the slot of an ACK op with E = 3 retired in slot %0d, not %0d",
                                   entry_report_slot(tags[0], 1), slot_by_tag[tags[1]]));
        push_op(make_ack(634, messages[2].id, peer_send_end[634], 1));
        wait_quiet();

        // A message completed by a retirement, its ID taken again, and a late
        // entry for the old message, with every other ID held
        config_endpoint(200, 1'b1, 0, 1023);
        config_endpoint(201, 1'b1, 0, 1023);
        config_endpoint(60, 1'b1, 0, 64);
        wait_model_settled();
        fill_message_ids(MESSAGES - 1, 4);
        op = make_send(640, 60, 1);
        push_op(op, QUIET_SLOTS);
        wait_quiet();
        expect_outcome(op.tag, SEND_OK, "SEND that takes the last free ID");
        sent    = result_by_tag[op.tag];
        current = '{id: int'(sent.msg_id), node: 640, first: sent.seq, count: 1, endpoint: 60};
        foreach (ackable[k])
            if (ackable[k].id == current.id) begin
                ackable.delete(k);
                break;
            end
        wait_cycles(VISIBLE_SLOTS);
        foreach (spacings[i])
            reused_by_retirement(spacings[i], current, ackable[0].id);
        push_op(make_ack(640, current.id, current.first + 24'd1, 1));
        complete_every_message();
        wait_cycles(20);
        expect_register(REG_MESSAGES_IN_USE, 32'(model.messages_live), "MESSAGES_IN_USE after the queue hazards");
        expect_register(endpoint_count_address(60), 32'(model.committed[60]), "ENDPOINT[60].COUNT after the queue hazards");

        // Mixed traffic on one node with most ACK ops of several entries
        profile_one_node(10'h2A9);
        multi_percent = 80;
        bogus_percent = 10;
        run_stream(1500);
        drain_acks(600);
        check_ack_coverage("queue_hazards");
    endtask
