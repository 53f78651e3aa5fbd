// Target ring: the 2-port 512x32 macro with its pointers and read arbiter.
// Port A is written on host_clk at the write pointer, port B is read on
// core_clk by target_fetch or the parser, target_fetch first. The write and
// free pointers cross the clocks in Gray code through two-flop synchronizers,
// and only the power-on ring clear ever resets them. Both clocks come through
// their idle gates, except the write pointer's synchronizer, which runs on the
// free core clock so that a new word can wake the core.
module target_ring (
    input  logic        host_clk,
    input  logic        core_clk,
    input  logic        core_free_clk,
    input  logic        ring_rst_n_host,
    input  logic        ring_rst_n_core,
    input  logic        test_mode,

    input  logic        wr_en,
    input  logic [31:0] wr_data,
    output logic [9:0]  wr_ptr_host,
    output logic [9:0]  free_ptr_host,

    input  logic        fetch_rd_en,
    input  logic [8:0]  fetch_rd_addr,
    input  logic        parse_rd_en,
    input  logic [8:0]  parse_rd_addr,
    output logic        parse_rd_grant,
    output logic [31:0] rd_data,
    output logic [9:0]  wr_ptr_core,
    output logic [9:0]  wr_ptr_sync,
    input  logic [9:0]  free_ptr,

    input  logic        ring_bist_wmen,
    input  logic        ring_bist_wen,
    input  logic [8:0]  ring_bist_waddr,
    input  logic [31:0] ring_bist_din,
    input  logic        ring_bist_rmen,
    input  logic        ring_bist_ren,
    input  logic [8:0]  ring_bist_raddr,
    output logic [31:0] ring_dout
);

    logic [9:0]  write_ptr;
    logic [9:0]  write_gray;
    logic [9:0]  write_gray_core;
    logic [9:0]  write_bin_core;
    logic [9:0]  free_gray;
    logic [9:0]  free_gray_host;
    logic [9:0]  free_bin_host;
    logic [9:0]  write_ptr_next;
    logic        read_en;
    logic [8:0]  read_addr;
    logic [31:0] macro_dout;
    logic [31:0] read_data;

    // Write pointer, binary and Gray
    assign write_ptr_next = write_ptr + 10'd1;

    always_ff @(posedge host_clk or negedge ring_rst_n_host) begin
        if (!ring_rst_n_host) begin
            write_ptr <= '0;
            write_gray <= '0;
        end else if (wr_en) begin
            write_ptr <= write_ptr_next;
            write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
        end
    end

    assign wr_ptr_host = write_ptr;

    // Write pointer into the core domain
    for (genvar i = 0; i < 10; i++) begin : g_write_sync
        sync_2ff #(
            .RESET_VALUE(1'b0)
        ) u_sync (
            .clk  (core_free_clk),
            .rst_n(ring_rst_n_core),
            .d    (write_gray[i]),
            .q    (write_gray_core[i])
        );
    end

    for (genvar i = 0; i < 10; i++) begin : g_write_bin
        assign write_bin_core[i] = ^(write_gray_core >> i);
    end

    assign wr_ptr_sync = write_bin_core;

    always_ff @(posedge core_clk or negedge ring_rst_n_core) begin
        if (!ring_rst_n_core) begin
            wr_ptr_core <= '0;
        end else begin
            wr_ptr_core <= write_bin_core;
        end
    end

    // Free pointer, Gray in the core domain
    // The parser moves free_ptr by at most one step a cycle, so this register
    // changes at most one bit a cycle.
    always_ff @(posedge core_clk or negedge ring_rst_n_core) begin
        if (!ring_rst_n_core) begin
            free_gray <= '0;
        end else begin
            free_gray <= free_ptr ^ (free_ptr >> 1);
        end
    end

    // Free pointer into the host domain
    for (genvar i = 0; i < 10; i++) begin : g_free_sync
        sync_2ff #(
            .RESET_VALUE(1'b0)
        ) u_sync (
            .clk  (host_clk),
            .rst_n(ring_rst_n_host),
            .d    (free_gray[i]),
            .q    (free_gray_host[i])
        );
    end

    for (genvar i = 0; i < 10; i++) begin : g_free_bin
        assign free_bin_host[i] = ^(free_gray_host >> i);
    end

    always_ff @(posedge host_clk or negedge ring_rst_n_host) begin
        if (!ring_rst_n_host) begin
            free_ptr_host <= '0;
        end else begin
            free_ptr_host <= free_bin_host;
        end
    end

    // Read arbiter
    assign parse_rd_grant = parse_rd_en & ~fetch_rd_en;
    assign read_en = fetch_rd_en | parse_rd_en;
    assign read_addr = fetch_rd_en ? fetch_rd_addr : parse_rd_addr;

    // Macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK      (host_clk),
        .A_MEN      (wr_en),
        .A_WEN      (wr_en),
        .A_REN      (1'b0),
        .A_ADDR     (write_ptr[8:0]),
        .A_DIN      (wr_data),
        .A_DLY      (1'b1),
        .A_DOUT     (),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (core_clk),
        .A_BIST_EN  (test_mode),
        .A_BIST_MEN (ring_bist_wmen),
        .A_BIST_WEN (ring_bist_wen),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(ring_bist_waddr),
        .A_BIST_DIN (ring_bist_din),
        .A_BIST_BM  ({32{1'b1}}),
        .B_CLK      (core_clk),
        .B_MEN      (read_en),
        .B_WEN      (1'b0),
        .B_REN      (read_en),
        .B_ADDR     (read_addr),
        .B_DIN      ('0),
        .B_DLY      (1'b1),
        .B_DOUT     (macro_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (core_clk),
        .B_BIST_EN  (test_mode),
        .B_BIST_MEN (ring_bist_rmen),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (ring_bist_ren),
        .B_BIST_ADDR(ring_bist_raddr),
        .B_BIST_DIN ('0),
        .B_BIST_BM  ({32{1'b1}})
    );

    // Read data register at the macro
    always_ff @(posedge core_clk) begin
        read_data <= macro_dout;
    end

    assign rd_data = read_data;
    assign ring_dout = read_data;

endmodule
