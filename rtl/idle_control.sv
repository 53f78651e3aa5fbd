// Idle gate of one clock: open while its side is active and for a drain time after
module idle_control #(
    parameter int DRAIN_CYCLES = 8
) (
    input  logic clk,
    input  logic rst_n,
    input  logic active,
    input  logic scan_en,
    output logic enable,
    output logic gated_clk
);

    localparam int COUNT_BITS = $clog2(DRAIN_CYCLES + 1);

    logic [COUNT_BITS-1:0] drain_count;

    // Open during reset, like every gate of the core
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= COUNT_BITS'(DRAIN_CYCLES);
        end else if (active) begin
            drain_count <= COUNT_BITS'(DRAIN_CYCLES);
        end else if (drain_count != '0) begin
            drain_count <= drain_count - 1'b1;
        end
    end

    // The wake terms reach the gate without a register, so a unit sees its
    // first edge in the same cycle as it would on a free clock.
    assign enable = active || drain_count != '0;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

endmodule
