// Pixel pipeline: frame scheduler, window match, target fetch and datapath
//
// The scheduler's pair sequence enters the window match three cycles before the
// same pair is issued to the datapath, so that the pair's targets reach the
// lanes four cycles after its issue. The window table and target_fetch run on a
// clock gate of their own, open during frames and whenever the parser writes
// the staged set.
module pixel_pipeline #(
    parameter int WINDOW_COUNT = 40
) (
    input  logic         clk,
    input  logic         free_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [1:0]   cfg_band,
    input  logic [11:0]  cfg_charge_limit,
    input  logic [23:0]  cfg_frame_period,
    input  logic         stage_valid,
    output logic         stage_ready,
    input  logic         stage_image,
    input  logic [2:0]   stage_target,
    input  logic [27:0]  stage_rect,
    input  logic [9:0]   stage_base,
    input  logic         drop_staged_images,
    output logic         load_allowed,
    input  logic         load_start,
    input  logic         load_write,
    input  logic [8:0]   load_addr,
    input  logic [63:0]  load_data,
    input  logic         load_done,
    input  logic         band_changed,
    output logic         tables_valid,
    output logic         image_hold,
    output logic [9:0]   image_hold_ptr,
    output logic         pipeline_cleared,
    output logic         fetch_rd_en,
    output logic [8:0]   fetch_rd_addr,
    input  logic [31:0]  rd_data,
    output logic         px_valid,
    output logic [6:0]   px_row,
    output logic [6:0]   px_pair,
    output logic [3:0]   px_level,
    input  logic [7:0]   bank_bist_men,
    input  logic         bank_bist_wen,
    input  logic         bank_bist_ren,
    input  logic [10:0]  bank_bist_addr,
    input  logic [63:0]  bank_bist_din,
    input  logic [7:0]   bank_bist_capture,
    output logic [511:0] bank_dout,
    input  logic [1:0]   wave_bist_men,
    input  logic         wave_bist_wen,
    input  logic         wave_bist_ren,
    input  logic [8:0]   wave_bist_addr,
    input  logic [63:0]  wave_bist_din,
    input  logic         wave_bist_capture,
    output logic [127:0] wave_dout,
    output logic         busy
);

    // Scheduler
    logic        windows_staged;
    logic        windows_busy;
    logic        scan_start;
    logic        scan_busy;
    logic        seq_valid;
    logic        seq_clear;
    logic        seq_first;
    logic        seq_last;
    logic [6:0]  seq_row;
    logic [6:0]  seq_col;
    logic        issue_valid;
    logic        issue_clear;
    logic [13:0] issue_pair;
    logic [6:0]  issue_row;
    logic [6:0]  issue_col;
    logic        issue_last;
    logic        out_valid;
    logic        out_clear;
    logic [6:0]  out_row;
    logic [6:0]  out_col;
    logic [3:0]  out_level;
    logic        out_last;
    logic        out_due;
    logic        out_queued;
    logic        bank_clock_enable;
    logic        wave_clock_enable;
    logic        match_clock_enable;

    frame_scheduler u_scheduler (
        .clk               (clk),
        .free_clk          (free_clk),
        .rst_n             (rst_n),
        .cfg_frame_period  (cfg_frame_period),
        .windows_staged    (windows_staged),
        .windows_busy      (windows_busy),
        .load_start        (load_start),
        .load_done         (load_done),
        .band_changed      (band_changed),
        .tables_valid      (tables_valid),
        .load_allowed      (load_allowed),
        .pipeline_cleared  (pipeline_cleared),
        .scan_start        (scan_start),
        .scan_busy         (scan_busy),
        .seq_valid         (seq_valid),
        .seq_clear         (seq_clear),
        .seq_first         (seq_first),
        .seq_last          (seq_last),
        .seq_row           (seq_row),
        .seq_col           (seq_col),
        .issue_valid       (issue_valid),
        .issue_clear       (issue_clear),
        .issue_pair        (issue_pair),
        .issue_row         (issue_row),
        .issue_col         (issue_col),
        .issue_last        (issue_last),
        .out_valid         (out_valid),
        .out_clear         (out_clear),
        .out_row           (out_row),
        .out_col           (out_col),
        .out_last          (out_last),
        .out_due           (out_due),
        .out_queued        (out_queued),
        .bank_clock_enable (bank_clock_enable),
        .wave_clock_enable (wave_clock_enable),
        .match_clock_enable(match_clock_enable),
        .busy              (busy)
    );

    // Match clock
    // The staged set lives on this clock too, so the gate also opens for each
    // staging write, for a drop and while the kept windows close up after it.
    logic match_clk;
    logic match_enable;
    logic staged_packing;

    // Open during reset, like every gate of the core
    assign match_enable = match_clock_enable || stage_valid || drop_staged_images || staged_packing || !rst_n;

    clock_gate u_match_gate (
        .clk        (clk),
        .enable     (match_enable),
        .test_enable(scan_en),
        .gated_clk  (match_clk)
    );

    // Window match
    logic        win_hit;
    logic        win_image;
    logic [8:0]  win_data;
    logic [10:0] win_index;
    logic        win_first;
    logic        win_last;
    logic        frame_fetched;

    window_table #(
        .WINDOW_COUNT(WINDOW_COUNT)
    ) u_windows (
        .clk               (match_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .stage_valid       (stage_valid),
        .stage_ready       (stage_ready),
        .stage_image       (stage_image),
        .stage_target      (stage_target),
        .stage_rect        (stage_rect),
        .stage_base        (stage_base),
        .drop_staged_images(drop_staged_images),
        .seq_valid         (seq_valid),
        .seq_clear         (seq_clear),
        .seq_first         (seq_first),
        .seq_last          (seq_last),
        .seq_row           (seq_row),
        .seq_col           (seq_col),
        .win_hit           (win_hit),
        .win_image         (win_image),
        .win_data          (win_data),
        .win_index         (win_index),
        .win_first         (win_first),
        .win_last          (win_last),
        .frame_fetched     (frame_fetched),
        .windows_staged    (windows_staged),
        .windows_busy      (windows_busy),
        .staged_packing    (staged_packing),
        .image_hold        (image_hold),
        .image_hold_ptr    (image_hold_ptr)
    );

    // Target fetch
    logic [2:0] target_even;
    logic [2:0] target_odd;

    target_fetch u_fetch (
        .clk          (match_clk),
        .rst_n        (rst_n),
        .win_hit      (win_hit),
        .win_image    (win_image),
        .win_data     (win_data),
        .win_index    (win_index),
        .win_first    (win_first),
        .win_last     (win_last),
        .fetch_rd_en  (fetch_rd_en),
        .fetch_rd_addr(fetch_rd_addr),
        .rd_data      (rd_data),
        .target_even  (target_even),
        .target_odd   (target_odd),
        .frame_fetched(frame_fetched)
    );

    // Datapath
    pixel_datapath u_datapath (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .bank_clock_enable(bank_clock_enable),
        .wave_clock_enable(wave_clock_enable),
        .cfg_band         (cfg_band),
        .cfg_charge_limit (cfg_charge_limit),
        .issue_valid      (issue_valid),
        .issue_clear      (issue_clear),
        .issue_pair       (issue_pair),
        .issue_row        (issue_row),
        .issue_col        (issue_col),
        .issue_last       (issue_last),
        .target_even      (target_even),
        .target_odd       (target_odd),
        .out_valid        (out_valid),
        .out_clear        (out_clear),
        .out_row          (out_row),
        .out_col          (out_col),
        .out_level        (out_level),
        .out_last         (out_last),
        .out_due          (out_due),
        .out_queued       (out_queued),
        .load_write       (load_write),
        .load_addr        (load_addr),
        .load_data        (load_data),
        .scan_start       (scan_start),
        .scan_busy        (scan_busy),
        .bank_bist_men    (bank_bist_men),
        .bank_bist_wen    (bank_bist_wen),
        .bank_bist_ren    (bank_bist_ren),
        .bank_bist_addr   (bank_bist_addr),
        .bank_bist_din    (bank_bist_din),
        .bank_bist_capture(bank_bist_capture),
        .bank_dout        (bank_dout),
        .wave_bist_men    (wave_bist_men),
        .wave_bist_wen    (wave_bist_wen),
        .wave_bist_ren    (wave_bist_ren),
        .wave_bist_addr   (wave_bist_addr),
        .wave_bist_din    (wave_bist_din),
        .wave_bist_capture(wave_bist_capture),
        .wave_dout        (wave_dout)
    );

    // Levels to row output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid <= 1'b0;
        end else begin
            px_valid <= out_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (out_valid) begin
            px_row <= out_row;
            px_pair <= out_col;
            px_level <= out_level;
        end
    end

endmodule
