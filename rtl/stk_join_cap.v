// ============================================================================
// stk_join_cap.v   joins, caps and strip vertices
// ============================================================================

module stk_join_cap #(
    parameter ROTATORS = 2
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          cfg_clk,
    output wire          cfg_load,
    input  wire          kg_valid,
    output wire          kg_ready,
    input  wire [1:0]    kg_kind,
    input  wire [15:0]   kg_x0,
    input  wire [15:0]   kg_y0,
    input  wire [15:0]   kg_x1,
    input  wire [15:0]   kg_y1,
    input  wire [16:0]   kg_dx,
    input  wire [16:0]   kg_dy,
    input  wire [15:0]   kg_nx,
    input  wire [15:0]   kg_ny,
    input  wire          kg_piece_start,
    input  wire          kg_piece_end,
    input  wire          kg_first,
    input  wire          kg_closing,
    input  wire          kg_parity,
    input  wire [3:0]    kg_addr,
    input  wire [15:0]   kg_value,
    input  wire [19:0]   kg_derived,
    input  wire          kg_closed,
    input  wire          kg_path_end,
    input  wire          kg_empty,
    output wire          rb_req,
    output wire          rb_parity,
    input  wire          rb_grant,
    input  wire [15:0]   rb_x0,
    input  wire [15:0]   rb_y0,
    input  wire [15:0]   rb_nx,
    input  wire [15:0]   rb_ny,
    input  wire          rb_on,
    output wire [1:0]    busy_clear,
    output wire          end_done,
    output wire          piece_taken,
    output wire          piece_wide,
    output wire          solid_load,
    output wire          arc_verdict,
    output wire [5:0]    arc_rest,
    output wire          gv_valid,
    input  wire          gv_ready,
    output wire [2:0]    gv_count,
    output wire [127:0]  gv_vertices,
    output wire          gv_path_end
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [1:0] KIND_SEGMENT = 2'd0;
    localparam [1:0] KIND_CONFIG  = 2'd1;
    localparam [1:0] KIND_END     = 2'd2;

    localparam [1:0] JOIN_NONE  = 2'd0;
    localparam [1:0] JOIN_MITER = 2'd1;
    localparam [1:0] JOIN_ROUND = 2'd2;

    // fixed vertices, as base point plus offset terms
    localparam [3:0] V_TIP_A       = 4'd0;
    localparam [3:0] V_TIP_B       = 4'd1;
    localparam [3:0] V_A_PLUS_OB   = 4'd2;
    localparam [3:0] V_A_MINUS_OB  = 4'd3;
    localparam [3:0] V_B_PLUS_OB   = 4'd4;
    localparam [3:0] V_B_MINUS_OB  = 4'd5;
    localparam [3:0] V_END_LEFT    = 4'd6;
    localparam [3:0] V_END_RIGHT   = 4'd7;
    localparam [3:0] V_A_MINUS_OA  = 4'd8;
    localparam [3:0] V_START_LEFT  = 4'd9;
    localparam [3:0] V_START_RIGHT = 4'd10;
    localparam [3:0] V_A_POINT     = 4'd11;
    localparam [3:0] V_B_POINT     = 4'd12;
    localparam [3:0] V_A_PLUS_OA   = 4'd13;
    localparam [3:0] V_B_PLUS_OA   = 4'd14;

    // slot terms: base point, offset term, side term
    localparam [2:0] TERM_ZERO     = 3'd0;
    localparam [2:0] TERM_PLUS_OA  = 3'd1;
    localparam [2:0] TERM_MINUS_OA = 3'd2;
    localparam [2:0] TERM_PLUS_OB  = 3'd3;
    localparam [2:0] TERM_MINUS_OB = 3'd4;
    localparam [2:0] TERM_TIP      = 3'd5;
    localparam [2:0] TERM_ROTATED  = 3'd6;

    localparam [1:0] SIDE_ZERO      = 2'd0;
    localparam [1:0] SIDE_AHEAD_OA  = 2'd1;
    localparam [1:0] SIDE_BEHIND_OB = 2'd2;
    localparam [1:0] SIDE_OUTER_OA  = 2'd3;

    localparam [1:0] VECTOR_OA       = 2'd0;
    localparam [1:0] VECTOR_MINUS_OA = 2'd1;
    localparam [1:0] VECTOR_OB       = 2'd2;

    // A window of four vertices holds at most two arc points, each with its centre
    localparam integer ARC_LANES = (ROTATORS >= 2) ? 2 : 1;
    localparam [1:0]   LANE_LIMIT = (ROTATORS >= 2) ? 2'd2 : 2'd1;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    reg [11:0] half_width;
    reg [3:0]  arc_class;
    reg [1:0]  join_style;
    reg [1:0]  cap_style;
    reg [16:0] thr;
    reg        solid;

    assign cfg_load = kg_valid & (kg_kind == KIND_CONFIG);

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_width <= 12'h010;
            arc_class  <= 4'd0;
            join_style <= 2'd0;
            cap_style  <= 2'd0;
            thr        <= 17'd4096;
            solid      <= 1'b1;
        end else begin
            case (kg_addr)
                4'd0: begin
                    half_width <= kg_value[11:0];
                    arc_class  <= kg_derived[3:0];
                end
                4'd1: join_style <= kg_value[1:0];
                4'd2: cap_style  <= kg_value[1:0];
                4'd3: thr        <= kg_derived[16:0];
                4'd4, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15:
                      solid      <= kg_derived[19];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    reg  skid_valid;
    wire beat_move = ~skid_valid;

    // Each front stage loads when it is empty or its record moves on, so
    // bubbles between records close up behind a record that takes several
    // windows in the sequencer. Stage 5 waits only on the hold register,
    // which keeps the sequencer decision out of the front load chain.
    reg  seq_valid;
    wire seq_done;
    reg  hold_valid;
    reg  s1_valid;
    reg  s2_valid;
    reg  s3_valid;
    reg  s4_valid;
    reg  s5_valid;
    wire seq_load = ~seq_valid | (beat_move & seq_done);

    wire s5_load  = ~hold_valid;
    wire s4_load  = ~s4_valid | s5_load;
    wire s3_load  = ~s3_valid | s4_load;
    wire s2_load  = ~s2_valid | s3_load;
    wire s1_load  = ~s1_valid | s2_load;

    // ------------------------------------------------------------------------
    // Read-back of the subpath start
    // ------------------------------------------------------------------------

    localparam [1:0] RB_IDLE  = 2'd0;
    localparam [1:0] RB_WAIT1 = 2'd1;
    localparam [1:0] RB_WAIT2 = 2'd2;
    localparam [1:0] RB_HELD  = 2'd3;

    reg [1:0]  rb_state;
    reg [1:0]  busy_clear_q;

    wire head_end     = kg_valid & (kg_kind == KIND_END);
    wire head_segment = kg_valid & (kg_kind == KIND_SEGMENT);
    wire head_config  = kg_kind == KIND_CONFIG;
    wire head_unused  = kg_kind == 2'd3;

    // The read-back is requested as soon as a sub-segment of the subpath
    // is at the input, because its first segment has then written entry 0
    // of the attribute banks. The end record of a subpath of two segments
    // or more then finds its data waiting.
    assign rb_req    = ((head_end & ~kg_empty) | head_segment) & (rb_state == RB_IDLE);
    assign rb_parity = kg_parity;

    wire rb_start = rb_req & rb_grant;

    // Read data stay on rb_x0 to rb_on until the next grant, so an end
    // record is taken from them directly, two cycles after its grant.
    wire end_ready = kg_empty | (rb_state == RB_WAIT2) | (rb_state == RB_HELD);

    assign kg_ready = head_config | head_unused |
                      (s1_load & ((kg_kind == KIND_SEGMENT) | end_ready));

    wire take       = kg_valid & kg_ready & ((kg_kind == KIND_SEGMENT) | (kg_kind == KIND_END));
    wire take_end   = take & (kg_kind == KIND_END);
    wire take_empty = take_end & kg_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_state <= RB_IDLE;
        end else begin
            case (rb_state)
                RB_IDLE:  rb_state <= rb_start ? RB_WAIT1 : RB_IDLE;
                RB_WAIT1: rb_state <= RB_WAIT2;
                RB_WAIT2: rb_state <= take_end ? RB_IDLE : RB_HELD;
                RB_HELD:  rb_state <= take_end ? RB_IDLE : RB_HELD;
                default:  rb_state <= RB_IDLE;
            endcase
        end
    end

    // The flag is cleared in the cycle after the grant, because the banks
    // are read on that edge. The next subpath of the parity writes its first
    // vertex two cycles after the read data have been captured.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_clear_q <= 2'b00;
        end else begin
            busy_clear_q[0] <= (rb_start | take_empty) & ~kg_parity;
            busy_clear_q[1] <= (rb_start | take_empty) & kg_parity;
        end
    end

    assign busy_clear = busy_clear_q;

    // Dash pieces taken, for the window writer's count of the sequencer work
    // ahead. A piece takes at most three windows, a miter fan and a piece
    // end, or two with bevel joins or as the start of a piece.
    reg piece_taken_q;
    reg piece_wide_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piece_taken_q <= 1'b0;
            piece_wide_q  <= 1'b0;
        end else begin
            piece_taken_q <= take & (kg_kind == KIND_SEGMENT) & ~solid;
            piece_wide_q  <= ~join_style[0] & ~kg_piece_start & kg_piece_end;
        end
    end

    assign piece_taken = piece_taken_q;
    assign piece_wide  = piece_wide_q;

    // ------------------------------------------------------------------------
    // Previous sub-segment
    // ------------------------------------------------------------------------

    reg        piece_open;
    reg [15:0] last_nx;
    reg [15:0] last_ny;
    reg [15:0] last_x;
    reg [15:0] last_y;

    // Segment direction, shifted left until bit 15 leads the larger component
    wire [16:0] direction_x_abs = kg_dx[16] ? -kg_dx : kg_dx;
    wire [16:0] direction_y_abs = kg_dy[16] ? -kg_dy : kg_dy;
    wire [15:0] direction_size  = direction_x_abs[15:0] | direction_y_abs[15:0];

    reg [3:0] direction_shift;
    integer   size_bit;

    always @(*) begin
        direction_shift = 4'd0;
        for (size_bit = 0; size_bit < 16; size_bit = size_bit + 1) begin
            if (direction_size[size_bit]) begin
                direction_shift = 4'd15 - size_bit[3:0];
            end
        end
    end

    wire [16:0] direction_x = kg_dx << direction_shift;
    wire [16:0] direction_y = kg_dy << direction_shift;

    reg [16:0] last_direction_x;
    reg [16:0] last_direction_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piece_open <= 1'b0;
        end else if (take) begin
            piece_open <= (kg_kind == KIND_SEGMENT) & ~kg_piece_end;
        end
    end

    always @(posedge clk) begin
        if (take & (kg_kind == KIND_SEGMENT)) begin
            last_nx <= kg_nx;
            last_ny <= kg_ny;
            last_x  <= kg_x1;
            last_y  <= kg_y1;
            last_direction_x <= direction_x;
            last_direction_y <= direction_y;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: products of the normals and the half-width
    // ------------------------------------------------------------------------

    wire is_segment = kg_kind == KIND_SEGMENT;

    wire signed [15:0] na_x = last_nx;
    wire signed [15:0] na_y = last_ny;
    wire signed [15:0] nb_x = is_segment ? kg_nx : rb_nx;
    wire signed [15:0] nb_y = is_segment ? kg_ny : rb_ny;
    wire signed [12:0] width = {1'b0, half_width};

    wire signed [7:0]  nb_x_high  = nb_x[15:8];
    wire signed [8:0]  nb_x_low   = {1'b0, nb_x[7:0]};
    wire signed [7:0]  nb_y_high  = nb_y[15:8];
    wire signed [8:0]  nb_y_low   = {1'b0, nb_y[7:0]};

    // Each axis of the sub-segment is held to 8191. The inner reach stays
    // below 4100, so a longer axis is never short.
    wire signed [16:0] extent_x     = $signed({kg_x1[15], kg_x1}) - $signed({kg_x0[15], kg_x0});
    wire signed [16:0] extent_y     = $signed({kg_y1[15], kg_y1}) - $signed({kg_y0[15], kg_y0});
    wire        [16:0] extent_x_abs = extent_x[16] ? -extent_x : extent_x;
    wire        [16:0] extent_y_abs = extent_y[16] ? -extent_y : extent_y;

    reg               s1_segment;
    reg               s1_piece_start;
    reg               s1_piece_end;
    reg               s1_piece_open;
    reg               s1_closed;
    reg               s1_path_end;
    reg               s1_empty;
    reg               s1_on;
    reg               s1_solid;
    reg               s1_first;
    reg               s1_counted;
    reg [11:0]        s1_width;
    reg [12:0]        s1_extent_x;
    reg [12:0]        s1_extent_y;
    reg [15:0]        s1_ax;
    reg [15:0]        s1_ay;
    reg [15:0]        s1_bx;
    reg [15:0]        s1_by;
    reg [3:0]         s1_class;
    reg [1:0]         s1_join;
    reg [1:0]         s1_cap;
    reg [16:0]        s1_thr;
    reg signed [23:0] s1_xx_high;
    reg signed [24:0] s1_xx_low;
    reg signed [23:0] s1_yy_high;
    reg signed [24:0] s1_yy_low;
    reg signed [23:0] s1_xy_high;
    reg signed [24:0] s1_xy_low;
    reg signed [23:0] s1_yx_high;
    reg signed [24:0] s1_yx_low;
    reg signed [20:0] s1_ox_high;
    reg signed [21:0] s1_ox_low;
    reg signed [20:0] s1_oy_high;
    reg signed [21:0] s1_oy_low;
    reg signed [16:0] s1_va_x;
    reg signed [16:0] s1_va_y;
    reg signed [16:0] s1_vb_x;
    reg signed [16:0] s1_vb_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else if (s1_load) begin
            s1_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (s1_load) begin
            s1_segment     <= is_segment;
            s1_piece_start <= kg_piece_start;
            s1_piece_end   <= kg_piece_end;
            s1_piece_open  <= piece_open;
            s1_closed      <= kg_closed;
            s1_path_end    <= kg_path_end & ~is_segment;
            s1_empty       <= kg_empty;
            s1_on          <= rb_on;
            s1_solid       <= solid;
            s1_first       <= kg_first;
            s1_counted     <= take & solid & (join_style == 2'd2) &
                              (is_segment ? ~kg_first : (kg_closed & ~kg_empty));
            s1_width       <= half_width;
            s1_extent_x    <= (extent_x_abs > 17'd8191) ? 13'd8191 : extent_x_abs[12:0];
            s1_extent_y    <= (extent_y_abs > 17'd8191) ? 13'd8191 : extent_y_abs[12:0];
            s1_ax          <= is_segment ? kg_x0 : last_x;
            s1_ay          <= is_segment ? kg_y0 : last_y;
            s1_bx          <= is_segment ? kg_x1 : rb_x0;
            s1_by          <= is_segment ? kg_y1 : rb_y0;
            s1_class       <= arc_class;
            s1_join        <= join_style;
            s1_cap         <= cap_style;
            s1_thr         <= thr;
            s1_xx_high     <= na_x * nb_x_high;
            s1_xx_low      <= na_x * nb_x_low;
            s1_yy_high     <= na_y * nb_y_high;
            s1_yy_low      <= na_y * nb_y_low;
            s1_xy_high     <= na_x * nb_y_high;
            s1_xy_low      <= na_x * nb_y_low;
            s1_yx_high     <= na_y * nb_x_high;
            s1_yx_low      <= na_y * nb_x_low;
            s1_ox_high     <= width * nb_x_high;
            s1_ox_low      <= width * nb_x_low;
            s1_oy_high     <= width * nb_y_high;
            s1_oy_low      <= width * nb_y_low;
            s1_va_x        <= last_direction_x;
            s1_va_y        <= last_direction_y;
            s1_vb_x        <= direction_x;
            s1_vb_y        <= direction_y;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: dot, cross and offset products
    // ------------------------------------------------------------------------

    wire signed [33:0] edge_cross_ab = s1_va_x * s1_vb_y;
    wire signed [33:0] edge_cross_ba = s1_va_y * s1_vb_x;

    wire [32:0] xx_full = {s1_xx_high[23], s1_xx_high, 8'd0} + {{8{s1_xx_low[24]}}, s1_xx_low};
    wire [32:0] yy_full = {s1_yy_high[23], s1_yy_high, 8'd0} + {{8{s1_yy_low[24]}}, s1_yy_low};
    wire [32:0] xy_full = {s1_xy_high[23], s1_xy_high, 8'd0} + {{8{s1_xy_low[24]}}, s1_xy_low};
    wire [32:0] yx_full = {s1_yx_high[23], s1_yx_high, 8'd0} + {{8{s1_yx_low[24]}}, s1_yx_low};

    wire [32:0] dot_full     = xx_full + yy_full;
    wire [32:0] cross_full   = xy_full - yx_full;
    wire [32:0] dot_plus_one = dot_full + 33'h010000000;

    // |cross >>> 14| for the inner reach, low 16 bits. The negative case is
    // formed from the reversed difference beside cross_full, and the added
    // 2^14 - 1 rounds it up, so that it equals the negated floor exactly.
    wire [29:0] cross_reverse = yx_full[29:0] - xy_full[29:0] + 30'h3fff;
    wire [15:0] sine          = cross_full[32] ? cross_reverse[29:14] : cross_full[29:14];

    wire [28:0] wn_x_full = {s1_ox_high, 8'd0} + {{7{s1_ox_low[21]}}, s1_ox_low};
    wire [28:0] wn_y_full = {s1_oy_high, 8'd0} + {{7{s1_oy_low[21]}}, s1_oy_low};

    // The previous segment's w * n is still in stage 2 when this record
    // loads, or it has already moved to last_wn, so n' - n for the edges is
    // taken here and stage 3 is left with the multiply alone.
    reg  [28:0] last_wn_x;
    reg  [28:0] last_wn_y;
    wire        wn_ahead      = s2_valid & s2_segment;
    wire [28:0] before_wn_x   = wn_ahead ? s2_wn_x : last_wn_x;
    wire [28:0] before_wn_y   = wn_ahead ? s2_wn_y : last_wn_y;
    wire [29:0] spread_x_full = {s1_ox_high[20], s1_ox_high, 8'd0} + {{8{s1_ox_low[21]}}, s1_ox_low} -
                                {before_wn_x[28], before_wn_x};
    wire [29:0] spread_y_full = {s1_oy_high[20], s1_oy_high, 8'd0} + {{8{s1_oy_low[21]}}, s1_oy_low} -
                                {before_wn_y[28], before_wn_y};

    // Each square sums x[i] 2^2i and x[i] x[j] 2^(i+j+1) over j > i, about
    // half the partial products of a multiplier
    function [28:0] square_sum;
        input [13:0] first;
        input [13:0] second;
        integer i;
        integer j;
        reg [28:0] row_first;
        reg [28:0] row_second;
        begin
            square_sum = 29'd0;
            for (i = 0; i < 14; i = i + 1) begin
                row_first         = 29'd0;
                row_second        = 29'd0;
                row_first[2 * i]  = first[i];
                row_second[2 * i] = second[i];
                for (j = i + 1; j < 14; j = j + 1) begin
                    row_first[i + j + 1]  = first[i] & first[j];
                    row_second[i + j + 1] = second[i] & second[j];
                end
                square_sum = square_sum + row_first + row_second;
            end
        end
    endfunction

    // Radix-4 Booth digits of vb_y and of -vb_x for the spread products.
    // Only vb is needed for them, so they are formed here and stage 3 is
    // left with the selection and the compressor tree.
    wire [18:0] booth_y_bits = {s1_vb_y[16], s1_vb_y, 1'b0};
    wire [18:0] booth_x_bits = {s1_vb_x[16], s1_vb_x, 1'b0};
    wire [8:0]  booth_y_one;
    wire [8:0]  booth_y_two;
    wire [8:0]  booth_y_negative;
    wire [8:0]  booth_x_one;
    wire [8:0]  booth_x_two;
    wire [8:0]  booth_x_negative;
    wire [17:0] booth_y_ones;
    wire [17:0] booth_x_ones;

    genvar digit;

    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : spread_digit
            wire [2:0] y = booth_y_bits[2*digit +: 3];
            wire [2:0] x = booth_x_bits[2*digit +: 3];

            assign booth_y_one[digit]      = y[1] ^ y[0];
            assign booth_y_two[digit]      = (y == 3'b100) | (y == 3'b011);
            assign booth_y_negative[digit] = y[2] & ~(y[1] & y[0]);

            // negated digit, so the second product is subtracted
            assign booth_x_one[digit]      = x[1] ^ x[0];
            assign booth_x_two[digit]      = (x == 3'b100) | (x == 3'b011);
            assign booth_x_negative[digit] = ~x[2] & (x[1] | x[0]);

            assign booth_y_ones[2*digit +: 2] = {1'b0, booth_y_negative[digit]};
            assign booth_x_ones[2*digit +: 2] = {1'b0, booth_x_negative[digit]};
        end
    endgenerate

    // A negative row is taken as its ones' complement, and the missing ones
    // at bit 2k join the bias. Their sum stays below 2^18, so the bias
    // changes in its low 22 bits alone.
    function [37:0] spread_bias_value;
        input integer rows;
        integer row;
        begin
            spread_bias_value = -38'd1;
            for (row = 0; row < rows; row = row + 1) begin
                spread_bias_value = spread_bias_value - (38'd2 << (20 + 2 * row));
            end
        end
    endfunction

    localparam [37:0] SPREAD_BIAS = spread_bias_value(9);

    wire [21:0] spread_bias = SPREAD_BIAS[21:0] + {4'd0, booth_y_ones} + {4'd0, booth_x_ones};

    // squared sub-segment length, the first sub-segment's for an end record
    wire [28:0] span_full = square_sum({1'b0, s1_extent_x}, {1'b0, s1_extent_y});
    wire [26:0] span      = span_full[26:0];
    reg  [26:0] first_span;

    always @(posedge clk) begin
        if (s2_load & s1_valid & s1_segment & s1_first) begin
            first_span <= span;
        end
    end

    reg               s2_segment;
    reg               s2_piece_start;
    reg               s2_piece_end;
    reg               s2_piece_open;
    reg               s2_closed;
    reg               s2_path_end;
    reg               s2_empty;
    reg               s2_on;
    reg               s2_solid;
    reg               s2_counted;
    reg [11:0]        s2_width;
    reg [15:0]        s2_sine;
    reg [26:0]        s2_span;
    reg [15:0]        s2_ax;
    reg [15:0]        s2_ay;
    reg [15:0]        s2_bx;
    reg [15:0]        s2_by;
    reg [3:0]         s2_class;
    reg [1:0]         s2_join;
    reg [1:0]         s2_cap;
    reg [16:0]        s2_thr;
    reg signed [18:0] s2_dots;
    reg signed [18:0] s2_a;
    reg               s2_cross_positive;
    reg               s2_cross_zero;
    reg signed [28:0] s2_wn_x;
    reg signed [28:0] s2_wn_y;
    reg signed [33:0] s2_cross_ab;
    reg signed [33:0] s2_cross_ba;
    reg signed [19:0] s2_spread_x;
    reg signed [19:0] s2_spread_y;
    reg signed [16:0] s2_va_x;
    reg signed [16:0] s2_va_y;
    reg [8:0]         s2_booth_y_one;
    reg [8:0]         s2_booth_y_two;
    reg [8:0]         s2_booth_y_negative;
    reg [8:0]         s2_booth_x_one;
    reg [8:0]         s2_booth_x_two;
    reg [8:0]         s2_booth_x_negative;
    reg [21:0]        s2_spread_bias;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else if (s2_load) begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        if (s2_load) begin
            s2_segment        <= s1_segment;
            s2_piece_start    <= s1_piece_start;
            s2_piece_end      <= s1_piece_end;
            s2_piece_open     <= s1_piece_open;
            s2_closed         <= s1_closed;
            s2_path_end       <= s1_path_end;
            s2_empty          <= s1_empty;
            s2_on             <= s1_on;
            s2_solid          <= s1_solid;
            s2_counted        <= s1_valid & s1_counted;
            s2_width          <= s1_width;
            s2_sine           <= sine;
            s2_span           <= s1_segment ? span : first_span;
            s2_ax             <= s1_ax;
            s2_ay             <= s1_ay;
            s2_bx             <= s1_bx;
            s2_by             <= s1_by;
            s2_class          <= s1_class;
            s2_join           <= s1_join;
            s2_cap            <= s1_cap;
            s2_thr            <= s1_thr;
            s2_dots           <= dot_full[32:14];
            s2_a              <= dot_plus_one[32:14];
            s2_cross_positive <= ~cross_full[32] & (cross_full != 33'd0);
            s2_cross_zero     <= cross_full == 33'd0;
            s2_wn_x           <= wn_x_full;
            s2_wn_y           <= wn_y_full;
            s2_cross_ab       <= edge_cross_ab;
            s2_cross_ba       <= edge_cross_ba;
            s2_spread_x       <= spread_x_full[29:10];
            s2_spread_y       <= spread_y_full[29:10];
            s2_va_x           <= s1_va_x;
            s2_va_y           <= s1_va_y;
            s2_booth_y_one      <= booth_y_one;
            s2_booth_y_two      <= booth_y_two;
            s2_booth_y_negative <= booth_y_negative;
            s2_booth_x_one      <= booth_x_one;
            s2_booth_x_two      <= booth_x_two;
            s2_booth_x_negative <= booth_x_negative;
            s2_spread_bias      <= spread_bias;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: turn, seed, offsets and edge products
    // ------------------------------------------------------------------------

    // The window writer bounds the arcs of solid round-joined subpaths from
    // the segment vectors alone. Near a reversal it counts the place before
    // the last one below a half turn, and the verdict given here for every
    // join it counts brings the windows of the places the arc takes beyond
    // that: the last place when its cosine exceeds the dot product, and all
    // 56 when the dot product lies below -16384.
    // last place below a half turn and its table cosine
    reg  [5:0]         half_turn;
    reg  signed [15:0] half_cos;

    always @(*) begin
        case (s2_class)
            4'd0:    {half_turn, half_cos} = {6'd3,  -16'sd16286};
            4'd1:    {half_turn, half_cos} = {6'd4,  -16'sd15661};
            4'd2:    {half_turn, half_cos} = {6'd6,  -16'sd16238};
            4'd3:    {half_turn, half_cos} = {6'd8,  -16'sd15606};
            4'd4:    {half_turn, half_cos} = {6'd12, -16'sd16225};
            4'd5:    {half_turn, half_cos} = {6'd17, -16'sd16234};
            4'd6:    {half_turn, half_cos} = {6'd25, -16'sd16382};
            4'd7:    {half_turn, half_cos} = {6'd35, -16'sd16365};
            default: {half_turn, half_cos} = {6'd50, -16'sd16382};
        endcase
    end

    function [5:0] arc_windows;
        input [5:0] points;
        input       closing;
        reg   [6:0] more;
        begin
            more = {1'b0, points} + 7'd1;
            if (ROTATORS == 1)
                arc_windows = closing ? points - 6'd1 : points;
            else
                arc_windows = closing ? {1'b0, points[5:1]} : more[6:1];
        end
    endfunction

    wire [5:0] half_less  = half_turn - 6'd1;
    wire [5:0] arc_points = (s2_dots < -19'sd16384)                 ? 6'd56 :
                            ($signed({{3{half_cos[15]}}, half_cos}) > s2_dots) ? half_turn : half_less;
    wire [5:0] arc_rest_next = arc_windows(arc_points, ~s2_segment) - arc_windows(half_less, ~s2_segment);

    reg       arc_verdict_q;
    reg [5:0] arc_rest_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arc_verdict_q <= 1'b0;
            arc_rest_q    <= 6'd0;
        end else begin
            arc_verdict_q <= s3_load & s2_valid & s2_counted;
            arc_rest_q    <= (s3_load & s2_valid & s2_counted) ? arc_rest_next : 6'd0;
        end
    end

    assign arc_verdict = arc_verdict_q;
    assign arc_rest    = arc_rest_q;

    wire straight = s2_cross_zero & (s2_dots > 19'sd0);
    wire miter_ok = $signed({s2_a, 1'b0}) >= $signed({3'b000, s2_thr});

    reg [1:0] join_kind;

    always @(*) begin
        if (straight) begin
            join_kind = JOIN_NONE;
        end else if ((s2_join == 2'd0) & miter_ok) begin
            join_kind = JOIN_MITER;
        end else if (s2_join == 2'd2) begin
            join_kind = JOIN_ROUND;
        end else begin
            join_kind = JOIN_NONE;
        end
    end

    // c = cross product of the segment directions, normalized for the seed.
    // A miter on the edges is at least 7 degrees short of a reversal, so
    // |c| >= 2^26 and cz <= 6 there.
    // |c| is picked from both differences, to keep a negation off the seed path
    wire [33:0] c_full      = s2_cross_ab - s2_cross_ba;
    wire [32:0] c_reverse   = s2_cross_ba[32:0] - s2_cross_ab[32:0];
    wire [32:0] c_magnitude = c_full[33] ? c_reverse : c_full[32:0];

    wire [6:0] c_top = c_magnitude[32:26];
    reg  [2:0] c_zeros;
    integer    bit_index;

    always @(*) begin
        c_zeros = 3'd7;
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
            if (c_top[bit_index]) begin
                c_zeros = 3'd6 - bit_index[2:0];
            end
        end
    end

    wire [32:0] c_normal = c_magnitude << c_zeros;

    // A turn of up to 90 degrees (a >= 16384) takes the bisector and divides
    // by a, a sharper one meets the edges and divides by c
    wire        bisector = ~s2_dots[18];
    wire        a_shift  = ~s2_a[15];
    wire [15:0] a_normal = ~bisector ? c_normal[32:17] :
                           a_shift   ? {s2_a[14:0], 1'b0} : s2_a[15:0];
    wire [15:0] seed;

    stk_recip_table u_recip_table (
        .index (a_normal[14:9]),
        .seed  (seed)
    );

    // w * n of the previous sub-segment is kept as it leaves stage 2. It
    // gives that sub-segment's offset, and w * (n + n') is formed as the
    // sum of the two products, which is the same integer.
    always @(posedge clk) begin
        if (s3_load & s2_valid & s2_segment) begin
            last_wn_x <= s2_wn_x;
            last_wn_y <= s2_wn_y;
        end
    end

    wire [28:0] ux_full = last_wn_x + s2_wn_x;
    wire [28:0] uy_full = last_wn_y + s2_wn_y;

    // inner reach h = (w * |cross >>> 14|) >> 14
    wire [27:0] reach_full = s2_width * s2_sine;

    // offsets round to nearest
    wire [28:0] oa_x_full = last_wn_x + 29'd8192;
    wire [28:0] oa_y_full = last_wn_y + 29'd8192;
    wire [28:0] ob_x_full = s2_wn_x + 29'd8192;
    wire [28:0] ob_y_full = s2_wn_y + 29'd8192;

    // spread = s2_spread_x * vb_y - s2_spread_y * vb_x is left in
    // carry-save form for stage 4, so the carry chain is off this stage.
    // With the bias, sum + carry = spread - 1.
    localparam SPREAD_ROWS   = 19;
    localparam SPREAD_LEVELS = 6;

    function integer spread_rows_left;
        input integer level;
        integer count;
        integer step;
        begin
            count = SPREAD_ROWS;
            for (step = 0; step < level; step = step + 1) begin
                count = count - count / 3;
            end
            spread_rows_left = count;
        end
    endfunction

    genvar weight;
    genvar level;
    genvar group;

    wire [38*SPREAD_ROWS-1:0] spread_terms;

    // Booth rows, sign bit inverted and its -2^20 in the bias
    generate
        for (weight = 0; weight < 9; weight = weight + 1) begin : spread_row
            wire [20:0] xy = ({21{s2_booth_y_one[weight]}} & {s2_spread_x[19], s2_spread_x} |
                              {21{s2_booth_y_two[weight]}} & {s2_spread_x, 1'b0}) ^
                             {21{s2_booth_y_negative[weight]}};
            wire [20:0] yx = ({21{s2_booth_x_one[weight]}} & {s2_spread_y[19], s2_spread_y} |
                              {21{s2_booth_x_two[weight]}} & {s2_spread_y, 1'b0}) ^
                             {21{s2_booth_x_negative[weight]}};

            assign spread_terms[76*weight +: 38]      = {17'd0, ~xy[20], xy[19:0]} << (2 * weight);
            assign spread_terms[76*weight + 38 +: 38] = {17'd0, ~yx[20], yx[19:0]} << (2 * weight);
        end
    endgenerate

    assign spread_terms[38*18 +: 38] = {SPREAD_BIAS[37:22], s2_spread_bias};

    // 3:2 compressor levels
    generate
        for (level = 0; level <= SPREAD_LEVELS; level = level + 1) begin : spread_tree
            localparam INPUTS  = spread_rows_left(level - 1);
            localparam GROUPS  = INPUTS / 3;
            localparam OUTPUTS = spread_rows_left(level);

            wire [38*OUTPUTS-1:0] rows;

            if (level == 0) begin : start
                assign rows = spread_terms;
            end else begin : compress
                wire [38*INPUTS-1:0] inputs = spread_tree[level - 1].rows;

                for (group = 0; group < GROUPS; group = group + 1) begin : adder
                    wire [37:0] a = inputs[114*group +: 38];
                    wire [37:0] b = inputs[114*group + 38 +: 38];
                    wire [37:0] c = inputs[114*group + 76 +: 38];
                    wire [36:0] carry = (a[36:0] & b[36:0]) | (a[36:0] & c[36:0]) | (b[36:0] & c[36:0]);

                    assign rows[76*group +: 38]      = a ^ b ^ c;
                    assign rows[76*group + 38 +: 38] = {carry, 1'b0};
                end

                for (group = 3 * GROUPS; group < INPUTS; group = group + 1) begin : pass
                    assign rows[38*(group - GROUPS) +: 38] = inputs[38*group +: 38];
                end
            end
        end
    endgenerate

    reg               s3_segment;
    reg               s3_piece_start;
    reg               s3_piece_end;
    reg               s3_piece_open;
    reg               s3_closed;
    reg               s3_path_end;
    reg               s3_empty;
    reg               s3_on;
    reg               s3_solid;
    reg [13:0]        s3_reach;
    reg [26:0]        s3_span;
    reg [15:0]        s3_ax;
    reg [15:0]        s3_ay;
    reg [15:0]        s3_bx;
    reg [15:0]        s3_by;
    reg [3:0]         s3_class;
    reg [1:0]         s3_cap;
    reg [1:0]         s3_join_kind;
    reg               s3_left;
    reg signed [17:0] s3_dots;
    reg [15:0]        s3_a_normal;
    reg [15:0]        s3_seed;
    reg               s3_edges;
    reg               s3_a_shift;
    reg [2:0]         s3_c_zeros;
    reg               s3_c_negative;
    reg [37:0]        s3_spread_sum;
    reg [37:0]        s3_spread_carry;
    reg signed [14:0] s3_oa_x;
    reg signed [14:0] s3_oa_y;
    reg signed [14:0] s3_ob_x;
    reg signed [14:0] s3_ob_y;
    reg signed [16:0] s3_va_x;
    reg signed [16:0] s3_va_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else if (s3_load) begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        if (s3_load) begin
            s3_segment     <= s2_segment;
            s3_piece_start <= s2_piece_start;
            s3_piece_end   <= s2_piece_end;
            s3_piece_open  <= s2_piece_open;
            s3_closed      <= s2_closed;
            s3_path_end    <= s2_path_end;
            s3_empty       <= s2_empty;
            s3_on          <= s2_on;
            s3_solid       <= s2_solid;
            s3_reach       <= reach_full[27:14];
            s3_span        <= s2_span;
            s3_ax          <= s2_ax;
            s3_ay          <= s2_ay;
            s3_bx          <= s2_bx;
            s3_by          <= s2_by;
            s3_class       <= s2_class;
            s3_cap         <= s2_cap;
            s3_join_kind   <= join_kind;
            s3_left        <= s2_cross_positive;
            s3_dots        <= s2_dots[17:0];
            s3_a_normal    <= a_normal;
            s3_seed        <= seed;
            s3_edges       <= ~bisector;
            s3_a_shift     <= a_shift;
            s3_c_zeros     <= c_zeros;
            s3_c_negative  <= c_full[33];
            s3_spread_sum   <= spread_tree[SPREAD_LEVELS].rows[37:0];
            s3_spread_carry <= spread_tree[SPREAD_LEVELS].rows[75:38];
            s3_oa_x        <= oa_x_full[28:14];
            s3_oa_y        <= oa_y_full[28:14];
            s3_ob_x        <= ob_x_full[28:14];
            s3_ob_y        <= ob_y_full[28:14];
            s3_va_x        <= bisector ? {ux_full[28], ux_full[28:13]} : s2_va_x;
            s3_va_y        <= bisector ? {uy_full[28], uy_full[28:13]} : s2_va_y;
        end
    end

    // ------------------------------------------------------------------------
    // Stages 4 and 5: e and the edge ratio
    // ------------------------------------------------------------------------

    // nt = ((c < 0 ? -g : g) << cz) >>> 18 on the edges, which fits in 22
    // bits there, or 2^(16 + z) on the bisector. The sum and carry of stage
    // 3 add up to g - 1, so -g is taken as ~sum + ~carry + 1.
    wire [37:0] spread_sum     = s3_spread_sum ^ {38{s3_c_negative}};
    wire [37:0] spread_carry   = s3_spread_carry ^ {38{s3_c_negative}};
    wire [38:0] spread_total   = {spread_sum, 1'b1} + {spread_carry, 1'b1};
    wire [37:0] spread_signed  = spread_total[38:1];
    wire [39:0] spread_shifted = {{2{spread_signed[37]}}, spread_signed} << s3_c_zeros;
    wire [21:0] ratio          = s3_edges ? spread_shifted[39:18] : {4'd0, s3_a_shift, ~s3_a_shift, 16'd0};

    wire [28:0] reach_squared = square_sum(s3_reach, 14'd0);

    reg               s4_segment;
    reg               s4_piece_start;
    reg               s4_piece_end;
    reg               s4_piece_open;
    reg               s4_closed;
    reg               s4_path_end;
    reg               s4_empty;
    reg               s4_on;
    reg               s4_solid;
    reg [27:0]        s4_reach_squared;
    reg [26:0]        s4_span;
    reg [15:0]        s4_ax;
    reg [15:0]        s4_ay;
    reg [15:0]        s4_bx;
    reg [15:0]        s4_by;
    reg [3:0]         s4_class;
    reg [1:0]         s4_cap;
    reg [1:0]         s4_join_kind;
    reg               s4_left;
    reg signed [17:0] s4_dots;
    reg [15:0]        s4_seed;
    reg [23:0]        s4_e_high;
    reg [23:0]        s4_e_low;
    reg signed [21:0] s4_ratio;
    reg               s4_edges;
    reg signed [14:0] s4_oa_x;
    reg signed [14:0] s4_oa_y;
    reg signed [14:0] s4_ob_x;
    reg signed [14:0] s4_ob_y;
    reg signed [16:0] s4_va_x;
    reg signed [16:0] s4_va_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid <= 1'b0;
        end else if (s4_load) begin
            s4_valid <= s3_valid;
        end
    end

    always @(posedge clk) begin
        if (s4_load) begin
            s4_segment     <= s3_segment;
            s4_piece_start <= s3_piece_start;
            s4_piece_end   <= s3_piece_end;
            s4_piece_open  <= s3_piece_open;
            s4_closed      <= s3_closed;
            s4_path_end    <= s3_path_end;
            s4_empty       <= s3_empty;
            s4_on          <= s3_on;
            s4_solid       <= s3_solid;
            s4_reach_squared <= reach_squared[27:0];
            s4_span        <= s3_span;
            s4_ax          <= s3_ax;
            s4_ay          <= s3_ay;
            s4_bx          <= s3_bx;
            s4_by          <= s3_by;
            s4_class       <= s3_class;
            s4_cap         <= s3_cap;
            s4_join_kind   <= s3_join_kind;
            s4_left        <= s3_left;
            s4_dots        <= s3_dots;
            s4_seed        <= s3_seed;
            s4_e_high      <= s3_a_normal * s3_seed[15:8];
            s4_e_low       <= s3_a_normal * s3_seed[7:0];
            s4_ratio       <= ratio;
            s4_edges       <= s3_edges;
            s4_oa_x        <= s3_oa_x;
            s4_oa_y        <= s3_oa_y;
            s4_ob_x        <= s3_ob_x;
            s4_ob_y        <= s3_ob_y;
            s4_va_x        <= s3_va_x;
            s4_va_y        <= s3_va_y;
        end
    end

    wire [31:0] e_full = {s4_e_high, 8'd0} + {8'd0, s4_e_low};

    // q0 = (nt * r0) >>> 14
    wire signed [38:0] q0_full = s4_ratio * $signed({1'b0, s4_seed});

    // 65536 - e is kept as 32768 + (32768 - e), and 32768 - e lies in
    // -257 to 250 for every an, so the Newton step multiplies by 10 bits
    wire [15:0] e_offset = 16'd32764 - e_full[31:16];

    // A join whose triangles lean on a sub-segment shorter than the inner
    // reach is drawn as a fan around its point. A miter leans on both
    // sub-segments, a bevel on the one before it for a left turn and on the
    // one after it for a right turn. A straight join has h = 0.
    reg  [26:0] last_span;

    always @(posedge clk) begin
        if (s5_load & s4_valid & s4_segment) begin
            last_span <= s4_span;
        end
    end

    wire short_before = {1'b0, last_span} < s4_reach_squared;
    wire short_after  = {1'b0, s4_span} < s4_reach_squared;
    wire fan_join     = (s4_join_kind == JOIN_MITER) ? (short_before | short_after) :
                        (s4_join_kind == JOIN_NONE) & (s4_left ? short_before : short_after);

    reg               s5_segment;
    reg               s5_piece_start;
    reg               s5_piece_end;
    reg               s5_piece_open;
    reg               s5_closed;
    reg               s5_path_end;
    reg               s5_empty;
    reg               s5_on;
    reg               s5_solid;
    reg               s5_fan;
    reg [15:0]        s5_ax;
    reg [15:0]        s5_ay;
    reg [15:0]        s5_bx;
    reg [15:0]        s5_by;
    reg [3:0]         s5_class;
    reg [1:0]         s5_cap;
    reg [1:0]         s5_join_kind;
    reg               s5_left;
    reg signed [17:0] s5_dots;
    reg signed [9:0]  s5_e_offset;
    reg signed [23:0] s5_q0;
    reg               s5_edges;
    reg signed [14:0] s5_oa_x;
    reg signed [14:0] s5_oa_y;
    reg signed [14:0] s5_ob_x;
    reg signed [14:0] s5_ob_y;
    reg signed [16:0] s5_va_x;
    reg signed [16:0] s5_va_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid <= 1'b0;
        end else if (s5_load) begin
            s5_valid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        if (s5_load) begin
            s5_segment     <= s4_segment;
            s5_piece_start <= s4_piece_start;
            s5_piece_end   <= s4_piece_end;
            s5_piece_open  <= s4_piece_open;
            s5_closed      <= s4_closed;
            s5_path_end    <= s4_path_end;
            s5_empty       <= s4_empty;
            s5_on          <= s4_on;
            s5_solid       <= s4_solid;
            s5_fan         <= fan_join;
            s5_ax          <= s4_ax;
            s5_ay          <= s4_ay;
            s5_bx          <= s4_bx;
            s5_by          <= s4_by;
            s5_class       <= s4_class;
            s5_cap         <= s4_cap;
            s5_join_kind   <= s4_join_kind;
            s5_left        <= s4_left;
            s5_dots        <= s4_dots;
            s5_e_offset    <= e_offset[9:0];
            s5_q0          <= q0_full[37:14];
            s5_edges       <= s4_edges;
            s5_oa_x        <= s4_oa_x;
            s5_oa_y        <= s4_oa_y;
            s5_ob_x        <= s4_ob_x;
            s5_ob_y        <= s4_ob_y;
            s5_va_x        <= s4_va_x;
            s5_va_y        <= s4_va_y;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: window sequencer
    // ------------------------------------------------------------------------

    reg               seq_path_end;
    reg               seq_end;
    reg [35:0]        seq_codes;
    reg [3:0]         seq_count;
    reg [1:0]         seq_arc_enable;
    reg [7:0]         seq_arc_position;
    reg [1:0]         seq_arc_base;
    reg [3:0]         seq_arc_vector;
    reg [1:0]         seq_arc_turn_negative;
    reg [1:0]         seq_arc_cap;
    reg [15:0]        seq_ax;
    reg [15:0]        seq_ay;
    reg [15:0]        seq_bx;
    reg [15:0]        seq_by;
    reg [3:0]         seq_class;
    reg               seq_left;
    reg signed [17:0] seq_dots;
    reg               seq_edges;
    reg signed [23:0] seq_q0;
    reg signed [33:0] seq_qd;
    reg signed [14:0] seq_oa_x;
    reg signed [14:0] seq_oa_y;
    reg signed [14:0] seq_ob_x;
    reg signed [14:0] seq_ob_y;
    reg signed [16:0] seq_va_x;
    reg signed [16:0] seq_va_y;

    // sequencer state
    reg [3:0]         seq_fixed;
    reg               seq_in_arc;
    reg [1:0]         seq_arc_index;
    reg [6:0]         seq_place;


    // ------------------------------------------------------------------------
    // Hold register ahead of the sequencer
    // ------------------------------------------------------------------------

    // A stage 5 record that the sequencer cannot take is parked here, and
    // stage 5 stalls only while this register is full. It holds the fields
    // that the vertex program is formed from, and the program is formed
    // behind the hold mux.
    localparam integer RECORD_BITS = 254;

    // The Newton step's operands are multiplied ahead of the hold mux to
    // keep the multiplier out of the sequencer load path.
    wire signed [33:0] s5_qd = s5_q0 * s5_e_offset;

    wire [RECORD_BITS-1:0] s5_record = {
        s5_path_end, s5_segment, s5_piece_start, s5_piece_end, s5_piece_open,
        s5_closed, s5_empty, s5_on, s5_solid, s5_fan, s5_cap, s5_join_kind,
        s5_ax, s5_ay, s5_bx, s5_by, s5_class, s5_left, s5_dots,
        s5_edges, s5_q0, s5_qd, s5_oa_x, s5_oa_y, s5_ob_x, s5_ob_y, s5_va_x, s5_va_y
    };

    reg [RECORD_BITS-1:0] hold_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= ~seq_load & (hold_valid | s5_valid);
        end
    end

    always @(posedge clk) begin
        if (!hold_valid) begin
            hold_record <= s5_record;
        end
    end

    wire [RECORD_BITS-1:0] record = hold_valid ? hold_record : s5_record;
    wire                   record_valid  = hold_valid | s5_valid;

    wire               record_path_end;
    wire               record_segment;
    wire               record_piece_start;
    wire               record_piece_end;
    wire               record_piece_open;
    wire               record_closed;
    wire               record_empty;
    wire               record_on;
    wire               record_solid;
    wire               record_fan;
    wire [1:0]         record_cap;
    wire [1:0]         record_join_kind;
    wire [15:0]        record_ax;
    wire [15:0]        record_ay;
    wire [15:0]        record_bx;
    wire [15:0]        record_by;
    wire [3:0]         record_class;
    wire               record_left;
    wire signed [17:0] record_dots;
    wire               record_edges;
    wire signed [23:0] record_q0;
    wire signed [33:0] record_qd;
    wire signed [14:0] record_oa_x;
    wire signed [14:0] record_oa_y;
    wire signed [14:0] record_ob_x;
    wire signed [14:0] record_ob_y;
    wire signed [16:0] record_va_x;
    wire signed [16:0] record_va_y;

    assign {record_path_end, record_segment, record_piece_start, record_piece_end, record_piece_open,
            record_closed, record_empty, record_on, record_solid, record_fan, record_cap, record_join_kind,
            record_ax, record_ay, record_bx, record_by, record_class, record_left, record_dots,
            record_edges, record_q0, record_qd, record_oa_x, record_oa_y, record_ob_x, record_ob_y,
            record_va_x, record_va_y} = record;

    // ------------------------------------------------------------------------
    // Vertex program of the record
    // ------------------------------------------------------------------------

    // The list is built as a head and a tail with fixed positions, and the
    // tail is shifted up by the head length. Codes are never written through
    // an index that changes inside the same block, because Yosys read_slang
    // kept only the first such write.
    wire cap_square = record_cap == 2'd1;
    wire cap_round  = record_cap == 2'd2;
    wire join_miter = record_join_kind == JOIN_MITER;
    wire join_round = record_join_kind == JOIN_ROUND;

    wire [3:0] left_a_code = record_left ? V_A_MINUS_OB : V_A_PLUS_OB;
    wire [3:0] left_b_code = record_left ? V_B_MINUS_OB : V_B_PLUS_OB;
    wire [1:0] join_vector = record_left ? VECTOR_MINUS_OA : VECTOR_OA;

    // Fan join: O1, Q, T, O0' for a right turn. A left turn drops O1, which
    // is R1 already, and repeats Q ahead of O0' so that the step to L0' has
    // no area. A bevel has no T. O0' opens the tail, which keeps the head to
    // three codes.
    wire [3:0]  fan_point = record_segment ? V_A_POINT : V_B_POINT;
    wire [3:0]  fan_tip   = record_segment ? V_TIP_A : V_TIP_B;
    wire [3:0]  fan_end   = record_segment ? V_A_PLUS_OA : V_B_PLUS_OA;
    wire [3:0]  fan_start = record_segment ? left_a_code : left_b_code;

    wire [11:0] fan_codes = join_miter ? (record_left ? {fan_point, fan_tip, fan_point}
                                                  : {fan_tip, fan_point, fan_end}) :
                                         (record_left ? {8'd0, fan_point}
                                                  : {4'd0, fan_point, fan_end});
    wire [1:0]  fan_count = join_miter ? 2'd3 : (record_left ? 2'd1 : 2'd2);

    reg [11:0] head_codes;
    reg [1:0]  head_count;
    reg        head_arc;
    reg        head_arc_base;
    reg [1:0]  head_arc_vector;
    reg        head_arc_turn_negative;
    reg        head_arc_cap;
    reg [23:0] tail_codes;
    reg [2:0]  tail_count;
    reg        tail_arc;

    always @(*) begin
        head_codes             = 12'd0;
        head_count             = 2'd0;
        head_arc               = 1'b0;
        head_arc_base          = 1'b0;
        head_arc_vector        = VECTOR_OA;
        head_arc_turn_negative = 1'b0;
        head_arc_cap           = 1'b0;
        tail_codes             = 24'd0;
        tail_count             = 3'd0;
        tail_arc               = 1'b0;

        if (record_segment) begin

            // join or doubled first vertex
            if (record_piece_start) begin
                head_codes = {8'd0, V_A_PLUS_OB};
                head_count = 2'd1;
            end else if (record_fan) begin
                head_codes = fan_codes;
                head_count = fan_count;
            end else if (join_miter) begin
                head_codes = {8'd0, V_TIP_A};
                head_count = 2'd1;
            end else if (join_round) begin
                head_codes             = {8'd0, left_a_code};
                head_count             = 2'd1;
                head_arc               = 1'b1;
                head_arc_vector        = join_vector;
                head_arc_turn_negative = ~record_left;
            end

            // body
            if (record_piece_end) begin
                tail_codes = {4'd0, V_B_MINUS_OB, V_B_MINUS_OB, V_B_PLUS_OB, V_A_MINUS_OB, V_A_PLUS_OB};
                tail_count = 3'd5;
            end else begin
                tail_codes = {8'd0, V_B_MINUS_OB, V_B_PLUS_OB, V_A_MINUS_OB, V_A_PLUS_OB};
                tail_count = 3'd4;
            end
            if (!record_piece_start & record_fan) begin
                tail_codes = {tail_codes[19:0], fan_start};
                tail_count = tail_count + 3'd1;
            end

        end else if (!record_empty && record_closed) begin

            // closing join
            if (record_piece_open & record_on) begin
                if (record_fan) begin
                    head_codes = fan_codes;
                    head_count = fan_count;
                end else if (join_miter) begin
                    head_codes = {8'd0, V_TIP_B};
                    head_count = 2'd1;
                end else if (join_round) begin
                    head_codes             = {8'd0, left_b_code};
                    head_count             = 2'd1;
                    head_arc               = 1'b1;
                    head_arc_base          = 1'b1;
                    head_arc_vector        = join_vector;
                    head_arc_turn_negative = ~record_left;
                end
                if (record_fan) begin
                    tail_codes = {8'd0, V_B_MINUS_OB, V_B_MINUS_OB, V_B_PLUS_OB, fan_start};
                    tail_count = 3'd4;
                end else begin
                    tail_codes = {12'd0, V_B_MINUS_OB, V_B_MINUS_OB, V_B_PLUS_OB};
                    tail_count = 3'd3;
                end
            end else if (record_piece_open) begin
                head_codes = {8'd0, V_A_MINUS_OA};
                head_count = 2'd1;
            end

        end else if (!record_empty) begin

            // end cap and piece end
            if (record_piece_open & cap_square) begin
                head_codes = {V_END_RIGHT, V_END_RIGHT, V_END_LEFT};
                head_count = 2'd3;
            end else if (record_piece_open & cap_round) begin
                head_codes             = {4'd0, V_A_MINUS_OA, V_A_MINUS_OA};
                head_count             = 2'd2;
                head_arc               = 1'b1;
                head_arc_turn_negative = 1'b1;
                head_arc_cap           = 1'b1;
            end else if (record_piece_open) begin
                head_codes = {8'd0, V_A_MINUS_OA};
                head_count = 2'd1;
            end

            // deferred start cap piece
            if (record_on & cap_square) begin
                tail_codes = {V_B_MINUS_OB, V_B_MINUS_OB, V_B_PLUS_OB,
                              V_START_RIGHT, V_START_LEFT, V_START_LEFT};
                tail_count = 3'd6;
            end else if (record_on & cap_round) begin
                tail_codes = {12'd0, V_B_MINUS_OB, V_B_MINUS_OB, V_B_PLUS_OB};
                tail_count = 3'd3;
                tail_arc   = 1'b1;
            end

        end
    end

    wire [35:0] tail_wide    = {12'd0, tail_codes};
    wire [35:0] record_codes = {24'd0, head_codes} | (tail_wide << {head_count, 2'b00});
    wire [3:0]  record_count = {2'b00, head_count} + {1'b0, tail_count};

    // The tail arc is the deferred round start cap, which opens on B with
    // +ob and a left turn one place into the tail. Fields of an unused arc
    // stay zero.
    wire [3:0] tail_arc_position = tail_arc ? ({2'b00, head_count} + 4'd1) : 4'd0;
    wire [1:0] tail_arc_vector   = tail_arc ? VECTOR_OB : VECTOR_OA;

    wire [1:0] record_arc_enable        = head_arc ? {tail_arc, 1'b1} : {1'b0, tail_arc};
    wire [7:0] record_arc_position      = head_arc ? {tail_arc_position, 4'd0} : {4'd0, tail_arc_position};
    wire [1:0] record_arc_base          = head_arc ? {tail_arc, head_arc_base} : {1'b0, tail_arc};
    wire [3:0] record_arc_vector        = head_arc ? {tail_arc_vector, head_arc_vector} : {2'b00, tail_arc_vector};
    wire [1:0] record_arc_turn_negative = {1'b0, head_arc_turn_negative};
    wire [1:0] record_arc_cap           = head_arc ? {tail_arc, head_arc_cap} : {1'b0, tail_arc};

    // ------------------------------------------------------------------------
    // Sequencer load
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_valid <= 1'b0;
        end else if (seq_load) begin
            seq_valid <= record_valid;
        end
    end

    always @(posedge clk) begin
        if (seq_load) begin
            seq_path_end          <= record_path_end;
            seq_end               <= ~record_segment;
            seq_codes             <= record_codes;
            seq_count             <= record_count;
            seq_arc_enable        <= record_arc_enable;
            seq_arc_position      <= record_arc_position;
            seq_arc_base          <= record_arc_base;
            seq_arc_vector        <= record_arc_vector;
            seq_arc_turn_negative <= record_arc_turn_negative;
            seq_arc_cap           <= record_arc_cap;
            seq_ax                <= record_ax;
            seq_ay                <= record_ay;
            seq_bx                <= record_bx;
            seq_by                <= record_by;
            seq_class             <= record_class;
            seq_left              <= record_left;
            seq_dots              <= record_dots;
            seq_edges             <= record_edges;
            seq_q0                <= record_q0;
            seq_qd                <= record_qd;
            seq_oa_x              <= record_oa_x;
            seq_oa_y              <= record_oa_y;
            seq_ob_x              <= record_ob_x;
            seq_ob_y              <= record_ob_y;
            seq_va_x              <= record_va_x;
            seq_va_y              <= record_va_y;
        end
    end

    // q0 * (65536 - e) = (q0 << 15) + q0 * (32768 - e)
    wire [39:0] q_full = {seq_q0[23], seq_q0, 15'd0} + {{6{seq_qd[33]}}, seq_qd};
    wire [22:0] q      = q_full[39:17];

    // An arc occupies the list places A0, C, A1, C, ... AK, C. Its first
    // point A0 is C + v, which the vertex sums form without a rotator.
    // Rotator 0 takes the first point k >= 1 of the window and rotator 1
    // the second, both from the arc that is open or pending at the window
    // start.
    wire       window_arc = seq_arc_index[0];
    wire [6:0] place_step = (seq_place + 7'd1) >> 1;
    wire [5:0] window_step = (seq_in_arc & (seq_place != 7'd0)) ? place_step[5:0] : 6'd1;
    wire [1:0] window_vector = seq_arc_vector[2 * window_arc +: 2];

    reg signed [14:0] window_vx;
    reg signed [14:0] window_vy;

    always @(*) begin
        case (window_vector)
            VECTOR_MINUS_OA: begin
                window_vx = -seq_oa_x;
                window_vy = -seq_oa_y;
            end
            VECTOR_OB: begin
                window_vx = seq_ob_x;
                window_vy = seq_ob_y;
            end
            default: begin
                window_vx = seq_oa_x;
                window_vy = seq_oa_y;
            end
        endcase
    end

    wire signed [17:0] arc_limit = seq_arc_cap[window_arc] ? -18'sd16384 : seq_dots;
    // table entries of the window
    reg [16*ROTATORS-1:0] look_cos;
    reg [16*ROTATORS-1:0] look_sin;

    wire [24*ROTATORS-1:0] lane_dx;
    wire [24*ROTATORS-1:0] lane_dy;

    // Rotator 0 forms the miter tip of a record without arcs
    wire tip_window = ~seq_arc_enable[0];

    genvar lane;
    generate
        for (lane = 0; lane < ROTATORS; lane = lane + 1) begin : g_rotator
            stk_rotator u_rotator (
                .clk           (clk),
                .enable        (beat_move),
                .table_cos     (look_cos[16 * lane +: 16]),
                .table_sin     (look_sin[16 * lane +: 16]),
                .turn_negative (seq_arc_turn_negative[window_arc]),
                .vector_x      (window_vx),
                .vector_y      (window_vy),
                .tip           ((lane == 0) & tip_window),
                .tip_invert    (seq_left),
                .tip_scale     (q),
                .tip_vector_x  (seq_va_x),
                .tip_vector_y  (seq_va_y),
                .delta_x       (lane_dx[24 * lane +: 24]),
                .delta_y       (lane_dy[24 * lane +: 24])
            );
        end
    endgenerate

    wire signed [17:0] first_cos  = {{2{look_cos[15]}}, look_cos[15:0]};
    wire signed [17:0] second_cos = {{2{look_cos[16 * ARC_LANES - 1]}}, look_cos[16 * (ARC_LANES - 1) +: 16]};

    wire valid_first  = (window_step <= 6'd56) & (first_cos > arc_limit);
    wire valid_second = (window_step <= 6'd55) & (second_cos > arc_limit);

    // ------------------------------------------------------------------------
    // Window composition
    // ------------------------------------------------------------------------

    localparam [6:0] EMPTY = 7'd0;

    function [6:0] fixed_item;
        input [3:0] code;
        begin
            case (code)
                V_TIP_A:       fixed_item = {1'b1, 1'b0, TERM_TIP,      SIDE_OUTER_OA};
                V_TIP_B:       fixed_item = {1'b1, 1'b1, TERM_TIP,      SIDE_OUTER_OA};
                V_A_PLUS_OB:   fixed_item = {1'b1, 1'b0, TERM_PLUS_OB,  SIDE_ZERO};
                V_A_MINUS_OB:  fixed_item = {1'b1, 1'b0, TERM_MINUS_OB, SIDE_ZERO};
                V_B_PLUS_OB:   fixed_item = {1'b1, 1'b1, TERM_PLUS_OB,  SIDE_ZERO};
                V_B_MINUS_OB:  fixed_item = {1'b1, 1'b1, TERM_MINUS_OB, SIDE_ZERO};
                V_END_LEFT:    fixed_item = {1'b1, 1'b0, TERM_PLUS_OA,  SIDE_AHEAD_OA};
                V_END_RIGHT:   fixed_item = {1'b1, 1'b0, TERM_MINUS_OA, SIDE_AHEAD_OA};
                V_A_MINUS_OA:  fixed_item = {1'b1, 1'b0, TERM_MINUS_OA, SIDE_ZERO};
                V_START_LEFT:  fixed_item = {1'b1, 1'b1, TERM_PLUS_OB,  SIDE_BEHIND_OB};
                V_START_RIGHT: fixed_item = {1'b1, 1'b1, TERM_MINUS_OB, SIDE_BEHIND_OB};
                V_A_POINT:     fixed_item = {1'b1, 1'b0, TERM_ZERO,     SIDE_ZERO};
                V_B_POINT:     fixed_item = {1'b1, 1'b1, TERM_ZERO,     SIDE_ZERO};
                V_A_PLUS_OA:   fixed_item = {1'b1, 1'b0, TERM_PLUS_OA,  SIDE_ZERO};
                V_B_PLUS_OA:   fixed_item = {1'b1, 1'b1, TERM_PLUS_OA,  SIDE_ZERO};
                default:       fixed_item = {1'b1, 1'b0, TERM_ZERO,     SIDE_ZERO};
            endcase
        end
    endfunction

    function [2:0] start_term;
        input [1:0] vector;
        begin
            case (vector)
                VECTOR_MINUS_OA: start_term = TERM_MINUS_OA;
                VECTOR_OB:       start_term = TERM_PLUS_OB;
                default:         start_term = TERM_PLUS_OA;
            endcase
        end
    endfunction

    // fixed items from the current list index on
    wire [51:0] codes_padded = {16'd0, seq_codes};
    wire [5:0]  code_base    = {seq_fixed, 2'b00};
    wire [6:0]  fixed_0      = fixed_item(codes_padded[code_base +: 4]);
    wire [6:0]  fixed_1      = fixed_item(codes_padded[code_base + 6'd4 +: 4]);
    wire [6:0]  fixed_2      = fixed_item(codes_padded[code_base + 6'd8 +: 4]);
    wire [6:0]  fixed_3      = fixed_item(codes_padded[code_base + 6'd12 +: 4]);

    // the open or pending arc, and the one after it
    wire       this_base    = seq_arc_base[window_arc];
    wire       this_exists  = (seq_arc_index != 2'd2) & seq_arc_enable[window_arc];
    wire [3:0] this_start   = seq_arc_position[4 * window_arc +: 4];
    wire       later_exists = (seq_arc_index == 2'd0) & seq_arc_enable[1];
    wire [3:0] later_start  = seq_arc_position[7:4];

    wire [6:0] this_first  = {1'b1, this_base, start_term(seq_arc_vector[2 * window_arc +: 2]), SIDE_ZERO};
    wire [6:0] later_first = {1'b1, seq_arc_base[1], start_term(seq_arc_vector[3:2]), SIDE_ZERO};
    wire [6:0] centre      = {1'b1, this_base, TERM_ZERO, SIDE_ZERO};
    wire [6:0] lane_first  = {1'b1, this_base, TERM_ROTATED, SIDE_ZERO};
    wire [6:0] lane_second = {1'b1, this_base, TERM_ROTATED + 3'd1, SIDE_ZERO};

    // fixed items that follow the open arc, then the next arc's first point
    wire [3:0] after_end   = later_exists ? later_start : seq_count;
    wire [3:0] after_count = after_end - seq_fixed;

    function [6:0] after_item;
        input [3:0] index;
        input [3:0] available;
        input       more;
        input [6:0] item;
        input [6:0] first;
        begin
            if (index < available) begin
                after_item = item;
            end else if ((index == available) & more) begin
                after_item = first;
            end else begin
                after_item = EMPTY;
            end
        end
    endfunction

    wire [6:0] after_0 = after_item(4'd0, after_count, later_exists, fixed_0, later_first);
    wire [6:0] after_1 = after_item(4'd1, after_count, later_exists, fixed_1, later_first);
    wire [6:0] after_2 = after_item(4'd2, after_count, later_exists, fixed_2, later_first);
    wire [6:0] after_3 = after_item(4'd3, after_count, later_exists, fixed_3, later_first);

    // fixed items up to the pending arc, then its first places
    wire [3:0] group_end   = this_exists ? this_start : seq_count;
    wire [3:0] group_count = group_end - seq_fixed;

    function [6:0] group_item;
        input [3:0] index;
        input [3:0] available;
        input       more;
        input       point_valid;
        input [6:0] item;
        input [6:0] first;
        input [6:0] middle;
        input [6:0] point;
        begin
            if (index < available) begin
                group_item = item;
            end else if (!more) begin
                group_item = EMPTY;
            end else if (index - available == 4'd0) begin
                group_item = first;
            end else if (index - available == 4'd1) begin
                group_item = middle;
            end else if (index - available == 4'd2) begin
                group_item = point_valid ? point : EMPTY;
            end else begin
                group_item = point_valid ? middle : EMPTY;
            end
        end
    endfunction

    wire [6:0] group_0 = group_item(4'd0, group_count, this_exists, valid_first, fixed_0, this_first, centre, lane_first);
    wire [6:0] group_1 = group_item(4'd1, group_count, this_exists, valid_first, fixed_1, this_first, centre, lane_first);
    wire [6:0] group_2 = group_item(4'd2, group_count, this_exists, valid_first, fixed_2, this_first, centre, lane_first);
    wire [6:0] group_3 = group_item(4'd3, group_count, this_exists, valid_first, fixed_3, this_first, centre, lane_first);

    // A single rotator gives one arc point per window
    wire second_lane = (LANE_LIMIT == 2'd2) & valid_second;
    wire single_lane = LANE_LIMIT == 2'd1;
    wire place_odd   = seq_place[0];
    wire place_zero  = seq_place == 7'd0;

    reg [27:0] window_items;
    reg [3:0]  after_used;
    reg        arc_ends;
    reg [6:0]  arc_place;

    always @(*) begin
        after_used = 4'd0;
        arc_ends   = 1'b0;
        arc_place  = seq_place + 7'd4;

        if (!seq_in_arc) begin
            window_items = {group_3, group_2, group_1, group_0};
        end else if (place_zero) begin
            if (valid_first) begin
                window_items = {centre, lane_first, centre, this_first};
            end else begin
                window_items = {after_1, after_0, centre, this_first};
                after_used   = 4'd2;
                arc_ends     = 1'b1;
            end
        end else if (!place_odd) begin
            if (valid_first & second_lane) begin
                window_items = {centre, lane_second, centre, lane_first};
            end else if (valid_first & single_lane) begin
                window_items = {EMPTY, EMPTY, centre, lane_first};
                arc_place    = seq_place + 7'd2;
            end else if (valid_first) begin
                window_items = {after_1, after_0, centre, lane_first};
                after_used   = 4'd2;
                arc_ends     = 1'b1;
            end else begin
                window_items = {after_3, after_2, after_1, after_0};
                after_used   = 4'd4;
                arc_ends     = 1'b1;
            end
        end else begin
            if (valid_first & second_lane) begin
                window_items = {lane_second, centre, lane_first, centre};
            end else if (valid_first & single_lane) begin
                window_items = {EMPTY, centre, lane_first, centre};
                arc_place    = seq_place + 7'd3;
            end else if (valid_first) begin
                window_items = {after_0, centre, lane_first, centre};
                after_used   = 4'd1;
                arc_ends     = 1'b1;
            end else begin
                window_items = {after_2, after_1, after_0, centre};
                after_used   = 4'd3;
                arc_ends     = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer next state
    // ------------------------------------------------------------------------

    reg [3:0] next_fixed;
    reg       next_in_arc;
    reg [1:0] next_arc_index;
    reg [6:0] next_place;

    wire [3:0] group_rest = 4'd4 - group_count;

    always @(*) begin
        next_fixed     = seq_fixed;
        next_in_arc    = seq_in_arc;
        next_arc_index = seq_arc_index;
        next_place     = seq_place;

        if (!seq_in_arc) begin
            if (group_count > 4'd4) begin
                next_fixed = seq_fixed + 4'd4;
            end else begin
                next_fixed = group_end;
                if (this_exists) begin
                    next_in_arc = 1'b1;
                    if ((group_rest > 4'd2) & !valid_first) begin
                        next_place = 7'd2;
                    end else begin
                        next_place = {3'd0, group_rest};
                    end
                end
            end
        end else if (!arc_ends) begin
            next_place = arc_place;
        end else begin
            next_arc_index = seq_arc_index + 2'd1;
            next_in_arc    = 1'b0;
            if (after_used < after_count) begin
                next_fixed = seq_fixed + after_used;
            end else begin
                next_fixed = after_end;
                if (later_exists) begin
                    next_in_arc = 1'b1;
                    next_place  = (after_used == after_count) ? 7'd0 : 7'd1;
                end
            end
        end
    end

    wire [23:0] slot_terms = {window_items[26:21], window_items[19:14],
                              window_items[12:7], window_items[5:0]};
    wire [3:0]  slot_valid = {window_items[27], window_items[20],
                              window_items[13], window_items[6]};

    // ------------------------------------------------------------------------
    // Arc-table lookahead
    // ------------------------------------------------------------------------

    // A window that stays in its arc moves the place on by a fixed amount.
    // Every other next window starts at step 1 or 2. Its entries come from
    // tables of constant step, and only the selection waits on the arc
    // compare.
    wire [6:0] stay_place = place_zero  ? 7'd4 :
                            single_lane ? (place_odd ? seq_place + 7'd3 : seq_place + 7'd2) :
                                          seq_place + 7'd4;
    wire [6:0] stay_half  = (stay_place + 7'd1) >> 1;
    wire [5:0] stay_step  = stay_half[5:0];

    wire look_stay = seq_in_arc & ~arc_ends;
    wire look_two  = next_in_arc & ((next_place == 7'd3) | (next_place == 7'd4));

    wire [16*ROTATORS-1:0] load_cos;
    wire [16*ROTATORS-1:0] load_sin;
    wire [16*ROTATORS-1:0] stay_cos;
    wire [16*ROTATORS-1:0] stay_sin;
    wire [16*ROTATORS-1:0] one_cos;
    wire [16*ROTATORS-1:0] one_sin;
    wire [16*ROTATORS-1:0] two_cos;
    wire [16*ROTATORS-1:0] two_sin;

    generate
        for (lane = 0; lane < ROTATORS; lane = lane + 1) begin : g_lookahead
            localparam [5:0] LANE_STEP = lane;

            stk_arc_table u_load_table (
                .arc_class (record_class),
                .step      (6'd1 + LANE_STEP),
                .cos_value (load_cos[16 * lane +: 16]),
                .sin_value (load_sin[16 * lane +: 16])
            );

            stk_arc_table u_stay_table (
                .arc_class (seq_class),
                .step      (stay_step + LANE_STEP),
                .cos_value (stay_cos[16 * lane +: 16]),
                .sin_value (stay_sin[16 * lane +: 16])
            );

            stk_arc_table u_one_table (
                .arc_class (seq_class),
                .step      (6'd1 + LANE_STEP),
                .cos_value (one_cos[16 * lane +: 16]),
                .sin_value (one_sin[16 * lane +: 16])
            );

            stk_arc_table u_two_table (
                .arc_class (seq_class),
                .step      (6'd2 + LANE_STEP),
                .cos_value (two_cos[16 * lane +: 16]),
                .sin_value (two_sin[16 * lane +: 16])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (seq_load) begin
            look_cos <= load_cos;
            look_sin <= load_sin;
        end else if (beat_move) begin
            if (look_stay) begin
                look_cos <= stay_cos;
                look_sin <= stay_sin;
            end else if (look_two) begin
                look_cos <= two_cos;
                look_sin <= two_sin;
            end else begin
                look_cos <= one_cos;
                look_sin <= one_sin;
            end
        end
    end

    // The last-window decision is formed for each outcome of the arc
    // compare and picked by valid_first and valid_second at the end, because
    // seq_load fans out to every sequencer register and must not wait for
    // the next-state logic behind the arc-table lookup.
    function closes_after;
        input [3:0] used;
        begin
            if ((used >= after_count) & later_exists) begin
                closes_after = 1'b0;
            end else if (used < after_count) begin
                closes_after = (seq_fixed + used) >= seq_count;
            end else begin
                closes_after = after_end >= seq_count;
            end
        end
    endfunction

    wire [3:0] used_no_point  = place_zero ? 4'd2 : (place_odd ? 4'd3 : 4'd4);
    wire [3:0] used_one_point = place_odd ? 4'd1 : 4'd2;

    wire last_outside   = (group_count > 4'd4) ? ((seq_fixed + 4'd4) >= seq_count)
                                               : (~this_exists & (group_end >= seq_count));
    wire last_no_point  = closes_after(used_no_point);
    wire last_one_point = ~place_zero & ~single_lane & closes_after(used_one_point);

    assign seq_done = ~seq_in_arc  ? last_outside  :
                      ~valid_first ? last_no_point :
                      second_lane  ? 1'b0          :
                                     last_one_point;

    // The first window starts in the arc when the list begins with one
    wire load_in_arc = record_arc_enable[0] & (record_arc_position[3:0] == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_fixed     <= 4'd0;
            seq_in_arc    <= 1'b0;
            seq_arc_index <= 2'd0;
            seq_place     <= 7'd0;
        end else if (seq_load) begin
            seq_fixed     <= 4'd0;
            seq_in_arc    <= load_in_arc;
            seq_arc_index <= 2'd0;
            seq_place     <= 7'd0;
        end else if (beat_move) begin
            seq_fixed     <= next_fixed;
            seq_in_arc    <= next_in_arc;
            seq_arc_index <= next_arc_index;
            seq_place     <= next_place;
        end
    end

    // The window writer counts subpath ends finished here. The pulse is
    // registered to keep the sequencer decision off its counters.
    reg end_done_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_done_q <= 1'b0;
        end else begin
            end_done_q <= seq_valid & beat_move & seq_done & seq_end;
        end
    end

    assign end_done = end_done_q;

    // Records of solid subpaths loaded, for the window writer's count of the
    // records that wait ahead of the sequencer
    reg solid_load_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            solid_load_q <= 1'b0;
        else
            solid_load_q <= seq_load & record_valid & record_solid;
    end

    assign solid_load = solid_load_q;

    wire [2:0] window_count = {2'b00, slot_valid[0]} + {2'b00, slot_valid[1]} +
                              {2'b00, slot_valid[2]} + {2'b00, slot_valid[3]};
    wire       window_path_end = seq_path_end & seq_done;
    wire       window_valid = seq_valid & ((window_count != 3'd0) | window_path_end);

    // ------------------------------------------------------------------------
    // Beat stage 1: window fields
    // ------------------------------------------------------------------------

    reg               b1_valid;
    reg [2:0]         b1_count;
    reg               b1_path_end;
    reg [23:0]        b1_terms;
    reg [15:0]        b1_ax;
    reg [15:0]        b1_ay;
    reg [15:0]        b1_bx;
    reg [15:0]        b1_by;
    reg signed [14:0] b1_oa_x;
    reg signed [14:0] b1_oa_y;
    reg signed [14:0] b1_ob_x;
    reg signed [14:0] b1_ob_y;
    reg               b1_edges;
    reg               b1_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b1_valid <= 1'b0;
        end else if (beat_move) begin
            b1_valid <= window_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_move) begin
            b1_count    <= window_count;
            b1_path_end <= window_path_end;
            b1_terms    <= slot_terms;
            b1_ax       <= seq_ax;
            b1_ay       <= seq_ay;
            b1_bx       <= seq_bx;
            b1_by       <= seq_by;
            b1_oa_x     <= seq_oa_x;
            b1_oa_y     <= seq_oa_y;
            b1_ob_x     <= seq_ob_x;
            b1_ob_y     <= seq_ob_y;
            b1_edges    <= seq_edges;
            b1_left     <= seq_left;
        end
    end

    reg               b2_valid;
    reg [2:0]         b2_count;
    reg               b2_path_end;
    reg [23:0]        b2_terms;
    reg [15:0]        b2_ax;
    reg [15:0]        b2_ay;
    reg [15:0]        b2_bx;
    reg [15:0]        b2_by;
    reg signed [14:0] b2_oa_x;
    reg signed [14:0] b2_oa_y;
    reg signed [14:0] b2_ob_x;
    reg signed [14:0] b2_ob_y;
    reg signed [14:0] b2_minus_oa_x;
    reg signed [14:0] b2_minus_oa_y;
    reg signed [14:0] b2_minus_ob_x;
    reg signed [14:0] b2_minus_ob_y;
    reg               b2_edges;
    reg               b2_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b2_valid <= 1'b0;
        end else if (beat_move) begin
            b2_valid <= b1_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_move) begin
            b2_count      <= b1_count;
            b2_path_end   <= b1_path_end;
            b2_terms      <= b1_terms;
            b2_ax         <= b1_ax;
            b2_ay         <= b1_ay;
            b2_bx         <= b1_bx;
            b2_by         <= b1_by;
            b2_oa_x       <= b1_oa_x;
            b2_oa_y       <= b1_oa_y;
            b2_ob_x       <= b1_ob_x;
            b2_ob_y       <= b1_ob_y;
            b2_minus_oa_x <= -b1_oa_x;
            b2_minus_oa_y <= -b1_oa_y;
            b2_minus_ob_x <= -b1_ob_x;
            b2_minus_ob_y <= -b1_ob_y;
            b2_edges      <= b1_edges;
            b2_left       <= b1_left;
        end
    end

    // ------------------------------------------------------------------------
    // Beat stage 2: fixed vertex terms
    // ------------------------------------------------------------------------

    // Every vertex is base + offset term + side term + late term. The late
    // term (tip or rotator output) arrives in stage 3, so the rest is summed
    // here to leave one addition for the last stage.
    localparam [1:0] LATE_NONE   = 2'd0;
    localparam [1:0] LATE_TIP    = 2'd1;
    localparam [1:0] LATE_FIRST  = 2'd2;
    localparam [1:0] LATE_SECOND = 2'd3;

    reg        [71:0] partials_x;
    reg        [71:0] partials_y;
    reg        [7:0]  lates;
    reg        [5:0]  term;
    reg signed [15:0] base_x;
    reg signed [15:0] base_y;
    reg signed [14:0] offset_x;
    reg signed [14:0] offset_y;
    reg signed [14:0] side_x;
    reg signed [14:0] side_y;
    reg signed [17:0] partial_x;
    reg signed [17:0] partial_y;
    integer           vertex;

    always @(*) begin
        partials_x = 72'd0;
        partials_y = 72'd0;
        lates      = 8'd0;
        for (vertex = 0; vertex < 4; vertex = vertex + 1) begin
            term   = b2_terms[6 * vertex +: 6];
            base_x = term[5] ? b2_bx : b2_ax;
            base_y = term[5] ? b2_by : b2_ay;

            case (term[4:2])
                TERM_PLUS_OA: begin
                    offset_x = b2_oa_x;
                    offset_y = b2_oa_y;
                end
                TERM_MINUS_OA: begin
                    offset_x = b2_minus_oa_x;
                    offset_y = b2_minus_oa_y;
                end
                TERM_PLUS_OB: begin
                    offset_x = b2_ob_x;
                    offset_y = b2_ob_y;
                end
                TERM_MINUS_OB: begin
                    offset_x = b2_minus_ob_x;
                    offset_y = b2_minus_ob_y;
                end
                default: begin
                    offset_x = 15'sd0;
                    offset_y = 15'sd0;
                end
            endcase

            // (oy, -ox) points ahead of the end, (-oy, ox) behind the start,
            // and a tip from the edges starts at the outer corner O1
            case (term[1:0])
                SIDE_AHEAD_OA: begin
                    side_x = b2_oa_y;
                    side_y = b2_minus_oa_x;
                end
                SIDE_BEHIND_OB: begin
                    side_x = b2_minus_ob_y;
                    side_y = b2_ob_x;
                end
                SIDE_OUTER_OA: begin
                    side_x = ~b2_edges ? 15'sd0 : b2_left ? b2_minus_oa_x : b2_oa_x;
                    side_y = ~b2_edges ? 15'sd0 : b2_left ? b2_minus_oa_y : b2_oa_y;
                end
                default: begin
                    side_x = 15'sd0;
                    side_y = 15'sd0;
                end
            endcase

            case (term[4:2])
                TERM_TIP:            lates[2 * vertex +: 2] = LATE_TIP;
                TERM_ROTATED:        lates[2 * vertex +: 2] = LATE_FIRST;
                TERM_ROTATED + 3'd1: lates[2 * vertex +: 2] = LATE_SECOND;
                default:             lates[2 * vertex +: 2] = LATE_NONE;
            endcase

            partial_x = {{2{base_x[15]}}, base_x} + {{3{offset_x[14]}}, offset_x} +
                        {{3{side_x[14]}}, side_x};
            partial_y = {{2{base_y[15]}}, base_y} + {{3{offset_y[14]}}, offset_y} +
                        {{3{side_y[14]}}, side_y};
            partials_x[18 * vertex +: 18] = partial_x;
            partials_y[18 * vertex +: 18] = partial_y;
        end
    end

    reg               b3_valid;
    reg [2:0]         b3_count;
    reg               b3_path_end;
    reg [71:0]        b3_partials_x;
    reg [71:0]        b3_partials_y;
    reg [7:0]         b3_lates;
    reg               b3_tip_carry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b3_valid <= 1'b0;
        end else if (beat_move) begin
            b3_valid <= b2_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_move) begin
            b3_count      <= b2_count;
            b3_path_end   <= b2_path_end;
            b3_partials_x <= partials_x;
            b3_partials_y <= partials_y;
            b3_lates      <= lates;
            b3_tip_carry  <= b2_left;
        end
    end

    // ------------------------------------------------------------------------
    // Beat stage 3: late term and saturation
    // ------------------------------------------------------------------------

    wire signed [23:0] first_lane_x  = lane_dx[23:0];
    wire signed [23:0] first_lane_y  = lane_dy[23:0];
    wire signed [23:0] second_lane_x = lane_dx[24 * (ARC_LANES - 1) +: 24];
    wire signed [23:0] second_lane_y = lane_dy[24 * (ARC_LANES - 1) +: 24];

    reg        [127:0] vertices;
    reg        [1:0]   late;
    reg signed [23:0]  late_x;
    reg signed [23:0]  late_y;
    reg                carry;
    reg signed [24:0]  sum_x_slot;
    reg signed [24:0]  sum_y_slot;
    integer            slot;

    function [15:0] sat16;
        input signed [24:0] value;
        begin
            if (value > 25'sd32767) begin
                sat16 = 16'h7FFF;
            end else if (value < -25'sd32768) begin
                sat16 = 16'h8000;
            end else begin
                sat16 = value[15:0];
            end
        end
    endfunction

    always @(*) begin
        vertices = 128'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            late = b3_lates[2 * slot +: 2];

            case (late)
                LATE_TIP, LATE_FIRST: begin
                    late_x = first_lane_x;
                    late_y = first_lane_y;
                end
                LATE_SECOND: begin
                    late_x = second_lane_x;
                    late_y = second_lane_y;
                end
                default: begin
                    late_x = 24'sd0;
                    late_y = 24'sd0;
                end
            endcase

            // a left-turn tip is held inverted and completed by this carry
            carry = (late == LATE_TIP) & b3_tip_carry;

            sum_x_slot = {{7{b3_partials_x[18 * slot + 17]}}, b3_partials_x[18 * slot +: 18]} +
                         {late_x[23], late_x} + {24'd0, carry};
            sum_y_slot = {{7{b3_partials_y[18 * slot + 17]}}, b3_partials_y[18 * slot +: 18]} +
                         {late_y[23], late_y} + {24'd0, carry};
            vertices[32 * slot +: 32] = {sat16(sum_y_slot), sat16(sum_x_slot)};
        end
    end

    // ------------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------------

    reg         out_valid;
    reg [2:0]   out_count;
    reg [127:0] out_vertices;
    reg         out_path_end;
    reg [2:0]   skid_count;
    reg [127:0] skid_vertices;
    reg         skid_path_end;

    wire out_free = ~out_valid | gv_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            out_valid  <= skid_valid | b3_valid;
            skid_valid <= 1'b0;
        end else if (beat_move & b3_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            out_count    <= skid_valid ? skid_count : b3_count;
            out_vertices <= skid_valid ? skid_vertices : vertices;
            out_path_end <= skid_valid ? skid_path_end : b3_path_end;
        end
        if (!out_free & beat_move & b3_valid) begin
            skid_count    <= b3_count;
            skid_vertices <= vertices;
            skid_path_end <= b3_path_end;
        end
    end

    // Unused input fields and the dropped low bits of the products
    wire unused = &{1'b0, kg_closing, kg_value[15:12], kg_derived[18:17],
                    dot_full[13:0], dot_plus_one[13:0], cross_full[13:0],
                    cross_reverse[13:0], reach_full[13:0],
                    oa_x_full[13:0], oa_y_full[13:0], ob_x_full[13:0], ob_y_full[13:0],
                    direction_x_abs[16], direction_y_abs[16],
                    ux_full[12:0], uy_full[12:0],
                    span_full[28:27], reach_squared[28],
                    spread_x_full[9:0], spread_y_full[9:0], spread_total[0], spread_shifted[17:0], c_normal[16:0],
                    e_full[15:0], e_offset[15:10], q0_full[38], q0_full[13:0], q_full[16:0],
                    stay_half[6], lane_dx, lane_dy, place_step[6]};

    assign gv_valid    = out_valid;
    assign gv_count    = out_count;
    assign gv_vertices = out_vertices;
    assign gv_path_end = out_path_end;

endmodule
