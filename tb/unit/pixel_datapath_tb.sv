// Unit bench of pixel_datapath against a per-pixel model of the pixel behaviour
`timescale 1ns / 1ps

module pixel_datapath_tb;

    localparam int LATENCY = 10;
    localparam int PAIRS = 10;
    localparam int FIRST_PAIR = 15_120;
    localparam int PIXELS = 2 * PAIRS;
    localparam int EMPTY = 7;
    localparam int SCAN_LIMIT = 3_000;

    // Clock, reset and ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         bank_clock_enable = 1'b0;
    logic         wave_clock_enable = 1'b0;
    logic [1:0]   cfg_band = 2'd0;
    logic [11:0]  cfg_charge_limit = 12'd512;
    logic         issue_valid = 1'b0;
    logic         issue_clear = 1'b0;
    logic [13:0]  issue_pair = '0;
    logic [6:0]   issue_row = '0;
    logic [6:0]   issue_col = '0;
    logic         issue_last = 1'b0;
    logic [2:0]   target_even = 3'd7;
    logic [2:0]   target_odd = 3'd7;
    logic         out_valid;
    logic         out_clear;
    logic [6:0]   out_row;
    logic [6:0]   out_col;
    logic [3:0]   out_level;
    logic         out_last;
    logic         out_due;
    logic         out_queued;
    logic         load_write = 1'b0;
    logic [8:0]   load_addr = '0;
    logic [63:0]  load_data = '0;
    logic         scan_start = 1'b0;
    logic         scan_busy;
    logic [7:0]   bank_bist_men = '0;
    logic         bank_bist_wen = 1'b0;
    logic         bank_bist_ren = 1'b0;
    logic [10:0]  bank_bist_addr = '0;
    logic [63:0]  bank_bist_din = '0;
    logic [511:0] bank_dout;
    logic [1:0]   wave_bist_men = '0;
    logic         wave_bist_wen = 1'b0;
    logic         wave_bist_ren = 1'b0;
    logic [8:0]   wave_bist_addr = '0;
    logic [63:0]  wave_bist_din = '0;
    logic [127:0] wave_dout;
    logic [7:0]   bank_bist_capture = '0;
    logic         wave_bist_capture = 1'b0;

    always #5 clk = ~clk;

    // Output register clocks, requested as the BIST controller does: one cycle
    // after each read request at the macro
    always @(posedge clk) begin
        bank_bist_capture <= bank_bist_ren ? bank_bist_men : 8'h00;
        wave_bist_capture <= wave_bist_ren && wave_bist_men != 2'b00;
    end

    pixel_datapath dut (.*);

    // Inputs change at the falling edge and are taken at the next rising edge
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Model of the tables
    logic [63:0] table_words [512];
    int          model_high [4][36];
    int          model_low [4][36];
    int          band = 0;
    int          limit = 512;

    function automatic int level_of(int b, int t, int phase);
        logic [63:0] word;
        word = table_words[b * 128 + t * 2 + phase / 32];
        return int'(word[2 * (phase % 32) +: 2]);
    endfunction

    function automatic int step_of(int code);
        if (code == 1) return 1;
        if (code == 2) return -1;
        return 0;
    endfunction

    function automatic void find_peaks();
        for (int b = 0; b < 4; b++) begin
            for (int t = 0; t < 36; t++) begin
                int sum;
                sum = 0;
                model_high[b][t] = 0;
                model_low[b][t] = 0;
                for (int f = 0; f < 64; f++) begin
                    sum += step_of(level_of(b, t, f));
                    if (sum > model_high[b][t]) model_high[b][t] = sum;
                    if (sum < model_low[b][t]) model_low[b][t] = sum;
                end
            end
        end
    endfunction

    function automatic bit may_start(int charge, int from, int to);
        int t;
        t = 6 * from + to;
        return charge + model_high[band][t] <= limit && charge + model_low[band][t] >= -limit;
    endfunction

    // Model of the pixels
    int source [PIXELS];
    int target [PIXELS];
    int phase [PIXELS];
    bit moving [PIXELS];
    int head [PIXELS];
    int tail [PIXELS];
    int charge [PIXELS];

    int covered_drop = 0;
    int covered_truncate = 0;
    int covered_late_reverse = 0;
    int covered_blocked_reverse = 0;
    int covered_tail_replace = 0;
    int covered_head_start = 0;
    int covered_overtake = 0;
    int covered_held = 0;
    int covered_level_3 = 0;
    int covered_due_idle = 0;

    function automatic void clear_pixel(int k);
        source[k] = 0;
        target[k] = 0;
        phase[k] = 0;
        moving[k] = 0;
        head[k] = EMPTY;
        tail[k] = EMPTY;
        charge[k] = 0;
    endfunction

    function automatic logic [31:0] packed_state(int k);
        logic [12:0] charge_bits;
        charge_bits = 13'(charge[k]);
        return {charge_bits, 3'(tail[k]), 3'(head[k]), moving[k], 6'(phase[k]), 3'(target[k]), 3'(source[k])};
    endfunction

    // One frame of one pixel, with the target, start and drive steps and the due flag
    function automatic void frame_pixel(int k, int x, output int level, output bit due, output bit queued);
        if (x < 6) begin
            if (moving[k] && x == target[k]) begin
                covered_drop++;
            end else if (moving[k] && x == source[k] && phase[k] < 32 && may_start(charge[k], target[k], source[k])) begin
                int swap;
                swap = source[k];
                source[k] = target[k];
                target[k] = swap;
                phase[k] = 0;
                head[k] = EMPTY;
                tail[k] = EMPTY;
                covered_truncate++;
            end else begin
                if (moving[k] && x == source[k]) begin
                    if (phase[k] >= 32) covered_late_reverse++;
                    else covered_blocked_reverse++;
                end
                if (head[k] == EMPTY) begin
                    head[k] = x;
                end else begin
                    if (tail[k] != EMPTY) covered_tail_replace++;
                    tail[k] = x;
                end
            end
        end

        if (!moving[k]) begin
            if (head[k] != EMPTY && may_start(charge[k], source[k], head[k])) begin
                if (tail[k] != EMPTY) covered_head_start++;
                target[k] = head[k];
                head[k] = tail[k];
                tail[k] = EMPTY;
                phase[k] = 0;
                moving[k] = 1;
            end else if (tail[k] != EMPTY && may_start(charge[k], source[k], tail[k])) begin
                covered_overtake++;
                target[k] = tail[k];
                head[k] = EMPTY;
                tail[k] = EMPTY;
                phase[k] = 0;
                moving[k] = 1;
            end else if (head[k] != EMPTY) begin
                covered_held++;
            end
        end

        level = 0;
        if (moving[k]) begin
            level = level_of(band, 6 * source[k] + target[k], phase[k]);
            if (level == 3) covered_level_3++;
            charge[k] += step_of(level);
            phase[k]++;
            if (phase[k] == 64) begin
                phase[k] = 0;
                moving[k] = 0;
                source[k] = target[k];
            end
        end

        queued = head[k] != EMPTY || tail[k] != EMPTY;
        due = moving[k]
            || (head[k] != EMPTY && may_start(charge[k], source[k], head[k]))
            || (tail[k] != EMPTY && may_start(charge[k], source[k], tail[k]));
        if (due && !moving[k]) covered_due_idle++;
    endfunction

    // Expected results, by issue cycle
    typedef struct {
        bit clear;
        int row;
        int col;
        bit last;
        int level;
        bit due;
        bit queued;
    } result_t;

    result_t issued [int];
    int      target_of_even [int];
    int      target_of_odd [int];
    int      errors = 0;
    int      checked = 0;
    int      target_rate = 8;

    function automatic int pick_target(int k);
        int choice;
        if ($urandom_range(0, 99) >= target_rate) return 7;
        choice = $urandom_range(0, 9);
        if (choice < 3) return source[k];
        if (choice < 5) return target[k];
        if (choice == 5) return 6;
        return $urandom_range(0, 5);
    endfunction

    // Targets four cycles after their pair, results ten cycles after it
    always @(negedge clk) begin
        target_even <= 3'd7;
        target_odd <= 3'd7;
        if (target_of_even.exists(cycle)) begin
            target_even <= 3'(target_of_even[cycle]);
            target_odd <= 3'(target_of_odd[cycle]);
            target_of_even.delete(cycle);
            target_of_odd.delete(cycle);
        end
    end

    always @(negedge clk) begin
        if (rst_n && !test_mode) begin
            bit      want_result;
            result_t want;
            want_result = issued.exists(cycle - LATENCY);
            want.clear = 0;
            if (want_result) begin
                want = issued[cycle - LATENCY];
                issued.delete(cycle - LATENCY);
            end
            if (out_valid !== (want_result && !want.clear) || out_clear !== (want_result && want.clear)) begin
                $error("cycle %0d: result flags %b/%b, expected a result: %b", cycle, out_valid,
                       out_clear, want_result);
                errors++;
            end
            if (want_result) begin
                checked++;
                if (out_row !== 7'(want.row) || out_col !== 7'(want.col) || out_last !== want.last) begin
                    $error("pair at row %0d col %0d: got row %0d col %0d last %b", want.row, want.col,
                           out_row, out_col, out_last);
                    errors++;
                end
                if (!want.clear && (out_level !== 4'(want.level) || out_due !== want.due
                                    || out_queued !== want.queued)) begin
                    $error("pair at row %0d col %0d: level %h due %b queued %b, expected %h %b %b",
                           want.row, want.col, out_level, out_due, out_queued, want.level, want.due,
                           want.queued);
                    errors++;
                end
            end
        end
    end

    // Frames. The clocks open with the first pair and close after cycle n + 10
    // of the last one, the shortest window the datapath allows.
    task automatic close_clocks();
        repeat (LATENCY) @(negedge clk);
        bank_clock_enable = 1'b0;
        wave_clock_enable = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    task automatic issue_pass(bit clear);
        for (int i = 0; i < PAIRS; i++) begin
            int      pair;
            int      even_target;
            int      odd_target;
            int      even_level;
            int      odd_level;
            bit      even_due;
            bit      odd_due;
            bit      even_queued;
            bit      odd_queued;
            result_t want;

            pair = FIRST_PAIR + i;
            even_target = 7;
            odd_target = 7;
            even_level = 0;
            odd_level = 0;
            if (clear) begin
                clear_pixel(2 * i);
                clear_pixel(2 * i + 1);
                even_due = 0;
                odd_due = 0;
                even_queued = 0;
                odd_queued = 0;
            end else begin
                even_target = pick_target(2 * i);
                odd_target = pick_target(2 * i + 1);
                frame_pixel(2 * i, even_target, even_level, even_due, even_queued);
                frame_pixel(2 * i + 1, odd_target, odd_level, odd_due, odd_queued);
            end

            want.clear = clear;
            want.row = pair / 125;
            want.col = pair % 125;
            want.last = i == PAIRS - 1;
            want.level = odd_level * 4 + even_level;
            want.due = even_due || odd_due;
            want.queued = even_queued || odd_queued;

            @(negedge clk);
            issued[cycle] = want;
            target_of_even[cycle + 4] = even_target;
            target_of_odd[cycle + 4] = odd_target;
            bank_clock_enable = 1'b1;
            wave_clock_enable = 1'b1;
            issue_valid = 1'b1;
            issue_clear = clear;
            issue_pair = 14'(pair);
            issue_row = 7'(pair / 125);
            issue_col = 7'(pair % 125);
            issue_last = i == PAIRS - 1;
        end
    endtask

    task automatic end_issue();
        @(negedge clk);
        issue_valid = 1'b0;
        issue_clear = 1'b0;
        issue_last = 1'b0;
    endtask

    // Frames with gaps of 9 to 14 cycles, the clocks closed in the longer ones
    task automatic run_frames(int count);
        for (int n = 0; n < count; n++) begin
            int gap;
            gap = $urandom_range(9, 14);
            issue_pass(1'b0);
            end_issue();
            if (gap > 12) begin
                close_clocks();
            end else begin
                repeat (gap - 1) @(negedge clk);
            end
        end
        close_clocks();
    endtask

    task automatic run_back_to_back(int count);
        for (int n = 0; n < count; n++) begin
            issue_pass(1'b0);
        end
        end_issue();
        close_clocks();
    endtask

    task automatic run_clearing_pass();
        issue_pass(1'b1);
        end_issue();
        close_clocks();
    endtask

    // Waveform load and charge scan, with the frame clocks closed
    task automatic load_tables();
        for (int a = 0; a < 512; a++) begin
            @(negedge clk);
            load_write = 1'b1;
            load_addr = 9'(a);
            load_data = table_words[a];
        end
        @(negedge clk);
        load_write = 1'b0;
        repeat (3) @(negedge clk);
    endtask

    task automatic scan_band(int new_band);
        int cycles;
        @(negedge clk);
        cfg_band = 2'(new_band);
        band = new_band;
        scan_start = 1'b1;
        @(negedge clk);
        scan_start = 1'b0;
        cycles = 1;
        while (scan_busy && cycles <= 2 * SCAN_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        if (cycles < 2 || cycles > SCAN_LIMIT) begin
            $error("scan of band %0d took %0d cycles", new_band, cycles);
            errors++;
        end
        for (int from = 0; from < 6; from++) begin
            for (int to = 0; to < 6; to++) begin
                int high;
                int low;
                high = int'(dut.u_charge.high_q[from][to]);
                low = int'($signed(dut.u_charge.low_q[from][to]));
                if (high != model_high[band][6 * from + to] || low != model_low[band][6 * from + to]) begin
                    $error("band %0d transition %0d: P %0d M %0d, expected %0d %0d", band,
                           6 * from + to, high, low, model_high[band][6 * from + to],
                           model_low[band][6 * from + to]);
                    errors++;
                end
                checked++;
            end
        end
        $display("scan of band %0d: busy for %0d cycles", new_band, cycles - 1);
    endtask

    // State words and table words through the BIST ports. A read request
    // in cycle k is in the output register in cycle k + 2
    task automatic check_states();
        @(negedge clk);
        test_mode = 1'b1;
        for (int i = 0; i < PAIRS; i++) begin
            int          pair;
            int          bank;
            logic [63:0] word;
            pair = FIRST_PAIR + i;
            bank = pair % 8;
            @(negedge clk);
            bank_bist_men = 8'(1 << bank);
            bank_bist_ren = 1'b1;
            bank_bist_addr = 11'(pair / 8);
            @(negedge clk);
            bank_bist_men = '0;
            bank_bist_ren = 1'b0;
            @(negedge clk);
            word = bank_dout[64 * bank +: 64];
            if (word !== {packed_state(2 * i + 1), packed_state(2 * i)}) begin
                $error("state of pair %0d: %h, expected %h", pair, word,
                       {packed_state(2 * i + 1), packed_state(2 * i)});
                errors++;
            end
            checked++;
        end
        @(negedge clk);
        test_mode = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic check_tables_by_bist(bit write_back);
        @(negedge clk);
        test_mode = 1'b1;
        for (int n = 0; n < 8; n++) begin
            int addr;
            addr = (n == 0) ? 0 : (n == 1) ? 511 : $urandom_range(1, 510);
            @(negedge clk);
            wave_bist_men = 2'b11;
            wave_bist_ren = 1'b1;
            wave_bist_addr = 9'(addr);
            @(negedge clk);
            wave_bist_men = '0;
            wave_bist_ren = 1'b0;
            @(negedge clk);
            if (wave_dout !== {2{table_words[addr]}}) begin
                $error("table word %0d: %h, expected %h twice", addr, wave_dout, table_words[addr]);
                errors++;
            end
            checked++;
        end

        if (!write_back) begin
            @(negedge clk);
            test_mode = 1'b0;
            repeat (2) @(negedge clk);
            return;
        end

        // A BIST write and read back in bank 5 and table 1
        @(negedge clk);
        bank_bist_men = 8'h20;
        bank_bist_wen = 1'b1;
        bank_bist_addr = 11'd2047;
        bank_bist_din = 64'h0123_4567_89ab_cdef;
        wave_bist_men = 2'b10;
        wave_bist_wen = 1'b1;
        wave_bist_addr = 9'd511;
        wave_bist_din = 64'hfedc_ba98_7654_3210;
        @(negedge clk);
        bank_bist_wen = 1'b0;
        bank_bist_ren = 1'b1;
        wave_bist_wen = 1'b0;
        wave_bist_ren = 1'b1;
        @(negedge clk);
        bank_bist_men = '0;
        bank_bist_ren = 1'b0;
        wave_bist_men = '0;
        wave_bist_ren = 1'b0;
        @(negedge clk);
        if (bank_dout[5 * 64 +: 64] !== 64'h0123_4567_89ab_cdef
            || wave_dout[127:64] !== 64'hfedc_ba98_7654_3210) begin
            $error("BIST write and read back: bank %h table %h", bank_dout[5 * 64 +: 64], wave_dout[127:64]);
            errors++;
        end
        checked++;
        @(negedge clk);
        test_mode = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    // Each transition of the tables gets a style, so that some peaks exceed small
    // limits, some transitions float (code 3) and one never moves the charge
    function automatic logic [1:0] pick_code(int style);
        int r;
        r = $urandom_range(0, 99);
        case (style)
            0: return 2'($urandom_range(0, 3));
            1: return (r < 70) ? 2'd1 : (r < 85) ? 2'd2 : 2'd3;
            2: return (r < 70) ? 2'd2 : (r < 85) ? 2'd1 : 2'd0;
            3: return (r < 50) ? 2'd3 : 2'd0;
            default: return (r < 45) ? 2'd1 : (r < 90) ? 2'd2 : 2'd3;
        endcase
    endfunction

    function automatic void make_tables();
        for (int a = 0; a < 512; a++) begin
            table_words[a] = {$urandom(), $urandom()};
        end
        for (int b = 0; b < 4; b++) begin
            for (int t = 0; t < 36; t++) begin
                int style;
                style = (t == 35) ? 3 : $urandom_range(0, 4);
                for (int f = 0; f < 64; f++) begin
                    table_words[b * 128 + t * 2 + f / 32][2 * (f % 32) +: 2] = pick_code(style);
                end
            end
        end
        find_peaks();
    endfunction

    // Sequence
    initial begin
        make_tables();

        #2 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        run_clearing_pass();
        load_tables();
        check_tables_by_bist(1'b0);
        scan_band(0);

        limit = 20;
        cfg_charge_limit = 12'd20;
        run_frames(150);
        check_states();

        limit = 8;
        cfg_charge_limit = 12'd8;
        target_rate = 12;
        run_back_to_back(120);
        check_states();

        scan_band(1);
        limit = 4095;
        cfg_charge_limit = 12'd4095;
        target_rate = 6;
        run_frames(100);
        check_states();

        run_clearing_pass();
        limit = 0;
        cfg_charge_limit = 12'd0;
        target_rate = 20;
        run_frames(40);
        limit = 30;
        cfg_charge_limit = 12'd30;
        run_back_to_back(80);
        check_states();

        check_tables_by_bist(1'b1);

        $display("covered: drop %0d, truncate %0d, late reverse %0d, blocked reverse %0d, tail replace %0d",
                 covered_drop, covered_truncate, covered_late_reverse, covered_blocked_reverse,
                 covered_tail_replace);
        $display("covered: head start %0d, overtake %0d, held %0d, level 3 %0d, due while idle %0d",
                 covered_head_start, covered_overtake, covered_held, covered_level_3, covered_due_idle);
        if (covered_drop == 0 || covered_truncate == 0 || covered_late_reverse == 0
            || covered_blocked_reverse == 0 || covered_tail_replace == 0 || covered_head_start == 0
            || covered_overtake == 0 || covered_held == 0 || covered_level_3 == 0
            || covered_due_idle == 0) begin
            $error("a case was not covered");
            errors++;
        end
        if (issued.size() != 0) begin
            $error("%0d results never came out", issued.size());
            errors++;
        end
        if (errors == 0 && checked > 0) begin
            $display("PASS: %0d results and words checked", checked);
        end else begin
            $error("FAIL: %0d errors, %0d checked", errors, checked);
        end
        $finish;
    end

endmodule
