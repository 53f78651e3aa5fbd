// Pair sequence, frame start rule, table state and clock-gate enables
//
// The sequence counter feeds the window match, and the datapath gets the same
// pairs three cycles later, when their match results are ready. After reset one
// clearing pass runs, and frames then start at the frame period while one is
// due. A pass follows the previous one either at once or at least nine cycles
// after its last pair, so that no bank is read and written in the same cycle.
// When the only reason for a frame would be the due flags of pairs still in the
// datapath at the back-to-back slot, the frame waits for those flags.
module frame_scheduler (
    input  logic        clk,
    input  logic        free_clk,
    input  logic        rst_n,
    input  logic [23:0] cfg_frame_period,
    input  logic        windows_staged,
    input  logic        windows_busy,
    input  logic        load_start,
    input  logic        load_done,
    input  logic        band_changed,
    output logic        tables_valid,
    output logic        load_allowed,
    output logic        pipeline_cleared,
    output logic        scan_start,
    input  logic        scan_busy,
    output logic        seq_valid,
    output logic        seq_clear,
    output logic        seq_first,
    output logic        seq_last,
    output logic [6:0]  seq_row,
    output logic [6:0]  seq_col,
    output logic        issue_valid,
    output logic        issue_clear,
    output logic [13:0] issue_pair,
    output logic [6:0]  issue_row,
    output logic [6:0]  issue_col,
    output logic        issue_last,
    input  logic        out_valid,
    input  logic        out_clear,
    input  logic [6:0]  out_row,
    input  logic [6:0]  out_col,
    input  logic        out_last,
    input  logic        out_due,
    input  logic        out_queued,
    output logic        bank_clock_enable,
    output logic        wave_clock_enable,
    output logic        match_clock_enable,
    output logic        busy
);

    localparam logic [6:0]  LAST_ROW = 7'd121;
    localparam logic [6:0]  LAST_COL = 7'd124;
    localparam logic [4:0]  MIN_GAP = 5'd9;
    localparam logic [4:0]  BANK_TAIL = 5'd16;
    localparam logic [4:0]  MATCH_TAIL = 5'd6;

    // Frame period
    // since_start counts the cycles of the last frame, its first match cycle
    // included, so a frame may launch once it has reached the period. Periods
    // from 15,251 to 15,258 need no clamp of their own, because the gap rule
    // below holds such a frame until nine cycles after the last pair, which is
    // 15,259 cycles after the previous start.
    logic [23:0] since_start;
    logic        period_reached;

    assign period_reached = since_start >= cfg_frame_period;

    // Frame-due flags of the last frame
    logic out_first;
    logic frame_due_flag;
    logic frame_queued_flag;

    assign out_first = out_row == 7'd0 && out_col == 7'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_due_flag <= 1'b0;
            frame_queued_flag <= 1'b0;
        end else if (out_valid) begin
            if (out_first) begin
                frame_due_flag <= out_due;
                frame_queued_flag <= out_queued;
            end else begin
                frame_due_flag <= frame_due_flag || out_due;
                frame_queued_flag <= frame_queued_flag || out_queued;
            end
        end
    end

    // Tables and scan
    logic scan_running;
    logic scan_for_load;
    logic recheck_pending;

    assign scan_running = load_done || band_changed || scan_start || scan_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_start <= 1'b0;
            scan_for_load <= 1'b0;
            tables_valid <= 1'b0;
        end else begin
            scan_start <= load_done || band_changed;
            if (load_start) begin
                tables_valid <= 1'b0;
                scan_for_load <= 1'b0;
            end else if (load_done) begin
                scan_for_load <= 1'b1;
            end else if (scan_for_load && !scan_start && !scan_busy) begin
                tables_valid <= 1'b1;
                scan_for_load <= 1'b0;
            end
        end
    end

    // Pass sequence
    logic        clear_pending;
    logic        clear_go;
    logic        frame_go;
    logic        frame_due;
    logic        gap_ok;
    logic [4:0]  since_last;
    logic [13:0] seq_pair;
    logic        tail_pending;

    assign seq_first = seq_row == 7'd0 && seq_col == 7'd0;
    assign seq_last = seq_row == LAST_ROW && seq_col == LAST_COL;

    // The next pass may take the slot right after the last pair, or any cycle
    // from nine cycles after it on.
    assign gap_ok = seq_valid ? seq_last : since_last >= MIN_GAP;

    assign frame_due = frame_due_flag || windows_staged || recheck_pending;
    assign clear_go = clear_pending && !seq_valid;
    assign frame_go = pipeline_cleared && tables_valid && !scan_running
                   && frame_due && period_reached && gap_ok;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_pending <= 1'b1;
            seq_valid <= 1'b0;
            seq_clear <= 1'b0;
            seq_row <= '0;
            seq_col <= '0;
            seq_pair <= '0;
        end else if (clear_go || frame_go) begin
            clear_pending <= 1'b0;
            seq_valid <= 1'b1;
            seq_clear <= clear_go;
            seq_row <= '0;
            seq_col <= '0;
            seq_pair <= '0;
        end else if (seq_valid) begin
            if (seq_last) begin
                seq_valid <= 1'b0;
            end else if (seq_col == LAST_COL) begin
                seq_row <= seq_row + 1'b1;
                seq_col <= '0;
            end else begin
                seq_col <= seq_col + 1'b1;
            end
            seq_pair <= seq_pair + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_last <= '1;
        end else if (seq_valid) begin
            since_last <= 5'd1;
        end else if (since_last != '1) begin
            since_last <= since_last + 1'b1;
        end
    end

    // The period counter runs on the free clock. It counts on through an
    // idle stretch, so that a frame period written after it still counts
    // from the last frame start.
    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            since_start <= '1;
        end else if (frame_go) begin
            since_start <= 24'd1;
        end else if (since_start != '1) begin
            since_start <= since_start + 1'b1;
        end
    end

    // Pass in flight until its last pair leaves the datapath
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_pending <= 1'b0;
            pipeline_cleared <= 1'b0;
        end else begin
            if (seq_valid && seq_last) begin
                tail_pending <= 1'b1;
            end else if (out_last) begin
                tail_pending <= 1'b0;
            end
            if (out_clear && out_last) begin
                pipeline_cleared <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recheck_pending <= 1'b0;
        end else if ((load_done || band_changed) && frame_queued_flag) begin
            recheck_pending <= 1'b1;
        end else if (frame_go) begin
            recheck_pending <= 1'b0;
        end
    end

    assign load_allowed = pipeline_cleared && !seq_valid && !tail_pending
                       && !frame_due_flag && !windows_busy && !scan_start
                       && !scan_busy && !recheck_pending;

    // Datapath issue, three cycles behind the match
    logic [2:0]  delay_valid;
    logic [2:0]  delay_clear;
    logic [2:0]  delay_last;
    logic [13:0] delay_pair [3];
    logic [6:0]  delay_row [3];
    logic [6:0]  delay_col [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
            delay_clear <= '0;
            delay_last <= '0;
        end else begin
            delay_valid <= {delay_valid[1:0], seq_valid};
            delay_clear <= {delay_clear[1:0], seq_clear};
            delay_last <= {delay_last[1:0], seq_valid && seq_last};
        end
    end

    always_ff @(posedge clk) begin
        delay_pair[0] <= seq_pair;
        delay_row[0] <= seq_row;
        delay_col[0] <= seq_col;
        for (int stage = 1; stage < 3; stage++) begin
            delay_pair[stage] <= delay_pair[stage - 1];
            delay_row[stage] <= delay_row[stage - 1];
            delay_col[stage] <= delay_col[stage - 1];
        end
    end

    assign issue_valid = delay_valid[2];
    assign issue_clear = delay_clear[2];
    assign issue_last = delay_last[2];
    assign issue_pair = delay_pair[2];
    assign issue_row = delay_row[2];
    assign issue_col = delay_col[2];

    // Clock-gate enables
    // The bank and table clocks run from the cycle after the launch, three
    // cycles ahead of the first issue, to 14 cycles after the last issue. The
    // datapath opens its table clock for loads and scans by itself. The match
    // clock runs for frames only, up to the cycle in which the last pair's word
    // arrives from the ring.
    logic pass_clock;
    logic match_clock;
    logic pass_clock_enable;

    assign pass_clock = clear_go || frame_go || seq_valid || since_last <= BANK_TAIL;
    assign match_clock = frame_go || (!seq_clear && (seq_valid || since_last <= MATCH_TAIL));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_clock_enable <= 1'b0;
            match_clock_enable <= 1'b0;
        end else begin
            pass_clock_enable <= pass_clock;
            match_clock_enable <= match_clock;
        end
    end

    assign bank_clock_enable = pass_clock_enable;
    assign wave_clock_enable = pass_clock_enable;

    // Work for the idle gate
    // A frame that is due keeps the core awake while it waits for its period.
    // since_last runs up to its end value, so the gap rule finds the same count
    // after an idle stretch.
    assign busy = !pipeline_cleared || clear_pending || seq_valid || tail_pending || frame_due || scan_running
               || scan_for_load || since_last != '1 || windows_busy;

endmodule
