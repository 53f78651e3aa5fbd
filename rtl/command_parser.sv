// Command parser: reads packets from the ring and drives the pixel pipeline.
// Words are requested one per cycle behind the synchronized write pointer,
// and each word comes back two cycles later and is used in that cycle. When a
// packet step stops reading, the words still in flight are dropped and the
// requests restart from the read pointer. The free pointer follows the oldest
// live image window, else the read pointer, one step a cycle, and the flush
// walks both pointers up to the write pointer before it is acknowledged.
module command_parser (
    input  logic        core_clk,
    input  logic        core_free_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n_core,
    input  logic        host_rst_n,

    input  logic        flush_req,
    output logic        flush_ack,
    output logic        core_up,

    output logic        parse_rd_en,
    output logic [8:0]  parse_rd_addr,
    input  logic        parse_rd_grant,
    input  logic [31:0] rd_data,
    input  logic [9:0]  wr_ptr_core,
    input  logic [9:0]  wr_ptr_sync,
    output logic [9:0]  free_ptr,

    output logic [1:0]  cfg_band,
    output logic [11:0] cfg_charge_limit,
    output logic [23:0] cfg_frame_period,

    output logic        stage_valid,
    input  logic        stage_ready,
    output logic        stage_image,
    output logic [2:0]  stage_target,
    output logic [27:0] stage_rect,
    output logic [9:0]  stage_base,
    output logic        drop_staged_images,

    input  logic        load_allowed,
    output logic        load_start,
    output logic        load_write,
    output logic [8:0]  load_addr,
    output logic [63:0] load_data,
    output logic        load_done,
    output logic        band_changed,
    input  logic        tables_valid,

    input  logic        image_hold,
    input  logic [9:0]  image_hold_ptr,
    input  logic        pipeline_cleared,
    output logic        busy
);

    typedef enum logic [3:0] {
        PARSE_HEADER,
        PARSE_VALUE,
        PARSE_RECT,
        PARSE_LOAD_DATA,
        BAND_WAIT,
        WINDOW_CHECK,
        WINDOW_WAIT,
        WINDOW_OFFER,
        WINDOW_HOLD,
        WINDOW_SKIP,
        LOAD_WAIT,
        LOAD_END,
        FLUSH_WAIT,
        FLUSH_WALK,
        FLUSH_DONE
    } parse_state_t;

    localparam logic [1:0] SELECT_NONE = 2'd0;
    localparam logic [1:0] SELECT_BAND = 2'd1;
    localparam logic [1:0] SELECT_CHARGE_LIMIT = 2'd2;
    localparam logic [1:0] SELECT_FRAME_PERIOD = 2'd3;

    parse_state_t state;
    parse_state_t state_next;

    logic        flush_req_core;
    logic        host_up_core;
    logic        flushing;
    logic        flush_start;
    logic        reading;
    logic        reading_next;
    logic        keep_requests;
    logic        pending_1;
    logic        pending_2;
    logic        take_word;
    logic [3:0]  header_type;

    logic [9:0]  read_ptr;
    logic [9:0]  read_ptr_next;
    logic [9:0]  request_ptr;
    logic [9:0]  request_ptr_next;
    logic [9:0]  words_ready;
    logic        skip_step;
    logic        walk_step;
    logic        read_step;
    logic        read_jump;
    logic [9:0]  free_target;

    logic [1:0]  wait_count;
    logic [1:0]  register_select;
    logic [1:0]  band_pending;
    logic        window_image;
    logic [2:0]  window_target;
    logic [8:0]  window_count;
    logic [6:0]  word_pair0;
    logic [6:0]  word_pair1;
    logic [6:0]  word_row0;
    logic [6:0]  word_row1;
    logic [27:0] window_rect;
    logic [6:0]  pair_count;
    logic [6:0]  row_count;
    logic        rect_ok;
    logic [13:0] window_area;
    logic [13:0] window_words;
    logic        count_ok;
    logic        window_ok;
    logic        tables_loaded;
    logic [9:0]  load_count;

    logic        band_apply;
    logic        load_begin;
    logic        staged;

    // Handshake and host state
    // Both synchronizers run on the free clock, because either level must
    // wake the core.
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_flush_req_sync (
        .clk  (core_free_clk),
        .rst_n(ring_rst_n_core),
        .d    (flush_req),
        .q    (flush_req_core)
    );

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_host_up_sync (
        .clk  (core_free_clk),
        .rst_n(ring_rst_n_core),
        .d    (host_rst_n),
        .q    (host_up_core)
    );

    // State decode
    assign flushing = state inside {FLUSH_WAIT, FLUSH_WALK, FLUSH_DONE};
    assign flush_start = !flushing && (flush_req_core || !host_up_core);
    assign reading = state inside {PARSE_HEADER, PARSE_VALUE, PARSE_RECT, PARSE_LOAD_DATA};
    assign reading_next = state_next inside {PARSE_HEADER, PARSE_VALUE, PARSE_RECT, PARSE_LOAD_DATA};
    assign take_word = pending_2 && !flush_start;
    assign header_type = rd_data[31:28];
    assign words_ready = wr_ptr_core - read_ptr;

    // Window check
    assign window_area = pair_count * row_count;
    assign window_words = (window_area + 14'd3) >> 2;
    assign count_ok = window_count <= 9'd240 && window_words == {5'd0, window_count};
    assign window_ok = rect_ok && tables_loaded && (!window_image || count_ok);

    // Next state
    always_comb begin
        state_next = state;
        if (flush_start) begin
            state_next = FLUSH_WAIT;
        end else begin
            case (state)
                PARSE_HEADER: begin
                    if (take_word) begin
                        case (header_type)
                            4'd1: state_next = PARSE_VALUE;
                            4'd2: state_next = PARSE_RECT;
                            4'd3: state_next = PARSE_RECT;
                            4'd4: state_next = LOAD_WAIT;
                            default: state_next = PARSE_HEADER;
                        endcase
                    end
                end
                PARSE_VALUE: begin
                    if (take_word) begin
                        state_next = register_select == SELECT_BAND ? BAND_WAIT : PARSE_HEADER;
                    end
                end
                PARSE_RECT: begin
                    if (take_word) begin
                        state_next = WINDOW_CHECK;
                    end
                end
                PARSE_LOAD_DATA: begin
                    if (take_word && load_count == 10'd1023) begin
                        state_next = LOAD_END;
                    end
                end
                BAND_WAIT: begin
                    if (load_allowed) begin
                        state_next = PARSE_HEADER;
                    end
                end
                WINDOW_CHECK: begin
                    if (window_ok) begin
                        state_next = WINDOW_WAIT;
                    end else if (window_image) begin
                        state_next = WINDOW_SKIP;
                    end else begin
                        state_next = PARSE_HEADER;
                    end
                end
                WINDOW_WAIT: begin
                    if (tables_valid && (!window_image || words_ready >= {1'b0, window_count})) begin
                        state_next = WINDOW_OFFER;
                    end
                end
                WINDOW_OFFER: begin
                    if (stage_ready) begin
                        state_next = window_image ? WINDOW_HOLD : PARSE_HEADER;
                    end
                end
                WINDOW_HOLD: begin
                    if (wait_count == 2'd0) begin
                        state_next = PARSE_HEADER;
                    end
                end
                WINDOW_SKIP: begin
                    if (window_count == 9'd0) begin
                        state_next = PARSE_HEADER;
                    end
                end
                LOAD_WAIT: begin
                    if (load_allowed) begin
                        state_next = PARSE_LOAD_DATA;
                    end
                end
                LOAD_END: begin
                    state_next = PARSE_HEADER;
                end
                FLUSH_WAIT: begin
                    if (flush_req_core && pipeline_cleared && !image_hold && wait_count == 2'd0) begin
                        state_next = FLUSH_WALK;
                    end
                end
                FLUSH_WALK: begin
                    if (words_ready == 10'd0 && free_ptr == read_ptr) begin
                        state_next = FLUSH_DONE;
                    end
                end
                FLUSH_DONE: begin
                    if (!flush_req_core) begin
                        state_next = PARSE_HEADER;
                    end
                end
                default: begin
                    state_next = FLUSH_WAIT;
                end
            endcase
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= FLUSH_WAIT;
        end else begin
            state <= state_next;
        end
    end

    // Step strobes
    assign band_apply = state == BAND_WAIT && load_allowed && !flush_start;
    assign load_begin = state == LOAD_WAIT && load_allowed && !flush_start;
    assign staged = state == WINDOW_OFFER && stage_ready;

    // Read and free pointers
    // A staged image window keeps the read pointer on its first word for four
    // cycles after the handshake. image_hold may therefore follow the
    // handshake by up to four registers before the free pointer could pass it.
    assign skip_step = state == WINDOW_SKIP && window_count != 9'd0 && words_ready != 10'd0;
    assign walk_step = state == FLUSH_WALK && words_ready != 10'd0;
    assign read_step = take_word || skip_step || walk_step;
    assign read_jump = state == WINDOW_HOLD && wait_count == 2'd0;

    always_comb begin
        read_ptr_next = read_ptr;
        if (read_jump) begin
            read_ptr_next = read_ptr + {1'b0, window_count};
        end else if (read_step) begin
            read_ptr_next = read_ptr + 10'd1;
        end
    end

    assign free_target = image_hold ? image_hold_ptr : read_ptr;

    always_ff @(posedge core_clk or negedge ring_rst_n_core) begin
        if (!ring_rst_n_core) begin
            read_ptr <= '0;
            free_ptr <= '0;
        end else begin
            read_ptr <= read_ptr_next;
            if (free_ptr != free_target) begin
                free_ptr <= free_ptr + 10'd1;
            end
        end
    end

    // Read requests
    // Requests run while the state keeps reading. Any break drops the words in
    // flight, and the next request starts again at the read pointer.
    assign keep_requests = reading && reading_next;
    assign request_ptr_next = keep_requests ? request_ptr + {9'd0, parse_rd_grant} : read_ptr_next;

    always_ff @(posedge core_clk or negedge ring_rst_n_core) begin
        if (!ring_rst_n_core) begin
            request_ptr <= '0;
        end else begin
            request_ptr <= request_ptr_next;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            parse_rd_en <= 1'b0;
            pending_1 <= 1'b0;
            pending_2 <= 1'b0;
        end else begin
            parse_rd_en <= reading_next && request_ptr_next != wr_ptr_core;
            pending_1 <= parse_rd_grant && keep_requests;
            pending_2 <= pending_1 && keep_requests;
        end
    end

    assign parse_rd_addr = request_ptr[8:0];

    // Packet fields
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            register_select <= SELECT_NONE;
            window_image <= 1'b0;
            window_target <= '0;
            window_count <= '0;
        end else begin
            if (take_word && state == PARSE_HEADER && header_type == 4'd1) begin
                if (rd_data[7:0] == 8'h01) begin
                    register_select <= SELECT_BAND;
                end else if (rd_data[7:0] == 8'h02) begin
                    register_select <= SELECT_CHARGE_LIMIT;
                end else if (rd_data[7:0] == 8'h03) begin
                    register_select <= SELECT_FRAME_PERIOD;
                end else begin
                    register_select <= SELECT_NONE;
                end
            end

            if (take_word && state == PARSE_HEADER && (header_type == 4'd2 || header_type == 4'd3)) begin
                window_image <= header_type == 4'd3;
                window_target <= rd_data[2:0];
                window_count <= rd_data[8:0];
            end else if (skip_step) begin
                window_count <= window_count - 9'd1;
            end
        end
    end

    assign word_pair0 = rd_data[6:0];
    assign word_pair1 = rd_data[14:8];
    assign word_row0 = rd_data[22:16];
    assign word_row1 = rd_data[30:24];

    always_ff @(posedge core_clk) begin
        if (take_word && state == PARSE_RECT) begin
            window_rect <= {word_row1, word_row0, word_pair1, word_pair0};
            pair_count <= word_pair1 - word_pair0 + 7'd1;
            row_count <= word_row1 - word_row0 + 7'd1;
            rect_ok <= word_pair0 <= word_pair1 && word_pair1 <= 7'd124 && word_row0 <= word_row1 && word_row1 <= 7'd121;
        end
    end

    // Registers
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_band <= 2'd0;
            cfg_charge_limit <= 12'd512;
            cfg_frame_period <= 24'd1_700_000;
            band_pending <= 2'd0;
            band_changed <= 1'b0;
        end else begin
            if (take_word && state == PARSE_VALUE) begin
                case (register_select)
                    SELECT_BAND: band_pending <= rd_data[1:0];
                    SELECT_CHARGE_LIMIT: cfg_charge_limit <= rd_data[11:0];
                    SELECT_FRAME_PERIOD: cfg_frame_period <= rd_data[23:0];
                    default: ;
                endcase
            end

            if (band_apply) begin
                cfg_band <= band_pending;
            end

            band_changed <= band_apply;
        end
    end

    // Window staging
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_valid <= 1'b0;
            drop_staged_images <= 1'b0;
            wait_count <= '0;
        end else begin
            stage_valid <= state_next == WINDOW_OFFER;
            drop_staged_images <= flush_start;
            if (flush_start || staged) begin
                wait_count <= 2'd3;
            end else if (wait_count != 2'd0) begin
                wait_count <= wait_count - 2'd1;
            end
        end
    end

    assign stage_image = window_image;
    assign stage_target = window_target;
    assign stage_rect = window_rect;
    assign stage_base = read_ptr;

    // Waveform load
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            load_start <= 1'b0;
            load_write <= 1'b0;
            load_done <= 1'b0;
            load_count <= '0;
            load_addr <= '0;
            tables_loaded <= 1'b0;
        end else begin
            load_start <= load_begin;
            load_write <= take_word && state == PARSE_LOAD_DATA && load_count[0];
            load_done <= state == LOAD_END;

            if (load_begin) begin
                load_count <= '0;
            end else if (take_word && state == PARSE_LOAD_DATA) begin
                load_count <= load_count + 10'd1;
            end

            if (take_word && state == PARSE_LOAD_DATA && load_count[0]) begin
                load_addr <= load_count[9:1];
            end

            if (load_begin) begin
                tables_loaded <= 1'b0;
            end else if (state == LOAD_END) begin
                tables_loaded <= 1'b1;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (take_word && state == PARSE_LOAD_DATA) begin
            if (load_count[0]) begin
                load_data[63:32] <= rd_data;
            end else begin
                load_data[31:0] <= rd_data;
            end
        end
    end

    // Flush acknowledge and core state
    // core_up stays low after a core reset until the host's request has been
    // seen, so that the host notices even a reset too short to sample.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flush_ack <= 1'b0;
            core_up <= 1'b0;
        end else begin
            flush_ack <= state_next == FLUSH_DONE;
            if (flush_req_core) begin
                core_up <= 1'b1;
            end
        end
    end

    // Work for the idle gate
    // At rest the parser waits for a header with no word in the ring, no
    // free pointer step left and no handshake level raised.
    assign busy = state != PARSE_HEADER || flush_req_core || !host_up_core || read_ptr != wr_ptr_core
               || read_ptr != wr_ptr_sync || free_ptr != free_target;

    // Pointer order
    ring_read_order : assert property (@(posedge core_clk) disable iff (!ring_rst_n_core) words_ready <= 10'd512);
    ring_free_order : assert property (@(posedge core_clk) disable iff (!ring_rst_n_core) 10'(free_target - free_ptr) <= 10'd512);

endmodule
