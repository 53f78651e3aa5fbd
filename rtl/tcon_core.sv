// Core of the timing controller, inside the pad ring
module tcon_core #(
    parameter int WINDOW_COUNT = 40
) (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       host_rst_n,
    input  logic       host_clk,
    input  logic [7:0] host_data,
    input  logic       host_valid,
    output logic       host_ready,
    output logic [7:0] src_data,
    output logic       src_clk,
    output logic       src_latch,
    output logic       src_enable,
    output logic       gate_start,
    output logic       gate_step,
    output logic       gate_enable,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out,
    input  logic       bist_start,
    output logic       bist_done,
    output logic       bist_fail
);

    // Resets
    logic core_reset_n;
    logic host_reset_n;
    logic ring_clear_n;
    logic ring_rst_n_core;
    logic ring_rst_n_host;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .test_mode(test_mode),
        .rst_in_n (core_rst_n),
        .rst_out_n(core_reset_n)
    );

    reset_sync u_host_reset (
        .clk      (host_clk),
        .test_mode(test_mode),
        .rst_in_n (host_rst_n),
        .rst_out_n(host_reset_n)
    );

    // The ring pointers clear only while both pads are low, when neither
    // domain is running, so that no Gray pointer jumps in front of a live
    // synchronizer.
    assign ring_clear_n = core_rst_n | host_rst_n;

    reset_sync u_ring_reset_core (
        .clk      (core_clk),
        .test_mode(test_mode),
        .rst_in_n (ring_clear_n),
        .rst_out_n(ring_rst_n_core)
    );

    reset_sync u_ring_reset_host (
        .clk      (host_clk),
        .test_mode(test_mode),
        .rst_in_n (ring_clear_n),
        .rst_out_n(ring_rst_n_host)
    );

    // Idle gates
    // Each clock reaches its registers through an idle gate at the root of its
    // tree. Only the registers that must wake the chip, or that count on
    // through an idle stretch, stay on the free clocks. The north output
    // registers keep their early branch, behind a gate of their own with the
    // core's enable.
    logic core_gclk;
    logic north_gclk;
    logic host_gclk;
    logic core_idle_enable;
    logic core_active;
    logic host_active;
    logic parser_busy;
    logic pipeline_busy;
    logic row_busy;
    logic mbist_busy;
    logic host_busy;
    logic bist_start_sync;
    logic bist_start_seen;

    assign core_active = !ring_rst_n_core || parser_busy || pipeline_busy || row_busy || mbist_busy
                      || bist_start_sync != bist_start_seen;

    idle_control #(
        .DRAIN_CYCLES(8)
    ) u_core_idle (
        .clk      (core_clk),
        .rst_n    (core_reset_n),
        .active   (core_active),
        .scan_en  (scan_en),
        .enable   (core_idle_enable),
        .gated_clk(core_gclk)
    );

    clock_gate u_north_gate (
        .clk        (core_clk),
        .enable     (core_idle_enable),
        .test_enable(scan_en),
        .gated_clk  (north_gclk)
    );

    assign host_active = !ring_rst_n_host || host_busy;

    idle_control #(
        .DRAIN_CYCLES(4)
    ) u_host_idle (
        .clk      (host_clk),
        .rst_n    (host_reset_n),
        .active   (host_active),
        .scan_en  (scan_en),
        .enable   (),
        .gated_clk(host_gclk)
    );

    // Host side
    logic        ring_wr_en;
    logic [31:0] ring_wr_data;
    logic [9:0]  wr_ptr_host;
    logic [9:0]  free_ptr_host;
    logic        flush_req;
    logic        flush_ack;
    logic        core_up;

    host_link u_host_link (
        .host_clk       (host_gclk),
        .host_free_clk  (host_clk),
        .host_rst_n     (host_reset_n),
        .ring_rst_n_host(ring_rst_n_host),
        .host_data      (host_data),
        .host_valid     (host_valid),
        .host_ready     (host_ready),
        .wr_en          (ring_wr_en),
        .wr_data        (ring_wr_data),
        .wr_ptr_host    (wr_ptr_host),
        .free_ptr_host  (free_ptr_host),
        .flush_req      (flush_req),
        .flush_ack      (flush_ack),
        .core_up        (core_up),
        .busy           (host_busy)
    );

    // Target ring
    logic        fetch_rd_en;
    logic [8:0]  fetch_rd_addr;
    logic        parse_rd_en;
    logic [8:0]  parse_rd_addr;
    logic        parse_rd_grant;
    logic [31:0] ring_rd_data;
    logic [9:0]  wr_ptr_core;
    logic [9:0]  wr_ptr_sync;
    logic [9:0]  free_ptr;
    logic        ring_bist_wmen;
    logic        ring_bist_wen;
    logic [8:0]  ring_bist_waddr;
    logic [31:0] ring_bist_din;
    logic        ring_bist_rmen;
    logic        ring_bist_ren;
    logic [8:0]  ring_bist_raddr;
    logic [31:0] ring_dout;

    target_ring u_ring (
        .host_clk       (host_gclk),
        .core_clk       (core_gclk),
        .core_free_clk  (core_clk),
        .ring_rst_n_host(ring_rst_n_host),
        .ring_rst_n_core(ring_rst_n_core),
        .test_mode      (test_mode),
        .wr_en          (ring_wr_en),
        .wr_data        (ring_wr_data),
        .wr_ptr_host    (wr_ptr_host),
        .free_ptr_host  (free_ptr_host),
        .fetch_rd_en    (fetch_rd_en),
        .fetch_rd_addr  (fetch_rd_addr),
        .parse_rd_en    (parse_rd_en),
        .parse_rd_addr  (parse_rd_addr),
        .parse_rd_grant (parse_rd_grant),
        .rd_data        (ring_rd_data),
        .wr_ptr_core    (wr_ptr_core),
        .wr_ptr_sync    (wr_ptr_sync),
        .free_ptr       (free_ptr),
        .ring_bist_wmen (ring_bist_wmen),
        .ring_bist_wen  (ring_bist_wen),
        .ring_bist_waddr(ring_bist_waddr),
        .ring_bist_din  (ring_bist_din),
        .ring_bist_rmen (ring_bist_rmen),
        .ring_bist_ren  (ring_bist_ren),
        .ring_bist_raddr(ring_bist_raddr),
        .ring_dout      (ring_dout)
    );

    // Packet parser
    logic [1:0]  cfg_band;
    logic [11:0] cfg_charge_limit;
    logic [23:0] cfg_frame_period;
    logic        stage_valid;
    logic        stage_ready;
    logic        stage_image;
    logic [2:0]  stage_target;
    logic [27:0] stage_rect;
    logic [9:0]  stage_base;
    logic        drop_staged_images;
    logic        load_allowed;
    logic        load_start;
    logic        load_write;
    logic [8:0]  load_addr;
    logic [63:0] load_data;
    logic        load_done;
    logic        band_changed;
    logic        tables_valid;
    logic        image_hold;
    logic [9:0]  image_hold_ptr;
    logic        pipeline_cleared;

    command_parser u_parser (
        .core_clk          (core_gclk),
        .core_free_clk     (core_clk),
        .core_rst_n        (core_reset_n),
        .ring_rst_n_core   (ring_rst_n_core),
        .host_rst_n        (host_rst_n),
        .flush_req         (flush_req),
        .flush_ack         (flush_ack),
        .core_up           (core_up),
        .parse_rd_en       (parse_rd_en),
        .parse_rd_addr     (parse_rd_addr),
        .parse_rd_grant    (parse_rd_grant),
        .rd_data           (ring_rd_data),
        .wr_ptr_core       (wr_ptr_core),
        .wr_ptr_sync       (wr_ptr_sync),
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
        .pipeline_cleared  (pipeline_cleared),
        .busy              (parser_busy)
    );

    // Pixel pipeline
    logic         px_valid;
    logic [6:0]   px_row;
    logic [6:0]   px_pair;
    logic [3:0]   px_level;
    logic [7:0]   bank_bist_men;
    logic         bank_bist_wen;
    logic         bank_bist_ren;
    logic [10:0]  bank_bist_addr;
    logic [63:0]  bank_bist_din;
    logic [7:0]   bank_bist_capture;
    logic [511:0] bank_dout;
    logic [1:0]   wave_bist_men;
    logic         wave_bist_wen;
    logic         wave_bist_ren;
    logic [8:0]   wave_bist_addr;
    logic [63:0]  wave_bist_din;
    logic         wave_bist_capture;
    logic [127:0] wave_dout;

    pixel_pipeline #(
        .WINDOW_COUNT(WINDOW_COUNT)
    ) u_pipeline (
        .clk               (core_gclk),
        .free_clk          (core_clk),
        .rst_n             (core_reset_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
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
        .rd_data           (ring_rd_data),
        .px_valid          (px_valid),
        .px_row            (px_row),
        .px_pair           (px_pair),
        .px_level          (px_level),
        .bank_bist_men     (bank_bist_men),
        .bank_bist_wen     (bank_bist_wen),
        .bank_bist_ren     (bank_bist_ren),
        .bank_bist_addr    (bank_bist_addr),
        .bank_bist_din     (bank_bist_din),
        .bank_bist_capture (bank_bist_capture),
        .bank_dout         (bank_dout),
        .wave_bist_men     (wave_bist_men),
        .wave_bist_wen     (wave_bist_wen),
        .wave_bist_ren     (wave_bist_ren),
        .wave_bist_addr    (wave_bist_addr),
        .wave_bist_din     (wave_bist_din),
        .wave_bist_capture (wave_bist_capture),
        .wave_dout         (wave_dout),
        .busy              (pipeline_busy)
    );

    // Panel output
    row_output u_row_output (
        .clk        (core_gclk),
        .north_clk  (north_gclk),
        .rst_n      (core_reset_n),
        .scan_en    (scan_en),
        .px_valid   (px_valid),
        .px_row     (px_row),
        .px_pair    (px_pair),
        .px_level   (px_level),
        .src_data   (src_data),
        .src_clk    (src_clk),
        .src_latch  (src_latch),
        .src_enable (src_enable),
        .gate_start (gate_start),
        .gate_step  (gate_step),
        .gate_enable(gate_enable),
        .busy       (row_busy)
    );

    // Memory BIST
    sync_2ff u_bist_start_sync (
        .clk  (core_clk),
        .rst_n(core_reset_n),
        .d    (bist_start),
        .q    (bist_start_sync)
    );

    mbist u_mbist (
        .clk            (core_gclk),
        .rst_n          (core_reset_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .bist_start_sync(bist_start_sync),
        .bist_start_seen(bist_start_seen),
        .busy           (mbist_busy),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bank_bist_men  (bank_bist_men),
        .bank_bist_wen  (bank_bist_wen),
        .bank_bist_ren  (bank_bist_ren),
        .bank_bist_addr (bank_bist_addr),
        .bank_bist_din  (bank_bist_din),
        .bank_bist_capture(bank_bist_capture),
        .bank_dout      (bank_dout),
        .wave_bist_men  (wave_bist_men),
        .wave_bist_wen  (wave_bist_wen),
        .wave_bist_ren  (wave_bist_ren),
        .wave_bist_addr (wave_bist_addr),
        .wave_bist_din  (wave_bist_din),
        .wave_bist_capture(wave_bist_capture),
        .wave_dout      (wave_dout),
        .ring_bist_wmen (ring_bist_wmen),
        .ring_bist_wen  (ring_bist_wen),
        .ring_bist_waddr(ring_bist_waddr),
        .ring_bist_din  (ring_bist_din),
        .ring_bist_rmen (ring_bist_rmen),
        .ring_bist_ren  (ring_bist_ren),
        .ring_bist_raddr(ring_bist_raddr),
        .ring_dout      (ring_dout)
    );

    // Scan chains are stitched in the layout; until then the outputs stay low.
    assign scan_out = 4'b0000;

endmodule
