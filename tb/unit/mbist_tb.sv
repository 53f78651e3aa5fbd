// Unit bench of mbist on the kit's SRAM models, good and with injected faults
`timescale 1ns / 1ps

module mbist_tb;

    localparam int PERIOD = 10;
    localparam int CYCLE_LIMIT = 50000;
    localparam int BANK_WORDS = 2048;
    localparam int TABLE_WORDS = 512;

    // Macro numbers for fault injection
    localparam int MACRO_WAVE_0 = 8;
    localparam int MACRO_RING = 10;
    localparam int MACROS = 11;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic bist_start_sync = 1'b0;
    logic bist_done;
    logic bist_fail;

    logic [7:0]   bank_bist_men;
    logic         bank_bist_wen;
    logic         bank_bist_ren;
    logic [10:0]  bank_bist_addr;
    logic [63:0]  bank_bist_din;
    logic [7:0]   bank_bist_capture;
    logic [511:0] bank_dout;
    logic [1:0]   wave_bist_men;
    logic         wave_bist_wen;
    logic         wave_bist_ren;
    logic [8:0]   wave_bist_addr;
    logic [63:0]  wave_bist_din;
    logic         wave_bist_capture;
    logic [127:0] wave_dout;
    logic         ring_bist_wmen;
    logic         ring_bist_wen;
    logic [8:0]   ring_bist_waddr;
    logic [31:0]  ring_bist_din;
    logic         ring_bist_rmen;
    logic         ring_bist_ren;
    logic [8:0]   ring_bist_raddr;
    logic [31:0]  ring_dout;

    always #(PERIOD / 2) clk = ~clk;

    mbist dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (1'b0),
        .bist_start_sync(bist_start_sync),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bank_bist_men  (bank_bist_men),
        .bank_bist_wen  (bank_bist_wen),
        .bank_bist_ren  (bank_bist_ren),
        .bank_bist_addr (bank_bist_addr),
        .bank_bist_din  (bank_bist_din),
        .bank_bist_capture(bank_bist_capture),
        .bank_dout      (bank_dout),
        .wave_bist_men  (wave_bist_men),
        .wave_bist_wen  (wave_bist_wen),
        .wave_bist_ren  (wave_bist_ren),
        .wave_bist_addr (wave_bist_addr),
        .wave_bist_din  (wave_bist_din),
        .wave_bist_capture(wave_bist_capture),
        .wave_dout      (wave_dout),
        .ring_bist_wmen (ring_bist_wmen),
        .ring_bist_wen  (ring_bist_wen),
        .ring_bist_waddr(ring_bist_waddr),
        .ring_bist_din  (ring_bist_din),
        .ring_bist_rmen (ring_bist_rmen),
        .ring_bist_ren  (ring_bist_ren),
        .ring_bist_raddr(ring_bist_raddr),
        .ring_dout      (ring_dout)
    );

    // Injected fault: one read data bit of one macro forced for one address,
    // only in the cycle the word is delivered, so that the compare must take it
    // exactly two cycles after the request
    logic        fault_on = 1'b0;
    int          fault_macro = 0;
    logic [10:0] fault_address = '0;
    int          fault_bit = 0;
    logic        fault_value = 1'b0;

    function automatic logic [63:0] read_data(int macro, logic delivered, logic [10:0] address, logic [63:0] data);
        logic [63:0] result;
        result = data;
        if (fault_on && delivered && macro == fault_macro && address == fault_address) begin
            result[fault_bit] = fault_value;
        end
        return result;
    endfunction

    // Macros with their output registers, wired as in the wrappers
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        logic [63:0] macro_dout;
        logic        read_issued;
        logic [10:0] read_address;

        RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (1'b0),
            .A_WEN      (1'b0),
            .A_REN      (1'b0),
            .A_ADDR     (11'd0),
            .A_DIN      (64'd0),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({64{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (test_mode),
            .A_BIST_MEN (bank_bist_men[bank]),
            .A_BIST_WEN (bank_bist_wen),
            .A_BIST_REN (bank_bist_ren),
            .A_BIST_ADDR(bank_bist_addr),
            .A_BIST_DIN (bank_bist_din),
            .A_BIST_BM  ({64{1'b1}})
        );

        always @(posedge clk) begin
            read_issued <= bank_bist_men[bank] && bank_bist_ren;
            if (bank_bist_men[bank] && bank_bist_ren) begin
                read_address <= bank_bist_addr;
            end
            // The output register is clocked only when the controller asks for it
            if (bank_bist_capture[bank]) begin
                bank_dout[64*bank +: 64] <= read_data(bank, read_issued, read_address, macro_dout);
            end
        end

        // Exactly the delivery cycle of each read opens the register's clock
        always @(posedge clk) begin
            if (rst_n && bank_bist_capture[bank] !== read_issued) begin
                fail($sformatf("bank %0d output clock request %b, read delivered %b", bank,
                                 bank_bist_capture[bank], read_issued));
            end
        end
    end

    for (genvar table_index = 0; table_index < 2; table_index++) begin : g_wave
        logic [63:0] macro_dout;
        logic        read_issued;
        logic [8:0]  read_address;

        RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
            .A_CLK      (clk),
            .A_MEN      (1'b0),
            .A_WEN      (1'b0),
            .A_REN      (1'b0),
            .A_ADDR     (9'd0),
            .A_DIN      (64'd0),
            .A_DLY      (1'b1),
            .A_DOUT     (macro_dout),
            .A_BM       ({64{1'b1}}),
            .A_BIST_CLK (clk),
            .A_BIST_EN  (test_mode),
            .A_BIST_MEN (wave_bist_men[table_index]),
            .A_BIST_WEN (wave_bist_wen),
            .A_BIST_REN (wave_bist_ren),
            .A_BIST_ADDR(wave_bist_addr),
            .A_BIST_DIN (wave_bist_din),
            .A_BIST_BM  ({64{1'b1}})
        );

        always @(posedge clk) begin
            read_issued <= wave_bist_men[table_index] && wave_bist_ren;
            if (wave_bist_men[table_index] && wave_bist_ren) begin
                read_address <= wave_bist_addr;
            end
            if (wave_bist_capture) begin
                wave_dout[64*table_index +: 64] <= read_data(MACRO_WAVE_0 + table_index, read_issued,
                                                             {2'b00, read_address}, macro_dout);
            end
        end

        always @(posedge clk) begin
            if (rst_n && wave_bist_capture !== read_issued) begin
                fail($sformatf("table %0d output clock request %b, read delivered %b", table_index,
                                 wave_bist_capture, read_issued));
            end
        end
    end

    logic [31:0] ring_macro_dout;
    logic [31:0] ring_unused_dout;
    logic        ring_read_issued;
    logic [8:0]  ring_read_address;
    logic [63:0] ring_read_data;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_ring (
        .A_CLK      (clk),
        .A_MEN      (1'b0),
        .A_WEN      (1'b0),
        .A_REN      (1'b0),
        .A_ADDR     (9'd0),
        .A_DIN      (32'd0),
        .A_DLY      (1'b1),
        .A_DOUT     (ring_unused_dout),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (test_mode),
        .A_BIST_MEN (ring_bist_wmen),
        .A_BIST_WEN (ring_bist_wen),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(ring_bist_waddr),
        .A_BIST_DIN (ring_bist_din),
        .A_BIST_BM  ({32{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (1'b0),
        .B_WEN      (1'b0),
        .B_REN      (1'b0),
        .B_ADDR     (9'd0),
        .B_DIN      (32'd0),
        .B_DLY      (1'b1),
        .B_DOUT     (ring_macro_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (test_mode),
        .B_BIST_MEN (ring_bist_rmen),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (ring_bist_ren),
        .B_BIST_ADDR(ring_bist_raddr),
        .B_BIST_DIN (32'd0),
        .B_BIST_BM  ({32{1'b1}})
    );

    assign ring_read_data = read_data(MACRO_RING, ring_read_issued, {2'b00, ring_read_address}, {32'd0, ring_macro_dout});

    always @(posedge clk) begin
        ring_read_issued <= ring_bist_rmen && ring_bist_ren;
        if (ring_bist_rmen && ring_bist_ren) begin
            ring_read_address <= ring_bist_raddr;
        end
        ring_dout <= ring_read_data[31:0];
    end

    // Errors
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $error("%s", message);
        end
    endfunction

    // Accesses seen at the macros' BIST pins
    int writes [MACROS];
    int reads [MACROS];

    always @(posedge clk) begin
        if (test_mode) begin
            for (int bank = 0; bank < 8; bank++) begin
                if (bank_bist_men[bank] && bank_bist_wen) writes[bank]++;
                if (bank_bist_men[bank] && bank_bist_ren) reads[bank]++;
            end
            for (int table_index = 0; table_index < 2; table_index++) begin
                if (wave_bist_men[table_index] && wave_bist_wen) writes[MACRO_WAVE_0 + table_index]++;
                if (wave_bist_men[table_index] && wave_bist_ren) reads[MACRO_WAVE_0 + table_index]++;
            end
            if (ring_bist_wmen && ring_bist_wen) writes[MACRO_RING]++;
            if (ring_bist_rmen && ring_bist_ren) reads[MACRO_RING]++;
        end
    end

    // The enables are registered, so they fall one cycle after test_mode
    logic test_mode_previous = 1'b0;

    always @(posedge clk) begin
        test_mode_previous <= test_mode;
    end

    // One step at a time: four banks of one parity, or the tables with the ring
    always @(negedge clk) begin
        if (rst_n) begin
            logic tables_busy;
            tables_busy = wave_bist_men != 2'b00 || ring_bist_wmen || ring_bist_rmen;
            if (!(bank_bist_men inside {8'h00, 8'h55, 8'haa})) begin
                fail($sformatf("bank enables %b", bank_bist_men));
            end
            if (bank_bist_men != 8'h00 && tables_busy) begin
                fail("banks and tables enabled together");
            end
            if (bank_bist_wen && bank_bist_ren || wave_bist_wen && wave_bist_ren) begin
                fail("read and write in one cycle");
            end
            if (ring_bist_wmen && ring_bist_rmen) begin
                fail("ring written and read in one cycle");
            end
            if (!test_mode && !test_mode_previous && (bank_bist_men != 8'h00 || wave_bist_men != 2'b00 || ring_bist_wmen || ring_bist_rmen)) begin
                fail("memory enable high outside test mode");
            end
        end
    end

    // One BIST run; returns the cycles from the start edge to bist_done
    task automatic run_bist(output int cycles);
        logic done_cleared;

        for (int macro = 0; macro < MACROS; macro++) begin
            writes[macro] = 0;
            reads[macro] = 0;
        end

        // The previous result clears first, then bist_done must rise again
        @(posedge clk);
        #1 bist_start_sync = 1'b1;
        cycles = 0;
        done_cleared = 1'b0;
        do begin
            @(posedge clk);
            cycles++;
            done_cleared = done_cleared || !bist_done;
        end while (!(done_cleared && bist_done) && cycles <= CYCLE_LIMIT);
        #1 bist_start_sync = 1'b0;

        if (!bist_done) begin
            fail($sformatf("bist_done not high after %0d cycles", CYCLE_LIMIT));
        end

        for (int macro = 0; macro < MACROS; macro++) begin
            int words;
            words = macro < 8 ? BANK_WORDS : TABLE_WORDS;
            if (writes[macro] != 5 * words || reads[macro] != 5 * words) begin
                fail($sformatf("macro %0d: %0d writes and %0d reads, expected %0d each",
                               macro, writes[macro], reads[macro], 5 * words));
            end
        end

        // The result holds until the next start
        repeat (20) @(posedge clk);
        if (!bist_done) begin
            fail("bist_done fell before the next start");
        end
    endtask

    task automatic expect_result(string name, logic fail_expected);
        int cycles;
        run_bist(cycles);
        $display("mbist_tb: %s: bist_done after %0d cycles, bist_fail %b", name, cycles, bist_fail);
        if (bist_fail !== fail_expected) begin
            fail($sformatf("%s: bist_fail %b, expected %b", name, bist_fail, fail_expected));
        end
    endtask

    task automatic inject(int macro, int address, int bit_index, logic value);
        fault_on = 1'b1;
        fault_macro = macro;
        fault_address = 11'(address);
        fault_bit = bit_index;
        fault_value = value;
    endtask

    // Sequence
    initial begin
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        // A start edge in functional mode does nothing
        repeat (5) @(posedge clk);
        #1 bist_start_sync = 1'b1;
        repeat (100) @(posedge clk);
        #1 bist_start_sync = 1'b0;
        if (bist_done || bist_fail) begin
            fail("BIST ran outside test mode");
        end

        #1 test_mode = 1'b1;
        repeat (5) @(posedge clk);

        expect_result("good memories", 1'b0);

        inject(5, 1234, 17, 1'b1);
        expect_result("bank 5 word 1234 bit 17 read as 1", 1'b1);

        inject(2, 0, 63, 1'b0);
        expect_result("bank 2 word 0 bit 63 read as 0", 1'b1);

        inject(MACRO_WAVE_0 + 1, 511, 0, 1'b1);
        expect_result("table 1 word 511 bit 0 read as 1", 1'b1);

        inject(MACRO_RING, 300, 31, 1'b0);
        expect_result("ring word 300 bit 31 read as 0", 1'b1);

        fault_on = 1'b0;
        expect_result("good memories again", 1'b0);

        // Leaving test mode in mid-run drops every memory enable
        @(posedge clk);
        #1 bist_start_sync = 1'b1;
        repeat (1000) @(posedge clk);
        #1 test_mode = 1'b0;
        #1 bist_start_sync = 1'b0;
        repeat (100) @(posedge clk);
        if (bist_done) begin
            fail("bist_done after an aborted run");
        end

        $display("mbist_tb: %0d errors", errors);
        if (errors != 0) begin
            $fatal(1, "mbist_tb FAILED");
        end
        $display("mbist_tb PASSED");
        $finish;
    end

endmodule
