// ============================================================================
// stk_packer.v   vertex packing into output ring
// ============================================================================

module stk_packer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clear,
    input  wire          gv_valid,
    output wire          gv_ready,
    input  wire [2:0]    gv_count,
    input  wire [127:0]  gv_vertices,
    input  wire          gv_path_end,
    output wire          ob_we,
    output wire [8:0]    ob_waddr,
    output wire [127:0]  ob_wdata,
    output wire [9:0]    ring_wptr,
    input  wire [9:0]    ring_rptr,
    output wire          ring_room
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [95:0]  partial;
    reg  [1:0]   fill;
    reg          restart;
    reg          started;

    reg  [127:0] head_word;
    reg          head_valid;
    reg  [127:0] next_word;
    reg          next_valid;

    reg  [9:0]   write_count;
    reg          space;
    reg          room;

    // ------------------------------------------------------------------------
    // Ring write and flow control
    // ------------------------------------------------------------------------

    wire write_now = head_valid & space & ~ring_clear;

    // A record can complete two words, so it is taken only when the queue
    // will be empty at the end of this cycle
    assign gv_ready = ~ring_clear & (~head_valid | (write_now & ~next_valid));

    wire take = gv_valid & gv_ready;

    assign ob_we     = write_now;
    assign ob_waddr  = write_count[8:0];
    assign ob_wdata  = head_word;
    assign ring_wptr = write_count;
    assign ring_room = room;

    // Words in flight after this cycle, at most 512
    wire [9:0] in_flight_next = write_count + {9'd0, write_now} - ring_rptr;

    // A segment that can form a miter or bevel join is accepted with at most
    // RING_ROOM_LIMIT words in the ring, and only when the sequencer will
    // take it 17 cycles later. At most 22 windows precede its join, the 17
    // of those cycles and 5 behind the sequencer, with up to 4 vertices and
    // a path end's pad of 3 each, and this unit holds 3 more. The 157
    // vertices fill 40 words, so 448 leaves the join a slot.
    localparam [9:0] RING_ROOM_LIMIT = 10'd448;

    // ------------------------------------------------------------------------
    // Vertex slots
    // ------------------------------------------------------------------------

    wire       has_vertices = gv_count != 3'd0;
    wire       double_first = restart & has_vertices;
    wire [3:0] stream_count = {1'b0, gv_count} + {3'd0, double_first};
    wire [3:0] total        = {2'd0, fill} + stream_count;
    wire [3:0] total_up     = total + 4'd3;
    wire [3:0] padded       = gv_path_end ? (total_up & 4'b1100) : total;
    wire [1:0] words_out    = padded[3:2];

    wire [1:0]  record_last  = gv_count[1:0] - 2'd1;
    wire [1:0]  partial_last = fill - 2'd1;
    wire [31:0] last_vertex  = has_vertices ? gv_vertices[32*record_last +: 32]
                                            : partial[32*partial_last +: 32];

    reg  [255:0] slots;
    reg  [3:0]   offset;
    reg  [1:0]   index;
    integer      k;

    // Held, record or pad vertex
    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            offset = k[3:0] - {2'd0, fill};
            index  = (offset == 4'd0) ? 2'd0 : offset[1:0] - {1'b0, double_first};
            if (k < 3 && k[1:0] < fill)
                slots[32*k +: 32] = partial[32*(k % 3) +: 32];
            else if (k[3:0] < total)
                slots[32*k +: 32] = gv_vertices[32*index +: 32];
            else
                slots[32*k +: 32] = last_vertex;
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill        <= 2'd0;
            restart     <= 1'b0;
            started     <= 1'b0;
            head_valid  <= 1'b0;
            next_valid  <= 1'b0;
            write_count <= 10'd0;
            space       <= 1'b1;
            room        <= 1'b1;
        end else if (ring_clear) begin
            fill        <= 2'd0;
            restart     <= restart | started;
            head_valid  <= 1'b0;
            next_valid  <= 1'b0;
            write_count <= 10'd0;
            space       <= 1'b1;
            room        <= 1'b1;
        end else begin
            write_count <= write_count + {9'd0, write_now};
            space       <= in_flight_next < 10'd512;
            room        <= in_flight_next < RING_ROOM_LIMIT;

            if (take) begin
                fill       <= padded[1:0];
                head_valid <= words_out != 2'd0;
                next_valid <= words_out == 2'd2;
            end else if (write_now) begin
                head_valid <= next_valid;
                next_valid <= 1'b0;
            end

            if (take & has_vertices) begin
                restart <= 1'b0;
                started <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (take) begin
            head_word <= slots[127:0];
            next_word <= slots[255:128];
            partial   <= (words_out == 2'd1) ? slots[223:128] : slots[95:0];
        end else if (write_now) begin
            head_word <= next_word;
        end
    end

endmodule
