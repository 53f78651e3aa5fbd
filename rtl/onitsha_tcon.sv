// Chip top: the pad ring around tcon_core
module onitsha_tcon (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        host_rst_n,
    input  wire        host_clk,
    input  wire  [7:0] host_data,
    input  wire        host_valid,
    output wire        host_ready,
    output wire  [7:0] src_data,
    output wire        src_clk,
    output wire        src_latch,
    output wire        src_enable,
    output wire        gate_start,
    output wire        gate_step,
    output wire        gate_enable,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire  [3:0] scan_in,
    output wire  [3:0] scan_out,
    input  wire        bist_start,
    output wire        bist_done,
    output wire        bist_fail
);

    // Core side of the input pads
    logic       p2c_core_clk;
    logic       p2c_core_rst_n;
    logic       p2c_host_rst_n;
    logic       p2c_host_clk;
    logic [7:0] p2c_host_data;
    logic       p2c_host_valid;
    logic       p2c_test_mode;
    logic       p2c_scan_en;
    logic [3:0] p2c_scan_in;
    logic       p2c_bist_start;

    // Core side of the output pads
    logic       c2p_host_ready;
    logic [7:0] c2p_src_data;
    logic       c2p_src_clk;
    logic       c2p_src_latch;
    logic       c2p_src_enable;
    logic       c2p_gate_start;
    logic       c2p_gate_step;
    logic       c2p_gate_enable;
    logic [3:0] c2p_scan_out;
    logic       c2p_bist_done;
    logic       c2p_bist_fail;

    // The pads' supply pins are left open here. The layout joins them to the
    // pad ring's supply rails.

    // West signals
    (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(p2c_core_clk));
    (* keep *) sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(p2c_core_rst_n));
    (* keep *) sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(p2c_host_rst_n));
    (* keep *) sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(p2c_host_clk));

    // South signals
    (* keep *) sg13g2_IOPadIn u_pad_host_data_0 (.pad(host_data[0]), .p2c(p2c_host_data[0]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_1 (.pad(host_data[1]), .p2c(p2c_host_data[1]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_2 (.pad(host_data[2]), .p2c(p2c_host_data[2]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_3 (.pad(host_data[3]), .p2c(p2c_host_data[3]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_4 (.pad(host_data[4]), .p2c(p2c_host_data[4]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_5 (.pad(host_data[5]), .p2c(p2c_host_data[5]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_6 (.pad(host_data[6]), .p2c(p2c_host_data[6]));
    (* keep *) sg13g2_IOPadIn u_pad_host_data_7 (.pad(host_data[7]), .p2c(p2c_host_data[7]));
    (* keep *) sg13g2_IOPadIn u_pad_host_valid (.pad(host_valid), .p2c(p2c_host_valid));
    (* keep *) sg13g2_IOPadOut16mA u_pad_host_ready (.pad(host_ready), .c2p(c2p_host_ready));

    // East signals
    (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(p2c_test_mode));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(p2c_scan_en));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(p2c_scan_in[0]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(p2c_scan_in[1]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(p2c_scan_in[2]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(p2c_scan_in[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(c2p_scan_out[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(c2p_scan_out[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(c2p_scan_out[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(c2p_scan_out[3]));
    (* keep *) sg13g2_IOPadIn u_pad_bist_start (.pad(bist_start), .p2c(p2c_bist_start));
    (* keep *) sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(c2p_bist_done));
    (* keep *) sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(c2p_bist_fail));

    // North signals
    (* keep *) sg13g2_IOPadOut16mA u_pad_gate_start (.pad(gate_start), .c2p(c2p_gate_start));
    (* keep *) sg13g2_IOPadOut16mA u_pad_gate_step (.pad(gate_step), .c2p(c2p_gate_step));
    (* keep *) sg13g2_IOPadOut16mA u_pad_gate_enable (.pad(gate_enable), .c2p(c2p_gate_enable));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_latch (.pad(src_latch), .c2p(c2p_src_latch));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_enable (.pad(src_enable), .c2p(c2p_src_enable));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_clk (.pad(src_clk), .c2p(c2p_src_clk));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_0 (.pad(src_data[0]), .c2p(c2p_src_data[0]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_1 (.pad(src_data[1]), .c2p(c2p_src_data[1]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_2 (.pad(src_data[2]), .c2p(c2p_src_data[2]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_3 (.pad(src_data[3]), .c2p(c2p_src_data[3]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_4 (.pad(src_data[4]), .c2p(c2p_src_data[4]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_5 (.pad(src_data[5]), .c2p(c2p_src_data[5]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_6 (.pad(src_data[6]), .c2p(c2p_src_data[6]));
    (* keep *) sg13g2_IOPadOut16mA u_pad_src_data_7 (.pad(src_data[7]), .c2p(c2p_src_data[7]));

    // Supply pads
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // Core
    tcon_core u_core (
        .core_clk   (p2c_core_clk),
        .core_rst_n (p2c_core_rst_n),
        .host_rst_n (p2c_host_rst_n),
        .host_clk   (p2c_host_clk),
        .host_data  (p2c_host_data),
        .host_valid (p2c_host_valid),
        .host_ready (c2p_host_ready),
        .src_data   (c2p_src_data),
        .src_clk    (c2p_src_clk),
        .src_latch  (c2p_src_latch),
        .src_enable (c2p_src_enable),
        .gate_start (c2p_gate_start),
        .gate_step  (c2p_gate_step),
        .gate_enable(c2p_gate_enable),
        .test_mode  (p2c_test_mode),
        .scan_en    (p2c_scan_en),
        .scan_in    (p2c_scan_in),
        .scan_out   (c2p_scan_out),
        .bist_start (p2c_bist_start),
        .bist_done  (c2p_bist_done),
        .bist_fail  (c2p_bist_fail)
    );

endmodule
