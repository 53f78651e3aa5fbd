// Panel side: source bursts, gate pulses, frames, compared with the model
`timescale 1ns / 1ps

module panel_monitor (
    input logic       core_clk,
    input logic       active,
    input logic [7:0] src_data,
    input logic       src_clk,
    input logic       src_latch,
    input logic       src_enable,
    input logic       gate_start,
    input logic       gate_step,
    input logic       gate_enable
);

  import tcon_model_pkg::*;
  import tcon_tb_pkg::*;

  // Burst as sampled on src_clk edges, and cycle by cycle
  logic [7:0] edge_bytes[$];
  logic edge_first = 1'b0;
  logic [7:0] cycle_bytes[64];
  bit in_burst = 0;
  longint burst_start = 0;
  realtime burst_start_ns = 0.0;
  longint latch_cycle = -10;
  bit row_ready = 0;
  logic [7:0] row_bytes[64];

  // Rows and frames
  bit in_frame = 0;
  int row = 0;
  longint frame_start = 0;
  realtime frame_start_ns = 0.0;
  longint last_step = 0;
  longint enable_until = -1;
  logic [1:0] levels[PIXELS];

  function automatic void restart();
    edge_bytes.delete();
    in_burst = 0;
    row_ready = 0;
    in_frame = 0;
    enable_until = -1;
    latch_cycle = -10;
  endfunction

  initial restart();

  always @(posedge src_clk or negedge src_clk)
    if (active) begin
      if (edge_bytes.size() == 0)
        edge_first = src_clk;
      edge_bytes.push_back(src_data);
    end

  function automatic void end_of_burst(longint cycle);
    if (edge_bytes.size() != 64)
      fail($sformatf("burst from cycle %0d had %0d src_clk edges, expected 64", burst_start, edge_bytes.size()));
    else if (edge_first !== 1'b1)
      fail($sformatf("burst from cycle %0d began with a falling src_clk edge", burst_start));
    for (int k = 0; k < 64; k++) begin
      logic [7:0] value = k < edge_bytes.size() ? edge_bytes[k] : 8'hxx;
      if (value !== cycle_bytes[k]) begin
        fail($sformatf("burst from cycle %0d: byte %0d sampled on src_clk is %h, in its cycle %h",
                       burst_start, k, value, cycle_bytes[k]));
        break;
      end
      row_bytes[k] = value;
    end
    if (row_bytes[62][7:4] !== 4'h0 || row_bytes[63] !== 8'h00)
      fail($sformatf("burst from cycle %0d: padding after pixel 249 is %h %h", burst_start,
                     row_bytes[62], row_bytes[63]));
    edge_bytes.delete();
    row_ready = 1;
  endfunction

  function automatic void take_row(longint cycle);
    for (int column = 0; column < COLUMNS; column++)
      levels[row * COLUMNS + column] = row_bytes[column / 4][2 * (column % 4) +: 2];
    row_ready = 0;
  endfunction

  function automatic void on_step(longint cycle, logic start);
    if (!row_ready)
      fail("gate_step without a source burst before it");
    if (start === 1'b1) begin
      if (in_frame)
        fail($sformatf("gate_start after %0d rows of the frame that started at cycle %0d", row + 1, frame_start));
      in_frame = 1;
      row = 0;
      frame_start = cycle;
      frame_start_ns = burst_start_ns;
      frames_started++;
      tracker.frame_started(cycle);
    end else if (!in_frame) begin
      fail("gate_step without gate_start");
      row_ready = 0;
      return;
    end else begin
      row++;
      if (cycle - last_step != ROW_CYCLES)
        fail($sformatf("row %0d came %0d cycles after the previous one", row, cycle - last_step));
    end
    last_step = cycle;
    take_row(cycle);
    if (row == ROWS - 1) begin
      in_frame = 0;
      enable_until = cycle + ROW_CYCLES;
      frame_begin_ns.push_back(frame_start_ns);
      frame_end_ns.push_back($realtime);
      frames_done++;
      tracker.frame_done(frame_start, levels);
    end
  endfunction

  // Outputs launched on the rising edge are read at the falling edge, and
  // src_clk, which moves at the falling edge, at the next rising edge. Neither
  // read then falls on an edge that changes the signal.
  logic [7:0] data_sample = 8'h00;
  logic latch_sample = 1'b0;
  logic step_sample = 1'b0;
  logic start_sample = 1'b0;
  logic gate_enable_sample = 1'b0;
  logic src_enable_sample = 1'b0;

  always @(negedge core_clk) begin
    data_sample = src_data;
    latch_sample = src_latch;
    step_sample = gate_step;
    start_sample = gate_start;
    gate_enable_sample = gate_enable;
    src_enable_sample = src_enable;
  end

  always @(posedge core_clk) begin
    longint cycle;
    int k;
    bit enable_expected;
    bit enable_free;
    cycle = core_cycle;
    core_cycle++;
    if (!active) begin
      restart();
    end else begin
      if (src_clk !== 1'b0 || latch_sample !== 1'b0 || step_sample !== 1'b0 || start_sample !== 1'b0
          || data_sample !== 8'h00 || src_enable_sample !== 1'b0 || gate_enable_sample !== 1'b0)
        panel_activity++;

      if (!in_burst && src_clk === 1'b1) begin
        in_burst = 1;
        burst_start = cycle;
        burst_start_ns = $realtime;
        if (row_ready)
          fail($sformatf("burst at cycle %0d before the previous row's gate_step", cycle));
      end
      if (in_burst) begin
        k = int'(cycle - burst_start);
        if (k < 64) begin
          cycle_bytes[k] = data_sample;
          if (src_clk !== (k % 2 == 0))
            fail($sformatf("src_clk is %b in byte %0d of the burst from cycle %0d", src_clk, k, burst_start));
        end else begin
          in_burst = 0;
          latch_cycle = cycle;
          if (src_clk !== 1'b0)
            fail("src_clk high after the 64th byte");
          if (latch_sample !== 1'b1)
            fail($sformatf("src_latch is %b one cycle after the burst from cycle %0d", latch_sample, burst_start));
          if (data_sample !== 8'h00)
            fail($sformatf("src_data is %h in the src_latch cycle", data_sample));
          end_of_burst(cycle);
        end
      end else if (data_sample !== 8'h00) begin
        fail($sformatf("src_data is %h outside a burst", data_sample));
      end
      if (latch_sample === 1'b1 && cycle != latch_cycle)
        fail("src_latch pulse not one cycle after a burst");
      else if (latch_sample !== 1'b0 && latch_sample !== 1'b1)
        fail($sformatf("src_latch is %b", latch_sample));

      if (step_sample === 1'b1) begin
        if (cycle != latch_cycle + 1)
          fail($sformatf("gate_step %0d cycles after src_latch", cycle - latch_cycle));
        on_step(cycle, start_sample);
      end else begin
        if (step_sample !== 1'b0)
          fail($sformatf("gate_step is %b", step_sample));
        if (start_sample !== 1'b0)
          fail($sformatf("gate_start is %b without gate_step", start_sample));
        if (cycle == latch_cycle + 1)
          fail($sformatf("no gate_step one cycle after the src_latch of cycle %0d", latch_cycle));
      end

      // Enables: high from row 0's step to 125 cycles after row 121's step
      enable_expected = in_frame || cycle < enable_until;
      enable_free = !in_frame && cycle == enable_until;
      if (!enable_free) begin
        if (gate_enable_sample !== enable_expected)
          fail($sformatf("gate_enable is %b, expected %b", gate_enable_sample, enable_expected));
        if (src_enable_sample !== enable_expected)
          fail($sformatf("src_enable is %b, expected %b", src_enable_sample, enable_expected));
      end
    end
  end

endmodule
