// Eight pixel state banks in two gated columns, and the 8:1 select into the lanes.
// Pair p lives in bank p[2:0] at word p[13:3]. A read is taken from the issue
// inputs and a write from the drive stage, each into the registers at the macro,
// so the macro samples them one edge later.
module state_banks (
    input  logic         clk,
    input  logic         lane_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         clock_enable,
    input  logic         read_enable,
    input  logic [13:0]  read_pair,
    input  logic         write_enable,
    input  logic [13:0]  write_pair,
    input  logic [63:0]  write_data,
    input  logic [2:0]   select_bank,
    input  logic         select_clear,
    output logic [63:0]  state,
    input  logic [7:0]   bist_men,
    input  logic         bist_wen,
    input  logic         bist_ren,
    input  logic [10:0]  bist_addr,
    input  logic [63:0]  bist_din,
    input  logic [7:0]   bist_capture,
    output logic [511:0] bank_dout
);

    // Both lanes with empty queues and all else zero
    localparam logic [63:0] INITIAL_STATE = {2{32'h0007_e000}};

    logic gate_enable;
    logic west_clk;
    logic east_clk;

    // Column clocks, banks 0-3 west and 4-7 east
    // Open during reset, like every gate of the core
    assign gate_enable = clock_enable | !rst_n;

    clock_gate u_gate_west (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (west_clk)
    );

    clock_gate u_gate_east (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (east_clk)
    );

    // Banks
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic bank_clk;

        assign bank_clk = (b < 4) ? west_clk : east_clk;

        state_bank u_bank (
            .clk         (bank_clk),
            .bist_clk    (clk),
            .rst_n       (rst_n),
            .test_mode   (test_mode),
            .scan_en     (scan_en),
            .read_clock_enable(gate_enable | bist_capture[b]),
            .read_enable (read_enable && read_pair[2:0] == 3'(b)),
            .read_word   (read_pair[13:3]),
            .write_enable(write_enable && write_pair[2:0] == 3'(b)),
            .write_word  (write_pair[13:3]),
            .write_data  (write_data),
            .read_data   (bank_dout[64*b +: 64]),
            .bist_men    (bist_men[b]),
            .bist_wen    (bist_wen),
            .bist_ren    (bist_ren),
            .bist_addr   (bist_addr),
            .bist_din    (bist_din)
        );
    end

    // 8:1 select, in the lane region
    always_ff @(posedge lane_clk) begin
        state <= select_clear ? INITIAL_STATE : bank_dout[64*select_bank +: 64];
    end

endmodule
