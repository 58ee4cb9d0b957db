// ============================================================================
// stk_dash_walker.v   dash pattern walk and segment split
// ============================================================================

module stk_dash_walker (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          cfg_clk,
    output wire          cfg_load,
    input  wire          dk_valid,
    output wire          dk_ready,
    input  wire [1:0]    dk_kind,
    input  wire [15:0]   dk_x0,
    input  wire [15:0]   dk_y0,
    input  wire [15:0]   dk_x1,
    input  wire [15:0]   dk_y1,
    input  wire [15:0]   dk_nx,
    input  wire [15:0]   dk_ny,
    input  wire [16:0]   dk_length,
    input  wire          dk_parity,
    input  wire [7:0]    dk_index,
    input  wire          dk_first,
    input  wire          dk_closing,
    input  wire [3:0]    dk_addr,
    input  wire [15:0]   dk_value,
    input  wire [19:0]   dk_derived,
    input  wire          dk_closed,
    input  wire          dk_path_end,
    input  wire          dk_empty,
    output wire          ab1_we,
    output wire [8:0]    ab1_addr,
    output wire [31:0]   ab1_wdata,
    output wire          kg_valid,
    input  wire          kg_ready,
    output wire [1:0]    kg_kind,
    output wire [15:0]   kg_x0,
    output wire [15:0]   kg_y0,
    output wire [15:0]   kg_x1,
    output wire [15:0]   kg_y1,
    output wire [16:0]   kg_dx,
    output wire [16:0]   kg_dy,
    output wire [15:0]   kg_nx,
    output wire [15:0]   kg_ny,
    output wire          kg_piece_start,
    output wire          kg_piece_end,
    output wire          kg_first,
    output wire          kg_closing,
    output wire          kg_parity,
    output wire [3:0]    kg_addr,
    output wire [15:0]   kg_value,
    output wire [19:0]   kg_derived,
    output wire          kg_closed,
    output wire          kg_path_end,
    output wire          kg_empty,
    output wire          walk_extra,
    output wire          walk_piece,
    output wire          walk_done
);

    localparam [1:0] KIND_SEGMENT = 2'd0;
    localparam [1:0] KIND_CONFIG  = 2'd1;
    localparam [1:0] KIND_END     = 2'd2;

    localparam [1:0] PHASE_IDLE   = 2'd0;
    localparam [1:0] PHASE_OFFSET = 2'd1;
    localparam [1:0] PHASE_WALK   = 2'd2;

    // ------------------------------------------------------------------------
    // Stall control
    // ------------------------------------------------------------------------

    // Loop, split pipeline and output move together and stop only while the
    // output buffer is full.
    reg  out_full;
    wire advance = ~out_full;

    reg  split_valid_1;
    reg  split_valid_2;
    wire split_empty = ~split_valid_1 & ~split_valid_2;

    // ------------------------------------------------------------------------
    // Input hold register
    // ------------------------------------------------------------------------

    // A record that is not consumed in the cycle it arrives is parked here,
    // so dk_ready is a flop and the walk compare stays out of the direction
    // unit's output enables. The copy loads whenever it is empty.
    localparam HOLD_BITS = 2 + 6 * 16 + 17 + 1 + 8 + 1 + 1 + 4 + 16 + 20 + 3;

    reg                  hold_valid;
    reg  [HOLD_BITS-1:0] hold_data;
    wire                 consume;

    wire [HOLD_BITS-1:0] port_data = {dk_kind, dk_x0, dk_y0, dk_x1, dk_y1, dk_nx, dk_ny, dk_length,
                                      dk_parity, dk_index, dk_first, dk_closing, dk_addr, dk_value,
                                      dk_derived, dk_closed, dk_path_end, dk_empty};

    wire                 head_valid = hold_valid | dk_valid;
    wire [1:0]           head_kind;
    wire [15:0]          head_x0;
    wire [15:0]          head_y0;
    wire [15:0]          head_x1;
    wire [15:0]          head_y1;
    wire [15:0]          head_nx;
    wire [15:0]          head_ny;
    wire [16:0]          head_length;
    wire                 head_parity;
    wire [7:0]           head_index;
    wire                 head_first;
    wire                 head_closing;
    wire [3:0]           head_addr;
    wire [15:0]          head_value;
    wire [19:0]          head_derived;
    wire                 head_closed;
    wire                 head_path_end;
    wire                 head_empty;

    assign {head_kind, head_x0, head_y0, head_x1, head_y1, head_nx, head_ny, head_length,
            head_parity, head_index, head_first, head_closing, head_addr, head_value,
            head_derived, head_closed, head_path_end, head_empty} = hold_valid ? hold_data : port_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold_valid <= 1'b0;
        else
            hold_valid <= head_valid & ~consume;
    end

    always @(posedge clk) begin
        if (!hold_valid)
            hold_data <= port_data;
    end

    assign dk_ready = ~hold_valid;

    // ------------------------------------------------------------------------
    // Dash configuration copy
    // ------------------------------------------------------------------------

    reg [3:0]   dash_count;
    reg [15:0]  dash_offset;
    wire [127:0] dash_entry;
    reg         solid;

    wire is_segment = head_kind == KIND_SEGMENT;
    wire dashed     = head_valid & is_segment & ~solid;
    wire bypass     = head_valid & ~(is_segment & ~solid);
    wire take       = advance & bypass;

    wire dash_register = (head_addr == 4'd4) | (head_addr == 4'd5) | head_addr[3];

    assign cfg_load = take & (head_kind == KIND_CONFIG) & dash_register;

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            dash_count <= 4'd0;
            solid      <= 1'b1;
        end else if ((head_addr == 4'd4) | head_addr[3]) begin
            if (head_addr == 4'd4) begin
                dash_count <= head_value[3:0];
            end
            solid <= head_derived[19];
        end
    end

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            dash_offset <= 16'd0;
        end else if (head_addr == 4'd5) begin
            dash_offset <= head_value;
        end
    end

    // One register per entry, with a constant slice each, so that every
    // synthesis front end reads the write the same way
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            reg [15:0] value;

            always @(posedge cfg_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 16'd0;
                else if (head_addr == 4'd8 + entry)
                    value <= head_value;
            end

            assign dash_entry[16*entry +: 16] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Walk state
    // ------------------------------------------------------------------------

    reg [1:0]  phase;
    reg [2:0]  entry_index;
    reg [15:0] remaining;
    reg        drawn;
    reg [16:0] position;
    reg        restart;

    // A subpath's first segment starts the offset walk from entry 0, drawn
    wire        fresh_first = (phase == PHASE_IDLE) & head_first;
    wire        in_offset   = fresh_first | (phase == PHASE_OFFSET);
    wire [2:0]  step_index  = fresh_first ? 3'd0 : entry_index;
    wire [15:0] step_left   = fresh_first ? dash_entry[15:0] : remaining;
    wire        step_drawn  = fresh_first | drawn;

    // Boundaries inside the offset
    wire [16:0] offset_rest = {1'b0, dash_offset} - position;
    wire        offset_ends = {1'b0, step_left} > offset_rest;

    // The step that ends the offset is also the first step of the segment,
    // which starts offset_rest into the current entry. The offset walk then
    // costs one cycle per boundary that it crosses and no more.
    wire [16:0] segment_position = in_offset ? 17'd0 : position;
    wire [17:0] rest             = in_offset ? {2'b00, dash_offset} + {1'b0, head_length} - {1'b0, position}
                                             : {1'b0, head_length} - {1'b0, position};
    wire        last             = {2'b00, step_left} > rest;
    wire        exact            = {2'b00, step_left} == rest;
    wire [16:0] walk_boundary    = position + {1'b0, step_left};
    wire [16:0] boundary         = in_offset ? {1'b0, step_left} - offset_rest : walk_boundary;

    wire [3:0]  index_plus  = {1'b0, step_index} + 4'd1;
    wire [2:0]  next_index  = (index_plus == dash_count) ? 3'd0 : index_plus[2:0];

    wire        step          = advance & dashed;
    wire        offset_step   = step & in_offset & ~offset_ends;
    wire        segment_step  = step & ~offset_step;
    wire        segment_begin = segment_step & (phase != PHASE_WALK);

    assign consume = advance & (bypass | (segment_step & last));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= PHASE_IDLE;
            entry_index <= 3'd0;
            remaining   <= 16'd0;
            drawn       <= 1'b0;
            position    <= 17'd0;
            restart     <= 1'b0;
        end else if (segment_step & last) begin
            // The next segment starts a piece if this one ended on a
            // boundary or ended off.
            entry_index <= step_index;
            remaining   <= step_left - rest[15:0];
            drawn       <= step_drawn;
            position    <= 17'd0;
            phase       <= PHASE_IDLE;
            restart     <= ((segment_position == head_length) & (segment_position != 17'd0)) | ~step_drawn;
        end else if (step) begin
            entry_index <= next_index;
            remaining   <= dash_entry[16*next_index +: 16];
            drawn       <= ~step_drawn;
            position    <= offset_step ? walk_boundary : boundary;
            phase       <= offset_step ? PHASE_OFFSET : PHASE_WALK;
        end
    end

    // ------------------------------------------------------------------------
    // AB1 write
    // ------------------------------------------------------------------------

    assign ab1_we    = (take & is_segment) | segment_begin;
    assign ab1_addr  = {head_parity, head_index};
    assign ab1_wdata = {solid | step_drawn, 14'd0, head_length};

    // ------------------------------------------------------------------------
    // Sub-segment of this step
    // ------------------------------------------------------------------------

    // After a boundary exactly at the segment end, the last step covers
    // [len, len] and emits nothing.
    wire [16:0] end_position = last ? head_length : boundary;
    wire        emit         = step_drawn & (last ? ((segment_position != head_length) | (segment_position == 17'd0))
                                                  : (in_offset | (step_left != 16'd0)));
    wire        piece_start  = (segment_position != 17'd0) | head_first | restart;
    wire        start_at_p   = segment_position == 17'd0;
    wire        end_at_q     = last | exact;

    // ------------------------------------------------------------------------
    // Step reports
    // ------------------------------------------------------------------------

    // Steps for the window writer's count of the sequencer work ahead. A
    // step that does not finish its segment delays every record behind it.
    reg walk_extra_q;
    reg walk_piece_q;
    reg walk_done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_extra_q <= 1'b0;
            walk_piece_q <= 1'b0;
            walk_done_q  <= 1'b0;
        end else begin
            walk_extra_q <= step & ~(segment_step & last);
            walk_piece_q <= segment_step & emit;
            walk_done_q  <= segment_step & last;
        end
    end

    assign walk_extra = walk_extra_q;
    assign walk_piece = walk_piece_q;
    assign walk_done  = walk_done_q;

    // ------------------------------------------------------------------------
    // Record payload
    // ------------------------------------------------------------------------

    // Configuration and end fields share the coordinate bits
    reg [63:0] bypass_payload;

    always @(*) begin
        case (head_kind)
            KIND_CONFIG: bypass_payload = {head_y1, head_x1[7:0], head_addr, head_derived, head_value};
            KIND_END:    bypass_payload = {head_y1, head_x1, head_y0, head_x0[15:3], head_empty, head_path_end, head_closed};
            default:     bypass_payload = {head_y1, head_x1, head_y0, head_x0};
        endcase
    end

    // ------------------------------------------------------------------------
    // Split pipeline, stage 1
    // ------------------------------------------------------------------------

    reg [1:0]  split_kind_1;
    reg [16:0] split_position_1;
    reg        split_emit_1;
    reg        split_start_at_p_1;
    reg        split_end_at_q_1;
    reg        split_piece_start_1;
    reg        split_piece_end_1;
    reg        split_first_1;
    reg        split_closing_1;
    reg        split_parity_1;
    reg [15:0] split_x0_1;
    reg [15:0] split_y0_1;
    reg [15:0] split_x1_1;
    reg [15:0] split_y1_1;
    reg [15:0] split_nx_1;
    reg [15:0] split_ny_1;

    // A record that bypasses the walk while sub-segments are in flight
    // follows them through both stages, so the walker need not wait for
    // the stages to drain. Its fields then pass unchanged.
    wire take_behind = take & ~split_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_valid_1 <= 1'b0;
            split_valid_2 <= 1'b0;
        end else if (advance) begin
            split_valid_1 <= segment_step | take_behind;
            split_valid_2 <= split_valid_1;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            split_kind_1        <= head_kind;
            split_position_1    <= end_position;
            split_emit_1        <= emit | bypass;
            split_start_at_p_1  <= start_at_p;
            split_end_at_q_1    <= end_at_q | bypass;
            split_piece_start_1 <= bypass ? head_first : piece_start;
            split_piece_end_1   <= ~last & ~bypass;
            split_first_1       <= head_first & start_at_p;
            split_closing_1     <= head_closing;
            split_parity_1      <= head_parity;
            split_x0_1          <= bypass_payload[15:0];
            split_y0_1          <= bypass_payload[31:16];
            split_x1_1          <= bypass_payload[47:32];
            split_y1_1          <= bypass_payload[63:48];
            split_nx_1          <= head_nx;
            split_ny_1          <= head_ny;
        end
    end

    // ------------------------------------------------------------------------
    // Split pipeline, stage 2: partial products
    // ------------------------------------------------------------------------

    wire signed [17:0] split_t = {1'b0, split_position_1};
    wire signed [8:0]  ny_low  = {1'b0, split_ny_1[7:0]};
    wire signed [7:0]  ny_high = split_ny_1[15:8];
    wire signed [8:0]  nx_low  = {1'b0, split_nx_1[7:0]};
    wire signed [7:0]  nx_high = split_nx_1[15:8];

    wire signed [25:0] step_x_low  = split_t * ny_low;
    wire signed [23:0] step_x_high = split_t * ny_high;
    wire signed [25:0] step_y_low  = split_t * nx_low;
    wire signed [23:0] step_y_high = split_t * nx_high;

    reg signed [25:0] step_x_low_2;
    reg signed [23:0] step_x_high_2;
    reg signed [25:0] step_y_low_2;
    reg signed [23:0] step_y_high_2;
    reg [1:0]         split_kind_2;
    reg               split_emit_2;
    reg               split_start_at_p_2;
    reg               split_end_at_q_2;
    reg               split_piece_start_2;
    reg               split_piece_end_2;
    reg               split_first_2;
    reg               split_closing_2;
    reg               split_parity_2;
    reg [15:0]        split_x0_2;
    reg [15:0]        split_y0_2;
    reg [15:0]        split_x1_2;
    reg [15:0]        split_y1_2;
    reg [15:0]        split_nx_2;
    reg [15:0]        split_ny_2;

    always @(posedge clk) begin
        if (advance) begin
            step_x_low_2        <= step_x_low;
            step_x_high_2       <= step_x_high;
            step_y_low_2        <= step_y_low;
            step_y_high_2       <= step_y_high;
            split_kind_2        <= split_kind_1;
            split_emit_2        <= split_emit_1;
            split_start_at_p_2  <= split_start_at_p_1;
            split_end_at_q_2    <= split_end_at_q_1;
            split_piece_start_2 <= split_piece_start_1;
            split_piece_end_2   <= split_piece_end_1;
            split_first_2       <= split_first_1;
            split_closing_2     <= split_closing_1;
            split_parity_2      <= split_parity_1;
            split_x0_2          <= split_x0_1;
            split_y0_2          <= split_y0_1;
            split_x1_2          <= split_x1_1;
            split_y1_2          <= split_y1_1;
            split_nx_2          <= split_nx_1;
            split_ny_2          <= split_ny_1;
        end
    end

    // ------------------------------------------------------------------------
    // Split point
    // ------------------------------------------------------------------------

    // x0 + ((t * ny + 8192) >>> 14) and y0 + ((t * -nx + 8192) >>> 14) in 19
    // bits. The start point and the rounding bit enter the same sum so that one
    // carry chain remains, and the nx products are subtracted rather than
    // negating nx ahead of the multiply. t <= 92673 and |n| <= 16386 keep the
    // high partial products within 24 bits.
    wire [18:0] point_x_wide;
    wire [18:0] point_y_wide;
    wire [13:0] point_x_fraction_unused;
    wire [13:0] point_y_fraction_unused;

    assign {point_x_wide, point_x_fraction_unused} = {step_x_high_2[23], step_x_high_2, 8'd0}
                                                    + {{7{step_x_low_2[25]}}, step_x_low_2}
                                                    + {{3{split_x0_2[15]}}, split_x0_2, 14'h2000};
    assign {point_y_wide, point_y_fraction_unused} = {{3{split_y0_2[15]}}, split_y0_2, 14'h2000}
                                                    - {step_y_high_2[23], step_y_high_2, 8'd0}
                                                    - {{7{step_y_low_2[25]}}, step_y_low_2};

    reg [15:0] point_x;
    reg [15:0] point_y;

    always @(*) begin
        if (point_x_wide[18] & ~&point_x_wide[17:15]) begin
            point_x = 16'h8000;
        end else if (~point_x_wide[18] & |point_x_wide[17:15]) begin
            point_x = 16'h7FFF;
        end else begin
            point_x = point_x_wide[15:0];
        end
        if (point_y_wide[18] & ~&point_y_wide[17:15]) begin
            point_y = 16'h8000;
        end else if (~point_y_wide[18] & |point_y_wide[17:15]) begin
            point_y = 16'h7FFF;
        end else begin
            point_y = point_y_wide[15:0];
        end
    end

    // The start of a split sub-segment is the end of the step before it
    reg  [31:0] last_point;
    wire [31:0] end_point   = split_end_at_q_2 ? {split_y1_2, split_x1_2} : {point_y, point_x};
    wire [31:0] start_point = split_start_at_p_2 ? {split_y0_2, split_x0_2} : last_point;

    always @(posedge clk) begin
        if (advance & split_valid_2) begin
            last_point <= end_point;
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // {kind, parity, closing, first, piece_start, piece_end, payload, dy, dx, ny, nx}
    localparam OUTPUT_BITS = 2 + 5 + 64 + 34 + 32;

    // vector of the whole segment, Q - P
    wire [16:0] bypass_dx = {head_x1[15], head_x1} - {head_x0[15], head_x0};
    wire [16:0] bypass_dy = {head_y1[15], head_y1} - {head_y0[15], head_y0};
    wire [16:0] split_dx  = {split_x1_2[15], split_x1_2} - {split_x0_2[15], split_x0_2};
    wire [16:0] split_dy  = {split_y1_2[15], split_y1_2} - {split_y0_2[15], split_y0_2};

    wire [OUTPUT_BITS-1:0] bypass_record = {head_kind, head_parity, head_closing, head_first, head_first, 1'b0,
                                            bypass_payload, bypass_dy, bypass_dx, head_ny, head_nx};
    wire [OUTPUT_BITS-1:0] split_record  = {split_kind_2, split_parity_2, split_closing_2, split_first_2,
                                            split_piece_start_2, split_piece_end_2,
                                            end_point, start_point, split_dy, split_dx, split_ny_2, split_nx_2};

    // Two entries, the head and the one behind it. The head drives the
    // generator's inputs from its flops, with no read select ahead of the
    // generator's stage 1 products. A pop swaps the two rather than only
    // refilling the head, so that an empty buffer shows the same stale
    // record at its outputs as a buffer read by pointer. The pop reaches
    // every data flop of both entries, so kg_ready must stay a shallow
    // function of the generator's stage flags.
    reg                    out_valid;
    reg [OUTPUT_BITS-1:0]  out_head;
    reg [OUTPUT_BITS-1:0]  out_behind;

    wire                   split_push = split_valid_2 & split_emit_2;
    wire                   push       = (take & split_empty) | (advance & split_push);
    wire [OUTPUT_BITS-1:0] result     = split_push ? split_record : bypass_record;
    wire                   pop        = out_valid & kg_ready;

    // An end record carries the vector of its subpath's first segment, which
    // the generator takes for the closing join
    reg  [33:0]            first_vector;
    wire [1:0]             result_kind  = result[OUTPUT_BITS-1 -: 2];
    wire                   result_first = result[OUTPUT_BITS-5];
    wire [OUTPUT_BITS-1:0] stored       = {result[OUTPUT_BITS-1:66],
                                           (result_kind == KIND_END) ? first_vector : result[65:32],
                                           result[31:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_full  <= 1'b0;
        end else if (push & ~pop) begin
            out_valid <= 1'b1;
            out_full  <= out_valid;
        end else if (pop & ~push) begin
            out_valid <= out_full;
            out_full  <= 1'b0;
        end
    end

    // A push and a pop together find one entry, so the record pushed
    // becomes the head
    always @(posedge clk) begin
        if (pop)
            out_head <= push ? stored : out_behind;
        else if (push & ~out_valid)
            out_head <= stored;
        if (pop)
            out_behind <= out_head;
        else if (push & out_valid)
            out_behind <= stored;
        if (push & (result_kind == KIND_SEGMENT) & result_first)
            first_vector <= result[65:32];
    end

    // ------------------------------------------------------------------------
    // Output fields
    // ------------------------------------------------------------------------

    wire [63:0] out_payload;

    assign {kg_kind, kg_parity, kg_closing, kg_first, kg_piece_start, kg_piece_end,
            out_payload, kg_dy, kg_dx, kg_ny, kg_nx} = out_head;

    assign kg_valid    = out_valid;
    assign kg_x0       = out_payload[15:0];
    assign kg_y0       = out_payload[31:16];
    assign kg_x1       = out_payload[47:32];
    assign kg_y1       = out_payload[63:48];
    assign kg_value    = out_payload[15:0];
    assign kg_derived  = out_payload[35:16];
    assign kg_addr     = out_payload[39:36];
    assign kg_closed   = out_payload[0];
    assign kg_path_end = out_payload[1];
    assign kg_empty    = out_payload[2];

endmodule
