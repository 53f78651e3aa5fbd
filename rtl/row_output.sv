// Row buffers, source-driver bursts and gate-driver controls
//
// We shift the pairs of a row into a collect register as they arrive. The pair
// that completes the row loads the whole row into a burst register, which sends
// one byte per cycle to src_data while the next row is collected, and the latch,
// gate and enable pulses follow the end of each burst. The panel output
// registers and the src_clk divider run on north_clk, the early branch of the
// clock, and the two row registers behind the unit's clock gate.
module row_output (
    input  logic       clk,
    input  logic       north_clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       px_valid,
    input  logic [6:0] px_row,
    input  logic [6:0] px_pair,
    input  logic [3:0] px_level,
    output logic [7:0] src_data,
    output logic       src_clk,
    output logic       src_latch,
    output logic       src_enable,
    output logic       gate_start,
    output logic       gate_step,
    output logic       gate_enable,
    output logic       busy
);

    localparam int ROW_BITS = 500;
    localparam int COLLECT_BITS = ROW_BITS - 4;
    localparam logic [6:0] LAST_PAIR = 7'd124;
    localparam logic [6:0] LAST_ROW = 7'd121;
    localparam logic [5:0] LAST_BYTE = 6'd63;
    localparam logic [6:0] LAST_TAIL_COUNT = 7'd124;

    logic row_complete;

    assign row_complete = px_valid && px_pair == LAST_PAIR;

    // Burst sequence
    logic       burst_on;
    logic [5:0] byte_index;
    logic       burst_first;
    logic       burst_last;
    logic       shift_on;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_on <= 1'b0;
            byte_index <= '0;
            burst_first <= 1'b0;
            burst_last <= 1'b0;
            shift_on <= 1'b0;
        end else begin
            if (row_complete) begin
                burst_on <= 1'b1;
                byte_index <= '0;
                burst_first <= px_row == '0;
                burst_last <= px_row == LAST_ROW;
            end else if (burst_on) begin
                burst_on <= byte_index != LAST_BYTE;
                byte_index <= byte_index + 6'd1;
            end
            shift_on <= burst_on;
        end
    end

    // Row registers
    logic buffer_enable;
    logic buffer_clk;
    logic [COLLECT_BITS-1:0] row_collect;
    logic [ROW_BITS-1:0] row_burst;

    // Open during reset, like every gate of the core
    assign buffer_enable = px_valid || burst_on || !rst_n;

    clock_gate u_buffer_gate (
        .clk        (clk),
        .enable     (buffer_enable),
        .test_enable(scan_en),
        .gated_clk  (buffer_clk)
    );

    // The collect register shifts at every gated edge, also outside frames.
    // Pairs inside a frame come on consecutive cycles, so the last 124 shifts
    // before a row completes are always that row's first 124 pairs.
    always_ff @(posedge buffer_clk) begin
        row_collect <= {px_level, row_collect[COLLECT_BITS-1:4]};
        if (row_complete) begin
            row_burst <= {px_level, row_collect};
        end else begin
            row_burst <= {8'h00, row_burst[ROW_BITS-1:8]};
        end
    end

    // Source-driver outputs
    logic [7:0] src_data_q;
    logic       src_latch_q;
    logic       src_clk_q;

    always_ff @(posedge north_clk or negedge rst_n) begin
        if (!rst_n) begin
            src_data_q <= '0;
            src_latch_q <= 1'b0;
        end else begin
            src_data_q <= burst_on ? row_burst[7:0] : 8'h00;
            src_latch_q <= shift_on && !burst_on;
        end
    end

    // The divider is clocked on the falling edge, so each src_clk edge falls in
    // the middle of a src_data byte. It returns to 0 after 64 edges.
    always_ff @(negedge north_clk or negedge rst_n) begin
        if (!rst_n) begin
            src_clk_q <= 1'b0;
        end else begin
            src_clk_q <= shift_on && !src_clk_q;
        end
    end

    // Gate-driver outputs and enables
    logic       gate_start_q;
    logic       gate_step_q;
    logic       gate_enable_q;
    logic       src_enable_q;
    logic       tail_on;
    logic [6:0] tail_count;
    logic       frame_begin;
    logic       frame_end;

    assign frame_begin = src_latch_q && burst_first;
    assign frame_end = tail_on && tail_count == LAST_TAIL_COUNT;

    always_ff @(posedge north_clk or negedge rst_n) begin
        if (!rst_n) begin
            gate_start_q <= 1'b0;
            gate_step_q <= 1'b0;
            gate_enable_q <= 1'b0;
            src_enable_q <= 1'b0;
        end else begin
            gate_start_q <= frame_begin;
            gate_step_q <= src_latch_q;

            if (frame_begin) begin
                gate_enable_q <= 1'b1;
                src_enable_q <= 1'b1;
            end else if (frame_end) begin
                gate_enable_q <= 1'b0;
                src_enable_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_on <= 1'b0;
            tail_count <= '0;
        end else begin
            // The last row is driven for 125 cycles after its gate_step
            if (src_latch_q && burst_last) begin
                tail_on <= 1'b1;
                tail_count <= '0;
            end else if (tail_on) begin
                tail_on <= !frame_end;
                tail_count <= tail_count + 7'd1;
            end
        end
    end

    // Work for the idle gate
    assign busy = burst_on || shift_on || tail_on;

    assign src_data = src_data_q;
    assign src_clk = src_clk_q;
    assign src_latch = src_latch_q;
    assign src_enable = src_enable_q;
    assign gate_start = gate_start_q;
    assign gate_step = gate_step_q;
    assign gate_enable = gate_enable_q;

    // Rows arrive 125 cycles apart, so a burst always ends before the next row
    always_ff @(posedge clk) begin
        if (row_complete) begin
            rows_apart: assert (!burst_on);
        end
    end

endmodule
