// Asynchronous assertion, synchronous release, bypassed in test mode
module reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic meta;
    logic synced_n;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            synced_n <= 1'b0;
        end else begin
            meta <= 1'b1;
            synced_n <= meta;
        end
    end

    // The pad drives the reset directly in scan and BIST, so that shifting
    // through the synchronizer flops never resets the chain. The select is a
    // kit multiplexer, because synthesis otherwise merges it with the
    // synchronizer's clear and the pad reaches the registers' clears in
    // functional mode too.
    sg13g2_mux2_1 u_bypass (
        .A0(synced_n),
        .A1(rst_in_n),
        .S (test_mode),
        .X (rst_out_n)
    );

endmodule
