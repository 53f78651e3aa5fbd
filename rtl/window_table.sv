// Staged and active window sets with the pipelined newest-window match
//
// The parser fills the staged set in arrival order while frames run. When the
// match stage takes pair 0 of a frame the staged set moves to the active set,
// and when it has taken the frame's last pair the active set is retired. Each
// pair is compared with every active slot, the highest covering slot wins on
// the next stage, and the pair's index inside the winning window is formed on a
// third stage, so that the winner's fields travel with the pair.
module window_table #(
    parameter int WINDOW_COUNT = 40
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stage_valid,
    output logic        stage_ready,
    input  logic        stage_image,
    input  logic [2:0]  stage_target,
    input  logic [27:0] stage_rect,
    input  logic [9:0]  stage_base,
    input  logic        drop_staged_images,
    input  logic        seq_valid,
    input  logic        seq_clear,
    input  logic        seq_first,
    input  logic        seq_last,
    input  logic [6:0]  seq_row,
    input  logic [6:0]  seq_col,
    output logic        win_hit,
    output logic        win_image,
    output logic [8:0]  win_data,
    output logic [10:0] win_index,
    output logic        win_first,
    output logic        win_last,
    input  logic        frame_fetched,
    output logic        windows_staged,
    output logic        windows_busy,
    output logic        staged_packing,
    output logic        image_hold,
    output logic [9:0]  image_hold_ptr
);

    localparam int COUNT_BITS = $clog2(WINDOW_COUNT + 1);
    localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(WINDOW_COUNT);

    // Window sets
    logic [WINDOW_COUNT-1:0] staged_valid;
    logic [WINDOW_COUNT-1:0] staged_image;
    logic [8:0]              staged_data [WINDOW_COUNT];
    logic [6:0]              staged_row0 [WINDOW_COUNT];
    logic [6:0]              staged_row1 [WINDOW_COUNT];
    logic [6:0]              staged_pair0 [WINDOW_COUNT];
    logic [6:0]              staged_pair1 [WINDOW_COUNT];

    logic [WINDOW_COUNT-1:0] active_valid;
    logic [WINDOW_COUNT-1:0] active_image;
    logic [8:0]              active_data [WINDOW_COUNT];
    logic [6:0]              active_row0 [WINDOW_COUNT];
    logic [6:0]              active_row1 [WINDOW_COUNT];
    logic [6:0]              active_pair0 [WINDOW_COUNT];
    logic [6:0]              active_pair1 [WINDOW_COUNT];

    logic [COUNT_BITS-1:0] staged_count;
    logic                  staged_has_image;
    logic [9:0]            staged_image_ptr;
    logic                  active_has_image;
    logic [9:0]            active_image_ptr;
    logic                  drain_has_image;
    logic [9:0]            drain_ptr;

    // Set changes
    logic                  frame_pair;
    logic                  take_frame;
    logic                  retire;
    logic                  accept;
    logic                  drop_empties;
    logic                  restart;
    logic [COUNT_BITS-1:0] write_index;
    logic                  keep_staged_image;

    assign frame_pair = seq_valid && !seq_clear;
    assign take_frame = frame_pair && seq_first;
    assign retire = frame_pair && seq_last;

    // Closing up after a flush
    // A flush drops the staged image windows where they lie. The windows that
    // stay then close up: on alternate cycles the even or the odd slots take
    // the window above them when they hold none, and an empty top slot leaves
    // the count. The set thus ends up counting only the windows it holds, in
    // their order of arrival. Each move is decided by two neighbours alone,
    // so nothing long sits in front of the slots' selects. Staging waits
    // meanwhile, for at most 2 x WINDOW_COUNT cycles.
    logic [WINDOW_COUNT-1:0] hole;
    logic [WINDOW_COUNT-1:0] kept;
    logic [WINDOW_COUNT-1:0] move_down;
    logic [WINDOW_COUNT-1:0] move_away;
    logic                    odd_phase;
    logic                    top_hole;

    // The top slot has no slot above it; the index stays in range.
    function automatic int above(input int slot);
        return (slot == WINDOW_COUNT - 1) ? slot : slot + 1;
    endfunction

    always_comb begin
        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            hole[slot] = !staged_valid[slot] && COUNT_BITS'(slot) < staged_count;
            kept[slot] = staged_valid[slot] && !(drop_staged_images && staged_image[slot]);
        end

        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            move_down[slot] = slot != WINDOW_COUNT - 1 && (slot % 2 == 1) == odd_phase
                && hole[slot] && staged_valid[above(slot)];
        end
        move_away = move_down << 1;

        top_hole = 1'b0;
        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            if (COUNT_BITS'(slot + 1) == staged_count && !staged_valid[slot]) top_hole = 1'b1;
        end
    end

    assign staged_packing = |hole;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd_phase <= 1'b0;
        end else if (staged_packing) begin
            odd_phase <= !odd_phase;
        end
    end

    assign stage_ready = staged_count != FULL_COUNT && !staged_packing;
    assign accept = stage_valid && stage_ready;

    // A flush that leaves only holes behind restarts the set at once.
    assign drop_empties = drop_staged_images && !(|(staged_valid & ~staged_image));
    assign restart = take_frame || drop_empties;
    assign write_index = restart ? '0 : staged_count;

    assign keep_staged_image = staged_has_image && !take_frame && !drop_staged_images;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_count <= '0;
        end else if (restart) begin
            staged_count <= COUNT_BITS'(accept);
        end else if (top_hole) begin
            staged_count <= staged_count - 1'b1;
        end else if (accept) begin
            staged_count <= staged_count + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_valid <= '0;
        end else begin
            for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
                if (accept && write_index == COUNT_BITS'(slot)) begin
                    staged_valid[slot] <= 1'b1;
                end else if (take_frame) begin
                    staged_valid[slot] <= 1'b0;
                end else if (move_down[slot]) begin
                    staged_valid[slot] <= kept[above(slot)];
                end else if (move_away[slot]) begin
                    staged_valid[slot] <= 1'b0;
                end else begin
                    staged_valid[slot] <= kept[slot];
                end
            end
        end
    end

    // The fields load on an offer alone, which keeps the close-up logic off
    // their select. An offer that is not accepted writes only a slot at or
    // above the count, which holds no window, and comes again.
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            if (stage_valid && write_index == COUNT_BITS'(slot)) begin
                staged_image[slot] <= stage_image;
                staged_data[slot] <= stage_image ? stage_base[8:0] : {6'd0, stage_target};
                staged_pair0[slot] <= stage_rect[6:0];
                staged_pair1[slot] <= stage_rect[13:7];
                staged_row0[slot] <= stage_rect[20:14];
                staged_row1[slot] <= stage_rect[27:21];
            end else if (move_down[slot]) begin
                staged_image[slot] <= staged_image[above(slot)];
                staged_data[slot] <= staged_data[above(slot)];
                staged_pair0[slot] <= staged_pair0[above(slot)];
                staged_pair1[slot] <= staged_pair1[above(slot)];
                staged_row0[slot] <= staged_row0[above(slot)];
                staged_row1[slot] <= staged_row1[above(slot)];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_valid <= '0;
        end else if (take_frame) begin
            active_valid <= staged_valid;
        end else if (retire) begin
            active_valid <= '0;
        end
    end

    // The active fields load only at a frame's pair 0, so they sit behind a
    // gate of their own instead of a hold multiplexer on every bit.
    logic active_clk;

    clock_gate u_active_gate (
        .clk        (clk),
        .enable     (take_frame),
        .test_enable(scan_en),
        .gated_clk  (active_clk)
    );

    always_ff @(posedge active_clk) begin
        active_image <= staged_image;
        active_data <= staged_data;
        active_row0 <= staged_row0;
        active_row1 <= staged_row1;
        active_pair0 <= staged_pair0;
        active_pair1 <= staged_pair1;
    end

    // Oldest image window of each set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_has_image <= 1'b0;
            staged_image_ptr <= '0;
            active_has_image <= 1'b0;
            active_image_ptr <= '0;
            drain_has_image <= 1'b0;
            drain_ptr <= '0;
        end else begin
            staged_has_image <= keep_staged_image || (accept && stage_image);
            if (accept && stage_image && !keep_staged_image) begin
                staged_image_ptr <= stage_base;
            end

            if (take_frame) begin
                active_has_image <= staged_has_image;
                active_image_ptr <= staged_image_ptr;
            end else if (retire) begin
                active_has_image <= 1'b0;
            end

            if (retire) begin
                drain_has_image <= active_has_image;
                drain_ptr <= active_image_ptr;
            end else if (frame_fetched) begin
                drain_has_image <= 1'b0;
            end
        end
    end

    assign windows_staged = |staged_valid;
    assign windows_busy = windows_staged || (|active_valid) || drain_has_image;

    assign image_hold = drain_has_image || active_has_image || staged_has_image;
    assign image_hold_ptr = drain_has_image  ? drain_ptr :
                            active_has_image ? active_image_ptr :
                                               staged_image_ptr;

    // Compare stage
    // Pair 0 is compared with the staged set, which becomes the active set at
    // the same edge. For pair (0, 0) the full compare reduces to row0 = 0 and
    // pair0 = 0, so only those zero tests sit in front of the hit register,
    // and the select stage of the previous frame's last pair still reads the
    // old active fields.
    logic [WINDOW_COUNT-1:0] active_hit;
    logic [WINDOW_COUNT-1:0] corner_hit;
    logic [WINDOW_COUNT-1:0] hit_q;
    logic [6:0]              row_q;
    logic [6:0]              col_q;
    logic                    first_q;
    logic                    last_q;

    always_comb begin
        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            active_hit[slot] = active_valid[slot]
                && active_row0[slot] <= seq_row && seq_row <= active_row1[slot]
                && active_pair0[slot] <= seq_col && seq_col <= active_pair1[slot];
            corner_hit[slot] = staged_valid[slot]
                && staged_row0[slot] == 7'd0 && staged_pair0[slot] == 7'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_q <= '0;
            first_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            if (!frame_pair) begin
                hit_q <= '0;
            end else if (seq_first) begin
                hit_q <= corner_hit;
            end else begin
                hit_q <= active_hit;
            end
            first_q <= take_frame;
            last_q <= retire;
        end
    end

    always_ff @(posedge clk) begin
        row_q <= seq_row;
        col_q <= seq_col;
    end

    // Newest select stage
    logic [WINDOW_COUNT-1:0] newest;
    logic                    hit_above;
    logic                    select_image;
    logic [8:0]              select_data;
    logic [6:0]              select_row0;
    logic [6:0]              select_pair0;
    logic [6:0]              select_pair1;

    // The priority runs in groups of eight slots, with a second priority over
    // the groups beside it, so the select does not ripple through all slots.
    localparam int GROUP_SIZE = 8;
    localparam int GROUPS = (WINDOW_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;

    logic [GROUPS-1:0] group_hit;
    logic [GROUPS-1:0] group_above;

    always_comb begin
        group_hit = '0;
        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            group_hit[slot / GROUP_SIZE] = group_hit[slot / GROUP_SIZE] | hit_q[slot];
        end

        hit_above = 1'b0;
        for (int group = GROUPS - 1; group >= 0; group--) begin
            group_above[group] = hit_above;
            hit_above = hit_above | group_hit[group];
        end
    end

    always_comb begin
        logic above_in_group;
        above_in_group = 1'b0;
        for (int slot = WINDOW_COUNT - 1; slot >= 0; slot--) begin
            if (slot % GROUP_SIZE == GROUP_SIZE - 1 || slot == WINDOW_COUNT - 1) begin
                above_in_group = 1'b0;
            end
            newest[slot] = hit_q[slot] && !above_in_group && !group_above[slot / GROUP_SIZE];
            above_in_group = above_in_group | hit_q[slot];
        end
    end

    always_comb begin
        select_image = 1'b0;
        select_data = '0;
        select_row0 = '0;
        select_pair0 = '0;
        select_pair1 = '0;
        for (int slot = 0; slot < WINDOW_COUNT; slot++) begin
            select_image = select_image | (newest[slot] & active_image[slot]);
            select_data = select_data | ({9{newest[slot]}} & active_data[slot]);
            select_row0 = select_row0 | ({7{newest[slot]}} & active_row0[slot]);
            select_pair0 = select_pair0 | ({7{newest[slot]}} & active_pair0[slot]);
            select_pair1 = select_pair1 | ({7{newest[slot]}} & active_pair1[slot]);
        end
    end

    logic       select_hit;
    logic       select_is_image;
    logic [8:0] select_data_q;
    logic [6:0] row_offset;
    logic [6:0] col_offset;
    logic [6:0] width_less_one;
    logic       select_first;
    logic       select_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_hit <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
        end else begin
            select_hit <= hit_above;
            select_first <= first_q;
            select_last <= last_q;
        end
    end

    always_ff @(posedge clk) begin
        select_is_image <= select_image;
        select_data_q <= select_data;
        row_offset <= row_q - select_row0;
        col_offset <= col_q - select_pair0;
        width_less_one <= select_pair1 - select_pair0;
    end

    // Index stage
    // j = row_offset * W + col_offset with W = width_less_one + 1. Only j[10:0]
    // is kept, because the word address is taken modulo the ring's 512 words.
    logic [10:0] row_start;
    logic [10:0] pair_index;

    assign row_start = row_offset * width_less_one;
    assign pair_index = row_start + 11'(row_offset) + 11'(col_offset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_hit <= 1'b0;
            win_first <= 1'b0;
            win_last <= 1'b0;
        end else begin
            win_hit <= select_hit;
            win_first <= select_first;
            win_last <= select_last;
        end
    end

    always_ff @(posedge clk) begin
        win_image <= select_is_image;
        win_data <= select_data_q;
        win_index <= pair_index;
    end

endmodule
