// Host side of the link: sends the queued bytes, reports every delivered word
`timescale 1ns / 1ps

module host_driver (
    input  logic       host_clk,
    input  logic       host_rst_n,
    input  logic       host_ready,
    output logic [7:0] host_data,
    output logic       host_valid
);

  import tcon_tb_pkg::*;

  logic [31:0] word = '0;
  realtime last_edge = 0.0;
  realtime period_ns = 20.0;
  logic ready_sample = 1'b0;

  initial begin
    host_data = 8'h00;
    host_valid = 1'b0;
  end

  // host_ready may change only just after a rising edge
  always @(host_ready)
    if (host_rst_n === 1'b1 && last_edge > 0.0 && $realtime - last_edge > period_ns / 4)
      fail($sformatf("host_ready changed to %b %0.3f ns after a rising host_clk edge", host_ready,
                     $realtime - last_edge));

  // A byte goes at a rising edge with host_valid and host_ready high. Both are
  // read in the middle of the cycle before, where neither moves.
  always @(posedge host_clk) begin
    last_edge = $realtime;
    if (!host_valid && host_rst_n === 1'b1)
      host_idle_edges++;
    if (host_valid && ready_sample === 1'b1 && host_rst_n === 1'b1) begin
      host_accept_ns.push_back($realtime);
      word[8 * host_word_bytes +: 8] = host_bytes.pop_front();
      host_word_bytes++;
      if (host_word_bytes == 4) begin
        host_word_bytes = 0;
        host_words_accepted++;
        tracker.word_accepted(word, core_cycle);
      end
    end
  end

  // Next byte, half a cycle ahead of the edge that takes it
  always @(negedge host_clk) begin
    ready_sample = host_ready;
    if (host_rst_n === 1'b1 && host_bytes.size() > 0
        && (host_gap_percent == 0 || random_range(0, 99) >= host_gap_percent)) begin
      host_valid = 1'b1;
      host_data = host_bytes[0];
    end else begin
      host_valid = 1'b0;
      host_data = 8'(random_word());
    end
  end

endmodule
