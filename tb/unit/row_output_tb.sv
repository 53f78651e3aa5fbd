// Unit bench of row_output: bursts, src_clk, latch, gate controls and enables
`timescale 1ns / 1ps

module row_output_tb;

    localparam int PERIOD = 10;
    localparam int PAIRS = 125;
    localparam int ROWS = 122;
    localparam int FRAME_CYCLES = PAIRS * ROWS;
    localparam int MAX_LATENCY = 8;

    // Frames and the gap of idle cycles before each (0 = back to back)
    localparam int FRAMES = 5;
    localparam int GAP [FRAMES] = '{40, 0, 0, 9, 400};

    logic       clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       scan_en = 1'b0;
    logic       px_valid = 1'b0;
    logic [6:0] px_row = '0;
    logic [6:0] px_pair = '0;
    logic [3:0] px_level = '0;
    logic [7:0] src_data;
    logic       src_clk;
    logic       src_latch;
    logic       src_enable;
    logic       gate_start;
    logic       gate_step;
    logic       gate_enable;

    always #(PERIOD / 2) clk = ~clk;

    row_output dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .px_valid   (px_valid),
        .px_row     (px_row),
        .px_pair    (px_pair),
        .px_level   (px_level),
        .src_data   (src_data),
        .src_clk    (src_clk),
        .src_latch  (src_latch),
        .src_enable (src_enable),
        .gate_start (gate_start),
        .gate_step  (gate_step),
        .gate_enable(gate_enable)
    );

    // Cycle n runs from the n-th rising edge to the next
    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Errors
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $error("cycle %0d: %s", cycle, message);
        end
    endfunction

    // Rows sent, in order: levels, row index, cycle of the last pair
    logic [499:0] sent_levels [$];
    int           sent_row [$];
    int           sent_last_cycle [$];

    function automatic logic [7:0] row_byte(logic [499:0] levels, int index);
        logic [7:0] value;
        value = '0;
        for (int slot = 0; slot < 4; slot++) begin
            int pixel;
            pixel = 4 * index + slot;
            if (pixel < 250) begin
                value[2*slot +: 2] = levels[4*(pixel/2) + 2*(pixel%2) +: 2];
            end
        end
        return value;
    endfunction

    // Driver
    task automatic send_frame(int frame);
        for (int row = 0; row < ROWS; row++) begin
            logic [499:0] levels;
            for (int pair = 0; pair < PAIRS; pair++) begin
                logic [3:0] level;
                if (frame == 0) begin
                    level = 4'(pair + row);
                end else begin
                    level = 4'($urandom);
                end
                levels[4*pair +: 4] = level;
                px_valid = 1'b1;
                px_row = 7'(row);
                px_pair = 7'(pair);
                px_level = level;
                if (pair == PAIRS - 1) begin
                    sent_levels.push_back(levels);
                    sent_row.push_back(row);
                    sent_last_cycle.push_back(cycle);
                end
                @(posedge clk);
                #1;
            end
        end
    endtask

    task automatic send_idle(int cycles);
        for (int count = 0; count < cycles; count++) begin
            px_valid = 1'b0;
            px_row = 7'($urandom);
            px_pair = 7'($urandom);
            px_level = 4'($urandom);
            @(posedge clk);
            #1;
        end
    endtask

    // src_clk changes only with a falling edge of clk
    int src_clk_edges = 0;

    always @(src_clk) begin
        if (rst_n) begin
            src_clk_edges++;
            if (clk !== 1'b0) begin
                fail("src_clk changed away from a falling edge of clk");
            end
        end
    end

    // Row clock gate stays shut while no frame is running
    int idle_buffer_edges = 0;
    logic quiet_window = 1'b0;

    always @(posedge dut.buffer_clk) begin
        if (quiet_window) begin
            idle_buffer_edges++;
        end
    end

    // Checker, once a cycle just after the falling edge. Bursts are found by
    // src_clk's first rise; the latency from a row's last pair to its burst
    // must be the same for every row.
    int latency = -1;
    int bursts = 0;
    int next_burst = 0;
    int starts = 0;
    int last_start = -1;
    int back_to_back_starts = 0;
    logic enable_expected = 1'b0;
    int tail_end = -1;

    always begin
        logic [7:0] data_expected;
        logic       clock_expected;
        logic       latch_expected;
        logic       step_expected;
        logic       start_expected;

        @(negedge clk);
        #1;

        data_expected = '0;
        clock_expected = 1'b0;
        latch_expected = 1'b0;
        step_expected = 1'b0;
        start_expected = 1'b0;

        if (rst_n) begin
            // Latency from the first burst
            if (latency < 0 && sent_last_cycle.size() > 0 && src_clk === 1'b1) begin
                latency = cycle - sent_last_cycle[0];
                $display("row_output_tb: burst starts %0d cycles after the row's last pair", latency);
                if (latency < 1 || latency > MAX_LATENCY) begin
                    fail($sformatf("latency %0d outside 1 to %0d", latency, MAX_LATENCY));
                end
            end

            // Expected outputs of the rows whose bursts overlap this cycle
            if (latency >= 0) begin
                for (int index = next_burst; index < sent_last_cycle.size(); index++) begin
                    int offset;
                    offset = cycle - (sent_last_cycle[index] + latency);
                    if (offset >= 0 && offset < 64) begin
                        data_expected = row_byte(sent_levels[index], offset);
                        clock_expected = offset % 2 == 0;
                    end
                    if (offset == 64) begin
                        latch_expected = 1'b1;
                    end
                    if (offset == 65) begin
                        step_expected = 1'b1;
                        start_expected = sent_row[index] == 0;
                        if (sent_row[index] == ROWS - 1) begin
                            tail_end = cycle + 125;
                        end
                        bursts++;
                        next_burst = index + 1;
                    end
                end
            end

            // Enables: high from row 0's gate_step until 125 cycles after row 121's
            if (start_expected) begin
                enable_expected = 1'b1;
            end else if (cycle == tail_end) begin
                enable_expected = 1'b0;
            end

            if (src_data !== data_expected) begin
                fail($sformatf("src_data %h, expected %h", src_data, data_expected));
            end
            if (src_clk !== clock_expected) begin
                fail($sformatf("src_clk %b in the second half, expected %b", src_clk, clock_expected));
            end
            if (src_latch !== latch_expected) begin
                fail($sformatf("src_latch %b, expected %b", src_latch, latch_expected));
            end
            if (gate_step !== step_expected) begin
                fail($sformatf("gate_step %b, expected %b", gate_step, step_expected));
            end
            if (gate_start !== start_expected) begin
                fail($sformatf("gate_start %b, expected %b", gate_start, start_expected));
            end
            if (gate_enable !== enable_expected) begin
                fail($sformatf("gate_enable %b, expected %b", gate_enable, enable_expected));
            end
            if (src_enable !== enable_expected) begin
                fail($sformatf("src_enable %b, expected %b", src_enable, enable_expected));
            end

            // Frame starts of back-to-back frames are one frame apart
            if (gate_start === 1'b1) begin
                if (starts > 0 && cycle - last_start == FRAME_CYCLES) begin
                    back_to_back_starts++;
                end
                starts++;
                last_start = cycle;
            end
        end
    end

    // Sequence
    initial begin
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        for (int frame = 0; frame < FRAMES; frame++) begin
            send_idle(GAP[frame]);
            send_frame(frame);
        end

        // Wait for the last burst and the enables' tail, then watch the gate
        send_idle(300);
        quiet_window = 1'b1;
        send_idle(1000);

        if (latency < 0) begin
            fail("no burst seen");
        end
        if (bursts != FRAMES * ROWS) begin
            fail($sformatf("%0d bursts, expected %0d", bursts, FRAMES * ROWS));
        end
        if (src_clk_edges != 64 * FRAMES * ROWS) begin
            fail($sformatf("%0d src_clk edges, expected %0d", src_clk_edges, 64 * FRAMES * ROWS));
        end
        if (starts != FRAMES) begin
            fail($sformatf("%0d gate_start pulses, expected %0d", starts, FRAMES));
        end
        if (back_to_back_starts != 2) begin
            fail($sformatf("%0d gate_start pairs %0d cycles apart, expected 2", back_to_back_starts, FRAME_CYCLES));
        end
        if (idle_buffer_edges != 0) begin
            fail($sformatf("row clock ran %0d cycles while idle", idle_buffer_edges));
        end

        $display("row_output_tb: %0d bursts, %0d src_clk edges, %0d frame starts (%0d back to back), %0d errors",
                 bursts, src_clk_edges, starts, back_to_back_starts, errors);
        if (errors != 0) begin
            $fatal(1, "row_output_tb FAILED");
        end
        $display("row_output_tb PASSED");
        $finish;
    end

endmodule
