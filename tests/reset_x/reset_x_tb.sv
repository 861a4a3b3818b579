// ============================================================================
// reset_x_tb.sv : control outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ------------------------------------------------------------------------
    // Timing and limits
    // ------------------------------------------------------------------------

    localparam real CLK_PERIOD       = 1.0666;
    localparam real RING_PERIOD      = 20.0;
    localparam int  CORE_RESET       = 8;
    localparam int  RING_RESET       = 4;
    localparam int  CORE_KNOWN_AFTER = 8;
    localparam int  RING_KNOWN_AFTER = 4;
    localparam int  CREDITS          = 8;
    localparam int  LATENCY          = 16;

    localparam logic [3:0] SEND_OK       = 4'd0;
    localparam logic [3:0] DATA_IN_ORDER = 4'd6;
    localparam logic [3:0] ACK_COMPLETE  = 4'd11;
    localparam logic [3:0] BAD_OP        = 4'd14;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b1;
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

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.1;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Resets at their minimum lengths
    // ------------------------------------------------------------------------

    int  core_cycle    = 0;
    int  ring_cycle    = 0;
    int  core_release  = -1;
    int  ring_release  = -1;

    // Both resets fall at power-up by default. With +order=ring_first the core
    // reset falls only as the ring reset rises, so the ring side has had its
    // clock edges before the core leaves reset.
    string order = "together";

    initial begin
        void'($value$plusargs("order=%s", order));
        if (order == "ring_first") begin
            wait (ring_release >= 0);
            @(negedge clk);
        end else if (order != "together") begin
            $display("RESET X FAIL: unknown order %s", order);
            $error("bad plusarg");
            $finish;
        end
        rst_n = 1'b0;
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release = core_cycle;
    end

    initial begin
        repeat (RING_RESET) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_release = ring_cycle;
    end

    // ------------------------------------------------------------------------
    // Unknown outputs
    // ------------------------------------------------------------------------

    int  core_checked   = 0;
    int  ring_checked   = 0;
    int  unknown_count  = 0;
    int  credit_pulses  = 0;
    string first_unknown = "";
    int    unknown_samples [string];
    int    unknown_last [string];

    task automatic note_unknown(string signal, string domain, int cycle);
        unknown_count++;
        if (!unknown_samples.exists(signal)) begin
            unknown_samples[signal] = 0;
        end
        unknown_samples[signal]++;
        unknown_last[signal] = cycle;
        if (unknown_count <= 10) begin
            $display("unknown %s in %s cycle %0d after release", signal, domain, cycle);
        end
        if (first_unknown == "") begin
            first_unknown = $sformatf("%s in %s cycle %0d after release", signal, domain, cycle);
        end
    endtask

    always @(negedge clk) begin
        core_cycle++;
        if (core_release >= 0 && core_cycle - core_release >= CORE_KNOWN_AFTER) begin
            core_checked++;
            if ($isunknown(op_credit)) note_unknown("op_credit", "clk", core_cycle - core_release);
            if ($isunknown(res_valid)) note_unknown("res_valid", "clk", core_cycle - core_release);
            if ($isunknown(ack_valid)) note_unknown("ack_valid", "clk", core_cycle - core_release);
            for (int chain = 0; chain < 7; chain++) begin
                if ($isunknown(scan_out[chain])) begin
                    note_unknown($sformatf("scan_out[%0d]", chain), "clk", core_cycle - core_release);
                end
            end
            if (res_valid === 1'b1 && $isunknown(res_data)) note_unknown("res_data", "clk", core_cycle - core_release);
            if (ack_valid === 1'b1 && $isunknown(ack_data)) note_unknown("ack_data", "clk", core_cycle - core_release);
        end
        if (op_credit === 1'b1) begin
            credit_pulses++;
        end
    end

    always @(negedge ring_clk) begin
        ring_cycle++;
        if (ring_release >= 0 && ring_cycle - ring_release >= RING_KNOWN_AFTER) begin
            ring_checked++;
            if ($isunknown(ring_out_valid)) note_unknown("ring_out_valid", "ring_clk", ring_cycle - ring_release);
            if ($isunknown(scan_out[7])) note_unknown("scan_out[7]", "ring_clk", ring_cycle - ring_release);
            if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
                note_unknown("ring_out_data", "ring_clk", ring_cycle - ring_release);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results and ack requests
    // ------------------------------------------------------------------------

    logic [127:0] results [$];
    logic [47:0]  requests [$];

    always @(negedge clk) begin
        if (res_valid === 1'b1) begin
            results.push_back(res_data);
        end
        if (ack_valid === 1'b1 && ack_ready) begin
            requests.push_back(ack_data);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    int misses = 0;

    task automatic miss(string text);
        misses++;
        $display("miss: %s", text);
    endtask

    function automatic logic [127:0] operation(logic [1:0] kind, logic [9:0] node, logic [8:0] endpoint,
                                               logic [7:0] count, logic [9:0] message, logic [23:0] sequence_number,
                                               logic [30:0] tag);
        logic [127:0] word = '0;
        word[127:126] = kind;
        word[125:116] = node;
        word[115:107] = endpoint;
        word[100:93]  = count;
        word[92:83]   = message;
        word[82:59]   = sequence_number;
        word[30:0]    = tag;
        return word;
    endfunction

    task automatic send_op(logic [127:0] word);
        @(negedge clk);
        op_valid = 1'b1;
        op_data  = word;
        @(negedge clk);
        op_valid = 1'b0;
        op_data  = '0;
    endtask

    task automatic expect_result(logic [30:0] tag, logic [3:0] status, output logic [127:0] result);
        int waited = 0;
        while (results.size() == 0 && waited < 4 * LATENCY) begin
            @(negedge clk);
            waited++;
        end
        if (results.size() == 0) begin
            miss($sformatf("no result for tag %0d", tag));
            result = 'x;
            return;
        end
        result = results.pop_front();
        if (result[30:0] !== tag || result[115:112] !== status) begin
            miss($sformatf("tag %0d gave status %0d tag %0d, expected status %0d", tag, result[115:112],
                           result[30:0], status));
        end
    endtask

    task automatic ring_word(logic valid, logic [31:0] data);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_data  = data;
    endtask

    logic [31:0] ring_words [$];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            ring_words.push_back(ring_out_data);
        end
    end

    initial begin
        logic [127:0] result;
        logic [9:0]   message;
        int           waited;

        // Sweep and initial credits
        waited = 0;
        while (credit_pulses < CREDITS && waited < 1000) begin
            @(negedge clk);
            waited++;
        end
        if (credit_pulses != CREDITS) begin
            miss($sformatf("%0d of %0d credits after %0d cycles", credit_pulses, CREDITS, waited));
        end
        $display("credits: %0d in cycle %0d after release", credit_pulses, core_cycle - core_release);

        // One op of each kind
        send_op(operation(2'd0, 10'd5, 9'd0, 8'd1, 10'd0, 24'd0, 31'd1));
        expect_result(31'd1, SEND_OK, result);
        message = result[111:102];
        send_op(operation(2'd1, 10'd5, 9'd0, 8'd0, 10'd0, 24'd0, 31'd2));
        expect_result(31'd2, DATA_IN_ORDER, result);
        send_op(operation(2'd3, 10'd5, 9'd0, 8'd0, 10'd0, 24'd0, 31'd3));
        expect_result(31'd3, BAD_OP, result);
        send_op(operation(2'd2, 10'd5, 9'd0, 8'd1, message, 24'd1, 31'd4));
        expect_result(31'd4, ACK_COMPLETE, result);

        // The DATA's pending ack leaves once its age reaches the limit
        waited = 0;
        while (requests.size() == 0 && waited < 2000) begin
            @(negedge clk);
            waited++;
        end
        if (requests.size() == 0) begin
            miss("no ack request");
        end else if (requests[0][47:38] !== 10'd5 || requests[0][37:14] !== 24'd1) begin
            miss($sformatf("ack request %h, expected node 5 and expected sequence 1", requests[0]));
        end

        // Ring read of the ID register
        ring_word(1'b0, 32'd0);
        ring_word(1'b0, 32'd0);
        ring_word(1'b1, {2'd0, 6'd0, 8'h5A, 8'd0, 8'd0});
        ring_word(1'b1, 32'h0000_0000);
        ring_word(1'b1, 32'h0000_0000);
        ring_word(1'b0, 32'd0);
        waited = 0;
        while (ring_words.size() < 3 && waited < 200) begin
            @(negedge ring_clk);
            waited++;
        end
        if (ring_words.size() < 3) begin
            miss($sformatf("ring response has %0d words", ring_words.size()));
        end else if (ring_words[0][31:30] !== 2'd2 || ring_words[0][23:16] !== 8'h5A
                     || ring_words[2] !== 32'h4B55_0100) begin
            miss($sformatf("ring response %h %h %h", ring_words[0], ring_words[1], ring_words[2]));
        end
        repeat (4) @(negedge ring_clk);

        // Verdict
        foreach (unknown_samples[signal]) begin
            $display("unknown %s in %0d samples, last in cycle %0d after release", signal,
                     unknown_samples[signal], unknown_last[signal]);
        end
        if (core_checked == 0 || ring_checked == 0) begin
            miss("no cycle was checked");
        end
        if (unknown_count == 0 && misses == 0) begin
            $display("RESET X PASS %s: control outputs known from %0d clk and %0d ring_clk cycles after release, %0d and %0d cycles checked, 4 results, %0d ack request, ring ID read",
                     order, CORE_KNOWN_AFTER, RING_KNOWN_AFTER, core_checked, ring_checked, requests.size());
        end else begin
            $display("RESET X FAIL %s: %0d unknown samples (first %s), %0d other misses, %0d and %0d cycles checked",
                     order, unknown_count, first_unknown == "" ? "none" : first_unknown, misses, core_checked, ring_checked);
            $error("reset X check failed");
        end
        $finish;
    end

    initial begin
        #200us;
        $display("RESET X FAIL: watchdog");
        $error("watchdog");
        $finish;
    end

endmodule
