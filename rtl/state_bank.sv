// One 2048x64 state bank with its request and output registers at the macro
module state_bank (
    input  logic        clk,
    input  logic        bist_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        read_clock_enable,
    input  logic        read_enable,
    input  logic [10:0] read_word,
    input  logic        write_enable,
    input  logic [10:0] write_word,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [10:0] bist_addr,
    input  logic [63:0] bist_din
);

    logic        enable_q;
    logic        read_q;
    logic        write_q;
    logic [10:0] word_q;
    logic [63:0] data_q;
    logic [63:0] macro_dout;

    // Requests at the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            read_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            enable_q <= read_enable | write_enable;
            read_q <= read_enable;
            write_q <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        word_q <= write_enable ? write_word : read_word;
        data_q <= write_data;
    end

    // Output register
    // The output register has a gate of its own on the free clock, so that
    // BIST, which reaches the macro through its BIST port, clocks only this
    // register and only for its own reads. In the functional mode the gate
    // opens with the column's, and the output keeps the last word read.
    logic read_clk;

    clock_gate u_read_gate (
        .clk        (bist_clk),
        .enable     (read_clock_enable),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= macro_dout;
    end

    always_ff @(posedge clk) begin
        single_access : assert (!(read_q && write_q));
    end

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable_q),
        .A_WEN      (write_q),
        .A_REN      (read_q),
        .A_ADDR     (word_q),
        .A_DIN      (data_q),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       ({64{1'b1}}),
        .A_BIST_CLK (bist_clk),
        .A_BIST_EN  (test_mode),
        .A_BIST_MEN (bist_men),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (bist_din),
        .A_BIST_BM  ({64{1'b1}})
    );

endmodule
