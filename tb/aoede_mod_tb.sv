// ============================================================================
// aoede_mod_tb.sv : self-checking top-level testbench of aoede_mod
// ============================================================================

`timescale 1ns/1ps

module aoede_mod_tb #(
    parameter int MAC_LANES = 4
);

    // ------------------------------------------------------------------------
    // Sizes and limits
    // ------------------------------------------------------------------------
    localparam int STREAM_MAX     = 16384;
    localparam int EXPECT_MAX     = 131072;
    localparam int STARTUP        = 1;
    localparam int LOSS_MAX       = 16;
    localparam int RESYNC_WORDS   = 8;
    localparam real UC_PERIOD     = 30.517;
    localparam real FAST_UC       = 4.0;
    localparam real STALL_NS      = 400000.0;
    localparam int  STOP_SETTLE   = 16;
    localparam int  LEAD_SAMPLES  = 1024;

    // Egress sample that opens DAB symbol 2 after a start at DAB position 0
    localparam int  DAB_SYMBOL2   = LEAD_SAMPLES + 2 * (5312 + 5104);

    // Egress samples that open DRM+ symbols 1 and 2 after a start at DRM+
    // position 399,117 (back_to_back case)
    localparam int  DRM_FRAME_LEAD  = 409600 - 399117;
    localparam int  DRM_SYMBOL1     = LEAD_SAMPLES + 2 * (DRM_FRAME_LEAD + 10240);
    localparam int  DRM_SYMBOL2     = LEAD_SAMPLES + 2 * (DRM_FRAME_LEAD + 2 * 10240);
    localparam int  BOUNDARY_LEAD   = 43;

    localparam logic [31:0] TIMING_HEADER = 32'h7000_0002;

    localparam logic [2:0] ACTION_SEND    = 3'd0;
    localparam logic [2:0] ACTION_TAKE    = 3'd1;
    localparam logic [2:0] ACTION_DISCARD = 3'd2;
    localparam logic [2:0] ACTION_WAIT    = 3'd3;
    localparam logic [2:0] ACTION_FORCE   = 3'd4;
    localparam logic [2:0] ACTION_DROP    = 3'd5;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic        clk;
    logic        rst_n;
    logic [31:0] in_data;
    logic        in_first;
    logic        in_valid;
    logic        in_ready;
    logic [4:0]  in_req;
    logic        uc_clk;
    logic        uc_rst_n;
    logic [15:0] eg_i;
    logic [15:0] eg_q;
    logic        eg_valid;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    // The netlists of the gate-level runs have no parameters, so the lane
    // count is passed only in the builds that define BENCH_LANES
`ifdef BENCH_LANES
    aoede_mod #(
        .MAC_LANES (MAC_LANES)
    ) dut (
`else
    aoede_mod dut (
`endif
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .in_first  (in_first),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_req    (in_req),
        .uc_clk    (uc_clk),
        .uc_rst_n  (uc_rst_n),
        .eg_i      (eg_i),
        .eg_q      (eg_q),
        .eg_valid  (eg_valid),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------
    string       test_name;
    string       case_name;
    string       expect_folder;
    string       eco1_cases [$];
    int unsigned seed;
    real         clk_period;
    real         uc_period;
    bit          gaps;
    bit          check_underflow;
    int          target_samples;
    int          figure_last;
    int          errors;
    bit          finished;

    logic [35:0] stream [STREAM_MAX];
    logic [31:0] expect_mem [EXPECT_MAX];
    int          stream_count;
    int          expect_count;
    int          first_nonzero;
    int          compare_from;
    logic [31:0] window_mem [1];

    // xorshift32, so that runs repeat for a seed on every simulator
    int unsigned random_state;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % unsigned'(high - low + 1));
    endfunction

    task automatic fail(string message);
        $display("BENCH FAIL %s: %s at %0t", test_name, message, $time);
        errors++;
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    bit clocks_on;

    initial begin
        clk = 1'b0;
        wait (clocks_on);
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        uc_clk = 1'b0;
        wait (clocks_on);
        #(uc_period * real'(seed % 97) / 97.0);
        forever #(uc_period / 2.0) uc_clk = ~uc_clk;
    end

    longint clk_cycles;
    longint uc_cycles;

    always @(posedge clk) clk_cycles <= clk_cycles + 1;
    always @(posedge uc_clk) uc_cycles <= uc_cycles + 1;

    // ------------------------------------------------------------------------
    // Encoder: sends the packet stream
    // ------------------------------------------------------------------------
    int          entry_index;
    int          words_accepted;
    logic [3:0]  last_header_type;
    bit          first_after_reset;
    bit          check_pending;
    bit          check_high;
    int          check_bit;
    bit          hold_high;
    int          hold_bit;
    int          hold_words;
    bit          dropping;
    int          drop_words;
    bit          cleanup_wait;
    bit          cleanup_low;
    int          timing_delay;
    int          timing_wait;
    int          egress_index;

    // Stop by a TIMING packet with run = 0, then replay of the whole case
    localparam int STOP_IDLE      = 0;
    localparam int STOP_SEND      = 1;
    localparam int STOP_SETTLING  = 2;
    localparam int STOP_WAIT_REQ  = 3;

    bit          stop_request;
    bit          restart;
    bit          stop_sent;
    int          stop_state;
    int          stop_words;
    int          stop_wait;
    int          stop_index;
    int          replay_base;

    // run = 0, or run = 1 at DAB position 1 and DRM+ position 0 for a
    // restart, after which no build job runs
    function automatic logic [31:0] stop_word(int index);
        if (index == 0)
            return TIMING_HEADER;
        return (index == 1 && restart) ? 32'h8000_0001 : 32'h0;
    endfunction

    function automatic int request_bit(logic [31:0] word);
        if (word[31:28] == 4'd2)
            return 0;
        return 1 + int'(word[25:24]);
    endfunction

    always @(posedge clk) begin
        logic [35:0] entry;
        logic [2:0]  action;
        bit          sent;

        if (!rst_n) begin
            in_valid          <= 1'b0;
            in_first          <= 1'b0;
            in_data           <= '0;
            entry_index       = 1;
            first_after_reset = 1'b1;
            check_pending     = 1'b0;
            hold_high         = 1'b0;
            dropping          = 1'b0;
            cleanup_wait      = 1'b0;
            stop_state        = STOP_IDLE;
        end else begin

            // A table packet that the block does not take leaves at full rate
            if (dropping && !in_ready)
                fail($sformatf("in_ready fell during a discarded table packet (header %0d)",
                               entry_index - 1));

            // Request after an accepted header
            if (check_pending) begin
                if (in_req[check_bit] != check_high)
                    fail($sformatf("in_req[%0d] is %0b in the cycle after header %0d was accepted",
                                   check_bit, in_req[check_bit], entry_index - 1));
                check_pending = 1'b0;
            end
            if (hold_high) begin
                if (!in_req[hold_bit])
                    fail($sformatf("in_req[%0d] fell during a discarded packet", hold_bit));
                if (hold_words == 0)
                    hold_high = 1'b0;
            end

            // Retire an accepted word
            sent = 1'b0;
            if (in_valid && in_ready && stop_state == STOP_SEND) begin
                stop_words++;
                if (stop_words == 3) begin
                    stop_state = STOP_SETTLING;
                    stop_wait  = 0;
                    stop_index = egress_index;
                    stop_sent  = 1'b1;
                end
                sent = 1'b1;
            end else if (in_valid && in_ready) begin
                entry = stream[entry_index];
                action = entry[35:33];
                words_accepted++;
                if (entry[32]) begin
                    last_header_type = entry[31:28];
                    hold_high = 1'b0;
                    dropping  = 1'b0;
                end
                if (hold_high)
                    hold_words--;
                if (dropping) begin
                    drop_words--;
                    dropping = drop_words > 0;
                end
                if (action == ACTION_DROP) begin
                    drop_words = int'(entry[15:0]);
                    dropping   = drop_words > 0;
                end
                if (entry[32] && restart && entry[31:28] == TIMING_HEADER[31:28]) begin
                    cleanup_wait = 1'b1;
                    cleanup_low  = 1'b0;
                    timing_wait  = 0;
                    // Each repeat starts the sequence again. Up to its DAB
                    // null symbol end every sample of it and of the run
                    // before is zero, so the count restarts here.
                    if (stop_switched)
                        egress_index = 0;
                end
                if (action == ACTION_TAKE || action == ACTION_DISCARD || action == ACTION_FORCE) begin
                    check_pending = 1'b1;
                    check_bit     = request_bit(entry[31:0]);
                    check_high    = action == ACTION_DISCARD;
                    if (action == ACTION_DISCARD) begin
                        hold_high  = 1'b1;
                        hold_bit   = check_bit;
                        hold_words = int'(entry[15:0]);
                    end
                end
                entry_index++;
                sent = 1'b1;
            end

            // The stop is sent in place of a header, and the case is replayed
            // from its first entry once in_req shows the block stopped
            if (stop_state == STOP_SETTLING) begin
                stop_wait++;
                if (stop_wait == STOP_SETTLE)
                    stop_state = STOP_WAIT_REQ;
            end else if (stop_state == STOP_WAIT_REQ && in_req == 5'b11111) begin
                stop_state       = STOP_IDLE;
                entry_index      = 1;
                replay_base      = egress_index;
                last_header_type = 4'd0;
            end

            // After a TIMING packet of the replay, which the block receives
            // while running, the next header waits for the clean-up to end
            if (cleanup_wait) begin
                if (in_req == 5'b0)
                    cleanup_low = 1'b1;
                else if (cleanup_low && in_req == 5'b11111)
                    cleanup_wait = 1'b0;
            end

            // Present the next word
            if (!in_valid || sent) begin
                in_valid <= 1'b0;
                if (stop_state == STOP_SEND && stop_words < 3) begin
                    in_valid <= 1'b1;
                    in_first <= stop_words == 0;
                    in_data  <= stop_word(stop_words);
                end else if (stop_state != STOP_IDLE) begin
                    in_valid <= 1'b0;
                end else if (stop_request
                             && (entry_index > stream_count || stream[entry_index][32])) begin
                    stop_request = 1'b0;
                    stop_state   = STOP_SEND;
                    stop_words   = 0;
                    in_valid <= 1'b1;
                    in_first <= 1'b1;
                    in_data  <= stop_word(0);
                end else if (entry_index <= stream_count) begin
                    entry = stream[entry_index];
                    action = entry[35:33];
                    if (action == ACTION_WAIT) begin
                        if (egress_index >= int'(entry[31:0]))
                            entry_index++;
                    end else if (cleanup_wait && entry[32]) begin
                        in_valid <= 1'b0;
                    end else if (restart && entry[32] && entry[31:28] == TIMING_HEADER[31:28]
                                 && timing_wait < timing_delay) begin
                        in_valid <= 1'b0;
                        timing_wait++;
                    end else if (gaps && !first_after_reset && random_range(0, 2) == 0) begin
                        in_valid <= 1'b0;
                    end else if ((action == ACTION_TAKE || action == ACTION_DISCARD)
                                 && !in_req[request_bit(entry[31:0])]) begin
                        in_valid <= 1'b0;
                    end else if (action == ACTION_FORCE && in_req[request_bit(entry[31:0])]) begin
                        fail($sformatf("in_req[%0d] is high before a header that must be discarded",
                                       request_bit(entry[31:0])));
                    end else begin
                        in_valid          <= 1'b1;
                        in_first          <= entry[32];
                        in_data           <= entry[31:0];
                        first_after_reset = 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ports while in reset
    // ------------------------------------------------------------------------
    // A reset held from time zero acts at the first edge of its clock only,
    // so that edge is not checked before the power-on release.
    logic rst_seen;
    logic uc_rst_seen;
    logic core_rst_seen_uc;
    bit   powered;

    always @(posedge clk) begin
        if (!rst_n && (rst_seen || powered)) begin
            if (in_ready !== 1'b0)
                fail("in_ready is not low during rst_n");
            if (in_req !== 5'b0)
                fail("in_req is not zero during rst_n");
        end
        rst_seen <= !rst_n;
    end

    // A request bit falls only in the cycle after a header was accepted, or
    // with all five bits during a reset or the clean-up after a TIMING packet
    logic [4:0] previous_req;
    bit         header_accepted;

    always @(posedge clk) begin
        if (rst_n && powered && in_req !== 5'b0 && (previous_req & ~in_req) != 5'b0 && !header_accepted)
            fail($sformatf("in_req fell from %05b to %05b with no header accepted", previous_req, in_req));
        previous_req    <= in_req;
        header_accepted <= in_valid && in_ready && in_first;
    end

    // ------------------------------------------------------------------------
    // Egress checker
    // ------------------------------------------------------------------------
    int          samples_seen;
    longint      last_valid_cycle;
    bit          resync;
    logic [31:0] resync_words [RESYNC_WORDS];
    int          resync_count;
    int          resync_lost;
    int          figure_first;
    longint      figure_uc_start;
    longint      figure_uc_end;
    longint      figure_clk_start;
    longint      figure_clk_end;
    realtime     last_sample_time;
    logic [31:0] held_word;
    bit          held_known;
    bit          stop_switched;
    bit          zero_run;
    bit          replay_zero;
    longint      gap;

    task automatic compare(logic [31:0] word);
        logic [31:0] expected;
        if (egress_index < compare_from || egress_index - compare_from >= expect_count)
            return;
        expected = expect_mem[egress_index - compare_from + 1];
        if (word !== expected)
            fail($sformatf("egress sample %0d is %08h, expected %08h (I %0d Q %0d, expected I %0d Q %0d)",
                           egress_index, word, expected,
                           $signed(word[31:16]), $signed(word[15:0]),
                           $signed(expected[31:16]), $signed(expected[15:0])));
    endtask

    task automatic finish_resync();
        int lost;
        bit match;
        for (lost = 0; lost <= LOSS_MAX; lost++) begin
            match = 1'b1;
            for (int k = 0; k < RESYNC_WORDS; k++)
                if (egress_index + lost + k >= expect_count
                    || resync_words[k] !== expect_mem[egress_index + lost + k + 1])
                    match = 1'b0;
            if (match)
                break;
        end
        if (!match)
            fail($sformatf("egress after the uc reset does not continue the sequence after sample %0d (first word %08h)",
                           egress_index - 1, resync_words[0]));
        resync_lost = lost;
        egress_index += lost + RESYNC_WORDS;
        resync = 1'b0;
    endtask

    // After a stop the first sample that leaves the old sequence must be
    // sample 0 of the replayed case, after an even number of old samples
    task automatic stop_switch(logic [31:0] word, output bit replay_zero);
        replay_zero = 1'b0;
        if (!stop_sent || stop_switched)
            return;
        if (egress_index < expect_count && word === expect_mem[egress_index + 1])
            return;

        // A stop among the leading zeros can only be placed at the first
        // nonzero sample of the replay, which must then follow an even number
        // of old samples. Zeros up to there are not compared.
        if (zero_run && word === 32'h0) begin
            replay_zero = 1'b1;
            return;
        end
        if (zero_run) begin
            if (word !== expect_mem[first_nonzero + 1] || egress_index < first_nonzero + stop_index
                || (egress_index - first_nonzero) % 2 != 0)
                fail($sformatf("egress after a stop among the leading zeros is %08h after %0d zeros (stop sent at sample %0d)",
                               word, egress_index, stop_index));
            $display("stop sent at sample %0d, replay leaves the zeros after sample %0d",
                     stop_index, egress_index - 1);
            stop_switched = 1'b1;
            egress_index  = first_nonzero;
            return;
        end

        if (egress_index < stop_index || egress_index % 2 != 0)
            fail($sformatf("egress after the stop leaves the sequence after sample %0d (stop sent at sample %0d)",
                           egress_index - 1, stop_index));
        $display("stop sent at sample %0d, old sequence ends after sample %0d", stop_index, egress_index - 1);
        stop_switched = 1'b1;
        egress_index  = 0;
        zero_run      = 1'b1;
    endtask

    always @(posedge uc_clk) begin
        if (!rst_n || !uc_rst_n) begin
            held_known = 1'b0;
            if (eg_valid !== 1'b0 && (uc_rst_seen || core_rst_seen_uc || powered))
                fail("eg_valid is high during a reset");
            if (!rst_n) begin
                egress_index = 0;
                samples_seen = 0;
                resync = 1'b0;
                zero_run = 1'b1;
            end
            if (!uc_rst_n && rst_n)
                samples_seen = 0;
        end else if (eg_valid) begin
            stop_switch({eg_i, eg_q}, replay_zero);
            if (replay_zero) begin
                egress_index++;
            end else if (resync) begin
                resync_words[resync_count] = {eg_i, eg_q};
                resync_count++;
                if (resync_count == RESYNC_WORDS)
                    finish_resync();
            end else begin
                compare({eg_i, eg_q});
                egress_index++;
            end
            if ({eg_i, eg_q} !== 32'h0)
                zero_run = 1'b0;
            gap = uc_cycles - last_valid_cycle;
            if (check_underflow && samples_seen >= STARTUP && (stop_sent ? gap % 4 != 0 : gap != 4))
                fail($sformatf("egress gap of %0d uc_clk cycles before sample %0d",
                               gap, egress_index - 1));
            samples_seen++;
            last_valid_cycle = uc_cycles;
            last_sample_time = $realtime;
            if (egress_index == figure_first) begin
                figure_uc_start  = uc_cycles;
                figure_clk_start = clk_cycles;
            end
            if (egress_index == figure_last) begin
                figure_uc_end  = uc_cycles;
                figure_clk_end = clk_cycles;
            end
        end

        // eg_i and eg_q hold between samples
        if (rst_n && uc_rst_n) begin
            if (!eg_valid && held_known && {eg_i, eg_q} !== held_word)
                fail($sformatf("eg_i, eg_q changed from %08h to %08h with eg_valid low after sample %0d",
                               held_word, {eg_i, eg_q}, egress_index - 1));
            held_word  = {eg_i, eg_q};
            held_known = 1'b1;
        end
        uc_rst_seen      <= !uc_rst_n;
        core_rst_seen_uc <= !rst_n;
    end

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------
    initial begin
        wait (clocks_on);
        forever begin
            #(STALL_NS / 4.0);
            if (!finished && $realtime - last_sample_time > STALL_NS)
                fail($sformatf("no egress sample for %0.0f ns (sample %0d, stream entry %0d of %0d)",
                               STALL_NS, egress_index, entry_index, stream_count));
        end
    end

    // ------------------------------------------------------------------------
    // Reset and wait tasks
    // ------------------------------------------------------------------------
    task automatic wait_samples(int count);
        while (egress_index < count)
            @(posedge uc_clk);
    endtask

    task automatic wait_uc_after_sample(int cycles);
        @(posedge uc_clk iff eg_valid);
        repeat (cycles) @(posedge uc_clk);
    endtask

    // Minimum reset length: four uc_clk periods
    function automatic real reset_length();
        return 4.0 * UC_PERIOD + 0.5;
    endfunction

    task automatic pulse_core_reset(real length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    task automatic pulse_uc_reset(real length);
        uc_rst_n = 1'b0;
        #(length);
        uc_rst_n = 1'b1;
    endtask

    // With test_mode high the flops see rst_n directly, so in_ready rises
    // at the first clk edge after the release instead of the third
    task automatic release_core_reset_bypassed();
        @(posedge clk);
        #(clk_period / 4.0);
        rst_n = 1'b1;
        @(posedge clk);
        #(clk_period / 4.0);
        if (in_ready !== 1'b1)
            fail("in_ready is not high at the first clk edge after rst_n rises with test_mode high");
        repeat (3) @(posedge clk);
        #(clk_period / 4.0);
        if (in_req !== 5'b11111)
            fail($sformatf("in_req is %05b three clk edges after in_ready rose with test_mode high", in_req));
    endtask

    task automatic pulse_both_resets(real length);
        rst_n    = 1'b0;
        uc_rst_n = 1'b0;
        #(length);
        rst_n    = 1'b1;
        uc_rst_n = 1'b1;
    endtask

    task automatic uc_reset_and_resync(real length);
        int previous;
        previous = egress_index;
        resync_count = 0;
        resync = 1'b1;
        pulse_uc_reset(length);
        while (resync)
            @(posedge uc_clk);
        $display("uc reset after sample %0d: %0d samples lost", previous - 1, resync_lost);
    endtask

    task automatic wait_inside_packet(logic [3:0] kind, int words);
        int start;
        wait (last_header_type == kind);
        start = words_accepted;
        while (words_accepted < start + words)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------
    task automatic load_case(string name);
        string path;
        path = {"tests/cases/", name, ".stream.hex"};
        stream[0] = '0;
        $readmemh(path, stream);
        stream_count = int'(stream[0][31:0]);
        path = {"tests/cases/", expect_folder, name, ".expect.hex"};
        expect_mem[0] = '0;
        $readmemh(path, expect_mem);
        expect_count = int'(expect_mem[0]);
        first_nonzero = expect_count;
        for (int index = expect_count; index >= 1; index--)
            if (expect_mem[index] != 32'h0)
                first_nonzero = index - 1;
        if (stream_count == 0 || stream_count >= STREAM_MAX || expect_count == 0 || expect_count >= EXPECT_MAX)
            fail($sformatf("case %s is missing or too large (%0d entries, %0d samples)",
                           name, stream_count, expect_count));

        // ECO 1 cases compare a window that starts at the sample in their
        // window file
        compare_from = 0;
        if (test_name == "eco1") begin
            path = {"tests/cases/", name, ".window.hex"};
            window_mem[0] = '1;
            $readmemh(path, window_mem);
            if (window_mem[0] === '1)
                fail($sformatf("case %s has no window file", name));
            compare_from = int'(window_mem[0]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    initial begin
        real period_ns;

        rst_n        = 1'b0;
        uc_rst_n     = 1'b0;
        in_valid     = 1'b0;
        in_first     = 1'b0;
        in_data      = '0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = '0;
        errors       = 0;
        finished     = 1'b0;
        clocks_on    = 1'b0;
        powered      = 1'b0;
        rst_seen         = 1'b0;
        uc_rst_seen      = 1'b0;
        core_rst_seen_uc = 1'b0;
        check_pending    = 1'b0;
        hold_high        = 1'b0;
        dropping         = 1'b0;
        drop_words       = 0;
        cleanup_wait     = 1'b0;
        cleanup_low      = 1'b0;
        timing_delay     = 0;
        timing_wait      = 0;
        previous_req     = 5'b0;
        header_accepted  = 1'b0;
        stop_request     = 1'b0;
        restart          = 1'b0;
        stop_sent        = 1'b0;
        stop_state       = STOP_IDLE;
        stop_words       = 0;
        stop_wait        = 0;
        stop_index       = 0;
        stop_switched    = 1'b0;
        zero_run         = 1'b1;
        replay_base      = 0;
        held_known       = 1'b0;
        held_word        = '0;
        egress_index = 0;
        samples_seen = 0;
        resync       = 1'b0;
        words_accepted   = 0;
        last_header_type = 4'd0;
        clk_cycles       = 0;
        uc_cycles        = 0;
        last_valid_cycle = 0;
        last_sample_time = 0.0;
        figure_first     = -1;
        figure_uc_start  = 0;
        figure_uc_end    = 0;
        figure_clk_start = 0;
        figure_clk_end   = 0;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 9.708;
        // Expectations of the frozen cases from a folder of tests/cases
        if ($value$plusargs("expect=%s", expect_folder))
            expect_folder = {expect_folder, "/"};
        else
            expect_folder = "";
        random_state = seed * 32'h9e3779b9 + 32'h1234567;
        if (random_state == 0)
            random_state = 1;

        clk_period      = period_ns;
        uc_period       = UC_PERIOD;
        gaps            = 1'b0;
        check_underflow = 1'b1;
        case_name       = "workload";
        target_samples  = 0;
        figure_last     = 0;

        if (test_name == "throughput") begin
            uc_period       = FAST_UC;
            check_underflow = 1'b0;
            target_samples  = DAB_SYMBOL2 + 400;
            figure_first    = 12000;
            figure_last     = 16000;
        end else if (test_name == "protocol") begin
            case_name = "protocol";
            gaps      = 1'b1;
        end else if (test_name == "peak") begin
            case_name = "peak";
        end else if (test_name == "back_to_back") begin
            case_name = $sformatf("lanes%0d/back_to_back", MAC_LANES);
        end else if (test_name == "test_mode") begin
            test_mode = 1'b1;
        end else if (test_name == "eco1") begin
            if (!$value$plusargs("case=%s", case_name))
                fail("no case for test eco1");
            split_cases(case_name);
            case_name = {"eco1/", eco1_cases[0]};
        end else if (test_name != "workload" && test_name != "uc_reset" && test_name != "stop"
                     && test_name != "core_reset" && test_name != "both_resets") begin
            fail("unknown test");
        end

`ifndef BENCH_LANES
        if (MAC_LANES != 4)
            fail("MAC_LANES other than 4 reaches the design only with BENCH_LANES defined");
`endif
        load_case(case_name);
        if (target_samples == 0)
            target_samples = compare_from + expect_count;
        if (figure_first < 0)
            figure_first = STARTUP;
        if (figure_last == 0)
            figure_last = target_samples;
        $display("test %s: case %s, %0d stream entries, %0d samples, clk %0.3f ns, uc_clk %0.3f ns, seed %0d",
                 test_name, case_name, stream_count, expect_count, clk_period, uc_period, seed);

        // Power-on reset
        clocks_on = 1'b1;

        // A reset held from time zero gives no falling edge in a two-state
        // simulator, so flops behind a closed clock gate would keep their start
        // values, and a synchronizer that starts at 0 passes no edge on. Both
        // resets therefore fall once before the first edge with the
        // synchronizers bypassed.
        test_mode = 1'b1;
        rst_n     = 1'b1;
        uc_rst_n  = 1'b1;
        #0.5;
        rst_n     = 1'b0;
        uc_rst_n  = 1'b0;
        #0.5;
        test_mode = test_name == "test_mode";
        if (test_name == "both_resets") begin
            #(reset_length());
        end else begin
            #(10.0 * uc_period + 3.0);
        end
        if (test_mode) begin
            uc_rst_n = 1'b1;
            release_core_reset_bypassed();
        end else begin
            rst_n    = 1'b1;
            uc_rst_n = 1'b1;
        end
        powered  = 1'b1;

        if (test_name == "core_reset")
            run_core_reset();
        else if (test_name == "test_mode")
            run_test_mode();
        else if (test_name == "stop")
            run_stop();
        else if (test_name == "uc_reset")
            run_uc_reset();
        else if (test_name == "both_resets")
            run_both_resets();
        else if (test_name == "back_to_back")
            run_back_to_back();
        else
            wait_samples(target_samples);
        if (test_name == "throughput")
            run_restart();
        if (test_name == "eco1")
            run_further_cases();
        finished = 1'b1;

        // Figures
        if (test_name == "workload") begin
            if (figure_uc_end <= figure_uc_start)
                fail("no window for uc_cycles_per_sample");
            $display("FIGURE uc_cycles_per_sample %0.3f",
                     real'(figure_uc_end - figure_uc_start) / real'(figure_last - figure_first));
        end
        if (test_name == "throughput") begin
            if (figure_clk_end <= figure_clk_start)
                fail("no window for core_cycles_per_sample");
            $display("FIGURE core_cycles_per_sample %0.3f",
                     real'(figure_clk_end - figure_clk_start) / real'(figure_last - figure_first));
        end

        if (errors == 0) begin
            $display("%s: %0d egress samples compared", test_name, egress_index);
            $display("BENCH PASS");
        end
        $finish;
    end

    // ECO 1 case list, separated by commas
    task automatic split_cases(string list);
        int start;
        start = 0;
        for (int index = 0; index <= list.len(); index++)
            if (index == list.len() || list.getc(index) == ",") begin
                if (index == start)
                    fail($sformatf("empty case name in %s", list));
                eco1_cases.push_back(list.substr(start, index - 1));
                start = index + 1;
            end
    endtask

    // Each further ECO 1 case starts from both resets, as at power-on, and
    // the stream is loaded while they are low
    task automatic run_further_cases();
        for (int k = 1; k < eco1_cases.size(); k++) begin
            $display("case %s: %0d egress samples compared", case_name, egress_index - compare_from);
            rst_n    = 1'b0;
            uc_rst_n = 1'b0;
            case_name = {"eco1/", eco1_cases[k]};
            load_case(case_name);
            target_samples = compare_from + expect_count;
            #(10.0 * uc_period + 3.0);
            rst_n    = 1'b1;
            uc_rst_n = 1'b1;
            $display("case %s: %0d stream entries, %0d samples from sample %0d",
                     case_name, stream_count, expect_count, compare_from);
            wait_samples(target_samples);
        end
    endtask

    // Core reset alone: in the middle of a DRM+ frame packet, then swept over
    // the uc_clk cycles of a FIFO transfer, then during the composite
    task automatic run_core_reset();
        int words;
        words = random_range(100, 900);
        wait_inside_packet(4'd3, words);
        #(random_range(0, 9) * 1.0);
        $display("core reset %0d words into a DRM_FRAME packet", words);
        pulse_core_reset(reset_length());

        for (int k = 0; k < 6; k++) begin
            wait_samples(64 + 48 * k);
            wait_uc_after_sample(k);
            #(clk_period * real'(k) / 6.0);
            $display("core reset %0d uc_clk cycles after sample %0d", k, egress_index - 1);
            pulse_core_reset(reset_length());
        end

        wait_samples(first_nonzero + 300);
        #(random_range(0, 30) * 1.0);
        $display("core reset at sample %0d", egress_index);
        pulse_core_reset(reset_length());
        wait_samples(first_nonzero + 1200);
    endtask

    // uc_clk reset alone in the middle of a DRM+ frame packet, then during
    // the composite, swept over a FIFO transfer
    task automatic run_uc_reset();
        wait_inside_packet(4'd3, random_range(100, 900));
        pulse_uc_reset(reset_length());

        wait_samples(first_nonzero + 200);
        for (int k = 0; k < 8; k++) begin
            wait_uc_after_sample(k);
            #(uc_period * real'(k) / 8.0);
            uc_reset_and_resync(reset_length());
            wait_samples(egress_index + 120);
        end

        // The FIFO refills for about 170 steps after the release, so the
        // engine takes its steps back to back across the DAB symbol boundary.
        // The engine runs 16 samples ahead of the egress with a full FIFO.
        wait_samples(DAB_SYMBOL2 - 1024 - 16 - 100);
        uc_reset_and_resync(reset_length());
        wait_samples(DAB_SYMBOL2 + 200);
    endtask

    // uc_clk reset alone, released about 43 steps before DRM+ symbol 1 and
    // again before symbol 2 starts, first at the minimum length and then one
    // uc_clk period longer. The FIFO refills for about 170 steps after each
    // release, so the engine takes its steps back to back across the
    // boundary, and at six and eight lanes the last DRM+ play read of a
    // symbol is presented in the first cycle after the roles have swapped.
    task automatic run_back_to_back();
        wait_samples(DRM_SYMBOL1 - LEAD_SAMPLES - 16 - 2 * BOUNDARY_LEAD);
        uc_reset_and_resync(reset_length());
        wait_samples(DRM_SYMBOL2 - LEAD_SAMPLES - 16 - 2 * BOUNDARY_LEAD);
        uc_reset_and_resync(reset_length() + UC_PERIOD);
        wait_samples(target_samples);
    endtask

    // test_mode high: both resets bypass their synchronizers, and the FIFO
    // must still run after the release of either reset alone
    task automatic run_test_mode();
        wait_samples(first_nonzero + 100);
        uc_reset_and_resync(reset_length());
        wait_samples(egress_index + 100);
        $display("core reset with test_mode high at sample %0d", egress_index);
        rst_n = 1'b0;
        #(reset_length());
        release_core_reset_bypassed();
        wait_samples(200);
    endtask

    // TIMING with run = 0 while the first builds run, each time followed by
    // the whole case again, then once in the composite
    localparam int EARLY_STOPS = 6;
    localparam int EARLY_SAMPLES [EARLY_STOPS] = '{20, 60, 150, 300, 500, 800};

    task automatic run_stop();
        for (int k = 0; k < EARLY_STOPS; k++) begin
            wait_samples(replay_base + EARLY_SAMPLES[k] + random_range(0, 9));
            $display("stop %0d samples after the start", egress_index - replay_base);
            stop_request = 1'b1;
            wait (stop_sent && stop_state == STOP_IDLE && !stop_request);
        end
        wait (stop_switched);

        wait_samples(first_nonzero + random_range(50, 300));
        stop_switched = 1'b0;
        stop_request  = 1'b1;
        wait (stop_switched);

        // Restart once the builds of the replay are over, so that the first
        // step comes while old samples are still in the engine
        wait_samples(first_nonzero + 1200);
        run_restart();
    endtask

    // Restart by TIMING with run = 1, after which the new run stays silent.
    // The replay then stores the DRM+ frames while running, and its own
    // TIMING packet restarts at DRM+ position 399,360 with no job to wait
    // for. The first step hands over the stores that the clean-up has just
    // emptied, so every request must stay high. Whether the engine takes
    // that step at once depends on the phase of its step, so the TIMING
    // packet is delayed by a growing number of cycles on each repeat. In the
    // runs at the nominal uc_clk a uc_clk reset during the last frame lets
    // the engine run unheld.
    localparam int RESTARTS = 24;

    task automatic run_restart();
        stop_switched = 1'b0;
        restart       = 1'b1;
        for (int k = 0; k < RESTARTS; k++) begin
            timing_delay = k;
            stop_request = 1'b1;
            wait (!stop_request && stop_state == STOP_IDLE);
            wait (last_header_type == 4'd3 && in_req[4:1] == 4'b0000);
            if (uc_period == UC_PERIOD)
                uc_reset_and_resync(reset_length());
            wait (last_header_type == TIMING_HEADER[31:28]);
            wait (last_header_type == 4'd2);
            $display("restart %0d: DRM+ frames stored, TIMING at DRM+ position 399,360 held %0d cycles",
                     k, timing_delay);
        end
        wait (stop_switched);
        wait_samples(LEAD_SAMPLES + 200);
        if (stop_state != STOP_IDLE)
            fail("in_req has not returned to 5'b11111 after the restart");
    endtask

    // Both resets at the minimum length from a random start state, then
    // together in mid-traffic
    task automatic run_both_resets();
        for (int k = 0; k < 3; k++) begin
            wait_samples(random_range(100, 600));
            #(random_range(0, 97) * 1.0);
            $display("both resets at sample %0d", egress_index);
            pulse_both_resets(reset_length());
        end
        wait_samples(first_nonzero + 1200);
    endtask

endmodule
