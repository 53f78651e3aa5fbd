// Peak charges of the current band's 36 transitions, with read ports for the lanes.
// A scan reads the band's 72 words from lane 0's table, one every 32 cycles, and
// adds up each transition's charge steps one phase a cycle, keeping the largest (P)
// and smallest (M) partial sum. Each word is read three cycles before its first
// phase is needed, so a scan is busy for 2,307 cycles.
module charge_table #(
    parameter int PORTS = 10
) (
    input  logic                  clk,
    input  logic                  free_clk,
    input  logic                  rst_n,
    input  logic [1:0]            cfg_band,
    input  logic                  scan_start,
    output logic                  scan_busy,
    output logic                  table_read,
    output logic [8:0]            table_address,
    input  logic [63:0]           table_data,
    input  logic [PORTS-1:0][2:0] lookup_from,
    input  logic [PORTS-1:0][2:0] lookup_to,
    output logic [PORTS-1:0][6:0] lookup_high,
    output logic [PORTS-1:0][6:0] lookup_low
);

    // The first word's read latency runs below step 0
    localparam logic [11:0] FIRST_STEP = 12'hffd;
    localparam logic [11:0] LAST_STEP = 12'd2303;

    logic [11:0]              step;
    logic [6:0]               next_word;
    logic                     walking;
    logic                     last_step;
    logic                     transition_start;
    logic [5:0]               transition;
    logic [1:0]               code;
    logic signed [7:0]        sum;
    logic [6:0]               high_run;
    logic signed [6:0]        low_run;
    logic signed [7:0]        sum_base;
    logic [6:0]               high_base;
    logic signed [6:0]        low_base;
    logic signed [7:0]        sum_next;
    logic [6:0]               high_next;
    logic signed [6:0]        low_next;
    logic [5:0][5:0][6:0]     high_q;
    logic [5:0][5:0][6:0]     low_q;

    // Busy flag, on the free clock so that a start wakes the table clock
    always_ff @(posedge free_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_busy <= 1'b0;
        end else if (scan_start) begin
            scan_busy <= 1'b1;
        end else if (last_step) begin
            scan_busy <= 1'b0;
        end
    end

    // Step counter
    assign walking = scan_busy && step <= LAST_STEP;
    assign last_step = scan_busy && step == LAST_STEP;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= FIRST_STEP;
        end else if (scan_start || last_step) begin
            step <= FIRST_STEP;
        end else if (scan_busy) begin
            step <= step + 12'd1;
        end
    end

    // Word reads
    assign next_word = step[11:5] + 7'd1;
    assign table_read = scan_busy && step[4:0] == 5'd29 && next_word < 7'd72;
    assign table_address = {cfg_band, next_word};

    // Partial sums
    assign transition = step[11:6];
    assign transition_start = step[5:0] == 6'd0;
    assign code = table_data[{step[4:0], 1'b0} +: 2];

    assign sum_base = transition_start ? 8'sd0 : sum;
    assign high_base = transition_start ? 7'd0 : high_run;
    assign low_base = transition_start ? 7'sd0 : low_run;

    always_comb begin
        case (code)
            2'd1: sum_next = sum_base + 8'sd1;
            2'd2: sum_next = sum_base - 8'sd1;
            default: sum_next = sum_base;
        endcase
    end

    assign high_next = (sum_next > $signed({1'b0, high_base})) ? sum_next[6:0] : high_base;
    assign low_next = (sum_next < $signed({low_base[6], low_base})) ? sum_next[6:0] : low_base;

    always_ff @(posedge clk) begin
        if (walking) begin
            sum <= sum_next;
            high_run <= high_next;
            low_run <= low_next;
        end
    end

    // Peak registers, [from][to]
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            high_q <= '0;
            low_q <= '0;
        end else if (walking && step[5:0] == 6'd63) begin
            for (int from = 0; from < 6; from++) begin
                for (int to = 0; to < 6; to++) begin
                    if (transition == 6'(6 * from + to)) begin
                        high_q[from][to] <= high_next;
                        low_q[from][to] <= low_next;
                    end
                end
            end
        end
    end

    // Read ports
    // Colors 6 and 7 never form a transition, and the lanes ignore what such
    // a lookup gives. We still read entry 0 for them, so that no read runs
    // past the table and the netlist holds no undefined value.
    for (genvar i = 0; i < PORTS; i++) begin : g_port
        logic [2:0] from_index;
        logic [2:0] to_index;

        assign from_index = lookup_from[i] > 3'd5 ? 3'd0 : lookup_from[i];
        assign to_index = lookup_to[i] > 3'd5 ? 3'd0 : lookup_to[i];
        assign lookup_high[i] = high_q[from_index][to_index];
        assign lookup_low[i] = low_q[from_index][to_index];
    end

endmodule
