// Image target words from the ring and the targets of both pixels of a pair
//
// For a pair won by an image window the word address is formed and the ring word
// is read, unless it is the word read last in this frame, which is still held.
// The word arrives two cycles after the request, and the pair's two nibbles are
// taken from it. Fill windows give their target to both pixels, and a pair with
// no window, or a keep nibble, gives 7.
module target_fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        win_hit,
    input  logic        win_image,
    input  logic [8:0]  win_data,
    input  logic [10:0] win_index,
    input  logic        win_first,
    input  logic        win_last,
    output logic        fetch_rd_en,
    output logic [8:0]  fetch_rd_addr,
    input  logic [31:0] rd_data,
    output logic [2:0]  target_even,
    output logic [2:0]  target_odd,
    output logic        frame_fetched
);

    localparam logic [2:0] NO_TARGET = 3'd7;

    // Request stage
    // fetch_rd_addr keeps the address of the last word read, so it also serves
    // as the tag of the held word.
    logic [8:0] word_addr;
    logic       image_pair;
    logic       word_held;
    logic       read_word;
    logic       held_valid;

    assign word_addr = win_data + win_index[10:2];
    assign image_pair = win_hit && win_image;
    assign word_held = held_valid && !win_first && fetch_rd_addr == word_addr;
    assign read_word = image_pair && !word_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_rd_en <= 1'b0;
            fetch_rd_addr <= '0;
            held_valid <= 1'b0;
        end else begin
            fetch_rd_en <= read_word;
            if (read_word) begin
                fetch_rd_addr <= word_addr;
            end
            held_valid <= read_word || (held_valid && !win_first);
        end
    end

    // Pair information while the word is read
    // code is the fill target of a fill window, or the pair's slot in the word.
    logic [2:0] hit_pipe;
    logic [2:0] image_pipe;
    logic [2:0] fresh_pipe;
    logic [2:0] last_pipe;
    logic [2:0] code_pipe [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_pipe <= '0;
            fresh_pipe <= '0;
            last_pipe <= '0;
        end else begin
            hit_pipe <= {hit_pipe[1:0], win_hit};
            fresh_pipe <= {fresh_pipe[1:0], read_word};
            last_pipe <= {last_pipe[1:0], win_last};
        end
    end

    always_ff @(posedge clk) begin
        image_pipe <= {image_pipe[1:0], win_image};
        code_pipe[0] <= win_image ? {1'b0, win_index[1:0]} : win_data[2:0];
        code_pipe[1] <= code_pipe[0];
        code_pipe[2] <= code_pipe[1];
    end

    assign frame_fetched = last_pipe[2];

    // Nibble select
    logic [31:0] word_q;
    logic [31:0] word;
    logic [1:0]  slot;
    logic [2:0]  even_color;
    logic [2:0]  odd_color;
    logic [2:0]  fill_color;

    assign word = fresh_pipe[2] ? rd_data : word_q;
    assign slot = code_pipe[2][1:0];
    assign even_color = word[8 * slot +: 3];
    assign odd_color = word[8 * slot + 4 +: 3];
    assign fill_color = code_pipe[2];

    always_ff @(posedge clk) begin
        if (fresh_pipe[2]) begin
            word_q <= rd_data;
        end
    end

    // Colors 6 and 7 keep the pixel
    function automatic logic [2:0] keep_to_none(input logic [2:0] color);
        return color >= 3'd6 ? NO_TARGET : color;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_even <= NO_TARGET;
            target_odd <= NO_TARGET;
        end else if (!hit_pipe[2]) begin
            target_even <= NO_TARGET;
            target_odd <= NO_TARGET;
        end else if (image_pipe[2]) begin
            target_even <= keep_to_none(even_color);
            target_odd <= keep_to_none(odd_color);
        end else begin
            target_even <= keep_to_none(fill_color);
            target_odd <= keep_to_none(fill_color);
        end
    end

endmodule
