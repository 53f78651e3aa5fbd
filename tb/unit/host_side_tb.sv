// Unit testbench of the host link, target ring and command parser
`timescale 1ns / 1ps

module host_side_tb;

    localparam real HOST_PERIOD = 20.0;
    localparam real CORE_PERIOD = 11.765;
    localparam int CLEAR_CYCLES = 400;
    localparam int SCAN_CYCLES = 60;
    localparam int IDLE_TIMEOUT = 400000;
    localparam int HOLD_LATENCY = 4;

    typedef enum logic [2:0] {
        EV_CHARGE,
        EV_PERIOD,
        EV_BAND,
        EV_STAGE,
        EV_LOAD_START,
        EV_LOAD_DONE
    } event_kind_t;

    typedef struct packed {
        event_kind_t kind;
        logic [31:0] value;
        logic        image;
        logic [27:0] rect;
        logic [31:0] first;
        logic [31:0] count;
    } event_t;

    typedef struct packed {
        logic        image;
        logic [9:0]  base;
        logic [31:0] serial;
        logic [31:0] first;
        logic [31:0] count;
        logic [31:0] issued;
        logic [31:0] returned;
    } window_t;

    typedef struct packed {
        logic        valid;
        logic [31:0] serial;
        logic [31:0] index;
    } fetch_tag_t;

    // Clocks
    logic host_clk = 1'b0;
    logic core_clk = 1'b0;

    initial begin
        #($urandom_range(0, 1999) / 100.0);
        forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
    end

    initial begin
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    // Reset pads and synchronizers
    logic host_pad_n = 1'b0;
    logic core_pad_n = 1'b0;
    logic ring_pad_n;
    logic host_rst_n;
    logic core_rst_n;
    logic ring_rst_n_host;
    logic ring_rst_n_core;

    assign ring_pad_n = host_pad_n | core_pad_n;

    reset_sync u_host_reset (
        .clk      (host_clk),
        .test_mode(1'b0),
        .rst_in_n (host_pad_n),
        .rst_out_n(host_rst_n)
    );

    reset_sync u_core_reset (
        .clk      (core_clk),
        .test_mode(1'b0),
        .rst_in_n (core_pad_n),
        .rst_out_n(core_rst_n)
    );

    reset_sync u_ring_reset_host (
        .clk      (host_clk),
        .test_mode(1'b0),
        .rst_in_n (ring_pad_n),
        .rst_out_n(ring_rst_n_host)
    );

    reset_sync u_ring_reset_core (
        .clk      (core_clk),
        .test_mode(1'b0),
        .rst_in_n (ring_pad_n),
        .rst_out_n(ring_rst_n_core)
    );

    // Units under test
    logic [7:0]  host_data = '0;
    logic        host_valid = 1'b0;
    logic        host_ready;
    logic        wr_en;
    logic [31:0] wr_data;
    logic [9:0]  wr_ptr_host;
    logic [9:0]  free_ptr_host;
    logic        flush_req;
    logic        flush_ack;
    logic        core_up;
    logic        fetch_rd_en = 1'b0;
    logic [8:0]  fetch_rd_addr = '0;
    logic        parse_rd_en;
    logic [8:0]  parse_rd_addr;
    logic        parse_rd_grant;
    logic [31:0] rd_data;
    logic [9:0]  wr_ptr_core;
    logic [9:0]  free_ptr;
    logic [31:0] ring_dout;
    logic [1:0]  cfg_band;
    logic [11:0] cfg_charge_limit;
    logic [23:0] cfg_frame_period;
    logic        stage_valid;
    logic        stage_ready = 1'b0;
    logic        stage_image;
    logic [2:0]  stage_target;
    logic [27:0] stage_rect;
    logic [9:0]  stage_base;
    logic        drop_staged_images;
    logic        load_allowed = 1'b0;
    logic        load_start;
    logic        load_write;
    logic [8:0]  load_addr;
    logic [63:0] load_data;
    logic        load_done;
    logic        band_changed;
    logic        tables_valid = 1'b0;
    logic        image_hold = 1'b0;
    logic [9:0]  image_hold_ptr = '0;
    logic        pipeline_cleared = 1'b0;

    host_link u_link (
        .host_clk       (host_clk),
        .host_rst_n     (host_rst_n),
        .ring_rst_n_host(ring_rst_n_host),
        .host_data      (host_data),
        .host_valid     (host_valid),
        .host_ready     (host_ready),
        .wr_en          (wr_en),
        .wr_data        (wr_data),
        .wr_ptr_host    (wr_ptr_host),
        .free_ptr_host  (free_ptr_host),
        .flush_req      (flush_req),
        .flush_ack      (flush_ack),
        .core_up        (core_up)
    );

    target_ring u_ring (
        .host_clk       (host_clk),
        .core_clk       (core_clk),
        .ring_rst_n_host(ring_rst_n_host),
        .ring_rst_n_core(ring_rst_n_core),
        .test_mode      (1'b0),
        .wr_en          (wr_en),
        .wr_data        (wr_data),
        .wr_ptr_host    (wr_ptr_host),
        .free_ptr_host  (free_ptr_host),
        .fetch_rd_en    (fetch_rd_en),
        .fetch_rd_addr  (fetch_rd_addr),
        .parse_rd_en    (parse_rd_en),
        .parse_rd_addr  (parse_rd_addr),
        .parse_rd_grant (parse_rd_grant),
        .rd_data        (rd_data),
        .wr_ptr_core    (wr_ptr_core),
        .free_ptr       (free_ptr),
        .ring_bist_wmen (1'b0),
        .ring_bist_wen  (1'b0),
        .ring_bist_waddr('0),
        .ring_bist_din  ('0),
        .ring_bist_rmen (1'b0),
        .ring_bist_ren  (1'b0),
        .ring_bist_raddr('0),
        .ring_dout      (ring_dout)
    );

    command_parser u_parser (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .ring_rst_n_core   (ring_rst_n_core),
        .host_rst_n        (host_rst_n),
        .flush_req         (flush_req),
        .flush_ack         (flush_ack),
        .core_up           (core_up),
        .parse_rd_en       (parse_rd_en),
        .parse_rd_addr     (parse_rd_addr),
        .parse_rd_grant    (parse_rd_grant),
        .rd_data           (rd_data),
        .wr_ptr_core       (wr_ptr_core),
        .free_ptr          (free_ptr),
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
        .pipeline_cleared  (pipeline_cleared)
    );

    // Bench state
    int errors = 0;
    int sections_passed = 0;
    int sections_failed = 0;
    int section_start_errors = 0;
    int events_checked = 0;
    int words_packed = 0;
    int targets_fetched = 0;

    logic [7:0]  host_bytes[$];
    logic [7:0]  taken_bytes[$];
    int          host_gap_percent = 0;
    int          ready_stalls = 0;
    int          ready_low_run = 0;
    int          peak_words_used = 0;
    logic        core_down_check = 1'b0;

    event_t      expected[$];
    logic [31:0] word_pool[$];
    logic        recording = 1'b1;

    logic        model_tables = 1'b0;
    logic [11:0] model_charge = 12'd512;
    logic [23:0] model_period = 24'd1_700_000;

    logic        stall_stage = 1'b0;
    int          stage_ready_percent = 100;
    int          dummy_fetch_percent = 0;
    int          fetch_percent = 75;
    logic        hold_frames = 1'b0;
    int          windows_retired = 0;
    logic        allow_loads = 1'b1;
    logic        stage_seen = 1'b0;

    task automatic fail(input string message);
        errors++;
        $error("%s", message);
    endtask

    task automatic begin_section(input string name);
        section_start_errors = errors;
        $display("[%0t] section: %s", $time, name);
    endtask

    task automatic end_section(input string name);
        if (errors == section_start_errors) begin
            sections_passed++;
        end else begin
            sections_failed++;
            $display("[%0t] section failed: %s", $time, name);
        end
    endtask

    // Host driver
    always @(posedge host_clk) begin
        if (host_valid && host_ready) begin
            taken_bytes.push_back(host_data);
            if (host_bytes.size() != 0) begin
                void'(host_bytes.pop_front());
            end
        end

        if (host_valid && !host_ready) begin
            ready_stalls++;
        end

        if (host_bytes.size() != 0 && $urandom_range(0, 99) >= host_gap_percent) begin
            host_valid <= 1'b1;
            host_data <= host_bytes[0];
        end else begin
            host_valid <= 1'b0;
        end
    end

    task automatic abandon_host();
        host_bytes.delete();
        host_valid = 1'b0;
    endtask

    // Host side checks
    always @(posedge host_clk) begin
        logic [9:0] used;

        if (!host_rst_n && host_ready) begin
            fail("host_ready high while the host domain is in reset");
        end

        if (core_down_check && host_ready) begin
            fail("host_ready high while the core is in reset");
        end

        if (host_ready) begin
            ready_low_run = 0;
        end else begin
            ready_low_run++;
        end

        // Packing and ring room
        if (wr_en) begin
            used = u_ring.write_ptr - free_ptr;
            if (used >= 10'd512) begin
                fail($sformatf("ring write over unreleased word, write %0d free %0d", u_ring.write_ptr, free_ptr));
            end

            if (int'(used) + 1 > peak_words_used) begin
                peak_words_used = int'(used) + 1;
            end

            if (taken_bytes.size() < 4) begin
                fail("ring write without four accepted bytes");
            end else begin
                if (wr_data != {taken_bytes[3], taken_bytes[2], taken_bytes[1], taken_bytes[0]}) begin
                    fail($sformatf("packed word %h, expected %h", wr_data, {taken_bytes[3], taken_bytes[2], taken_bytes[1], taken_bytes[0]}));
                end
                repeat (4) void'(taken_bytes.pop_front());
                words_packed++;
            end
        end
    end

    // Scoreboard
    function automatic string describe(input event_t item);
        case (item.kind)
            EV_CHARGE: return $sformatf("charge_limit %0d", item.value);
            EV_PERIOD: return $sformatf("frame_period %0d", item.value);
            EV_BAND: return $sformatf("band %0d", item.value);
            EV_STAGE: return $sformatf("stage image %0d target %0d rect %h", item.image, item.value, item.rect);
            EV_LOAD_START: return "load start";
            default: return "load done";
        endcase
    endfunction

    task automatic observe(input event_t seen, output event_t want, output logic matched);
        matched = 1'b0;
        want = '0;
        if (expected.size() == 0) begin
            fail($sformatf("unexpected %s", describe(seen)));
        end else begin
            want = expected.pop_front();
            matched = want.kind == seen.kind;
            if (matched && (seen.kind == EV_CHARGE || seen.kind == EV_PERIOD || seen.kind == EV_BAND)) begin
                matched = want.value == seen.value;
            end
            if (matched && seen.kind == EV_STAGE) begin
                matched = want.image == seen.image && want.rect == seen.rect && (seen.image || want.value == seen.value);
            end
            if (!matched) begin
                fail($sformatf("saw %s, expected %s", describe(seen), describe(want)));
            end
            events_checked++;
        end
    endtask

    task automatic expect_event(input event_t item);
        if (recording) begin
            expected.push_back(item);
        end
    endtask

    // Stand-in pixel pipeline
    window_t     staged_set[$];
    window_t     active_set[$];
    fetch_tag_t  request_tag;
    fetch_tag_t  tag_a;
    fetch_tag_t  tag_b;
    int          window_serial = 0;
    int          frame_gap = 0;
    int          frame_tail = 0;
    int          clear_count = 0;
    int          scan_count = 0;
    logic        load_open = 1'b0;
    int          load_next = 0;
    logic [63:0] load_seen[512];
    logic        load_allowed_prev = 1'b0;
    logic [11:0] charge_seen = 12'd512;
    logic [23:0] period_seen = 24'd1_700_000;
    logic [1:0]  band_seen = 2'd0;
    logic [10:0] hold_pipe[$];

    function automatic logic active_done();
        foreach (active_set[i]) begin
            if (active_set[i].image && active_set[i].returned != active_set[i].count) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    always @(posedge core_clk) begin
        event_t   seen;
        event_t   want;
        logic     matched;
        window_t  window;
        window_t  kept[$];
        logic     hold;
        logic [9:0] hold_ptr;
        logic     fetching;

        if (!core_rst_n) begin
            staged_set.delete();
            active_set.delete();
            request_tag = '0;
            tag_a = '0;
            tag_b = '0;
            load_open = 1'b0;
            clear_count = CLEAR_CYCLES;
            scan_count = 0;
            frame_gap = 0;
            frame_tail = 0;
            pipeline_cleared <= 1'b0;
            tables_valid <= 1'b0;
            stage_ready <= 1'b0;
            load_allowed <= 1'b0;
            image_hold <= 1'b0;
            fetch_rd_en <= 1'b0;
            charge_seen = 12'd512;
            period_seen = 24'd1_700_000;
            band_seen = 2'd0;
            load_allowed_prev = 1'b0;
            hold_pipe.delete();
        end else begin
            // Fetched target words
            if (tag_b.valid) begin
                if (rd_data != word_pool[tag_b.index]) begin
                    fail($sformatf("target word %0d read as %h, expected %h", tag_b.index, rd_data, word_pool[tag_b.index]));
                end
                targets_fetched++;
                foreach (active_set[i]) begin
                    if (active_set[i].serial == tag_b.serial) begin
                        window = active_set[i];
                        window.returned++;
                        if (window.returned == window.count) begin
                            windows_retired++;
                        end
                        active_set[i] = window;
                    end
                end
            end
            tag_b = tag_a;
            tag_a = request_tag;

            // Window staging
            if (stage_valid && stage_ready) begin
                seen = '0;
                seen.kind = EV_STAGE;
                seen.image = stage_image;
                seen.value = {29'd0, stage_target};
                seen.rect = stage_rect;
                observe(seen, want, matched);
                window = '0;
                window.image = stage_image;
                window.base = stage_base;
                window.serial = window_serial;
                window_serial++;
                if (matched && stage_image) begin
                    window.first = want.first;
                    window.count = want.count;
                end
                staged_set.push_back(window);
                stage_seen = 1'b1;
            end

            if (drop_staged_images) begin
                kept.delete();
                foreach (staged_set[i]) begin
                    if (!staged_set[i].image) begin
                        kept.push_back(staged_set[i]);
                    end
                end
                staged_set = kept;
            end

            // Waveform load
            if (load_start) begin
                if (!load_allowed_prev) begin
                    fail("load_start without load_allowed");
                end
                seen = '0;
                seen.kind = EV_LOAD_START;
                observe(seen, want, matched);
                load_open = 1'b1;
                load_next = 0;
                scan_count = 0;
                tables_valid <= 1'b0;
            end

            if (load_write) begin
                if (!load_open) begin
                    fail("load_write outside a load");
                end else if (int'(load_addr) != load_next) begin
                    fail($sformatf("load_addr %0d, expected %0d", load_addr, load_next));
                end else begin
                    load_seen[load_addr] = load_data;
                    load_next++;
                end
            end

            if (load_done) begin
                seen = '0;
                seen.kind = EV_LOAD_DONE;
                observe(seen, want, matched);
                if (!load_open || load_next != 512) begin
                    fail($sformatf("load_done after %0d table words", load_next));
                end else if (matched) begin
                    for (int a = 0; a < 512; a++) begin
                        if (load_seen[a] != {word_pool[want.first + 2 * a + 1], word_pool[want.first + 2 * a]}) begin
                            fail($sformatf("table word %0d loaded as %h", a, load_seen[a]));
                        end
                    end
                end
                load_open = 1'b0;
                scan_count = SCAN_CYCLES;
            end

            // Registers
            if (band_changed) begin
                if (!load_allowed_prev) begin
                    fail("band_changed without load_allowed");
                end
                seen = '0;
                seen.kind = EV_BAND;
                seen.value = {30'd0, cfg_band};
                observe(seen, want, matched);
                band_seen = cfg_band;
            end else if (cfg_band != band_seen) begin
                fail("cfg_band changed without band_changed");
                band_seen = cfg_band;
            end

            if (cfg_charge_limit != charge_seen) begin
                seen = '0;
                seen.kind = EV_CHARGE;
                seen.value = {20'd0, cfg_charge_limit};
                observe(seen, want, matched);
                charge_seen = cfg_charge_limit;
            end

            if (cfg_frame_period != period_seen) begin
                seen = '0;
                seen.kind = EV_PERIOD;
                seen.value = {8'd0, cfg_frame_period};
                observe(seen, want, matched);
                period_seen = cfg_frame_period;
            end

            // Frames
            if (active_set.size() != 0 && active_done()) begin
                if (frame_tail == 0) begin
                    frame_tail = $urandom_range(5, 40);
                end else begin
                    frame_tail--;
                    if (frame_tail == 0) begin
                        active_set.delete();
                        frame_gap = $urandom_range(0, 200);
                    end
                end
            end

            if (frame_gap != 0) begin
                frame_gap--;
            end else if (active_set.size() == 0 && staged_set.size() != 0 && !hold_frames) begin
                active_set = staged_set;
                staged_set.delete();
            end

            // Target fetch
            request_tag = '0;
            fetching = 1'b0;
            foreach (active_set[i]) begin
                if (!fetching && active_set[i].image && active_set[i].issued != active_set[i].count) begin
                    fetching = 1'b1;
                    if ($urandom_range(0, 99) < fetch_percent) begin
                        window = active_set[i];
                        request_tag.valid = 1'b1;
                        request_tag.serial = window.serial;
                        request_tag.index = window.first + window.issued;
                        fetch_rd_addr <= 9'(window.base + window.issued);
                        window.issued++;
                        active_set[i] = window;
                    end
                end
            end

            if (request_tag.valid) begin
                fetch_rd_en <= 1'b1;
            end else if ($urandom_range(0, 99) < dummy_fetch_percent) begin
                fetch_rd_en <= 1'b1;
                fetch_rd_addr <= 9'($urandom());
            end else begin
                fetch_rd_en <= 1'b0;
            end

            // Ring hold
            hold = 1'b0;
            hold_ptr = '0;
            foreach (active_set[i]) begin
                if (!hold && active_set[i].image && active_set[i].returned != active_set[i].count) begin
                    hold = 1'b1;
                    hold_ptr = active_set[i].base;
                end
            end
            foreach (staged_set[i]) begin
                if (!hold && staged_set[i].image) begin
                    hold = 1'b1;
                    hold_ptr = staged_set[i].base;
                end
            end
            // The parser allows image_hold to follow a staged window by up
            // to four more registers, so the stand-in uses all of them.
            hold_pipe.push_back({hold, hold_ptr});
            if (hold_pipe.size() > HOLD_LATENCY) begin
                {image_hold, image_hold_ptr} <= hold_pipe.pop_front();
            end

            // Clearing pass and table scan
            if (clear_count != 0) begin
                clear_count--;
            end
            pipeline_cleared <= clear_count == 0;

            if (scan_count != 0) begin
                scan_count--;
                if (scan_count == 0) begin
                    tables_valid <= 1'b1;
                end
            end

            load_allowed_prev = load_allowed;
            load_allowed <= allow_loads && clear_count == 0 && scan_count == 0 && staged_set.size() == 0 && active_set.size() == 0;
            stage_ready <= !stall_stage && staged_set.size() < 32 && $urandom_range(0, 99) < stage_ready_percent;
        end
    end

    // Packet builders
    task automatic push_word(input logic [31:0] word);
        host_bytes.push_back(word[7:0]);
        host_bytes.push_back(word[15:8]);
        host_bytes.push_back(word[23:16]);
        host_bytes.push_back(word[31:24]);
    endtask

    function automatic logic [31:0] header(input logic [3:0] kind);
        logic [31:0] word;
        word = $urandom();
        word[31:28] = kind;
        return word;
    endfunction

    function automatic logic [31:0] rect_word(input int pair0, input int pair1, input int row0, input int row1);
        logic [31:0] word;
        word = $urandom();
        word[6:0] = 7'(pair0);
        word[14:8] = 7'(pair1);
        word[22:16] = 7'(row0);
        word[30:24] = 7'(row1);
        return word;
    endfunction

    function automatic logic rect_valid(input int pair0, input int pair1, input int row0, input int row1);
        return pair0 <= pair1 && pair1 <= 124 && row0 <= row1 && row1 <= 121;
    endfunction

    function automatic int image_words(input int pair0, input int pair1, input int row0, input int row1);
        return ((pair1 - pair0 + 1) * 2 * (row1 - row0 + 1) + 7) / 8;
    endfunction

    task automatic send_nop();
        push_word(header(4'd0));
    endtask

    task automatic send_reserved(input int kind);
        push_word(header(4'(kind)));
    endtask

    task automatic send_register(input logic [7:0] address, input logic [31:0] value);
        logic [31:0] word;
        event_t item;
        word = header(4'd1);
        word[7:0] = address;
        push_word(word);
        push_word(value);
        item = '0;
        if (address == 8'h01) begin
            item.kind = EV_BAND;
            item.value = {30'd0, value[1:0]};
            expect_event(item);
        end else if (address == 8'h02 && recording) begin
            if (value[11:0] != model_charge) begin
                item.kind = EV_CHARGE;
                item.value = {20'd0, value[11:0]};
                expect_event(item);
            end
            model_charge = value[11:0];
        end else if (address == 8'h03 && recording) begin
            if (value[23:0] != model_period) begin
                item.kind = EV_PERIOD;
                item.value = {8'd0, value[23:0]};
                expect_event(item);
            end
            model_period = value[23:0];
        end
    endtask

    task automatic send_charge(input int value);
        send_register(8'h02, {$urandom_range(0, 1048575), 12'(value)});
    endtask

    task automatic send_fill(input int target, input int pair0, input int pair1, input int row0, input int row1);
        logic [31:0] word;
        event_t item;
        word = header(4'd2);
        word[2:0] = 3'(target);
        push_word(word);
        push_word(rect_word(pair0, pair1, row0, row1));
        if (rect_valid(pair0, pair1, row0, row1) && model_tables) begin
            item = '0;
            item.kind = EV_STAGE;
            item.value = 32'(target);
            item.rect = {7'(row1), 7'(row0), 7'(pair1), 7'(pair0)};
            expect_event(item);
        end
    endtask

    // Sends an image window of count words, and keeps back the last
    // held_back words in the returned queue.
    task automatic send_image(input int count, input int pair0, input int pair1, input int row0, input int row1, input int held_back, output logic [7:0] rest[$]);
        logic [31:0] word;
        event_t item;
        int first;
        word = header(4'd3);
        word[8:0] = 9'(count);
        push_word(word);
        push_word(rect_word(pair0, pair1, row0, row1));
        first = word_pool.size();
        rest.delete();
        for (int k = 0; k < count; k++) begin
            word = $urandom();
            word_pool.push_back(word);
            if (k < count - held_back) begin
                push_word(word);
            end else begin
                rest.push_back(word[7:0]);
                rest.push_back(word[15:8]);
                rest.push_back(word[23:16]);
                rest.push_back(word[31:24]);
            end
        end
        if (rect_valid(pair0, pair1, row0, row1) && count <= 240 && count == image_words(pair0, pair1, row0, row1) && model_tables) begin
            item = '0;
            item.kind = EV_STAGE;
            item.image = 1'b1;
            item.rect = {7'(row1), 7'(row0), 7'(pair1), 7'(pair0)};
            item.first = 32'(first);
            item.count = 32'(count);
            expect_event(item);
        end
    endtask

    task automatic send_image_now(input int count, input int pair0, input int pair1, input int row0, input int row1);
        logic [7:0] rest[$];
        send_image(count, pair0, pair1, row0, row1, 0, rest);
    endtask

    task automatic send_random_image();
        int pairs;
        int rows;
        int pair0;
        int row0;
        pairs = $urandom_range(1, 30);
        rows = $urandom_range(1, 960 / pairs < 122 ? 960 / pairs : 122);
        pair0 = $urandom_range(0, 125 - pairs);
        row0 = $urandom_range(0, 122 - rows);
        send_image_now(image_words(pair0, pair0 + pairs - 1, row0, row0 + rows - 1), pair0, pair0 + pairs - 1, row0, row0 + rows - 1);
    endtask

    task automatic send_random_fill();
        int pair0;
        int row0;
        pair0 = $urandom_range(0, 124);
        row0 = $urandom_range(0, 121);
        send_fill($urandom_range(0, 7), pair0, $urandom_range(pair0, 124), row0, $urandom_range(row0, 121));
    endtask

    // Sends a waveform load, or only its first sent_words data words.
    task automatic send_load(input int sent_words);
        logic [31:0] word;
        event_t item;
        int first;
        push_word(header(4'd4));
        first = word_pool.size();
        for (int k = 0; k < 1024; k++) begin
            word = $urandom();
            word_pool.push_back(word);
            if (k < sent_words) begin
                push_word(word);
            end
        end
        item = '0;
        item.kind = EV_LOAD_START;
        expect_event(item);
        if (sent_words == 1024) begin
            item.kind = EV_LOAD_DONE;
            item.first = 32'(first);
            item.count = 32'd1024;
            expect_event(item);
            model_tables = 1'b1;
        end else begin
            model_tables = 1'b0;
        end
    endtask

    // Waiting
    task automatic wait_host_cycles(input int count);
        repeat (count) @(posedge host_clk);
    endtask

    task automatic wait_core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_bytes_left(input int count);
        int cycles;
        cycles = 0;
        while (host_bytes.size() > count && cycles < IDLE_TIMEOUT) begin
            @(negedge host_clk);
            cycles++;
        end
        if (cycles >= IDLE_TIMEOUT) begin
            fail("host bytes not taken");
        end
    endtask

    task automatic wait_idle(input string where);
        int quiet;
        int cycles;
        quiet = 0;
        cycles = 0;
        while (quiet < 20 && cycles < IDLE_TIMEOUT) begin
            @(posedge core_clk);
            cycles++;
            if (host_bytes.size() == 0 && !host_valid && expected.size() == 0 && wr_ptr_core == u_ring.write_ptr && u_parser.read_ptr == wr_ptr_core && free_ptr == wr_ptr_core && staged_set.size() == 0 && active_set.size() == 0 && !stage_valid) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        if (quiet < 20) begin
            fail($sformatf("%s: no idle, %0d bytes to send, %0d events outstanding%s", where, host_bytes.size(), expected.size(), expected.size() != 0 ? {", next ", describe(expected[0])} : ""));
        end
    endtask

    task automatic wait_ready(input string where);
        int cycles;
        cycles = 0;
        while (!host_ready && cycles < IDLE_TIMEOUT) begin
            @(negedge host_clk);
            cycles++;
        end
        if (!host_ready) begin
            fail($sformatf("%s: host_ready never rose", where));
        end
    endtask

    task automatic wait_windows(input int staged, input int active, input string where);
        int cycles;
        cycles = 0;
        while ((staged_set.size() != staged || active_set.size() != active) && cycles < IDLE_TIMEOUT) begin
            @(posedge core_clk);
            cycles++;
        end
        if (cycles >= IDLE_TIMEOUT) begin
            fail($sformatf("%s: window sets never reached %0d staged and %0d active", where, staged, active));
        end
    endtask

    task automatic check_config(input string where);
        if (cfg_charge_limit != model_charge || cfg_frame_period != model_period) begin
            fail($sformatf("%s: charge_limit %0d frame_period %0d, expected %0d and %0d", where, cfg_charge_limit, cfg_frame_period, model_charge, model_period));
        end
    endtask

    // Sends the first packet after a reset so that its first byte waits on
    // the pads, and checks that it is taken at the first ready edge.
    task automatic first_packet_after_reset(input string where, input int charge);
        send_charge(charge);
        @(negedge host_clk);
        if (host_ready) begin
            fail($sformatf("%s: host_ready already high", where));
        end
        wait_ready(where);
        taken_bytes.delete();
        @(negedge host_clk);
        if (host_bytes.size() != 7) begin
            fail($sformatf("%s: first byte not taken at the first ready edge", where));
        end
    endtask

    task automatic reset_model_core();
        model_charge = 12'd512;
        model_period = 24'd1_700_000;
        model_tables = 1'b0;
    endtask

    // Ring pointers after the power-on clear
    task automatic check_pointers_clear(input string where);
        if (u_ring.write_ptr != 0 || wr_ptr_core != 0 || u_parser.read_ptr != 0 || free_ptr != 0 || free_ptr_host != 0 || u_parser.request_ptr != 0) begin
            fail($sformatf("%s: ring pointers not cleared", where));
        end
    endtask

    // Fills the ring behind a window that the pipeline refuses
    task automatic send_blocked_traffic(input int nops);
        if (!model_tables || !stall_stage) begin
            fail("blocked traffic needs valid tables and a refusing pipeline");
        end
        send_fill(1, 0, 3, 0, 3);
        send_charge(777);
        send_register(8'h03, 32'd42_000);
        send_image_now(1, 10, 10, 10, 10);
        for (int k = 0; k < nops; k++) begin
            send_nop();
        end
        send_charge(999);
    endtask

    // Tests
    initial begin
        logic [7:0] rest[$];
        int stalls_before;
        int retired_before;
        logic ready_seen_low;

        // Power-on
        wait_core_cycles(4);
        wait_host_cycles(4);
        check_pointers_clear("power-on");
        host_pad_n = 1'b1;
        core_pad_n = 1'b1;
        wait_ready("power-on");

        begin_section("packets with tables invalid");
        send_nop();
        for (int kind = 5; kind < 16; kind++) begin
            send_reserved(kind);
        end
        send_charge(100);
        send_register(8'h03, 32'hff00_4e20);
        send_register(8'h00, 32'h0000_0123);
        send_register(8'h04, 32'h0000_0456);
        send_register(8'h81, 32'h0000_0789);
        send_register(8'hff, 32'h0000_0abc);
        send_register(8'h01, 32'h0000_0003);
        send_fill(2, 0, 10, 0, 10);
        send_image_now(image_words(0, 3, 0, 3), 0, 3, 0, 3);
        send_charge(200);
        wait_idle("packets with tables invalid");
        check_config("packets with tables invalid");
        if (cfg_band != 2'd3 || tables_valid) begin
            fail("band or tables_valid wrong");
        end
        end_section("packets with tables invalid");

        begin_section("band write waits for load_allowed");
        allow_loads = 1'b0;
        wait_core_cycles(4);
        send_register(8'h01, 32'h0000_0001);
        send_charge(300);
        wait_core_cycles(3000);
        if (cfg_band != 2'd3 || cfg_charge_limit == 12'd300 || expected.size() != 2) begin
            fail("band write or later packet went ahead of load_allowed");
        end
        allow_loads = 1'b1;
        wait_idle("band write");
        end_section("band write waits for load_allowed");

        begin_section("waveform load waits for load_allowed, ring fills");
        allow_loads = 1'b0;
        wait_core_cycles(4);
        send_load(1024);
        send_charge(301);
        wait_host_cycles(5000);
        if (expected.size() != 3 || ready_low_run < 100) begin
            fail($sformatf("load went ahead of load_allowed, or the ring did not fill (%0d events left, ready low %0d cycles)", expected.size(), ready_low_run));
        end
        if (peak_words_used < 504 || peak_words_used > 512) begin
            fail($sformatf("ring filled to %0d words", peak_words_used));
        end
        $display("[%0t] ring filled to %0d words", $time, peak_words_used);
        allow_loads = 1'b1;
        wait_idle("waveform load");
        wait_core_cycles(SCAN_CYCLES + 10);
        if (!tables_valid) begin
            fail("tables not valid after the load");
        end
        end_section("waveform load waits for load_allowed, ring fills");

        begin_section("windows");
        send_fill(0, 0, 124, 0, 121);
        send_fill(5, 7, 7, 3, 3);
        send_fill(7, 100, 124, 110, 121);
        send_image_now(1, 0, 0, 0, 0);
        send_image_now(240, 10, 25, 20, 79);
        send_image_now(image_words(124, 124, 0, 121), 124, 124, 0, 121);
        send_image_now(image_words(3, 5, 7, 8), 3, 5, 7, 8);
        send_fill(1, 0, 125, 0, 3);
        send_fill(1, 0, 3, 0, 122);
        send_fill(1, 5, 4, 0, 3);
        send_fill(1, 0, 3, 9, 8);
        send_image_now(image_words(0, 2, 0, 2) + 1, 0, 2, 0, 2);
        send_image_now(image_words(0, 2, 0, 2) - 1, 0, 2, 0, 2);
        send_image_now(0, 0, 0, 0, 0);
        send_image_now(image_words(0, 3, 0, 3), 0, 3, 0, 122);
        send_charge(400);
        wait_idle("windows");
        end_section("windows");

        begin_section("oversize image windows");
        send_image_now(244, 0, 15, 0, 60);
        send_charge(401);
        send_image_now(300, 0, 20, 0, 30);
        send_fill(3, 1, 2, 3, 4);
        send_image_now(511, 0, 124, 0, 121);
        send_fill(4, 5, 6, 7, 8);
        send_image_now(240, 0, 15, 0, 59);
        wait_idle("oversize image windows");
        end_section("oversize image windows");

        begin_section("image window staged only when complete");
        send_image(40, 0, 9, 0, 15, 30, rest);
        stage_seen = 1'b0;
        wait_bytes_left(0);
        wait_core_cycles(3000);
        if (stage_seen || stage_valid || expected.size() != 1) begin
            fail("image window staged before all its words were in the ring");
        end
        foreach (rest[i]) begin
            host_bytes.push_back(rest[i]);
        end
        send_charge(402);
        wait_idle("image window staged only when complete");
        end_section("image window staged only when complete");

        begin_section("full rate, ring full and drained");
        stalls_before = ready_stalls;
        for (int k = 0; k < 1500; k++) begin
            send_nop();
        end
        send_charge(403);
        wait_idle("full rate");
        if (ready_stalls != stalls_before) begin
            fail($sformatf("host_ready fell %0d times at full rate with room in the ring", ready_stalls - stalls_before));
        end
        peak_words_used = 0;
        stall_stage = 1'b1;
        send_blocked_traffic(700);
        wait_host_cycles(6000);
        if (ready_low_run < 100 || peak_words_used < 504 || peak_words_used > 512) begin
            fail($sformatf("ring full behind a waiting window: ready low %0d cycles, peak %0d words", ready_low_run, peak_words_used));
        end
        stall_stage = 1'b0;
        wait_idle("ring drained");
        end_section("full rate, ring full and drained");

        begin_section("ring held by a live image window");
        fetch_percent = 0;
        send_image_now(240, 10, 25, 20, 79);
        for (int k = 0; k < 600; k++) begin
            send_nop();
        end
        send_charge(404);
        wait_host_cycles(8000);
        if (ready_low_run < 100) begin
            fail("ring space of an unfetched image window was released");
        end
        fetch_percent = 75;
        wait_idle("ring held by a live image window");
        end_section("ring held by a live image window");

        begin_section("random traffic");
        stage_ready_percent = 60;
        dummy_fetch_percent = 20;
        for (int k = 0; k < 300; k++) begin
            host_gap_percent = $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : 0;
            case ($urandom_range(0, 19))
                0, 1: send_nop();
                2: send_reserved($urandom_range(5, 15));
                3, 4: send_charge($urandom_range(0, 4095));
                5: send_register(8'h03, $urandom());
                6: send_register(8'h01, $urandom());
                7: send_register(8'($urandom()), $urandom());
                8, 9, 10, 11, 12: send_random_image();
                13: send_image_now($urandom_range(241, 511), 0, 30, 0, 40);
                14: begin
                    if ($urandom_range(0, 3) == 0) begin
                        send_load(1024);
                    end else begin
                        send_random_fill();
                    end
                end
                default: send_random_fill();
            endcase
            if ($urandom_range(0, 9) == 0) begin
                wait_bytes_left($urandom_range(0, 2000));
            end
        end
        wait_idle("random traffic");
        host_gap_percent = 0;
        stage_ready_percent = 100;
        dummy_fetch_percent = 0;
        end_section("random traffic");

        begin_section("host reset in mid-packet, image windows live");
        hold_frames = 1'b1;
        fetch_percent = 2;
        send_image_now(40, 0, 9, 0, 15);
        send_image_now(40, 20, 29, 0, 15);
        wait_windows(2, 0, "host reset");
        hold_frames = 1'b0;
        wait_windows(0, 2, "host reset");
        hold_frames = 1'b1;
        send_image_now(40, 40, 49, 0, 15);
        send_image_now(40, 60, 69, 0, 15);
        wait_windows(2, 2, "host reset");
        retired_before = windows_retired;
        stall_stage = 1'b1;
        recording = 1'b0;
        send_blocked_traffic(20);
        send_charge(555);
        recording = 1'b1;
        wait_bytes_left(6);
        @(negedge host_clk);
        host_pad_n = 1'b0;
        abandon_host();
        wait_host_cycles($urandom_range(3, 10));
        @(negedge host_clk);
        host_pad_n = 1'b1;
        stall_stage = 1'b0;
        first_packet_after_reset("host reset", 600);
        if (image_hold || active_set.size() != 0 || windows_retired != retired_before + 2) begin
            fail("host_ready rose before the running frame's image windows retired");
        end
        hold_frames = 1'b0;
        fetch_percent = 75;
        send_fill(6, 20, 30, 40, 50);
        send_random_image();
        wait_idle("host reset");
        check_config("host reset");
        if (windows_retired != retired_before + 3) begin
            fail($sformatf("%0d image windows fetched after the host reset, expected 3", windows_retired - retired_before));
        end
        end_section("host reset in mid-packet, image windows live");

        begin_section("host reset in mid-load");
        send_load(500);
        wait_bytes_left(1000);
        @(negedge host_clk);
        host_pad_n = 1'b0;
        abandon_host();
        wait_host_cycles($urandom_range(3, 10));
        @(negedge host_clk);
        host_pad_n = 1'b1;
        first_packet_after_reset("host reset in mid-load", 601);
        send_fill(2, 0, 5, 0, 5);
        send_random_image();
        send_charge(602);
        send_load(1024);
        send_fill(2, 0, 5, 0, 5);
        send_random_image();
        wait_idle("host reset in mid-load");
        end_section("host reset in mid-load");

        begin_section("core reset in mid-packet");
        stall_stage = 1'b1;
        recording = 1'b0;
        send_blocked_traffic(400);
        recording = 1'b1;
        // Three more bytes are taken after the reset, so this leaves one to
        // three bytes of a word in the packer for the flush to discard.
        wait_bytes_left(1000 + $urandom_range(0, 2));
        @(negedge host_clk);
        core_pad_n = 1'b0;
        wait_host_cycles(3);
        #1;
        core_down_check = 1'b1;
        @(negedge host_clk);
        abandon_host();
        wait_core_cycles($urandom_range(2, 20));
        @(negedge core_clk);
        reset_model_core();
        check_config("core reset");
        core_down_check = 1'b0;
        core_pad_n = 1'b1;
        stall_stage = 1'b0;
        first_packet_after_reset("core reset", 603);
        if (!pipeline_cleared) begin
            fail("host_ready rose before the clearing pass ended");
        end
        send_fill(2, 0, 5, 0, 5);
        send_load(1024);
        send_fill(3, 0, 5, 0, 5);
        send_random_image();
        send_register(8'h03, 32'd16_000);
        wait_idle("core reset");
        check_config("core reset");
        end_section("core reset in mid-packet");

        begin_section("short core reset pulses");
        for (int k = 0; k < 3; k++) begin
            @(posedge core_clk);
            #(CORE_PERIOD - 1.5 + $urandom_range(0, 100) / 100.0);
            core_pad_n = 1'b0;
            #0.5;
            core_pad_n = 1'b1;
            reset_model_core();
            ready_seen_low = 1'b0;
            for (int cycle = 0; cycle < 10; cycle++) begin
                @(negedge host_clk);
                if (!host_ready) begin
                    ready_seen_low = 1'b1;
                end
            end
            if (!ready_seen_low) begin
                fail("short core reset not followed by a flush");
            end
            wait_ready("short core reset");
            send_charge(700 + k);
            send_register(8'h03, $urandom());
            wait_idle("short core reset");
            check_config("short core reset");
        end
        send_load(1024);
        wait_idle("short core reset");
        end_section("short core reset pulses");

        begin_section("resets during the flush handshake");
        for (int k = 0; k < 24; k++) begin
            @(negedge host_clk);
            if ($urandom_range(0, 1) == 0) begin
                host_pad_n = 1'b0;
                wait_host_cycles($urandom_range(2, 6));
                @(negedge host_clk);
                host_pad_n = 1'b1;
            end else begin
                core_pad_n = 1'b0;
                reset_model_core();
                wait_core_cycles($urandom_range(2, 6));
                @(negedge core_clk);
                core_pad_n = 1'b1;
            end
            wait_host_cycles($urandom_range(0, 1) == 0 ? $urandom_range(0, 40) : $urandom_range(0, 300));
        end
        wait_ready("resets during the flush handshake");
        send_charge(605);
        send_register(8'h03, 32'd30_000);
        send_load(1024);
        send_random_image();
        wait_idle("resets during the flush handshake");
        check_config("resets during the flush handshake");
        end_section("resets during the flush handshake");

        begin_section("both resets together");
        stall_stage = 1'b1;
        recording = 1'b0;
        send_blocked_traffic(400);
        recording = 1'b1;
        wait_bytes_left(800);
        @(negedge host_clk);
        host_pad_n = 1'b0;
        core_pad_n = 1'b0;
        abandon_host();
        wait_host_cycles(4);
        wait_core_cycles(4);
        check_pointers_clear("both resets");
        reset_model_core();
        @(negedge host_clk);
        host_pad_n = 1'b1;
        core_pad_n = 1'b1;
        stall_stage = 1'b0;
        first_packet_after_reset("both resets", 604);
        send_load(1024);
        send_fill(0, 0, 124, 0, 121);
        send_random_image();
        wait_idle("both resets");
        check_config("both resets");
        end_section("both resets together");

        $display("host_side_tb: %0d events checked, %0d words packed, %0d target words fetched", events_checked, words_packed, targets_fetched);
        $display("host_side_tb: %0d passed, %0d failed", sections_passed, sections_failed);
        if (errors != 0 || sections_failed != 0) begin
            $fatal(1, "host_side_tb: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(50_000_000);
        $fatal(1, "host_side_tb: watchdog");
    end

endmodule
