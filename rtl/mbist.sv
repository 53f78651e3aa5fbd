// March C- on the eleven macros through their BIST ports
//
// A rising edge of bist_start_sync in test mode runs March C- in three steps:
// banks 0, 2, 4 and 6 (one from each channel pair), then banks 1, 3, 5 and 7,
// then both waveform tables together with the ring, which takes the writes on
// port A and the reads on port B. We issue one operation per cycle with
// all-zero and all-one words, and compare each read word with the expected one
// when it leaves the register at the macro, two cycles after the request.
module mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         bist_start_sync,
    output logic         bist_start_seen,
    output logic         busy,
    output logic         bist_done,
    output logic         bist_fail,
    output logic [7:0]   bank_bist_men,
    output logic         bank_bist_wen,
    output logic         bank_bist_ren,
    output logic [10:0]  bank_bist_addr,
    output logic [63:0]  bank_bist_din,
    output logic [7:0]   bank_bist_capture,
    input  logic [511:0] bank_dout,
    output logic [1:0]   wave_bist_men,
    output logic         wave_bist_wen,
    output logic         wave_bist_ren,
    output logic [8:0]   wave_bist_addr,
    output logic [63:0]  wave_bist_din,
    output logic         wave_bist_capture,
    input  logic [127:0] wave_dout,
    output logic         ring_bist_wmen,
    output logic         ring_bist_wen,
    output logic [8:0]   ring_bist_waddr,
    output logic [31:0]  ring_bist_din,
    output logic         ring_bist_rmen,
    output logic         ring_bist_ren,
    output logic [8:0]   ring_bist_raddr,
    input  logic [31:0]  ring_dout
);

    typedef enum logic [1:0] {
        STEP_EVEN_BANKS,
        STEP_ODD_BANKS,
        STEP_TABLES
    } step_t;

    typedef enum logic [2:0] {
        ELEMENT_W0,
        ELEMENT_UP_R0_W1,
        ELEMENT_UP_R1_W0,
        ELEMENT_DOWN_R0_W1,
        ELEMENT_DOWN_R1_W0,
        ELEMENT_R0
    } element_t;

    localparam logic [10:0] BANK_LAST_ADDRESS = 11'd2047;
    localparam logic [10:0] TABLE_LAST_ADDRESS = 11'd511;
    localparam int READ_LATENCY = 2;

    // Start edge
    logic start_previous;
    logic start;

    assign start = test_mode && bist_start_sync && !start_previous;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_previous <= 1'b0;
        end else begin
            start_previous <= bist_start_sync;
        end
    end

    assign bist_start_seen = start_previous;

    // Clock
    // The controller works only in the test modes, so its clock is gated off
    // in the functional mode, where it would only hold its idle state. The
    // gate stays open for FLUSH_CYCLES cycles after test_mode falls, so that
    // a run left in the middle drops its memory enables and empties its
    // compare pipeline (check, mismatch and result registers) as before.
    // The start edge and this history run ahead of this gate, so a start
    // request is judged as an edge whatever the gate does. The core's idle
    // gate wakes for test_mode and for every change of the synchronized
    // start, so they miss no edge either.
    // Open during reset, like every gate of the core.
    localparam int FLUSH_CYCLES = 6;

    logic [FLUSH_CYCLES-1:0] test_mode_history;
    logic                    gate_enable;
    logic                    bist_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_mode_history <= '0;
        end else begin
            test_mode_history <= {test_mode_history[FLUSH_CYCLES-2:0], test_mode};
        end
    end

    assign gate_enable = test_mode | (|test_mode_history) | !rst_n;

    clock_gate u_gate (
        .clk        (clk),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .gated_clk  (bist_clk)
    );

    // Operation decode
    logic        running;
    step_t       step;
    element_t    element;
    logic        second_operation;
    logic [10:0] address;

    logic        pair_element;
    logic        ones_first;
    logic        descending;
    logic        operation_write;
    logic        operation_value;
    logic [10:0] last_address;
    logic        word_done;
    logic        element_done;
    logic        step_done;
    logic        march_done;
    logic        next_descending;

    assign pair_element = element != ELEMENT_W0 && element != ELEMENT_R0;
    assign ones_first = element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R1_W0;
    assign descending = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
    assign operation_write = element == ELEMENT_W0 || (pair_element && second_operation);
    assign operation_value = pair_element && (ones_first != second_operation);
    assign last_address = step == STEP_TABLES ? TABLE_LAST_ADDRESS : BANK_LAST_ADDRESS;
    assign word_done = !pair_element || second_operation;
    assign element_done = word_done && address == (descending ? 11'd0 : last_address);
    assign step_done = element_done && element == ELEMENT_R0;
    assign march_done = step_done && step == STEP_TABLES;
    assign next_descending = element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1;

    // Sequencer
    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= STEP_EVEN_BANKS;
            element <= ELEMENT_W0;
            second_operation <= 1'b0;
            address <= '0;
        end else if (start) begin
            running <= 1'b1;
            step <= STEP_EVEN_BANKS;
            element <= ELEMENT_W0;
            second_operation <= 1'b0;
            address <= '0;
        end else if (!test_mode) begin
            running <= 1'b0;
        end else if (running) begin
            second_operation <= !word_done;
            if (step_done) begin
                running <= !march_done;
                step <= step_t'(step + 2'd1);
                element <= ELEMENT_W0;
                address <= '0;
            end else if (element_done) begin
                element <= element_t'(element + 3'd1);
                address <= next_descending ? last_address : 11'd0;
            end else if (word_done) begin
                address <= descending ? address - 11'd1 : address + 11'd1;
            end
        end
    end

    // Bus registers
    logic       issue;
    logic       bank_issue;
    logic       table_issue;
    logic [7:0] bank_select;

    // The memory enables fall one cycle after test_mode does, which is harmless
    // because the macros' BIST_EN is test_mode itself.
    assign issue = running && test_mode;
    assign bank_issue = issue && step != STEP_TABLES;
    assign table_issue = issue && step == STEP_TABLES;
    assign bank_select = step == STEP_EVEN_BANKS ? 8'b0101_0101 : 8'b1010_1010;

    logic [7:0]  bank_enable;
    logic        bank_write;
    logic        bank_read;
    logic [10:0] bank_address;
    logic        bank_data;
    logic        table_enable;
    logic        table_write;
    logic        table_read;
    logic [8:0]  table_address;
    logic        table_data;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= '0;
            bank_write <= 1'b0;
            bank_read <= 1'b0;
            bank_address <= '0;
            bank_data <= 1'b0;
            table_enable <= 1'b0;
            table_write <= 1'b0;
            table_read <= 1'b0;
            table_address <= '0;
            table_data <= 1'b0;
        end else begin
            bank_enable <= bank_issue ? bank_select : 8'h00;
            bank_write <= bank_issue && operation_write;
            bank_read <= bank_issue && !operation_write;
            if (bank_issue) begin
                bank_address <= address;
                bank_data <= operation_value;
            end

            table_enable <= table_issue;
            table_write <= table_issue && operation_write;
            table_read <= table_issue && !operation_write;
            if (table_issue) begin
                table_address <= address[8:0];
                table_data <= operation_value;
            end
        end
    end

    // Output register clocks
    // Only the output registers of the macros under test are clocked in BIST,
    // each at the edge that takes its read word, one cycle after the read
    // request reaches the macro.
    logic [7:0] bank_capture;
    logic       table_capture;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_capture <= '0;
            table_capture <= 1'b0;
        end else begin
            bank_capture <= bank_read ? bank_enable : 8'h00;
            table_capture <= table_read;
        end
    end

    assign bank_bist_capture = bank_capture;
    assign wave_bist_capture = table_capture;

    assign bank_bist_men = bank_enable;
    assign bank_bist_wen = bank_write;
    assign bank_bist_ren = bank_read;
    assign bank_bist_addr = bank_address;
    assign bank_bist_din = {64{bank_data}};

    assign wave_bist_men = {2{table_enable}};
    assign wave_bist_wen = table_write;
    assign wave_bist_ren = table_read;
    assign wave_bist_addr = table_address;
    assign wave_bist_din = {64{table_data}};

    assign ring_bist_wmen = table_write;
    assign ring_bist_wen = table_write;
    assign ring_bist_waddr = table_address;
    assign ring_bist_din = {32{table_data}};
    assign ring_bist_rmen = table_read;
    assign ring_bist_ren = table_read;
    assign ring_bist_raddr = table_address;

    // Expected read data, aligned with the macros' output registers
    logic [READ_LATENCY:0] check_read;
    logic [READ_LATENCY:0] check_value;
    logic [READ_LATENCY:0] check_last;
    step_t                 check_step [READ_LATENCY+1];

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_read <= '0;
            check_value <= '0;
            check_last <= '0;
            for (int stage = 0; stage <= READ_LATENCY; stage++) begin
                check_step[stage] <= STEP_EVEN_BANKS;
            end
        end else if (start) begin
            check_read <= '0;
            check_last <= '0;
        end else begin
            check_read <= {check_read[READ_LATENCY-1:0], issue && !operation_write};
            check_value <= {check_value[READ_LATENCY-1:0], operation_value};
            check_last <= {check_last[READ_LATENCY-1:0], issue && march_done};
            check_step[0] <= step;
            for (int stage = 1; stage <= READ_LATENCY; stage++) begin
                check_step[stage] <= check_step[stage-1];
            end
        end
    end

    // Compare, one flag per macro
    logic       compare_read;
    logic       compare_value;
    step_t      compare_step;
    logic [7:0] bank_mismatch;
    logic [1:0] wave_mismatch;
    logic       ring_mismatch;
    logic       compare_last;

    assign compare_read = check_read[READ_LATENCY];
    assign compare_value = check_value[READ_LATENCY];
    assign compare_step = check_step[READ_LATENCY];

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_mismatch <= '0;
            wave_mismatch <= '0;
            ring_mismatch <= 1'b0;
            compare_last <= 1'b0;
        end else if (start) begin
            bank_mismatch <= '0;
            wave_mismatch <= '0;
            ring_mismatch <= 1'b0;
            compare_last <= 1'b0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                bank_mismatch[bank] <= compare_read
                    && compare_step != STEP_TABLES
                    && compare_step[0] == bank[0]
                    && bank_dout[64*bank +: 64] != {64{compare_value}};
            end
            for (int table_index = 0; table_index < 2; table_index++) begin
                wave_mismatch[table_index] <= compare_read
                    && compare_step == STEP_TABLES
                    && wave_dout[64*table_index +: 64] != {64{compare_value}};
            end
            ring_mismatch <= compare_read
                && compare_step == STEP_TABLES
                && ring_dout != {32{compare_value}};
            compare_last <= check_last[READ_LATENCY];
        end
    end

    // Result
    logic done_q;
    logic fail_q;

    always_ff @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else if (start) begin
            done_q <= 1'b0;
            fail_q <= 1'b0;
        end else begin
            if (bank_mismatch != '0 || wave_mismatch != '0 || ring_mismatch) begin
                fail_q <= 1'b1;
            end
            if (compare_last) begin
                done_q <= 1'b1;
            end
        end
    end

    assign bist_done = done_q;
    assign bist_fail = fail_q;

    // Work for the idle gate
    // A run, or a change of test_mode that its history has not taken in yet.
    // The compare pipeline empties within the idle gate's drain time.
    assign busy = running || test_mode != test_mode_history[0]
               || test_mode_history != {FLUSH_CYCLES{test_mode_history[0]}};

endmodule
