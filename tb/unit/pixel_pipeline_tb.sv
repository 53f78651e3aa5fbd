`timescale 1ns / 1ps

// Unit bench of pixel_pipeline: window-set and ring models, frame timing and clock-enable checks
module pixel_pipeline_tb #(
    parameter int WINDOW_COUNT = 40
);

    localparam int FRAME_PAIRS = 15250;
    localparam int LAST_PAIR = FRAME_PAIRS - 1;
    localparam int MAX_WINDOWS = 4096;
    localparam int STORE_WORDS = 65536;
    localparam int CLOSE_LIMIT = 2 * WINDOW_COUNT;

    // Clock and ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic [1:0]   cfg_band = 2'd0;
    logic [11:0]  cfg_charge_limit = 12'd0;
    logic [23:0]  cfg_frame_period = 24'd0;
    logic         stage_valid = 1'b0;
    logic         stage_ready;
    logic         stage_image = 1'b0;
    logic [2:0]   stage_target = 3'd0;
    logic [27:0]  stage_rect = '0;
    logic [9:0]   stage_base = '0;
    logic         drop_staged_images = 1'b0;
    logic         load_allowed;
    logic         load_start = 1'b0;
    logic         load_write = 1'b0;
    logic [8:0]   load_addr = '0;
    logic [63:0]  load_data = '0;
    logic         load_done = 1'b0;
    logic         band_changed = 1'b0;
    logic         tables_valid;
    logic         image_hold;
    logic [9:0]   image_hold_ptr;
    logic         pipeline_cleared;
    logic         fetch_rd_en;
    logic [8:0]   fetch_rd_addr;
    logic [31:0]  rd_data;
    logic         px_valid;
    logic [6:0]   px_row;
    logic [6:0]   px_pair;
    logic [3:0]   px_level;
    logic [511:0] bank_dout;
    logic [127:0] wave_dout;

    always #5.8825 clk = ~clk;

    pixel_pipeline #(
        .WINDOW_COUNT(WINDOW_COUNT)
    ) dut (
        .clk               (clk),
        .free_clk          (clk),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .cfg_band          (cfg_band),
        .cfg_charge_limit  (cfg_charge_limit),
        .cfg_frame_period  (cfg_frame_period),
        .stage_valid       (stage_valid),
        .stage_ready       (stage_ready),
        .stage_image       (stage_image),
        .stage_target      (stage_target),
        .stage_rect        (stage_rect),
        .stage_base        (stage_base),
        .drop_staged_images(drop_staged_images),
        .load_allowed      (load_allowed),
        .load_start        (load_start),
        .load_write        (load_write),
        .load_addr         (load_addr),
        .load_data         (load_data),
        .load_done         (load_done),
        .band_changed      (band_changed),
        .tables_valid      (tables_valid),
        .image_hold        (image_hold),
        .image_hold_ptr    (image_hold_ptr),
        .pipeline_cleared  (pipeline_cleared),
        .fetch_rd_en       (fetch_rd_en),
        .fetch_rd_addr     (fetch_rd_addr),
        .rd_data           (rd_data),
        .px_valid          (px_valid),
        .px_row            (px_row),
        .px_pair           (px_pair),
        .px_level          (px_level),
        .bank_bist_men     (8'd0),
        .bank_bist_wen     (1'b0),
        .bank_bist_ren     (1'b0),
        .bank_bist_addr    (11'd0),
        .bank_bist_din     (64'd0),
        .bank_bist_capture (8'd0),
        .bank_dout         (bank_dout),
        .wave_bist_men     (2'd0),
        .wave_bist_wen     (1'b0),
        .wave_bist_ren     (1'b0),
        .wave_bist_addr    (9'd0),
        .wave_bist_din     (64'd0),
        .wave_bist_capture (1'b0),
        .wave_dout         (wave_dout)
    );

    // Probes: the datapath's ports and the match stage's input
    logic        issue_valid;
    logic        issue_clear;
    logic [13:0] issue_pair;
    logic [6:0]  issue_row;
    logic [6:0]  issue_col;
    logic        issue_last;
    logic [2:0]  target_even;
    logic [2:0]  target_odd;
    logic        out_valid;
    logic        out_clear;
    logic        out_last;
    logic        out_due;
    logic        out_queued;
    logic [6:0]  out_row;
    logic [6:0]  out_col;
    logic        bank_clock_enable;
    logic        wave_clock_enable;
    logic        scan_busy;
    logic        match_enable;
    logic        seq_valid;
    logic        seq_clear;
    logic [6:0]  seq_row;
    logic [6:0]  seq_col;

    assign issue_valid = dut.u_datapath.issue_valid;
    assign issue_clear = dut.u_datapath.issue_clear;
    assign issue_pair = dut.u_datapath.issue_pair;
    assign issue_row = dut.u_datapath.issue_row;
    assign issue_col = dut.u_datapath.issue_col;
    assign issue_last = dut.u_datapath.issue_last;
    assign target_even = dut.u_datapath.target_even;
    assign target_odd = dut.u_datapath.target_odd;
    assign out_valid = dut.u_datapath.out_valid;
    assign out_clear = dut.u_datapath.out_clear;
    assign out_last = dut.u_datapath.out_last;
    assign out_due = dut.u_datapath.out_due;
    assign out_queued = dut.u_datapath.out_queued;
    assign out_row = dut.u_datapath.out_row;
    assign out_col = dut.u_datapath.out_col;
    assign bank_clock_enable = dut.u_datapath.bank_clock_enable;
    assign wave_clock_enable = dut.u_datapath.wave_clock_enable;
    assign scan_busy = dut.u_datapath.scan_busy;
    assign match_enable = dut.match_enable;
    assign seq_valid = dut.u_scheduler.seq_valid;
    assign seq_clear = dut.u_scheduler.seq_clear;
    assign seq_row = dut.u_scheduler.seq_row;
    assign seq_col = dut.u_scheduler.seq_col;

    // Results
    int passed = 0;
    int failed = 0;

    function automatic void check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $error("%s", what);
            if (failed >= 20) $fatal(1, "pixel_pipeline_tb: stopped after %0d failures", failed);
        end
    endfunction

    // Waits of the stimulus end with a failure after this many cycles
    localparam int WAIT_LIMIT = 200000;

    initial begin
        #(12ns * 2_000_000);
        $fatal(1, "pixel_pipeline_tb: time limit reached");
    end

    // Ring model: a request in cycle n gives its word in cycle n+2, and any
    // other cycle returns noise
    logic [31:0] ring [512];
    logic [31:0] ring_stage;

    always @(posedge clk) begin
        ring_stage <= fetch_rd_en ? ring[fetch_rd_addr] : $urandom;
        rd_data <= ring_stage;
    end

    // Windows
    bit         w_image [MAX_WINDOWS];
    int         w_target [MAX_WINDOWS];
    int         w_pair0 [MAX_WINDOWS];
    int         w_pair1 [MAX_WINDOWS];
    int         w_row0 [MAX_WINDOWS];
    int         w_row1 [MAX_WINDOWS];
    int         w_base [MAX_WINDOWS];
    int         w_store [MAX_WINDOWS];
    int         w_frame [MAX_WINDOWS];
    logic [31:0] store [STORE_WORDS];
    int         window_total = 0;
    int         offer_id = 0;
    int         store_total = 0;
    int         ring_next = 0;

    function automatic int new_fill(input int row0, input int row1, input int pair0, input int pair1,
                                    input int target);
        int id;
        id = window_total++;
        w_image[id] = 1'b0;
        w_target[id] = target;
        w_row0[id] = row0;
        w_row1[id] = row1;
        w_pair0[id] = pair0;
        w_pair1[id] = pair1;
        w_base[id] = 0;
        w_store[id] = 0;
        w_frame[id] = -1;
        return id;
    endfunction

    // Image words go into the ring model at the next free pointer. The keep
    // share sets how many nibbles out of 16 are 6 or 7, and bit 3 is random.
    function automatic int new_image(input int row0, input int row1, input int pair0, input int pair1,
                                     input int keep_share);
        int id;
        int words;
        int pixels;
        logic [31:0] word;
        id = window_total++;
        pixels = 2 * (row1 - row0 + 1) * (pair1 - pair0 + 1);
        words = (pixels + 7) / 8;
        w_image[id] = 1'b1;
        w_target[id] = 0;
        w_row0[id] = row0;
        w_row1[id] = row1;
        w_pair0[id] = pair0;
        w_pair1[id] = pair1;
        w_base[id] = ring_next;
        w_store[id] = store_total;
        w_frame[id] = -1;
        for (int k = 0; k < words; k++) begin
            for (int n = 0; n < 8; n++) begin
                if (int'($urandom % 16) < keep_share) begin
                    word[4 * n +: 4] = 4'(6 + $urandom % 2 + 8 * ($urandom % 2));
                end else begin
                    word[4 * n +: 4] = 4'($urandom % 6 + 8 * ($urandom % 2));
                end
            end
            store[store_total + k] = word;
            ring[(ring_next + k) % 512] = word;
        end
        store_total += words;
        ring_next = (ring_next + words) % 1024;
        return id;
    endfunction

    function automatic logic [2:0] keep_to_none(input int color);
        return (color % 8) >= 6 ? 3'd7 : 3'(color % 8);
    endfunction

    // Window sets as the specification defines them
    int staged_ids[$];
    int match_ids[$];
    int drain_ids[$];
    int match_frame = 0;
    bit held_valid = 1'b0;
    int held_addr = 0;
    int drain_until = 0;

    typedef struct packed {
        logic [13:0] pair;
        logic [2:0]  even;
        logic [2:0]  odd;
    } expect_t;

    expect_t expected[$];
    int      expected_reads[$];

    function automatic bit covers(input int id, input int row, input int col);
        return row >= w_row0[id] && row <= w_row1[id] && col >= w_pair0[id] && col <= w_pair1[id];
    endfunction

    function automatic expect_t expect_pair(input int row, input int col, input bit first);
        expect_t result;
        int id;
        int j;
        int addr;
        logic [31:0] word;
        result.pair = 14'(row * 125 + col);
        result.even = 3'd7;
        result.odd = 3'd7;
        if (first) begin
            held_valid = 1'b0;
        end
        for (int k = match_ids.size() - 1; k >= 0; k--) begin
            id = match_ids[k];
            if (covers(id, row, col)) begin
                if (w_image[id]) begin
                    j = (row - w_row0[id]) * (w_pair1[id] - w_pair0[id] + 1) + col - w_pair0[id];
                    word = store[w_store[id] + j / 4];
                    result.even = keep_to_none(int'(word[8 * (j % 4) +: 3]));
                    result.odd = keep_to_none(int'(word[8 * (j % 4) + 4 +: 3]));
                    addr = (w_base[id] + j / 4) % 512;
                    if (!held_valid || held_addr != addr) begin
                        expected_reads.push_back(addr);
                    end
                    held_valid = 1'b1;
                    held_addr = addr;
                end else begin
                    result.even = keep_to_none(w_target[id]);
                    result.odd = keep_to_none(w_target[id]);
                end
                break;
            end
        end
        return result;
    endfunction

    // Targets of the first and last pairs per frame, for the directed checks
    logic [2:0] first_even [int];
    logic [2:0] row2_even [int];
    logic [2:0] last_even [int];

    // Monitor state
    int cycle = 0;
    int issue_at [$];
    int issue_pair_at [$];
    int last_issue = -1000;
    int expected_next_pair = 0;
    bit pass_is_clear = 1'b0;
    int pass_count_clear = 0;
    int clear_pairs = 0;
    int frame_starts = 0;
    int prev_frame_start = -1;
    int spacing_log[$];
    int gap_log[$];
    int bank_low_last = 0;
    int wave_low_last = 0;
    int enable_needed_until = -1;
    int enable_idle_since = -1;
    bit flight = 1'b0;
    bit cleared_seen = 1'b0;
    bit due_acc = 1'b0;
    bit queued_acc = 1'b0;
    bit last_due = 1'b0;
    bit last_queued = 1'b0;
    bit recheck_expected = 1'b0;
    int frame_windows [int];
    int scan_kick = 0;
    int px_expected = 0;
    int due_since = -1;
    int reads_seen = 0;
    int staged_slots = 0;
    int closing_from = -1;
    int idle_run = 0;
    bit clear_running = 1'b0;
    int issue_frame_at [$];
    int start_cycle [int];
    int gap_before [int];

    function automatic int period_eff(input int period);
        if (period <= FRAME_PAIRS) return FRAME_PAIRS;
        if (period < 15259) return 15259;
        return period;
    endfunction

    function automatic int oldest_image(input int ids[$]);
        foreach (ids[k]) begin
            if (w_image[ids[k]]) return w_base[ids[k]];
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        cycle++;
        if (!rst_n) begin
            staged_ids.delete();
            match_ids.delete();
            drain_ids.delete();
            expected.delete();
            expected_reads.delete();
            issue_at.delete();
            issue_pair_at.delete();
            issue_frame_at.delete();
            staged_slots = 0;
            closing_from = -1;
            idle_run = 0;
            clear_running = 1'b0;
            pass_is_clear = 1'b0;
            flight = 1'b0;
            cleared_seen = 1'b0;
            due_acc = 1'b0;
            queued_acc = 1'b0;
            last_due = 1'b0;
            last_queued = 1'b0;
            recheck_expected = 1'b0;
            prev_frame_start = -1;
            last_issue = -1000;
            enable_needed_until = -1;
            held_valid = 1'b0;
            px_expected = 0;
            due_since = -1;
            scan_kick = 0;
        end else begin
            // Scan in progress from the pulse that starts it until scan_busy falls
            if (scan_kick != 0 && cycle > scan_kick + 1 && !scan_busy) scan_kick = 0;

            // Outputs of the window sets and load_allowed, before this edge's updates
            begin
                bit idle;
                bit drain_ending;
                int hold;
                drain_ending = drain_ids.size() != 0 && cycle >= drain_until - 2;
                idle = cleared_seen && !flight && !last_due && staged_ids.size() == 0
                    && match_ids.size() == 0 && !scan_busy && scan_kick == 0 && !recheck_expected;
                if (load_allowed) begin
                    check(idle && (drain_ids.size() == 0 || drain_ending),
                          $sformatf("load_allowed high while busy (cycle %0d)", cycle));
                end
                idle_run = (idle && drain_ids.size() == 0) ? idle_run + 1 : 0;
                if (idle_run >= 3) begin
                    check(load_allowed, $sformatf("load_allowed low on an idle pipeline (cycle %0d)", cycle));
                end
                if (closing_from >= 0 && stage_ready) closing_from = -1;
                if (closing_from >= 0) begin
                    check(cycle - closing_from <= CLOSE_LIMIT,
                          $sformatf("staged set still closing up %0d cycles after a drop", cycle - closing_from));
                    check(match_enable, $sformatf("match clock closed while the staged set closes up (cycle %0d)", cycle));
                end else begin
                    check(stage_ready == (staged_slots < WINDOW_COUNT),
                          $sformatf("stage_ready %0d with %0d slots used (cycle %0d)", stage_ready, staged_slots, cycle));
                end
                hold = oldest_image(staged_ids);
                if (oldest_image(match_ids) >= 0) hold = oldest_image(match_ids);
                if (drain_ids.size() != 0 && oldest_image(drain_ids) >= 0) hold = oldest_image(drain_ids);
                if (!drain_ending) begin
                    check(image_hold == (hold >= 0), $sformatf("image_hold %0d, expected %0d (cycle %0d)",
                          image_hold, hold >= 0, cycle));
                    if (hold >= 0) begin
                        check(int'(image_hold_ptr) == hold, $sformatf("image_hold_ptr %0d, expected %0d (cycle %0d)",
                              image_hold_ptr, hold, cycle));
                    end
                end
            end

            // Datapath results
            if (out_valid) begin
                if (out_row == 7'd0 && out_col == 7'd0) begin
                    due_acc = out_due;
                    queued_acc = out_queued;
                end else begin
                    due_acc |= out_due;
                    queued_acc |= out_queued;
                end
            end
            if (out_last) begin
                flight = 1'b0;
                if (out_clear) begin
                    cleared_seen = 1'b1;
                    clear_running = 1'b0;
                end else begin
                    last_due = due_acc;
                    last_queued = queued_acc;
                end
            end
            if (out_clear && out_last) begin
                check(clear_pairs == FRAME_PAIRS, $sformatf("clearing pass of %0d pairs", clear_pairs));
            end

            // Pass structure, frame period and the gap rule
            if (!bank_clock_enable) bank_low_last = cycle;
            if (!wave_clock_enable) wave_low_last = cycle;
            if (issue_valid) begin
                if (issue_pair == 14'd0) begin
                    check(cycle - last_issue - 1 == 0 || cycle - last_issue - 1 >= 9,
                          $sformatf("gap of %0d cycles between passes", cycle - last_issue - 1));
                    check(cycle - bank_low_last > 2 && cycle - wave_low_last > 2,
                          "clock enables not open two cycles before the first issue");
                    if (issue_clear) begin
                        pass_count_clear++;
                        clear_pairs = 0;
                        clear_running = 1'b1;
                    end else begin
                        frame_starts++;
                        start_cycle[frame_starts] = cycle;
                        gap_before[frame_starts] = cycle - last_issue - 1;
                        if (prev_frame_start >= 0) begin
                            spacing_log.push_back(cycle - prev_frame_start);
                            gap_log.push_back(cycle - last_issue - 1);
                            check(cycle - prev_frame_start >= period_eff(int'(cfg_frame_period)),
                                  $sformatf("frame after %0d cycles, period %0d", cycle - prev_frame_start,
                                            cfg_frame_period));
                        end
                        prev_frame_start = cycle;
                        check(!pass_is_clear || cleared_seen, "frame before the clearing pass ended");
                    end
                    pass_is_clear = issue_clear;
                end else begin
                    check(last_issue == cycle - 1 && int'(issue_pair) == expected_next_pair,
                          $sformatf("pair %0d out of sequence (cycle %0d)", issue_pair, cycle));
                    check(issue_clear == pass_is_clear, "clear flag changed inside a pass");
                end
                check(int'(issue_row) * 125 + int'(issue_col) == int'(issue_pair), "row and column disagree with pair");
                check(issue_last == (int'(issue_pair) == LAST_PAIR), "issue_last misplaced");
                if (issue_clear) clear_pairs++;
                expected_next_pair = int'(issue_pair) + 1;
                last_issue = cycle;
                if (issue_last) begin
                    enable_needed_until = cycle + 14;
                end
                if (!issue_clear) begin
                    issue_at.push_back(cycle);
                    issue_pair_at.push_back(int'(issue_pair));
                    issue_frame_at.push_back(frame_starts);
                end
            end

            // Clock enables
            if (cycle <= enable_needed_until) begin
                check(bank_clock_enable && wave_clock_enable, "clock enables closed within 14 cycles of the last issue");
            end
            if ((bank_clock_enable || wave_clock_enable || match_enable)
                && cycle - last_issue > 24 && !seq_valid && !stage_valid && !drop_staged_images
                && closing_from < 0) begin
                if (enable_idle_since < 0) enable_idle_since = cycle;
                check(cycle - enable_idle_since < 6, $sformatf("clock enable open while idle (cycle %0d)", cycle));
            end else begin
                enable_idle_since = -1;
            end

            // Targets four cycles after the issue
            if (issue_at.size() != 0 && issue_at[0] == cycle - 4) begin
                expect_t want;
                int pair;
                int frame_of;
                pair = issue_pair_at.pop_front();
                frame_of = issue_frame_at.pop_front();
                void'(issue_at.pop_front());
                if (expected.size() == 0) begin
                    check(1'b0, $sformatf("pair %0d issued without a match", pair));
                end else begin
                    want = expected.pop_front();
                    check(int'(want.pair) == pair, $sformatf("match order: pair %0d against %0d", want.pair, pair));
                    check(target_even == want.even && target_odd == want.odd,
                          $sformatf("frame %0d pair %0d: targets %0d/%0d, expected %0d/%0d", frame_of, pair,
                                    target_even, target_odd, want.even, want.odd));
                end
                if (pair == 0) first_even[frame_of] = target_even;
                if (pair == 250) row2_even[frame_of] = target_even;
                if (pair == LAST_PAIR) last_even[frame_of] = target_even;
                if (pair == LAST_PAIR) drain_ids.delete();
            end

            // Match stage: set change at pair 0, retire after the last pair
            if (seq_valid && !seq_clear) begin
                if (seq_row == 7'd0 && seq_col == 7'd0) begin
                    match_frame++;
                    match_ids = staged_ids;
                    staged_ids.delete();
                    staged_slots = 0;
                    closing_from = -1;
                    frame_windows[match_frame] = match_ids.size();
                    foreach (match_ids[k]) w_frame[match_ids[k]] = match_frame;
                    check(match_ids.size() != 0 || recheck_expected || due_acc || last_due,
                          $sformatf("frame %0d started with nothing due", match_frame));
                    check(tables_valid && !scan_busy, "frame started without valid tables");
                    recheck_expected = 1'b0;
                    due_since = -1;
                end
                expected.push_back(expect_pair(int'(seq_row), int'(seq_col), seq_row == 7'd0 && seq_col == 7'd0));
                if (seq_row == 7'd121 && seq_col == 7'd124) begin
                    drain_ids = match_ids;
                    drain_until = cycle + 7;
                    match_ids.delete();
                end
            end
            if (seq_valid) flight = 1'b1;

            // Ring reads
            if (fetch_rd_en) begin
                reads_seen++;
                if (expected_reads.size() == 0) begin
                    check(1'b0, $sformatf("unexpected ring read at %0d", fetch_rd_addr));
                end else begin
                    int want_addr;
                    want_addr = expected_reads.pop_front();
                    check(int'(fetch_rd_addr) == want_addr,
                          $sformatf("ring read at %0d, expected %0d", fetch_rd_addr, want_addr));
                end
            end

            // Staging; the windows that a drop keeps close up, and staging
            // waits for that unless nothing is left
            if (drop_staged_images) begin
                int kept[$];
                kept.delete();
                foreach (staged_ids[k]) begin
                    if (!w_image[staged_ids[k]]) kept.push_back(staged_ids[k]);
                end
                if (kept.size() != 0 && kept.size() != staged_ids.size() && closing_from < 0) closing_from = cycle + 1;
                staged_ids = kept;
                staged_slots = kept.size();
            end
            if (stage_valid && stage_ready) begin
                staged_ids.push_back(offer_id);
                staged_slots++;
            end

            // Loads and scans
            if (load_done || band_changed) begin
                scan_kick = cycle;
                if (last_queued) recheck_expected = 1'b1;
            end

            // A due frame must start once the period allows
            if ((last_due || staged_ids.size() != 0 || recheck_expected) && !flight && tables_valid
                && scan_kick == 0 && !scan_busy && cleared_seen) begin
                if (due_since < 0) due_since = cycle;
                check(cycle - due_since < 24
                      || cycle - prev_frame_start < period_eff(int'(cfg_frame_period)) + 24,
                      $sformatf("due frame did not start (cycle %0d)", cycle));
            end else begin
                due_since = -1;
            end

            // Levels to row output
            if (px_valid) begin
                check(int'(px_row) * 125 + int'(px_pair) == px_expected,
                      $sformatf("px pair %0d, expected %0d", int'(px_row) * 125 + int'(px_pair), px_expected));
                check(!clear_running, "levels sent during the clearing pass");
                px_expected = (px_expected + 1) % FRAME_PAIRS;
            end
        end
    end

    // Stimulus tasks, all driven at the falling edge

    task automatic offer(input int id);
        offer_id = id;
        stage_image = w_image[id];
        stage_target = 3'(w_target[id]);
        stage_rect = {7'(w_row1[id]), 7'(w_row0[id]), 7'(w_pair1[id]), 7'(w_pair0[id])};
        stage_base = 10'(w_base[id]);
        stage_valid = 1'b1;
        wait_for_ready();
        @(negedge clk);
        stage_valid = 1'b0;
    endtask

    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Waits until the match stage holds the given pair of a frame
    task automatic wait_seq(input int pair);
        int waited;
        waited = 0;
        while (!(seq_valid && !seq_clear && int'(seq_row) * 125 + int'(seq_col) == pair)) begin
            @(negedge clk);
            waited++;
            if (waited == WAIT_LIMIT) $fatal(1, "pixel_pipeline_tb: pair %0d never reached the match", pair);
        end
    endtask

    task automatic wait_for_ready();
        int waited;
        waited = 0;
        while (!stage_ready) begin
            @(negedge clk);
            waited++;
            if (waited == WAIT_LIMIT) $fatal(1, "pixel_pipeline_tb: staged set never ready");
        end
    endtask

    task automatic wait_load_allowed();
        int waited;
        waited = 0;
        while (!load_allowed) begin
            @(negedge clk);
            waited++;
            if (waited == WAIT_LIMIT) $fatal(1, "pixel_pipeline_tb: load never allowed");
        end
    endtask

    task automatic wait_frames_idle(input int limit);
        int waited;
        waited = 0;
        while ((flight || seq_valid || staged_ids.size() != 0 || last_due || recheck_expected
                || scan_busy) && waited < limit) begin
            @(negedge clk);
            waited++;
        end
        check(waited < limit, "pipeline did not go idle");
        cycles(40);
    endtask

    task automatic restart_chip();
        int waited;
        rst_n = 1'b0;
        cycles(4);
        rst_n = 1'b1;
        waited = 0;
        pass_count_clear = 0;
        while (!pipeline_cleared && waited < 20000) begin
            check(!load_allowed && !tables_valid, "load allowed or tables valid during the clearing pass");
            @(negedge clk);
            waited++;
        end
        check(pipeline_cleared && pass_count_clear == 1 && waited >= FRAME_PAIRS && waited < FRAME_PAIRS + 30,
              $sformatf("clearing pass: %0d passes, cleared after %0d cycles", pass_count_clear, waited));
        cycles(2);
        check(load_allowed && !tables_valid, "load not allowed after the clearing pass");
    endtask

    // One table word per cycle: every transition has a +1 step at phase 0, so
    // P = 1 and M = 0, and a limit of 0 holds every target in the queue
    task automatic load_tables();
        int waited;
        wait_load_allowed();
        load_start = 1'b1;
        cycles(1);
        load_start = 1'b0;
        cycles(2);
        check(!tables_valid, "tables valid during a load");
        for (int a = 0; a < 512; a++) begin
            load_write = 1'b1;
            load_addr = 9'(a);
            load_data = a[0] ? 64'd0 : 64'd1;
            cycles(1);
        end
        load_write = 1'b0;
        cycles(3);
        load_done = 1'b1;
        cycles(1);
        load_done = 1'b0;
        waited = 0;
        while (!tables_valid && waited < 4000) begin
            check(!load_allowed || !scan_busy, "load allowed during the scan");
            @(negedge clk);
            waited++;
        end
        check(tables_valid && waited > 2000, $sformatf("tables valid %0d cycles after the load", waited));
    endtask

    task automatic change_band();
        wait_load_allowed();
        band_changed = 1'b1;
        cycles(1);
        band_changed = 1'b0;
        cycles(3);
        check(!load_allowed && tables_valid, "band change: load allowed or tables invalid during its scan");
    endtask

    function automatic int random_rect_fill(input int target);
        int row0;
        int pair0;
        row0 = $urandom % 122;
        pair0 = $urandom % 125;
        return new_fill(row0, row0 + int'($urandom % (122 - row0)), pair0,
                        pair0 + int'($urandom % (125 - pair0)), target);
    endfunction

    // Image windows of at most max_words ring words, placed at random
    function automatic int random_rect_image(input int max_words, input int keep_share);
        int row0;
        int pair0;
        int width;
        int height;
        width = 1 + $urandom % (4 * max_words > 125 ? 125 : 4 * max_words);
        height = 1 + $urandom % (4 * max_words / width > 122 ? 122 : 4 * max_words / width);
        row0 = $urandom % (123 - height);
        pair0 = $urandom % (126 - width);
        return new_image(row0, row0 + height - 1, pair0, pair0 + width - 1, keep_share);
    endfunction

    function automatic bit all_equal(input int values[$], input int want);
        foreach (values[k]) begin
            if (values[k] != want) return 1'b0;
        end
        return values.size() != 0;
    endfunction

    function automatic bit all_within(input int values[$], input int low, input int high);
        foreach (values[k]) begin
            if (values[k] < low || values[k] > high) return 1'b0;
        end
        return values.size() != 0;
    endfunction

    // Scenarios
    initial begin
        int first;
        int frame;
        int ids[$];
        int count;

        #1 rst_n = 1'b0;
        cycles(3);

        // Clearing pass, load and idle clocks
        restart_chip();
        load_tables();
        cycles(2000);
        check(!bank_clock_enable && !wave_clock_enable && !match_enable, "clocks open on an idle chip");

        // Windows staged during a frame become active at the next frame's
        // pair 0, and that frame follows back to back. Targets stay held
        // (limit 0), so only windows make frames due here.
        cfg_frame_period = 24'd0;
        cfg_charge_limit = 12'd0;
        offer(random_rect_fill(1));
        wait_seq(7000);
        frame = match_frame;
        ids = {};
        for (int k = 0; k < 5; k++) ids.push_back(random_rect_fill(k));
        ids.push_back(new_fill(0, 0, 0, 0, 4));
        foreach (ids[k]) offer(ids[k]);
        wait_frames_idle(100000);
        foreach (ids[k]) check(w_frame[ids[k]] == frame + 1, "window staged during a frame not in the next frame");
        check(start_cycle[frame + 1] - start_cycle[frame] == FRAME_PAIRS, "frame with staged windows not back to back");
        check(first_even[frame + 1] == 3'd4, "pair 0 did not take the next frame's window");
        check(load_allowed, "held targets block loads");

        // Frame boundary: a window accepted with the last pair at the match
        // goes to the next frame, one accepted with pair 0 to the frame after
        offer(new_fill(0, 5, 0, 5, 1));
        wait_seq(9000);
        frame = match_frame;
        offer(new_fill(50, 60, 10, 20, 5));
        ids = {new_fill(0, 0, 0, 0, 2), new_fill(0, 0, 0, 0, 3)};
        wait_seq(LAST_PAIR - 1);
        @(negedge clk);
        offer(ids[0]);
        offer(ids[1]);
        wait_frames_idle(100000);
        check(w_frame[ids[0]] == frame + 1 && w_frame[ids[1]] == frame + 2,
              $sformatf("boundary windows in frames %0d and %0d, expected %0d and %0d",
                        w_frame[ids[0]], w_frame[ids[1]], frame + 1, frame + 2));
        check(first_even[frame + 1] == 3'd2 && first_even[frame + 2] == 3'd3,
              "pair 0 took the wrong boundary window");
        check(start_cycle[frame + 2] - start_cycle[frame + 1] == FRAME_PAIRS, "boundary frames not back to back");

        // A window staged with the last pair of a frame that is not due, or a
        // few cycles later, starts the next frame nine cycles after that pair
        for (int delay = 0; delay < 4; delay++) begin
            offer(new_fill(0, 0, 0, 0, 1));
            wait_seq(LAST_PAIR);
            frame = match_frame;
            cycles(delay);
            offer(new_fill(1, 1, 1, 1, 2));
            wait_frames_idle(100000);
            check(w_frame[window_total - 1] == frame + 1 && gap_before[frame + 1] == 9,
                  $sformatf("window staged %0d cycles after the last pair: gap %0d", delay, gap_before[frame + 1]));
        end

        // Two back-to-back frames of WINDOW_COUNT windows each, with the first and last
        // pairs taking their own frame's newest window. Both sets are staged
        // during the frame before their own.
        offer(new_fill(0, 0, 0, 0, 5));
        wait_seq(100);
        ring_next = 0;
        ids = {};
        for (int k = 0; k < WINDOW_COUNT - 4; k++) begin
            ids.push_back(k % 3 == 0 ? random_rect_image(16, 3) : random_rect_fill(k % 8));
        end
        ids.push_back(new_fill(0, 121, 0, 124, 0));
        ids.push_back(new_image(0, 1, 0, 124, 0));
        ids.push_back(new_fill(0, 0, 0, 0, 1));
        ids.push_back(new_fill(121, 121, 124, 124, 2));
        foreach (ids[k]) offer(ids[k]);
        wait_seq(100);
        frame = match_frame;
        ids = {};
        for (int k = 0; k < WINDOW_COUNT - 3; k++) begin
            ids.push_back(k % 3 == 1 ? random_rect_image(16, 2) : random_rect_fill(k % 8));
        end
        ids.push_back(new_image(120, 121, 100, 124, 0));
        ids.push_back(new_fill(0, 0, 0, 0, 3));
        ids.push_back(new_fill(121, 121, 124, 124, 4));
        foreach (ids[k]) offer(ids[k]);
        cycles(1);
        check(staged_ids.size() == WINDOW_COUNT && !stage_ready, "staged set not full after WINDOW_COUNT windows");
        wait_frames_idle(100000);
        check(frame_windows[frame] == WINDOW_COUNT && frame_windows[frame + 1] == WINDOW_COUNT,
              "frames did not take WINDOW_COUNT windows each");
        check(start_cycle[frame + 1] - start_cycle[frame] == FRAME_PAIRS, "full frames not back to back");
        check(first_even[frame] == 3'd1 && last_even[frame] == 3'd2
              && first_even[frame + 1] == 3'd3 && last_even[frame + 1] == 3'd4,
              "first or last pair took another frame's window");

        // Overlapping windows with keep nibbles, four frames back to back.
        // The ring space of all four rounds stays within 512 words.
        for (int round = 0; round < 4; round++) begin
            for (int k = 0; k < WINDOW_COUNT; k++) begin
                offer(k % 4 == 0 ? random_rect_image(512 / WINDOW_COUNT, 4) : random_rect_fill($urandom % 8));
            end
            wait_seq(2000);
        end
        wait_frames_idle(100000);

        // Image addressing across rows: odd widths, single pairs, full rows,
        // and words across the end of the ring
        ring_next = 500;
        ids = {new_image(3, 9, 10, 10, 0), new_image(20, 23, 30, 32, 0), new_image(30, 31, 0, 124, 2),
               new_image(40, 47, 5, 11, 1), new_image(60, 62, 120, 124, 0), new_image(121, 121, 0, 124, 0),
               new_image(0, 0, 0, 2, 0)};
        foreach (ids[k]) offer(ids[k]);
        wait_frames_idle(100000);

        // The word held at the end of a frame is read again in the next
        // frame, where the ring holds new contents at the same address
        for (int round = 0; round < 2; round++) begin
            ring_next = 300;
            offer(new_image(70, 70, 40, 43, 0));
            wait_frames_idle(100000);
        end

        // Dropping staged image windows keeps the fill windows in order
        cfg_frame_period = 24'd40000;
        ring_next = 100;
        first = new_fill(0, 121, 0, 124, 1);
        offer(first);
        wait_seq(500);
        ids = {new_fill(10, 20, 10, 20, 2), new_image(10, 20, 10, 20, 0), new_fill(15, 25, 15, 25, 3),
               new_image(0, 3, 0, 3, 0)};
        foreach (ids[k]) offer(ids[k]);
        cycles(5);
        check(image_hold && image_hold_ptr == 10'(w_base[ids[1]]), "image_hold does not name the staged image");
        drop_staged_images = 1'b1;
        cycles(1);
        drop_staged_images = 1'b0;
        cycles(2);
        check(!image_hold && staged_ids.size() == 2, "drop left image windows behind");
        wait_frames_idle(200000);
        check(w_frame[ids[0]] == w_frame[first] + 1 && w_frame[ids[2]] == w_frame[ids[0]]
              && w_frame[ids[1]] < 0 && w_frame[ids[3]] < 0, "dropped or kept windows in the wrong frame");
        check(start_cycle[w_frame[ids[0]]] - start_cycle[w_frame[first]] == 40000, "frame period 40000 not kept");

        // A full set of image windows dropped leaves an empty set that is not due
        offer(new_fill(0, 0, 0, 0, 1));
        wait_seq(500);
        ring_next = 0;
        for (int k = 0; k < WINDOW_COUNT; k++) offer(new_image(k, k, 0, 3, 0));
        check(!stage_ready, "staged set not full");
        cycles(5);
        drop_staged_images = 1'b1;
        cycles(1);
        drop_staged_images = 1'b0;
        cycles(2);
        check(stage_ready && !image_hold && staged_ids.size() == 0, "a dropped full set stays full");
        count = frame_starts;
        cycles(60000);
        check(frame_starts == count, "a frame started with only dropped windows");
        check(load_allowed, "load not allowed after a drop");

        // A drop in a set of alternating fill and image windows: the kept
        // fills close up, and 20 new windows join them in the same frame, the
        // last a keep window over a kept fill
        cfg_frame_period = 24'd70000;
        first = new_fill(0, 0, 0, 0, 7);
        offer(first);
        wait_seq(500);
        ring_next = 0;
        ids = {};
        for (int k = 0; k < 30; k++) begin
            if (k % 2 == 0) ids.push_back(new_fill(2, 2, k, k, 1 + k % 5));
            else ids.push_back(new_image(2, 2, k, k, 0));
        end
        foreach (ids[k]) offer(ids[k]);
        cycles(2000);
        drop_staged_images = 1'b1;
        cycles(1);
        drop_staged_images = 1'b0;
        check(!stage_ready, "staged set ready while its holes close");
        for (int k = 30; k < 49; k++) ids.push_back(new_fill(2, 2, k, k, 1 + k % 5));
        ids.push_back(new_fill(2, 2, 0, 0, 6));
        for (int k = 30; k < 50; k++) offer(ids[k]);
        check(staged_ids.size() == 35, "drop and refill did not leave 35 windows staged");
        wait_frames_idle(300000);
        foreach (ids[k]) begin
            if (k < 30 && k % 2 == 1) begin
                check(w_frame[ids[k]] < 0, $sformatf("dropped image window %0d took part in a frame", k));
            end else begin
                check(w_frame[ids[k]] == w_frame[first] + 1,
                      $sformatf("window %0d in frame %0d, expected %0d", k, w_frame[ids[k]], w_frame[first] + 1));
            end
        end
        check(row2_even[w_frame[first] + 1] == 3'd7, "keep window did not mask the kept fill");

        // A drop while the frame waits for its period and nothing is offered:
        // the match gate stays open until the set has closed up
        cfg_frame_period = 24'd40000;
        ids = {new_fill(5, 5, 5, 5, 1), new_image(5, 5, 6, 6, 0), new_fill(5, 5, 7, 7, 2)};
        foreach (ids[k]) offer(ids[k]);
        cycles(100);
        check(!match_enable, "match clock open while the staged set waits for the period");
        drop_staged_images = 1'b1;
        cycles(1);
        drop_staged_images = 1'b0;
        cycles(CLOSE_LIMIT + 2);
        check(stage_ready && staged_ids.size() == 2, "the staged set did not close up without an offer");
        wait_frames_idle(100000);
        check(w_frame[ids[0]] > 0 && w_frame[ids[0]] == w_frame[ids[2]] && w_frame[ids[1]] < 0,
              "windows kept by a drop without an offer not in one frame");
        cfg_frame_period = 24'd0;

        // Held targets: a band change and a load each run one recheck frame
        check(last_queued && !last_due, "no held target to recheck");
        count = frame_starts;
        change_band();
        wait_frames_idle(100000);
        check(frame_starts == count + 1 && frame_windows[match_frame] == 0,
              "band change with held targets did not run one recheck frame");
        count = frame_starts;
        load_tables();
        wait_frames_idle(100000);
        check(frame_starts == count + 1, "load with held targets did not run one recheck frame");

        // A window staged during a load waits for the tables and the scan
        wait_load_allowed();
        count = frame_starts;
        load_start = 1'b1;
        cycles(1);
        load_start = 1'b0;
        offer(new_fill(0, 121, 0, 124, 5));
        cycles(3000);
        check(frame_starts == count, "frame ran with invalid tables");
        load_write = 1'b1;
        load_addr = 9'd0;
        load_data = 64'd1;
        cycles(1);
        load_write = 1'b0;
        load_done = 1'b1;
        cycles(1);
        load_done = 1'b0;
        cycles(1000);
        check(frame_starts == count && !tables_valid, "frame ran during the scan");
        wait_frames_idle(100000);
        check(frame_starts == count + 1, "staged window did not run after the scan");

        // Frame period, with pixel 0 in transition keeping frames due from
        // the first pair on
        restart_chip();
        load_tables();
        cfg_charge_limit = 12'd512;
        cfg_frame_period = 24'd0;
        offer(new_fill(0, 0, 0, 0, 1));
        begin
            int periods[$];
            int want[$];
            periods = {0, 15250, 15251, 15255, 15258, 15259, 15260, 20000, 100};
            want = {15250, 15250, 15259, 15259, 15259, 15259, 15260, 20000, 15250};
            foreach (periods[k]) begin
                cfg_frame_period = 24'(periods[k]);
                wait_seq(100);
                spacing_log.delete();
                wait_seq(LAST_PAIR);
                wait_seq(100);
                wait_seq(LAST_PAIR);
                wait_seq(100);
                check(spacing_log.size() == 2 && all_equal(spacing_log, want[k]),
                      $sformatf("period %0d gave spacings %p, expected %0d", periods[k], spacing_log, want[k]));
            end
        end

        // Due flag from the last pair only: the next frame waits for the flag,
        // unless a window is staged
        restart_chip();
        load_tables();
        cfg_charge_limit = 12'd512;
        cfg_frame_period = 24'd0;
        offer(new_fill(121, 121, 124, 124, 2));
        wait_seq(100);
        gap_log.delete();
        repeat (3) begin
            wait_seq(LAST_PAIR);
            wait_seq(100);
        end
        check(gap_log.size() == 3 && all_within(gap_log, 9, 20),
              $sformatf("due flag of the last pair: gaps %p", gap_log));
        wait_seq(5000);
        gap_log.delete();
        offer(new_fill(60, 60, 60, 60, 7));
        wait_seq(LAST_PAIR);
        wait_seq(100);
        check(gap_log.size() == 1 && all_equal(gap_log, 0),
              $sformatf("staged window with a late due flag: gaps %p", gap_log));
        cfg_frame_period = 24'd15255;
        wait_seq(100);
        spacing_log.delete();
        repeat (2) begin
            wait_seq(LAST_PAIR);
            wait_seq(100);
        end
        check(spacing_log.size() == 2 && all_within(spacing_log, 15259, FRAME_PAIRS + 20),
              $sformatf("period 15255 with a late due flag: spacings %p", spacing_log));

        // Idle clocks after a reset
        restart_chip();
        load_tables();
        cycles(1000);
        check(!bank_clock_enable && !wave_clock_enable && !match_enable, "clocks open on an idle chip");

        cycles(20);
        $display("pixel_pipeline_tb: %0d windows a set, %0d frames, %0d ring reads", WINDOW_COUNT, frame_starts, reads_seen);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1, "pixel_pipeline_tb failed");
        $finish;
    end

endmodule
