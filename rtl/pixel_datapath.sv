// Pixel datapath: state banks, the two pixel lanes, their waveform tables and the
// charge table. A pair issued in cycle n is read by its bank at the end of cycle n+1,
// meets its targets in merge 1 in cycle n+4, is written back at the end of cycle n+10
// (L = 9 edges after the read), and its results are on the out_* ports in cycle n+10.
// Both clock enables must stay high from the first issue up to cycle n+10 of the last pair.
module pixel_datapath (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         bank_clock_enable,
    input  logic         wave_clock_enable,
    input  logic [1:0]   cfg_band,
    input  logic [11:0]  cfg_charge_limit,
    input  logic         issue_valid,
    input  logic         issue_clear,
    input  logic [13:0]  issue_pair,
    input  logic [6:0]   issue_row,
    input  logic [6:0]   issue_col,
    input  logic         issue_last,
    input  logic [2:0]   target_even,
    input  logic [2:0]   target_odd,
    output logic         out_valid,
    output logic         out_clear,
    output logic [6:0]   out_row,
    output logic [6:0]   out_col,
    output logic [3:0]   out_level,
    output logic         out_last,
    output logic         out_due,
    output logic         out_queued,
    input  logic         load_write,
    input  logic [8:0]   load_addr,
    input  logic [63:0]  load_data,
    input  logic         scan_start,
    output logic         scan_busy,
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
    output logic [127:0] wave_dout
);

    // Table and lane clock. A load word reaches the macro one edge after its
    // request register, so the gate stays open for one more cycle after a write.
    logic load_write_q;
    logic lane_enable;
    logic lane_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_write_q <= 1'b0;
        end else begin
            load_write_q <= load_write;
        end
    end

    // Gates stay open during reset, so that every register behind them takes
    // its reset value in a simulator that applies an asynchronous clear only
    // on the clear's own edge.
    assign lane_enable = wave_clock_enable | load_write | load_write_q | scan_busy | !rst_n;

    clock_gate u_gate_lanes (
        .clk        (clk),
        .enable     (lane_enable),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    // Pair control, stage k taken at the end of cycle n+k
    logic [8:0]       stage_frame;
    logic [8:0]       stage_clear;
    logic [8:0]       stage_last;
    logic [8:0][13:0] stage_pair;
    logic [8:0][6:0]  stage_row;
    logic [8:0][6:0]  stage_col;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_frame <= '0;
            stage_clear <= '0;
            stage_last <= '0;
        end else begin
            stage_frame <= {stage_frame[7:0], issue_valid & ~issue_clear};
            stage_clear <= {stage_clear[7:0], issue_valid & issue_clear};
            stage_last <= {stage_last[7:0], issue_valid & issue_last};
        end
    end

    always_ff @(posedge lane_clk) begin
        stage_pair <= {stage_pair[7:0], issue_pair};
        stage_row <= {stage_row[7:0], issue_row};
        stage_col <= {stage_col[7:0], issue_col};
    end

    // State banks
    logic [63:0] bank_state;
    logic [63:0] lane_state;

    state_banks u_banks (
        .clk         (clk),
        .lane_clk    (lane_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .clock_enable(bank_clock_enable),
        .read_enable (issue_valid & ~issue_clear),
        .read_pair   (issue_pair),
        .write_enable(stage_frame[8] | stage_clear[8]),
        .write_pair  (stage_pair[8]),
        .write_data  (lane_state),
        .select_bank (stage_pair[2][2:0]),
        .select_clear(stage_clear[2]),
        .state       (bank_state),
        .bist_men    (bank_bist_men),
        .bist_wen    (bank_bist_wen),
        .bist_ren    (bank_bist_ren),
        .bist_addr   (bank_bist_addr),
        .bist_din    (bank_bist_din),
        .bist_capture(bank_bist_capture),
        .bank_dout   (bank_dout)
    );

    // Lanes
    logic [2:0]      lane_target [2];
    logic            lane_read [2];
    logic [8:0]      lane_address [2];
    logic [1:0]      lane_level [2];
    logic            lane_due [2];
    logic            lane_queued [2];
    logic [9:0][2:0] lookup_from;
    logic [9:0][2:0] lookup_to;
    logic [9:0][6:0] lookup_high;
    logic [9:0][6:0] lookup_low;

    // Clearing-pass pairs see no target
    assign lane_target[0] = stage_frame[3] ? target_even : 3'd7;
    assign lane_target[1] = stage_frame[3] ? target_odd : 3'd7;

    pixel_lane u_lane_0 (
        .clk             (lane_clk),
        .cfg_band        (cfg_band),
        .cfg_charge_limit(cfg_charge_limit),
        .state           (bank_state[31:0]),
        .target          (lane_target[0]),
        .read_allowed    (stage_frame[4]),
        .table_read      (lane_read[0]),
        .table_address   (lane_address[0]),
        .table_data      (wave_dout[63:0]),
        .lookup_from     (lookup_from[4:0]),
        .lookup_to       (lookup_to[4:0]),
        .lookup_high     (lookup_high[4:0]),
        .lookup_low      (lookup_low[4:0]),
        .new_state       (lane_state[31:0]),
        .level           (lane_level[0]),
        .due             (lane_due[0]),
        .queued          (lane_queued[0])
    );

    pixel_lane u_lane_1 (
        .clk             (lane_clk),
        .cfg_band        (cfg_band),
        .cfg_charge_limit(cfg_charge_limit),
        .state           (bank_state[63:32]),
        .target          (lane_target[1]),
        .read_allowed    (stage_frame[4]),
        .table_read      (lane_read[1]),
        .table_address   (lane_address[1]),
        .table_data      (wave_dout[127:64]),
        .lookup_from     (lookup_from[9:5]),
        .lookup_to       (lookup_to[9:5]),
        .lookup_high     (lookup_high[9:5]),
        .lookup_low      (lookup_low[9:5]),
        .new_state       (lane_state[63:32]),
        .level           (lane_level[1]),
        .due             (lane_due[1]),
        .queued          (lane_queued[1])
    );

    // Charge table, scanning through lane 0's table
    logic       scan_read;
    logic [8:0] scan_address;

    charge_table #(
        .PORTS(10)
    ) u_charge (
        .clk          (lane_clk),
        .free_clk     (clk),
        .rst_n        (rst_n),
        .cfg_band     (cfg_band),
        .scan_start   (scan_start),
        .scan_busy    (scan_busy),
        .table_read   (scan_read),
        .table_address(scan_address),
        .table_data   (wave_dout[63:0]),
        .lookup_from  (lookup_from),
        .lookup_to    (lookup_to),
        .lookup_high  (lookup_high),
        .lookup_low   (lookup_low)
    );

    // Waveform tables
    waveform_table u_wave_0 (
        .clk          (lane_clk),
        .bist_clk     (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .read_clock_enable(lane_enable | wave_bist_capture),
        .read_enable  (lane_read[0] | scan_read),
        .read_address (scan_busy ? scan_address : lane_address[0]),
        .write_enable (load_write),
        .write_address(load_addr),
        .write_data   (load_data),
        .read_data    (wave_dout[63:0]),
        .bist_men     (wave_bist_men[0]),
        .bist_wen     (wave_bist_wen),
        .bist_ren     (wave_bist_ren),
        .bist_addr    (wave_bist_addr),
        .bist_din     (wave_bist_din)
    );

    waveform_table u_wave_1 (
        .clk          (lane_clk),
        .bist_clk     (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .read_clock_enable(lane_enable | wave_bist_capture),
        .read_enable  (lane_read[1]),
        .read_address (lane_address[1]),
        .write_enable (load_write),
        .write_address(load_addr),
        .write_data   (load_data),
        .read_data    (wave_dout[127:64]),
        .bist_men     (wave_bist_men[1]),
        .bist_wen     (wave_bist_wen),
        .bist_ren     (wave_bist_ren),
        .bist_addr    (wave_bist_addr),
        .bist_din     (wave_bist_din)
    );

    // Results
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_clear <= 1'b0;
            out_last <= 1'b0;
            out_due <= 1'b0;
            out_queued <= 1'b0;
        end else begin
            out_valid <= stage_frame[8];
            out_clear <= stage_clear[8];
            out_last <= stage_last[8];
            out_due <= stage_frame[8] & (lane_due[0] | lane_due[1]);
            out_queued <= stage_frame[8] & (lane_queued[0] | lane_queued[1]);
        end
    end

    always_ff @(posedge lane_clk) begin
        out_row <= stage_row[8];
        out_col <= stage_col[8];
        out_level <= {lane_level[1], lane_level[0]};
    end

endmodule
