// Host link: pad registers, byte packing and the host half of the ring flush.
// Bytes taken at the pads are packed little-endian into words, and each full
// word is written into the ring one cycle later. host_ready is held low while
// the core is down or a flush is in progress, and when the ring is nearly full.
// After a host reset, or when the core is seen down, we let the words already
// taken reach the ring and then run the four-phase flush handshake. The pad
// registers and the two synchronizers run on the free clock, the rest behind
// the host side's idle gate.
module host_link (
    input  logic        host_clk,
    input  logic        host_free_clk,
    input  logic        host_rst_n,
    input  logic        ring_rst_n_host,

    input  logic [7:0]  host_data,
    input  logic        host_valid,
    output logic        host_ready,

    output logic        wr_en,
    output logic [31:0] wr_data,
    input  logic [9:0]  wr_ptr_host,
    input  logic [9:0]  free_ptr_host,

    output logic        flush_req,
    input  logic        flush_ack,
    input  logic        core_up,
    output logic        busy
);

    typedef enum logic [1:0] {
        LINK_RUN,
        LINK_DRAIN,
        LINK_REQUEST,
        LINK_RELEASE
    } link_state_t;

    logic [7:0]  data_pad;
    logic        valid_pad;
    logic        ready_sent;
    logic        byte_taken;
    logic [1:0]  byte_count;
    logic        flush_ack_host;
    logic        core_up_host;
    logic [9:0]  words_used;
    logic        room;
    link_state_t state;
    link_state_t state_next;

    // Pad registers
    always_ff @(posedge host_free_clk) begin
        data_pad <= host_data;
    end

    always_ff @(posedge host_free_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            valid_pad <= 1'b0;
            ready_sent <= 1'b0;
        end else begin
            valid_pad <= host_valid;
            ready_sent <= host_ready;
        end
    end

    assign byte_taken = valid_pad & ready_sent;

    // Byte packing
    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            byte_count <= '0;
        end else if (state == LINK_REQUEST || state == LINK_RELEASE) begin
            byte_count <= '0;
        end else if (byte_taken) begin
            byte_count <= byte_count + 2'd1;
        end
    end

    always_ff @(posedge host_clk) begin
        if (byte_taken) begin
            case (byte_count)
                2'd0: wr_data[7:0] <= data_pad;
                2'd1: wr_data[15:8] <= data_pad;
                2'd2: wr_data[23:16] <= data_pad;
                default: wr_data[31:24] <= data_pad;
            endcase
        end
    end

    // Ring write
    // The write strobe moves the ring's write pointer, which no single domain
    // may disturb, so it is cleared only by the ring clear. A host reset stops
    // it through the packer.
    always_ff @(posedge host_clk or negedge ring_rst_n_host) begin
        if (!ring_rst_n_host) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= byte_taken && byte_count == 2'd3;
        end
    end

    // Core state and flush acknowledge
    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_core_up_sync (
        .clk  (host_free_clk),
        .rst_n(ring_rst_n_host),
        .d    (core_up),
        .q    (core_up_host)
    );

    sync_2ff #(
        .RESET_VALUE(1'b0)
    ) u_flush_ack_sync (
        .clk  (host_free_clk),
        .rst_n(ring_rst_n_host),
        .d    (flush_ack),
        .q    (flush_ack_host)
    );

    // Flush handshake
    // A new request waits for the previous acknowledge to fall, so that a
    // reset in the middle of a handshake never takes an old acknowledge.
    always_comb begin
        state_next = state;
        case (state)
            LINK_RUN: begin
                if (!core_up_host) begin
                    state_next = LINK_DRAIN;
                end
            end
            LINK_DRAIN: begin
                if (!byte_taken && !wr_en && !flush_ack_host) begin
                    state_next = LINK_REQUEST;
                end
            end
            LINK_REQUEST: begin
                if (flush_ack_host) begin
                    state_next = LINK_RELEASE;
                end
            end
            default: begin
                if (!flush_ack_host) begin
                    state_next = core_up_host ? LINK_RUN : LINK_DRAIN;
                end
            end
        endcase
    end

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            state <= LINK_DRAIN;
            flush_req <= 1'b0;
        end else begin
            state <= state_next;
            flush_req <= state_next == LINK_REQUEST;
        end
    end

    // Ready
    // We stop at 504 words in use. Up to three more words can still be on
    // their way through the pad register, the packer and the write strobe,
    // and the synchronized free pointer only ever lags.
    assign words_used = wr_ptr_host - free_ptr_host;
    assign room = words_used < 10'd504;

    always_ff @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            host_ready <= 1'b0;
        end else begin
            host_ready <= state_next == LINK_RUN && room;
        end
    end

    // Work for the idle gate
    // A byte at the pad register wakes the link in time for the edge that
    // takes it. While host_ready is high the room can only grow, so the free
    // pointer's synchronizer may rest with the link.
    assign busy = valid_pad || state != LINK_RUN || byte_count != '0 || wr_en || !host_ready
               || !core_up_host || flush_ack_host;

endmodule
