// One pixel of each pair. The lane merges the frame's target into the state word,
// applies the waveform step and finds whether the pixel keeps frames due. Merge 1
// compares the target with the state and looks up peak charges, merge 2 makes the
// DC-balance decisions and forms the table address, and the drive stage takes the
// level two stages later and checks the new queue against the new charge.
module pixel_lane (
    input  logic            clk,
    input  logic [1:0]      cfg_band,
    input  logic [11:0]     cfg_charge_limit,
    input  logic [31:0]     state,
    input  logic [2:0]      target,
    input  logic            read_allowed,
    output logic            table_read,
    output logic [8:0]      table_address,
    input  logic [63:0]     table_data,
    output logic [4:0][2:0] lookup_from,
    output logic [4:0][2:0] lookup_to,
    input  logic [4:0][6:0] lookup_high,
    input  logic [4:0][6:0] lookup_low,
    output logic [31:0]     new_state,
    output logic [1:0]      level,
    output logic            due,
    output logic            queued
);

    localparam logic [2:0] EMPTY = 3'd7;

    typedef struct packed {
        logic [12:0] charge;
        logic [2:0]  tail;
        logic [2:0]  head;
        logic        in_transition;
        logic [5:0]  phase;
        logic [2:0]  target;
        logic [2:0]  source;
    } pixel_state_t;

    // Room for a transition's peaks, P <= above and M >= below
    function automatic logic [13:0] room_above(input logic [11:0] limit, input logic [12:0] charge);
        return {2'b00, limit} - {charge[12], charge};
    endfunction

    function automatic logic [13:0] room_below(input logic [11:0] limit, input logic [12:0] charge);
        return 14'd0 - {2'b00, limit} - {charge[12], charge};
    endfunction

    function automatic logic fits(input logic [6:0] high, input logic [6:0] low,
                                  input logic [13:0] above, input logic [13:0] below);
        return $signed({7'b0, high}) <= $signed(above) && $signed({{7{low[6]}}, low}) >= $signed(below);
    endfunction

    function automatic logic [5:0] transition(input logic [2:0] from, input logic [2:0] to);
        return {from, 2'b00} + {1'b0, from, 1'b0} + {3'b000, to};
    endfunction

    // Merge 1: target against state, peak lookups
    pixel_state_t current;
    logic         target_valid;
    logic         drop;
    logic         try_reverse;
    logic         join_queue;
    logic [2:0]   head_next;
    logic [2:0]   tail_next;

    assign current = state;
    assign target_valid = target < 3'd6;
    assign drop = current.in_transition && target_valid && target == current.target;
    assign try_reverse = current.in_transition && target_valid && target == current.source
        && !drop && !current.phase[5];

    // A new target goes to the head of an empty queue, else into the tail
    pixel_state_t joined;

    assign join_queue = target_valid && !drop;
    assign head_next = (join_queue && current.head == EMPTY) ? target : current.head;
    assign tail_next = (join_queue && current.head != EMPTY) ? target : current.tail;

    always_comb begin
        joined = current;
        joined.head = head_next;
        joined.tail = tail_next;
    end

    assign lookup_from[0] = current.target;
    assign lookup_to[0] = current.source;
    assign lookup_from[1] = current.source;
    assign lookup_to[1] = head_next;
    assign lookup_from[2] = current.source;
    assign lookup_to[2] = tail_next;

    pixel_state_t      compare_state;
    logic              compare_reverse;
    logic [2:0][6:0]   compare_high;
    logic [2:0][6:0]   compare_low;
    logic [13:0]       compare_above;
    logic [13:0]       compare_below;
    logic [5:0]        keep_index;
    logic [5:0]        reverse_index;
    logic [5:0]        head_index;
    logic [5:0]        tail_index;

    always_ff @(posedge clk) begin
        compare_state <= joined;
        compare_reverse <= try_reverse;
        compare_high <= lookup_high[2:0];
        compare_low <= lookup_low[2:0];
        compare_above <= room_above(cfg_charge_limit, current.charge);
        compare_below <= room_below(cfg_charge_limit, current.charge);
        keep_index <= transition(current.source, current.target);
        reverse_index <= transition(current.target, current.source);
        head_index <= transition(current.source, head_next);
        tail_index <= transition(current.source, tail_next);
    end

    // Merge 2: truncation and start decisions, new state, table address
    logic         reverse_fits;
    logic         head_fits;
    logic         tail_fits;
    logic         truncate;
    logic         start_head;
    logic         start_tail;
    pixel_state_t merged;
    logic [5:0]   merged_index;

    assign reverse_fits = fits(compare_high[0], compare_low[0], compare_above, compare_below);
    assign head_fits = compare_state.head != EMPTY
        && fits(compare_high[1], compare_low[1], compare_above, compare_below);
    assign tail_fits = compare_state.tail != EMPTY
        && fits(compare_high[2], compare_low[2], compare_above, compare_below);

    assign truncate = compare_reverse && reverse_fits;
    assign start_head = !compare_state.in_transition && head_fits;
    assign start_tail = !compare_state.in_transition && !head_fits && tail_fits;

    always_comb begin
        merged = compare_state;
        merged_index = keep_index;
        if (truncate) begin
            merged.source = compare_state.target;
            merged.target = compare_state.source;
            merged.phase = 6'd0;
            merged.head = EMPTY;
            merged.tail = EMPTY;
            merged_index = reverse_index;
        end else if (start_head) begin
            merged.target = compare_state.head;
            merged.phase = 6'd0;
            merged.in_transition = 1'b1;
            merged.head = compare_state.tail;
            merged.tail = EMPTY;
            merged_index = head_index;
        end else if (start_tail) begin
            merged.target = compare_state.tail;
            merged.phase = 6'd0;
            merged.in_transition = 1'b1;
            merged.head = EMPTY;
            merged.tail = EMPTY;
            merged_index = tail_index;
        end
    end

    assign table_read = read_allowed && merged.in_transition;
    assign table_address = {cfg_band, merged_index, merged.phase[5]};

    // Table read stages
    pixel_state_t decide_state;
    pixel_state_t fetch_state;
    pixel_state_t table_state;

    always_ff @(posedge clk) begin
        decide_state <= merged;
        fetch_state <= decide_state;
        table_state <= fetch_state;
    end

    // Drive: level, charge step, phase advance
    logic [1:0]   code;
    pixel_state_t driven;

    assign code = table_data[{table_state.phase[4:0], 1'b0} +: 2];

    always_comb begin
        driven = table_state;
        if (table_state.in_transition) begin
            if (code == 2'd1) begin
                driven.charge = table_state.charge + 13'd1;
            end else if (code == 2'd2) begin
                driven.charge = table_state.charge - 13'd1;
            end
            driven.phase = table_state.phase + 6'd1;
            if (table_state.phase == 6'd63) begin
                driven.in_transition = 1'b0;
                driven.source = table_state.target;
            end
        end
    end

    pixel_state_t drive_state;

    always_ff @(posedge clk) begin
        drive_state <= driven;
        level <= table_state.in_transition ? code : 2'd0;
    end

    assign new_state = drive_state;

    // Frame-due check against the new charge
    logic [13:0] due_above;
    logic [13:0] due_below;

    assign lookup_from[3] = drive_state.source;
    assign lookup_to[3] = drive_state.head;
    assign lookup_from[4] = drive_state.source;
    assign lookup_to[4] = drive_state.tail;

    assign due_above = room_above(cfg_charge_limit, drive_state.charge);
    assign due_below = room_below(cfg_charge_limit, drive_state.charge);

    assign queued = drive_state.head != EMPTY || drive_state.tail != EMPTY;
    assign due = drive_state.in_transition
        || (drive_state.head != EMPTY && fits(lookup_high[3], lookup_low[3], due_above, due_below))
        || (drive_state.tail != EMPTY && fits(lookup_high[4], lookup_low[4], due_above, due_below));

endmodule
