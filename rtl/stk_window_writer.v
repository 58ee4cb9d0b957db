// ============================================================================
// stk_window_writer.v   input decode, vertex banks and segment issue
// ============================================================================

module stk_window_writer #(
    parameter ROTATORS = 1
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          cfg_clk,
    output wire          cfg_load,
    input  wire          in_valid,
    output wire          in_ready,
    input  wire [47:0]   in_data,
    output wire          vb_we,
    output wire          vb_sel,
    output wire [8:0]    vb_addr,
    output wire [31:0]   vb_wdata,
    input  wire [1:0]    busy_clear,
    input  wire          ring_room,
    input  wire          end_done,
    input  wire          walk_extra,
    input  wire          walk_piece,
    input  wire          walk_done,
    input  wire          piece_taken,
    input  wire          piece_wide,
    input  wire          solid_load,
    input  wire          arc_verdict,
    input  wire [5:0]    arc_rest,
    output wire          wd_valid,
    input  wire          wd_ready,
    output wire [1:0]    wd_kind,
    output wire [15:0]   wd_x0,
    output wire [15:0]   wd_y0,
    output wire [15:0]   wd_x1,
    output wire [15:0]   wd_y1,
    output wire [16:0]   wd_dx,
    output wire [16:0]   wd_dy,
    output wire          wd_parity,
    output wire [7:0]    wd_index,
    output wire          wd_first,
    output wire          wd_closing,
    output wire [3:0]    wd_addr,
    output wire [15:0]   wd_value,
    output wire [19:0]   wd_derived,
    output wire          wd_closed,
    output wire          wd_path_end,
    output wire          wd_empty
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam [1:0] KIND_SEGMENT = 2'd0;
    localparam [1:0] KIND_CONFIG  = 2'd1;
    localparam [1:0] KIND_END     = 2'd2;

    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_START    = 3'd1;
    localparam [2:0] S_CONFIG   = 3'd2;
    localparam [2:0] S_CLOSE    = 3'd3;
    localparam [2:0] S_END      = 3'd4;
    localparam [2:0] S_QUOTIENT = 3'd5;
    localparam [2:0] S_THRESH   = 3'd6;

    reg  [2:0]   state;
    reg  [2:0]   state_next;
    reg          in_ready_q;
    reg          awake;
    reg          open;
    reg          parity;
    reg  [1:0]   busy;
    reg          any_segment;
    reg  [7:0]   segment_index;
    reg  [15:0]  first_x;
    reg  [15:0]  first_y;
    reg  [15:0]  prev_x;
    reg  [15:0]  prev_y;
    reg          start_last;
    reg          end_closed;
    reg          end_path_end;
    reg          out_valid;

    // output register
    reg [1:0]  out_kind;
    reg [15:0] out_x0;
    reg [15:0] out_y0;
    reg [15:0] out_x1;
    reg [15:0] out_y1;
    reg        out_parity;
    reg [7:0]  out_index;
    reg        out_first;
    reg        out_closing;
    reg [3:0]  out_addr;
    reg [15:0] out_value;
    reg [19:0] out_derived;
    reg        out_closed;
    reg        out_path_end;
    reg        out_empty;

    // ------------------------------------------------------------------------
    // Beat decode
    // ------------------------------------------------------------------------

    wire         accept        = in_valid & in_ready_q;
    wire         beat_config   = in_data[47];
    wire         beat_first    = in_data[46];
    wire         beat_last     = in_data[45];
    wire         beat_closed   = in_data[44];
    wire         beat_path_end = in_data[43];
    wire [3:0]   beat_addr     = in_data[43:40];
    wire [15:0]  beat_y        = in_data[31:16];
    wire [15:0]  beat_x        = in_data[15:0];
    wire [15:0]  beat_value    = in_data[15:0];

    wire unused_beat_bits = &{1'b0, in_data[39:32]};

    wire accept_config = accept & beat_config;
    wire accept_vertex = accept & ~beat_config;
    wire accept_start  = accept_vertex & (beat_first | ~open);
    wire accept_next   = accept_vertex & ~beat_first & open;
    wire accept_miter  = accept_config & (beat_addr == 4'd3);

    wire reserved_addr = (beat_addr == 4'd6) | (beat_addr == 4'd7);

    assign cfg_load = accept_config & ~reserved_addr;

    // ------------------------------------------------------------------------
    // Value limiting
    // ------------------------------------------------------------------------

    reg [11:0] limited_half_width;
    reg [12:0] limited_miter_limit;
    reg [3:0]  limited_dash_count;

    always @(*) begin
        if (beat_value[15:12] != 4'd0)
            limited_half_width = 12'hfff;
        else if (beat_value[11:0] == 12'd0)
            limited_half_width = 12'h001;
        else
            limited_half_width = beat_value[11:0];

        if (beat_value < 16'h0100)
            limited_miter_limit = 13'h0100;
        else if (beat_value > 16'h1000)
            limited_miter_limit = 13'h1000;
        else
            limited_miter_limit = beat_value[12:0];

        if (beat_value[3:0] > 4'd8)
            limited_dash_count = 4'd8;
        else
            limited_dash_count = beat_value[3:0];
    end

    // ------------------------------------------------------------------------
    // Pending register copy
    // ------------------------------------------------------------------------

    reg [11:0]  half_width;
    reg [1:0]   join_style;
    reg [1:0]   cap_style;
    reg [12:0]  miter_limit;
    reg [3:0]   dash_count;
    reg [15:0]  dash_offset;
    wire [127:0] dash_entries;

    always @(posedge cfg_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_width   <= 12'h010;
            join_style   <= 2'd0;
            cap_style    <= 2'd0;
            miter_limit  <= 13'h0400;
            dash_count   <= 4'd0;
            dash_offset  <= 16'd0;
        end else if (!beat_addr[3]) begin
            case (beat_addr[2:0])
                3'd0:    half_width  <= limited_half_width;
                3'd1:    join_style  <= beat_value[1:0];
                3'd2:    cap_style   <= beat_value[1:0];
                3'd3:    miter_limit <= limited_miter_limit;
                3'd4:    dash_count  <= limited_dash_count;
                3'd5:    dash_offset <= beat_value;
                default: ;
            endcase
        end
    end

    // One register per dash entry, with a constant slice each, so that every
    // synthesis front end reads the write the same way
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            reg [15:0] value;

            always @(posedge cfg_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 16'd0;
                else if (beat_addr == 4'd8 + entry)
                    value <= beat_value;
            end

            assign dash_entries[16*entry +: 16] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Changed flags
    // ------------------------------------------------------------------------

    reg  [15:0] changed;
    reg  [3:0]  config_addr;
    wire        push_config;
    integer     bit_index;

    always @(*) begin
        config_addr = 4'd0;
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1)
            if (changed[bit_index])
                config_addr = bit_index[3:0];
    end

    wire [15:0] config_set   = cfg_load ? (16'd1 << beat_addr) : 16'd0;
    wire [15:0] config_clear = push_config ? (16'd1 << config_addr) : 16'd0;
    wire [15:0] changed_left = changed & ~config_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            changed <= 16'd0;
        else
            changed <= changed_left | config_set;
    end

    // ------------------------------------------------------------------------
    // Derived values
    // ------------------------------------------------------------------------

    reg [3:0] arc_class;

    always @(*) begin
        if (half_width > 12'd2048)
            arc_class = 4'd8;
        else if (half_width > 12'd1024)
            arc_class = 4'd7;
        else if (half_width > 12'd512)
            arc_class = 4'd6;
        else if (half_width > 12'd256)
            arc_class = 4'd5;
        else if (half_width > 12'd128)
            arc_class = 4'd4;
        else if (half_width > 12'd64)
            arc_class = 4'd3;
        else if (half_width > 12'd32)
            arc_class = 4'd2;
        else if (half_width > 12'd16)
            arc_class = 4'd1;
        else
            arc_class = 4'd0;
    end

    // dash pattern sum as a balanced tree
    wire [15:0] dash_term0 = (dash_count > 4'd0) ? dash_entries[15:0]    : 16'd0;
    wire [15:0] dash_term1 = (dash_count > 4'd1) ? dash_entries[31:16]   : 16'd0;
    wire [15:0] dash_term2 = (dash_count > 4'd2) ? dash_entries[47:32]   : 16'd0;
    wire [15:0] dash_term3 = (dash_count > 4'd3) ? dash_entries[63:48]   : 16'd0;
    wire [15:0] dash_term4 = (dash_count > 4'd4) ? dash_entries[79:64]   : 16'd0;
    wire [15:0] dash_term5 = (dash_count > 4'd5) ? dash_entries[95:80]   : 16'd0;
    wire [15:0] dash_term6 = (dash_count > 4'd6) ? dash_entries[111:96]  : 16'd0;
    wire [15:0] dash_term7 = (dash_count > 4'd7) ? dash_entries[127:112] : 16'd0;

    wire [16:0] dash_pair0 = {1'b0, dash_term0} + {1'b0, dash_term1};
    wire [16:0] dash_pair1 = {1'b0, dash_term2} + {1'b0, dash_term3};
    wire [16:0] dash_pair2 = {1'b0, dash_term4} + {1'b0, dash_term5};
    wire [16:0] dash_pair3 = {1'b0, dash_term6} + {1'b0, dash_term7};
    wire [17:0] dash_quad0 = {1'b0, dash_pair0} + {1'b0, dash_pair1};
    wire [17:0] dash_quad1 = {1'b0, dash_pair2} + {1'b0, dash_pair3};
    wire [18:0] dash_total = {1'b0, dash_quad0} + {1'b0, dash_quad1};

    // The sum is registered to shorten the path. A record that carries it is
    // pushed no earlier than the second cycle after the beat that changed it.
    reg [18:0] dash_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dash_sum <= 19'd0;
        else
            dash_sum <= dash_total;
    end

    wire dash_solid = (dash_count == 4'd0) | (dash_sum == 19'd0);

    // shortest active dash entry in units of 4 pixels, registered like the sum
    wire [9:0] dash_low0 = (dash_count > 4'd0) ? dash_entries[15:6]    : 10'h3ff;
    wire [9:0] dash_low1 = (dash_count > 4'd1) ? dash_entries[31:22]   : 10'h3ff;
    wire [9:0] dash_low2 = (dash_count > 4'd2) ? dash_entries[47:38]   : 10'h3ff;
    wire [9:0] dash_low3 = (dash_count > 4'd3) ? dash_entries[63:54]   : 10'h3ff;
    wire [9:0] dash_low4 = (dash_count > 4'd4) ? dash_entries[79:70]   : 10'h3ff;
    wire [9:0] dash_low5 = (dash_count > 4'd5) ? dash_entries[95:86]   : 10'h3ff;
    wire [9:0] dash_low6 = (dash_count > 4'd6) ? dash_entries[111:102] : 10'h3ff;
    wire [9:0] dash_low7 = (dash_count > 4'd7) ? dash_entries[127:118] : 10'h3ff;

    // The minimum is taken over two cycles. The subpath copies it in the
    // cycle after start_go, and no beat is taken in the start_go cycle, so
    // the entries then are those of two cycles before.
    reg [9:0] dash_min01;
    reg [9:0] dash_min23;
    reg [9:0] dash_min45;
    reg [9:0] dash_min67;
    reg [9:0] dash_shortest;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dash_min01 <= 10'd0;
            dash_min23 <= 10'd0;
            dash_min45 <= 10'd0;
            dash_min67 <= 10'd0;
        end else begin
            dash_min01 <= (dash_low1 < dash_low0) ? dash_low1 : dash_low0;
            dash_min23 <= (dash_low3 < dash_low2) ? dash_low3 : dash_low2;
            dash_min45 <= (dash_low5 < dash_low4) ? dash_low5 : dash_low4;
            dash_min67 <= (dash_low7 < dash_low6) ? dash_low7 : dash_low6;
        end
    end

    wire [9:0] dash_min03 = (dash_min23 < dash_min01) ? dash_min23 : dash_min01;
    wire [9:0] dash_min47 = (dash_min67 < dash_min45) ? dash_min67 : dash_min45;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dash_shortest <= 10'd0;
        else
            dash_shortest <= (dash_min47 < dash_min03) ? dash_min47 : dash_min03;
    end

    // A segment whose length is below the shortest entry crosses at most one
    // boundary. The limit keeps 1/256 and one unit below that entry, because
    // the direction unit's length can exceed max + min/2 of the segment
    // vector by up to 1/512 of it.
    wire [10:0] dash_margin = {1'b0, dash_shortest} - {9'd0, dash_shortest[9:8]} - 11'd1;
    wire [9:0]  dash_limit  = dash_margin[10] ? 10'd0 : dash_margin[9:0];

    // ------------------------------------------------------------------------
    // Miter threshold divider
    // ------------------------------------------------------------------------

    // floor(2^32 / m^2) is taken as floor(floor(2^32 / m) / m), two
    // restoring divisions by m at two quotient bits per cycle.
    reg  [12:0] div_rem;
    reg  [25:0] div_quot;
    reg  [3:0]  div_count;
    reg  [16:0] thr;

    wire        div_second  = (state == S_THRESH);
    wire        div_bit_hi  = div_second & div_quot[17];
    wire        div_bit_lo  = div_second & div_quot[16];
    wire [13:0] div_trial_a = {div_rem, div_bit_hi};
    wire        div_ge_a    = div_trial_a >= {1'b0, miter_limit};
    wire [13:0] div_rem_a   = div_ge_a ? div_trial_a - {1'b0, miter_limit} : div_trial_a;
    wire [13:0] div_trial_b = {div_rem_a[12:0], div_bit_lo};
    wire        div_ge_b    = div_trial_b >= {1'b0, miter_limit};
    wire [13:0] div_rem_b   = div_ge_b ? div_trial_b - {1'b0, miter_limit} : div_trial_b;
    wire [25:0] div_shifted = {div_quot[23:0], div_ge_a, div_ge_b};

    wire unused_div_bits = &{1'b0, div_rem_a[13], div_rem_b[13], div_quot[25:24]};

    wire div_first_done  = (state == S_QUOTIENT) & (div_count == 4'd12);
    wire div_second_done = (state == S_THRESH) & (div_count == 4'd8);

    always @(posedge clk) begin
        if (accept_miter) begin
            div_rem   <= 13'd64;
            div_quot  <= 26'd0;
            div_count <= 4'd0;
        end else if (div_first_done) begin
            div_rem   <= {6'd0, div_shifted[24:18]};
            div_quot  <= div_shifted;
            div_count <= 4'd0;
        end else if ((state == S_QUOTIENT) | (state == S_THRESH)) begin
            div_rem   <= div_rem_b[12:0];
            div_quot  <= div_shifted;
            div_count <= div_count + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            thr <= 17'd4096;
        else if (div_second_done)
            thr <= div_shifted[16:0];
    end

    // ------------------------------------------------------------------------
    // Record sources
    // ------------------------------------------------------------------------

    wire out_free = ~out_valid | wd_ready;

    wire segment_zero = (beat_x == prev_x) & (beat_y == prev_y);
    wire closing_zero = (first_x == prev_x) & (first_y == prev_y);

    // A first vertex is taken before its parity is checked, so that in_ready
    // stays a register. It waits here until the read-back of the earlier
    // subpath of that parity has cleared the busy flag.
    wire start_go = (state == S_START) & ~busy[~parity];

    // Segments are loaded only into an empty output register, so two
    // segments never leave on consecutive cycles.
    wire push_segment = accept_next & ~segment_zero;
    wire push_old_end = accept_start & open;
    wire push_closing = (state == S_CLOSE) & ~closing_zero & ~out_valid;
    wire closing_done = (state == S_CLOSE) & (closing_zero | ~out_valid);
    wire push_end     = (state == S_END) & out_free;

    assign push_config = (start_go | (state == S_CONFIG)) & (changed != 16'd0) & out_free;

    wire push_any_segment = push_segment | push_closing;
    wire push = push_any_segment | push_old_end | push_config | push_end;

    wire [7:0] index_next = (segment_index == 8'd255) ? 8'd2 : segment_index + 8'd1;

    // ------------------------------------------------------------------------
    // Configuration record fields
    // ------------------------------------------------------------------------

    reg [15:0] config_value;
    reg [19:0] config_derived;

    always @(*) begin
        config_value   = 16'd0;
        config_derived = 20'd0;
        case (config_addr)
            4'd0: begin
                config_value   = {4'd0, half_width};
                config_derived = {16'd0, arc_class};
            end
            4'd1: config_value = {14'd0, join_style};
            4'd2: config_value = {14'd0, cap_style};
            4'd3: begin
                config_value   = {3'd0, miter_limit};
                config_derived = {3'd0, thr};
            end
            4'd4: begin
                config_value   = {12'd0, dash_count};
                config_derived = {dash_solid, dash_sum};
            end
            4'd5: config_value = dash_offset;
            4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15: begin
                config_value   = dash_entries[16*config_addr[2:0] +: 16];
                config_derived = {dash_solid, dash_sum};
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer work ahead
    // ------------------------------------------------------------------------

    // A record pushed in cycle t reaches the generator's sequencer in cycle
    // t + 17 when nothing is ahead of it, and a join before a closing segment
    // has no cycle to spare after that. seq_left counts the cycles from now
    // until the sequencer has finished every record charged so far, from the
    // windows that each record takes there, and a covered beat is taken only
    // when its segment would find the sequencer free.
    reg        subpath_solid;
    reg        subpath_round_join;
    reg        subpath_round_solid;
    reg        subpath_round_dashed;
    reg        subpath_bevel;
    reg        subpath_square;
    reg        subpath_round_cap;
    reg [3:0]  subpath_class;
    reg [11:0] subpath_width;
    reg [9:0]  subpath_dash_limit;
    reg        subpath_offset_short;
    reg        start_late;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            subpath_solid        <= 1'b1;
            subpath_round_join   <= 1'b0;
            subpath_round_solid  <= 1'b0;
            subpath_round_dashed <= 1'b0;
            subpath_bevel        <= 1'b0;
            subpath_square       <= 1'b0;
            subpath_round_cap    <= 1'b0;
            subpath_class        <= 4'd0;
            subpath_width        <= 12'h010;
        end else if (start_go) begin
            subpath_solid        <= dash_solid;
            subpath_round_join   <= join_style == 2'd2;
            subpath_round_solid  <= (join_style == 2'd2) & dash_solid;
            subpath_round_dashed <= (join_style == 2'd2) & ~dash_solid;
            subpath_bevel        <= join_style[0];
            subpath_square       <= cap_style == 2'd1;
            subpath_round_cap    <= cap_style == 2'd2;
            subpath_class        <= arc_class;
            subpath_width        <= half_width;
        end
    end

    // The dash limit is first read when the subpath's first segment is
    // checked, three cycles after start_go, so it is copied a cycle late
    // to give the shortest entry its second cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_late           <= 1'b0;
            subpath_dash_limit   <= 10'd0;
            subpath_offset_short <= 1'b0;
        end else begin
            start_late <= start_go;
            if (start_late) begin
                subpath_dash_limit   <= dash_limit;
                subpath_offset_short <= dash_offset[15:6] < dash_shortest;
            end
        end
    end

    // Windows of the two round caps of an open subpath end
    reg [6:0] cap_windows;

    always @(*) begin
        case (subpath_class)
            4'd0:    cap_windows = (ROTATORS >= 2) ? 7'd6  : 7'd8;
            4'd1:    cap_windows = (ROTATORS >= 2) ? 7'd7  : 7'd10;
            4'd2:    cap_windows = (ROTATORS >= 2) ? 7'd9  : 7'd14;
            4'd3:    cap_windows = (ROTATORS >= 2) ? 7'd11 : 7'd18;
            4'd4:    cap_windows = (ROTATORS >= 2) ? 7'd15 : 7'd26;
            4'd5:    cap_windows = (ROTATORS >= 2) ? 7'd20 : 7'd36;
            4'd6:    cap_windows = (ROTATORS >= 2) ? 7'd28 : 7'd52;
            4'd7:    cap_windows = (ROTATORS >= 2) ? 7'd38 : 7'd72;
            default: cap_windows = (ROTATORS >= 2) ? 7'd53 : 7'd102;
        endcase
    end

    // Each record is charged in the cycle after its push, from the output
    // register, so that no input pin reaches the count. It reaches the
    // sequencer 16 cycles after its charge.
    reg charge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            charge <= 1'b0;
        else
            charge <= push_any_segment | push_old_end | push_end;
    end

    wire charge_end     = charge & (out_kind == KIND_END);
    wire charge_segment = charge & ~charge_end;

    // A join is drawn as a fan only beside a sub-segment shorter than the
    // half-width, and a miter or a fan takes two windows. The start point
    // moved by the half-width either way is registered every cycle, so that
    // at a charge it holds the pushed segment's own, and the end point is
    // compared with it without a subtraction before the compare.
    reg [17:0] start_upper_x;
    reg [17:0] start_lower_x;
    reg [17:0] start_upper_y;
    reg [17:0] start_lower_y;

    always @(posedge clk) begin
        start_upper_x <= {{2{prev_x[15]}}, prev_x} + {6'd0, subpath_width};
        start_lower_x <= {{2{prev_x[15]}}, prev_x} - {6'd0, subpath_width};
        start_upper_y <= {{2{prev_y[15]}}, prev_y} + {6'd0, subpath_width};
        start_lower_y <= {{2{prev_y[15]}}, prev_y} - {6'd0, subpath_width};
    end

    function beyond;
        input [15:0] finish;
        input [17:0] upper;
        input [17:0] lower;
        begin
            beyond = ({~finish[15], finish[15], finish[15], finish[14:0]} > {~upper[17], upper[16:0]}) |
                     ({~finish[15], finish[15], finish[15], finish[14:0]} < {~lower[17], lower[16:0]});
        end
    endfunction

    wire long_segment = beyond(out_x1, start_upper_x, start_lower_x) |
                        beyond(out_y1, start_upper_y, start_lower_y);

    wire [16:0] extent_x = wd_dx[16] ? -wd_dx : wd_dx;
    wire [16:0] extent_y = wd_dy[16] ? -wd_dy : wd_dy;

    reg long_last;
    reg long_first;

    always @(posedge clk) begin
        if (charge_segment) begin
            long_last <= long_segment;
            if (out_first)
                long_first <= long_segment;
        end
    end

    wire join_single    = subpath_bevel & long_last & long_segment;
    wire close_single   = long_last & long_first;
    wire segment_single = ~out_first & join_single & subpath_solid;

    // Two segments that both lie within 14 degrees of the same axis
    // direction turn by 28 degrees at most, so the inner reach of their
    // join is below half the half-width. A bevel between two such segments
    // longer than that is no fan either. This is known only after the
    // charge, so the window is given back in the next cycle, when every
    // record charged so far has that segment ahead of it.
    wire       near_x    = {extent_y[14:0], 2'b00} < extent_x;
    wire       near_y    = {extent_x[14:0], 2'b00} < extent_y;
    wire [1:0] near_way  = {near_x, near_x ? wd_dx[16] : wd_dy[16]};
    wire       near_half = (extent_x > {6'd0, subpath_width[11:1]}) | (extent_y > {6'd0, subpath_width[11:1]});
    wire       near_axis = (near_x & ~|extent_y[16:15]) | (near_y & ~|extent_x[16:15]);

    reg        near_last;
    reg  [1:0] near_last_way;

    always @(posedge clk) begin
        if (charge_segment) begin
            near_last     <= near_axis & near_half;
            near_last_way <= near_way;
        end
    end

    wire near_single = ~out_first & subpath_solid & subpath_bevel & ~segment_single &
                       near_last & near_axis & near_half & (near_way == near_last_way);

    reg [6:0] end_windows;

    always @(*) begin
        if (out_empty)
            end_windows = 7'd1;
        else if (out_closed)
            end_windows = (close_single & ~subpath_round_join) ? 7'd1 : 7'd2;
        else if (subpath_round_cap)
            end_windows = cap_windows;
        else if (subpath_square)
            end_windows = 7'd3;
        else
            end_windows = 7'd1;
    end

    // A path end pads its last word, which can take a second word and so a
    // second cycle of the packer. A record of one window that has to wait
    // for the sequencer waits in the generator's hold register, and stage 5
    // loads the record behind it only once that register is free, a cycle
    // after a direct load would have taken it. Records of a dashed subpath
    // reach the sequencer up to two cycles later than a solid segment, its
    // pieces behind the walker's split stages and its end record when no
    // piece was there to request its read-back early, and a dashed
    // segment's first piece a cycle later still when it leaves on the
    // second step. The end of a solid subpath of one segment waits a cycle
    // for its read-back, hidden behind the two windows of that segment.
    reg  [11:0] seq_left;
    wire        arc_busy;
    wire [7:0]  arc_windows;
    wire        arc_wait;
    reg         arc_waited;

    wire       charge_dash = charge_segment & ~subpath_solid;
    wire       charge_pad  = charge_end & out_path_end & ~out_empty;
    wire       charge_late = (seq_left > 12'd16) | arc_waited;
    wire       charge_held = (end_windows == 7'd1) & charge_late;
    wire [7:0] charge_cycles = charge_end ? {1'b0, end_windows} + {7'd0, charge_pad | charge_held} : 8'd2;

    // A segment of one window takes a cycle less unless it is held, which
    // is known late and so taken off with the late terms
    wire       charge_single = charge_segment & segment_single & ~charge_late;

    reg near_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            near_drop <= 1'b0;
        else
            near_drop <= charge_segment & near_single & ~charge_late;
    end

    // A record that waits at the dash walker arrives later by the wait.
    // Both floors are registered, from the subpath that the next charge
    // belongs to.
    reg  [5:0] floor_segment;
    reg  [5:0] floor_end;

    wire [5:0] charge_floor = charge_end ? floor_end : floor_segment;

    // The arcs of a solid round-joined subpath are bounded from its segment
    // vectors and added nine cycles after their charge, or with the
    // generator's verdict near a reversal. Covered beats wait for them. The
    // count runs low meanwhile, so records charged then are taken as held,
    // dashed segments as slow, and no gap margin is kept.
    stk_arc_bound #(
        .ROTATORS (ROTATORS)
    ) u_arc_bound (
        .clk             (clk),
        .rst_n           (rst_n),
        .segment_valid   (charge_segment & subpath_round_solid),
        .segment_first   (out_first),
        .closing_valid   (charge_end & subpath_round_solid & out_closed & ~out_empty),
        .size_x          (extent_x[15:0]),
        .size_y          (extent_y[15:0]),
        .negative_x      (wd_dx[16]),
        .negative_y      (wd_dy[16]),
        .arc_class       (subpath_class),
        .verdict         (arc_verdict),
        .verdict_windows (arc_rest),
        .busy            (arc_busy),
        .windows         (arc_windows)
    );

    // Round joins of dashed subpaths fall where the dash is on, which is not
    // known here. The end of such a subpath holds later joins until the
    // sequencer has finished it, and the records ahead of it are finished by
    // then. Records charged meanwhile add up without counting down, because
    // they may wait behind it. Pieces that the walker emits for segments
    // ahead of that end are not added, because they are finished with it.
    reg        unsettled;
    reg  [5:0] ends_charged;
    reg  [5:0] ends_done;
    reg  [5:0] unsettled_end;

    wire settle_end     = charge_end & subpath_round_dashed;
    wire charge_settled = charge & ~subpath_round_dashed;
    wire unsettled_done = end_done & (ends_done == unsettled_end);
    wire unsettled_next = settle_end | (unsettled & ~unsettled_done);

    // Arc windows gather in arc_pending and go into the count in a cycle
    // without a charge, so that no adder is added to its path. The count is
    // low from the cycle after a request until its windows are in, and
    // covered beats wait until then. A record charged in the request's own
    // cycle is ahead of that arc.
    reg  [8:0] arc_pending;

    assign arc_wait = arc_busy | (charge_settled & (arc_pending != 9'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arc_pending <= 9'd0;
            arc_waited  <= 1'b0;
        end else begin
            arc_pending <= (charge_settled ? arc_pending : 9'd0) + {1'b0, arc_windows};
            arc_waited  <= arc_wait;
        end
    end

    // The direction unit stops as a whole while the generator's front stages
    // and input are full, and a covered segment inside it then falls behind
    // its 17 cycles even when the sequencer is free by then. A round-joined
    // subpath can leave many records waiting in those stages, because its
    // beats do not wait for the sequencer. Records of solid subpaths are
    // numbered, and covered beats wait while more than five of them are ahead
    // up to the last round-joined one charged while the sequencer was busy.
    reg  [5:0] solid_charged;
    reg  [5:0] solid_loaded;
    reg  [5:0] queued_last;
    reg        queued_open;

    wire       charge_solid  = charge & subpath_solid;
    wire       charge_queued = charge_solid & subpath_round_join & ((seq_left > 12'd16) | arc_waited);
    wire [5:0] solid_number  = solid_charged + 6'd1;
    wire [5:0] loaded_next   = solid_loaded + {5'd0, solid_load};
    wire [5:0] queued_ahead  = queued_last - solid_loaded;
    wire       queued_done   = solid_load & (loaded_next == queued_last);
    wire       crowded       = (queued_open & (queued_ahead > 6'd5)) | (charge & subpath_round_solid);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solid_charged <= 6'd0;
            solid_loaded  <= 6'd0;
            queued_last   <= 6'd0;
            queued_open   <= 1'b0;
        end else begin
            solid_charged <= solid_charged + {5'd0, charge_solid};
            solid_loaded  <= loaded_next;
            if (charge_queued)
                queued_last <= solid_number;
            queued_open <= charge_queued | (queued_open & ~queued_done);
        end
    end

    // ------------------------------------------------------------------------
    // Dashed segments
    // ------------------------------------------------------------------------

    // A dashed segment is charged at its push with the two windows of its
    // first piece. The rest is known only once the dash walker has stepped
    // through it: a window more when the first piece is a wide one, and
    // every further piece, counted in rest_open until they are known. A
    // segment that crosses at most one boundary takes two walker steps at
    // most, which walk_busy counts for the records behind it. Longer
    // segments hold covered beats until the walker has finished them.

    // max + min/2 of the segment vector in units of 4 pixels, rounded up
    wire [11:0] reach_x = {1'b0, extent_x[16:6]} + {2'b00, extent_y[16:7]} + 12'd1;
    wire [11:0] reach_y = {1'b0, extent_y[16:6]} + {2'b00, extent_x[16:7]} + 12'd1;

    reg        check_valid;
    reg [11:0] check_reach_x;
    reg [11:0] check_reach_y;
    reg        check_first;
    reg        check_wide;
    reg        check_placed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            check_valid <= 1'b0;
        else
            check_valid <= charge_dash;
    end

    always @(posedge clk) begin
        if (charge_dash) begin
            check_reach_x <= reach_x;
            check_reach_y <= reach_y;
            check_first   <= out_first;
            check_wide    <= ~subpath_bevel;
            check_placed  <= ~subpath_round_join;
        end
    end

    // No first vertex is taken within three cycles of a segment push, so the
    // subpath limit is still the segment's own here
    wire check_short = (check_reach_x < {2'b00, subpath_dash_limit}) &
                       (check_reach_y < {2'b00, subpath_dash_limit}) &
                       (~check_first | subpath_offset_short);
    wire check_bounded = check_placed & check_short;

    // Dashed segments in walker order: placed, bounded, wide
    reg [47:0] walk_queue;
    reg [3:0]  walk_write;
    reg [3:0]  walk_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_write <= 4'd0;
            walk_read  <= 4'd0;
        end else begin
            if (check_valid)
                walk_write <= walk_write + 4'd1;
            if (walk_done)
                walk_read <= walk_read + 4'd1;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_walk_slot
            always @(posedge clk) begin
                if (check_valid & (walk_write == slot))
                    walk_queue[3*slot +: 3] <= {check_placed, check_bounded, check_wide};
            end
        end
    endgenerate

    wire [2:0] walk_head    = walk_queue[3*walk_read +: 3];
    wire       head_placed  = walk_head[2];
    wire       head_bounded = walk_head[1];
    wire       head_wide    = walk_head[0];

    // The first piece of a placed segment has its two windows charged
    // already
    reg head_emitted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            head_emitted <= 1'b0;
        else if (walk_done)
            head_emitted <= 1'b0;
        else if (walk_piece)
            head_emitted <= 1'b1;
    end

    wire piece_first = head_placed & ~head_emitted;

    // Pieces between the walker and the generator: first, wide
    reg [15:0] piece_queue;
    reg [2:0]  piece_write;
    reg [2:0]  piece_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            piece_write <= 3'd0;
            piece_read  <= 3'd0;
        end else begin
            if (walk_piece)
                piece_write <= piece_write + 3'd1;
            if (piece_taken)
                piece_read <= piece_read + 3'd1;
        end
    end

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_piece_slot
            always @(posedge clk) begin
                if (walk_piece & (piece_write == slot))
                    piece_queue[2*slot +: 2] <= {piece_first, head_wide};
            end
        end
    endgenerate

    wire [1:0] piece_head       = piece_queue[2*piece_read +: 2];
    wire       piece_head_first = piece_head[1];
    wire       piece_head_wide  = piece_head[0];

    // Windows not yet known
    reg  [4:0] wide_open;
    reg  [3:0] pieces_open;

    reg  [6:0] rest_open;

    wire       done_bounded  = walk_done & head_bounded;
    wire       bounded_in    = check_valid & check_bounded;
    wire       wide_in       = bounded_in & check_wide;
    wire       wide_piece    = walk_piece & piece_first & head_wide;
    wire       wide_done     = done_bounded & head_wide;
    wire       wide_taken    = piece_taken & piece_head_first & piece_head_wide;
    wire       piece_in      = walk_piece & ~piece_first;
    wire       piece_out     = piece_taken & ~piece_head_first;

    wire [4:0] wide_open_next    = wide_open + {4'd0, wide_in} + {4'd0, wide_piece} -
                                   {4'd0, wide_done} - {4'd0, wide_taken};
    wire [3:0] pieces_open_next  = pieces_open + {3'd0, piece_in} - {3'd0, piece_out};
    wire [6:0] rest_open_next    = {2'b00, wide_open_next} + {2'b00, pieces_open_next, 1'b0} +
                                   {3'd0, pieces_open_next};

    // change of the open work in this cycle, -5 to +5
    wire [4:0] rest_change = {4'd0, wide_in} + {4'd0, wide_piece} - {4'd0, wide_done} - {4'd0, wide_taken} +
                             {3'd0, piece_in, piece_in} - {3'd0, piece_out, piece_out};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wide_open      <= 5'd0;
            pieces_open    <= 4'd0;
            rest_open      <= 7'd0;
        end else begin
            wide_open      <= wide_open_next;
            pieces_open    <= pieces_open_next;
            rest_open      <= rest_open_next;
        end
    end

    // ------------------------------------------------------------------------
    // Segments that end in a gap
    // ------------------------------------------------------------------------

    // seq_left is the largest, over the records charged, of a record's
    // arrival plus the windows from it on. A placed segment that the walker
    // finds wholly inside a gap gives back its two windows, but seq_left may
    // drop only as far as the terms of the records behind it allow. Each
    // segment not yet walked therefore keeps how far, up to two cycles, the
    // terms behind it stay below seq_left. A record charged later sets it
    // from its own distance to the count.
    wire [1:0] charge_room = (seq_left >= {6'd0, charge_floor} + 12'd2) ? 2'd2 :
                             (seq_left >= {6'd0, charge_floor} + 12'd1) ? 2'd1 : 2'd0;
    wire       piece_alone  = piece_taken & ~piece_head_first & (seq_left < 12'd5);
    wire       margin_clear = settle_end | unsettled | piece_alone | arc_waited;

    reg  [31:0] margin_behind;

    // A record charged in this cycle is behind the head too
    wire [1:0] head_stored = margin_behind[2*walk_read +: 2];
    wire [1:0] head_behind = (charge_settled & (charge_room < head_stored)) ? charge_room : head_stored;
    wire       head_known  = head_placed & ~margin_clear;
    wire       gap_segment = walk_done & head_known & ~head_emitted & ~walk_piece;
    wire [1:0] gap_return  = gap_segment ? head_behind : 2'd0;
    wire [1:0] margin_loss = gap_return;

    function [1:0] margin_step;
        input [1:0] value;
        input       charged;
        input [1:0] room;
        input [1:0] loss;
        reg   [1:0] low;
        begin
            low = (charged & (room < value)) ? room : value;
            margin_step = (low > loss) ? low - loss : 2'd0;
        end
    endfunction

    generate
        for (slot = 0; slot < 16; slot = slot + 1) begin : g_margin
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    margin_behind[2*slot +: 2] <= 2'd0;
                else if (margin_clear)
                    margin_behind[2*slot +: 2] <= 2'd0;
                else if (check_valid & (walk_write == slot))
                    margin_behind[2*slot +: 2] <= margin_step(2'd2, charge_settled, charge_room, margin_loss);
                else
                    margin_behind[2*slot +: 2] <= margin_step(margin_behind[2*slot +: 2], charge_settled,
                                                            charge_room, margin_loss);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Walker timing
    // ------------------------------------------------------------------------

    // A covered segment must reach the dash walker with its split stages
    // empty and nothing waiting ahead of it, or it follows other records
    // through both stages or waits behind them, and a join before a closing
    // segment has no cycle for that. A record reaches the walker 9 cycles
    // after its charge. A dashed segment of at most one boundary takes two
    // steps there and leaves its pieces in the split stages for two cycles
    // more, and a record close behind it follows them, a cycle late at
    // most. A covered segment is therefore charged no sooner than four
    // cycles after a dashed segment or a record that may follow one. The
    // end record of a dashed subpath whose pieces all fell in gaps requests
    // its read-back itself and holds the generator's input until two cycles
    // after the grant, so a covered segment keeps eight cycles behind it
    // unless the walker has emitted a piece of that subpath before the end
    // passes.
    reg        drew;
    reg        drew_armed;
    reg  [3:0] first_slot;

    wire first_walked = drew_armed & (walk_read == first_slot);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drew       <= 1'b0;
            drew_armed <= 1'b0;
            first_slot <= 4'd0;
        end else if (check_valid & check_first) begin
            drew       <= 1'b0;
            drew_armed <= 1'b1;
            first_slot <= walk_write;
        end else if (first_walked) begin
            drew_armed <= 1'b0;
            drew       <= walk_piece;
        end else if (~drew_armed & walk_piece) begin
            drew       <= 1'b1;
        end
    end

    reg pass;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pass <= 1'b0;
        else
            pass <= push;
    end

    reg  [2:0] walk_risk;

    wire       pass_dashed = pass & ~subpath_solid & (out_kind != KIND_CONFIG);
    wire       pass_end    = pass_dashed & (out_kind == KIND_END);
    wire [2:0] risk_left   = (walk_risk != 3'd0) ? walk_risk - 3'd1 : 3'd0;
    wire [2:0] risk_set    = (pass_end & ~drew) ? 3'd7 : 3'd3;
    wire       risk_pass   = pass_dashed | (pass & (walk_risk != 3'd0));
    wire [2:0] walk_risk_next = (risk_pass & (risk_set > risk_left)) ? risk_set : risk_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            walk_risk <= 3'd0;
        else
            walk_risk <= walk_risk_next;
    end

    // A segment pushed next is charged two cycles from now, and a record
    // pushed now, one. Only records pushed without a beat are seen here,
    // because in_ready is decided as if no beat were taken.
    wire push_held  = push_closing | push_config | push_end;
    wire walk_clear = (walk_risk_next <= 3'd1) & ~(push_held & (walk_risk_next != 3'd0));

    // The walker takes a cycle for every record and, for a dashed segment
    // that crosses at most one boundary, two at most. walk_busy counts the
    // cycles until it has finished every record passed so far, and a record
    // passed now waits there for any of them beyond the nine cycles of its
    // own way. Longer segments are covered by dash_slow.
    reg  [4:0] walk_busy;

    wire       pass_segment = pass & (out_kind == KIND_SEGMENT) & ~subpath_solid;
    wire [4:0] walk_start   = (walk_busy > 5'd9) ? walk_busy : 5'd9;
    wire [5:0] walk_taken   = {1'b0, walk_start} + {4'd0, pass_segment, ~pass_segment};
    wire [5:0] walk_after   = pass ? walk_taken : {1'b0, walk_busy};
    wire [4:0] walk_busy_next = (walk_after == 6'd0)  ? 5'd0  :
                                (walk_after > 6'd31)  ? 5'd31 : walk_after[4:0] - 5'd1;

    wire       solid_next = start_go ? dash_solid : subpath_solid;
    wire [4:0] walk_late  = (walk_busy_next > 5'd9) ? walk_busy_next - 5'd9 : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_busy     <= 5'd0;
            floor_segment <= 6'd16;
            floor_end     <= 6'd16;
        end else begin
            walk_busy     <= walk_busy_next;
            floor_segment <= (solid_next ? 6'd16 : 6'd19) + {1'b0, walk_late};
            floor_end     <= (solid_next ? 6'd16 : 6'd18) + {1'b0, walk_late};
        end
    end

    // A covered segment taken next passes the cycle after, behind any
    // record pushed now
    wire walk_fits = walk_busy_next <= (push_held ? 5'd9 : 5'd10);

    // Longer segments, whose steps have no bound, and dashed segments charged
    // behind a long queue for the sequencer, which fill the generator's
    // front stages and the walker's output, make covered beats wait until
    // every dashed segment has passed the walker and every piece has reached
    // the generator
    reg  dash_slow;

    wire dash_drained   = (walk_write == walk_read) & (piece_write == piece_read) & ~check_valid;
    wire dash_slow_next = (check_valid & ~check_bounded) | (charge_dash & ((seq_left > 12'd24) | arc_waited)) |
                          (dash_slow & ~dash_drained);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            dash_slow <= 1'b0;
        else
            dash_slow <= dash_slow_next;
    end

    // While covered beats wait, the steps of the walker are not added to
    // the count, because the pieces they emit are charged on their own.
    // The dashed records that may be behind them are held by a floor of
    // their own instead: three windows for every dashed segment not yet
    // walked, and the ends of dashed subpaths charged since the walker last
    // drained, after the count or, behind a step, after the ten cycles from
    // its report to the sequencer. The floor joins the count once the wait
    // is over, so that the pieces charged meanwhile do not add to it. Its
    // terms are registered, which leaves it a cycle high. The end of a
    // round-joined subpath clears it with the count.
    reg  [7:0]  dash_ends;
    reg  [8:0]  dash_behind;
    reg  [9:0]  dash_stepped;
    reg         dash_step;
    reg  [12:0] dash_floor;

    wire [8:0]  ends_sum         = {1'b0, dash_ends} + ((charge_end & ~subpath_solid) ? {1'b0, charge_cycles} : 9'd0);
    wire [7:0]  dash_ends_next   = dash_drained ? 8'd0 : ends_sum[8] ? 8'hff : ends_sum[7:0];
    wire [4:0]  dash_unwalked    = {1'b0, walk_write - walk_read} + {4'd0, check_valid} + {4'd0, charge_dash};
    wire [8:0]  dash_behind_next = {3'd0, dash_unwalked, 1'b0} + {4'd0, dash_unwalked} + {1'b0, dash_ends_next};
    wire [12:0] dash_counted     = {1'b0, seq_left} + {4'd0, dash_behind};
    wire [12:0] dash_event       = (dash_step & (seq_left < 12'd9)) ? {3'd0, dash_stepped} : dash_counted;
    wire [12:0] dash_kept        = (dash_floor != 13'd0) ? dash_floor - 13'd1 : 13'd0;
    wire [12:0] dash_floor_next  = settle_end                           ? 13'd0      :
                                   (dash_slow & (dash_event > dash_kept)) ? dash_event : dash_kept;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dash_ends    <= 8'd0;
            dash_behind  <= 9'd0;
            dash_stepped <= 10'd9;
            dash_step    <= 1'b0;
            dash_floor   <= 13'd0;
        end else begin
            dash_ends    <= dash_ends_next;
            dash_behind  <= dash_behind_next;
            dash_stepped <= {1'b0, dash_behind_next} + 10'd9;
            dash_step    <= walk_extra;
            dash_floor   <= dash_floor_next;
        end
    end

    // The floor that joins the count, registered with its gate
    reg  [11:0] count_floor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count_floor <= 12'd0;
        else
            count_floor <= dash_slow_next      ? 12'd0   :
                           dash_floor_next[12] ? 12'hfff : dash_floor_next[11:0];
    end

    wire count_high = count_floor > seq_left;

    // ------------------------------------------------------------------------
    // Pieces ahead of the unsettled end
    // ------------------------------------------------------------------------

    // The dashed segments not yet walked when a round-joined dashed end is
    // charged are ahead of it, and so are the pieces queued then and every
    // piece that those segments emit later. Both are counted down in walker
    // and generator order. A piece is left out of the count only while the
    // sequencer is unsettled, and each unsettled stretch starts from the
    // number taken at its own end.
    reg  [4:0] ahead_walks;
    reg  [3:0] ahead_pieces;
    reg        ahead_held;

    wire       walk_ahead        = settle_end | (ahead_walks != 5'd0);
    wire       piece_ahead       = settle_end | ahead_held;
    wire [2:0] pieces_queued     = piece_write - piece_read;
    wire [4:0] ahead_walks_base  = settle_end ? dash_unwalked : ahead_walks;
    wire [3:0] ahead_pieces_base = settle_end ? {1'b0, pieces_queued} : ahead_pieces;
    wire [4:0] ahead_walks_next  = ahead_walks_base - {4'd0, walk_done & walk_ahead};
    wire [3:0] ahead_pieces_next = ahead_pieces_base + {3'd0, walk_piece & walk_ahead} -
                                   {3'd0, piece_taken & piece_ahead};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_walks  <= 5'd0;
            ahead_pieces <= 4'd0;
            ahead_held   <= 1'b0;
        end else begin
            ahead_walks  <= ahead_walks_next;
            ahead_pieces <= ahead_pieces_next;
            ahead_held   <= (ahead_pieces_next != 4'd0) & unsettled_next;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer count
    // ------------------------------------------------------------------------

    // The first piece of a placed segment adds its wide window, and every
    // other piece is charged from the generator's input, five cycles ahead
    // of the sequencer
    wire [2:0] piece_cycles = piece_wide ? 3'd3 : 3'd2;

    // A charge starts from its arrival at the earliest, and any other piece
    // from five cycles. A piece taken with a charge follows it. The floors
    // come from registers, so that only the choice waits on the charge.
    wire [5:0]  seq_floor    = charge_settled ? charge_floor : piece_out ? 6'd5 : 6'd0;
    wire        left_up      = seq_left > {6'd0, seq_floor};
    wire        floor_up     = count_floor > {6'd0, seq_floor};
    wire        seq_kept_up  = count_high ? floor_up : left_up;
    wire [11:0] seq_base     = ~seq_kept_up ? {6'd0, seq_floor} : count_high ? count_floor : seq_left;
    wire [8:0]  charge_add   = charge_settled ? {1'b0, charge_cycles} : arc_pending;
    wire [2:0]  piece_add    = (~piece_taken | ahead_held) ? 3'd0 :
                               piece_head_first            ? {2'b00, piece_wide} : piece_cycles;
    wire [2:0]  late_add     = piece_add;
    wire        late_drop    = (charge_settled & charge_single) | (near_drop & seq_kept_up);
    wire [12:0] base_late    = {1'b0, seq_base} + {4'd0, charge_add};

    // The windows given back leave with the cycle's own count-down
    wire [2:0]  seq_step = {1'b0, gap_return} + {2'b00, ~unsettled};

    // The late terms, -4 to +3 in all, are added last. The count stops at
    // 4095, which only records charged while the sequencer is unsettled can
    // reach, because they add up without counting down.
    wire [3:0]  late_total  = {1'b0, late_add} - {3'd0, late_drop};
    wire [3:0]  late_change = late_total - {1'b0, seq_step};
    wire [12:0] seq_total   = base_late + {{9{late_total[3]}}, late_total};
    wire [12:0] seq_less    = base_late + {{9{late_change[3]}}, late_change};
    wire        seq_above   = seq_total > {10'd0, seq_step};
    wire [12:0] seq_kept    = seq_above ? seq_less : seq_total;

    wire [11:0] seq_left_next = settle_end                ? 12'd0 :
                                ~seq_above & ~unsettled   ? 12'd0 :
                                seq_kept[12]              ? 12'hfff : seq_kept[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_left      <= 12'd0;
            unsettled     <= 1'b0;
            ends_charged  <= 6'd0;
            ends_done     <= 6'd0;
            unsettled_end <= 6'd0;
        end else begin
            seq_left     <= seq_left_next;
            unsettled    <= unsettled_next;
            ends_charged <= ends_charged + {5'd0, charge_end};
            ends_done    <= ends_done + {5'd0, end_done};
            if (settle_end)
                unsettled_end <= ends_charged;
        end
    end

    // The next count may reach max(17 - rest, 0), with rest the open dashed
    // work after this cycle. The base, with the terms known from registers,
    // is set against the late terms of this cycle, so that no adder of the
    // count lies on in_ready. Below the count-down an unsettled count keeps
    // its value, and that case is tested apart.
    wire       base_near = (seq_base < 12'd32);
    wire [9:0] span_zero = {5'd0, seq_base[4:0]} + {1'b0, charge_add};
    wire [9:0] span_room = span_zero + {3'd0, rest_open} - 10'd17;
    wire [9:0] late_zero = {9'd0, late_drop} - {7'd0, late_add};
    wire [9:0] late_step = late_zero + {7'd0, seq_step};
    wire [9:0] late_room = late_zero - {{5{rest_change[4]}}, rest_change};
    wire [9:0] late_full = late_room + {7'd0, seq_step};

    function at_most;
        input [9:0] span;
        input [9:0] limit;
        begin
            at_most = {~span[9], span[8:0]} <= {~limit[9], limit[8:0]};
        end
    endfunction

    wire fit_room    = base_near & at_most(span_room, late_full);
    wire fit_step    = base_near & at_most(span_zero, late_step);
    wire fit_settled = base_near & (at_most(span_room, late_room) | at_most(span_zero, late_zero));
    wire seq_fits    = (fit_room | fit_step) & (~unsettled | ~fit_step | fit_settled);

    // Only solid subpaths with miter or bevel joins wait, because the latency
    // limit binds no other join. A dashed segment is judged in the cycle
    // after its charge, and beats wait for that too.
    wire covered_start = dash_solid & (join_style != 2'd2);
    wire covered       = start_go ? covered_start : subpath_solid & ~subpath_round_join;
    wire dash_clear    = ~charge_dash & ~check_valid & walk_clear & ~dash_slow;
    wire flow_clear    = ~covered | (ring_room & ~unsettled_next & ~arc_wait & ~crowded & dash_clear & walk_fits & seq_fits);

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire config_last = (changed_left == 16'd0);

    // Next state without a beat, and with one
    reg [2:0] state_on;

    always @(*) begin
        state_on = state;
        case (state)
            S_IDLE: ;
            S_START: begin
                if (start_go & (changed != 16'd0) & ~(push_config & config_last))
                    state_on = S_CONFIG;
                else if (start_go)
                    state_on = start_last ? S_END : S_IDLE;
            end
            S_CONFIG: begin
                if (push_config & config_last)
                    state_on = start_last ? S_END : S_IDLE;
            end
            S_CLOSE: begin
                if (closing_done)
                    state_on = S_END;
            end
            S_END: begin
                if (push_end)
                    state_on = S_IDLE;
            end
            S_QUOTIENT: begin
                if (div_first_done)
                    state_on = S_THRESH;
            end
            S_THRESH: begin
                if (div_second_done)
                    state_on = S_IDLE;
            end
            default: state_on = S_IDLE;
        endcase
    end

    always @(*) begin
        state_next = state_on;
        if (state == S_IDLE) begin
            if (accept_miter)
                state_next = S_QUOTIENT;
            else if (accept_start)
                state_next = S_START;
            else if (accept_next & beat_last)
                state_next = beat_closed ? S_CLOSE : S_END;
        end
    end

    wire open_on   = start_go | (open & ~push_end);
    wire open_next = start_go | (open & ~accept_start & ~push_end);
    wire out_valid_next = push | (out_valid & ~wd_ready);

    // A beat that finds the subpath closed never loads the output register,
    // so in_ready need not wait for it to drain. Beats of an open covered
    // subpath also wait for ring space and until the records ahead leave the
    // sequencer in time for a segment pushed with them.
    //
    // in_ready is decided as if no beat were taken. A beat taken now clears
    // it, unless it leaves the state, the subpath and the output register as
    // they were, as a configuration beat other than the miter limit or a
    // zero-length segment that does not end the subpath does. This keeps
    // in_valid and the beat's segment compare off the long path.
    wire out_held  = push_held | (out_valid & ~wd_ready);
    wire ready_on  = awake & (state_on == S_IDLE) & (~open_on | (~out_held & flow_clear));
    wire beat_kept = beat_config ? (beat_addr != 4'd3) : open & ~beat_first & ~beat_last & segment_zero;
    wire in_ready_next = ready_on & (~accept | beat_kept);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= S_IDLE;
            awake      <= 1'b0;
            in_ready_q <= 1'b0;
            out_valid  <= 1'b0;
            open       <= 1'b0;
        end else begin
            state      <= state_next;
            awake      <= 1'b1;
            in_ready_q <= in_ready_next;
            out_valid  <= out_valid_next;
            open       <= open_next;
        end
    end

    assign in_ready = in_ready_q;

    // ------------------------------------------------------------------------
    // Subpath state
    // ------------------------------------------------------------------------

    // Parity resets to 1 so that the first subpath after reset is even
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity        <= 1'b1;
            busy          <= 2'b00;
            any_segment   <= 1'b0;
            segment_index <= 8'd0;
        end else begin
            if (start_go)
                parity <= ~parity;

            busy <= (busy & ~busy_clear) | (start_go ? (parity ? 2'b01 : 2'b10) : 2'b00);

            if (start_go) begin
                any_segment   <= 1'b0;
                segment_index <= 8'd0;
            end else if (push_any_segment) begin
                any_segment   <= 1'b1;
                segment_index <= index_next;
            end
        end
    end

    always @(posedge clk) begin
        if (accept_start) begin
            first_x <= beat_x;
            first_y <= beat_y;
        end

        // A zero-length segment reloads the same point, so every vertex
        // beat loads and the segment compare stays off this enable.
        if (accept_vertex) begin
            prev_x <= beat_x;
            prev_y <= beat_y;
        end

        if (accept_start)
            start_last <= beat_last;

        if (accept_vertex & beat_last) begin
            end_closed   <= beat_closed;
            end_path_end <= beat_path_end;
        end
    end

    // ------------------------------------------------------------------------
    // Vertex bank write
    // ------------------------------------------------------------------------

    reg        vb_we_q;
    reg        vb_sel_q;
    reg [7:0]  vb_index_q;
    reg [31:0] vb_wdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            vb_we_q <= 1'b0;
        else
            vb_we_q <= start_go | push_segment;
    end

    // The write fields load every cycle and vb_we_q qualifies them, so no
    // input pin reaches an enable here.
    always @(posedge clk) begin
        if (start_go) begin
            vb_sel_q   <= ~parity;
            vb_index_q <= 8'd0;
            vb_wdata_q <= {first_y, first_x};
        end else begin
            vb_sel_q   <= parity;
            vb_index_q <= index_next;
            vb_wdata_q <= {beat_y, beat_x};
        end
    end

    assign vb_we    = vb_we_q;
    assign vb_sel   = vb_sel_q;
    assign vb_addr  = {1'b0, vb_index_q};
    assign vb_wdata = vb_wdata_q;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    // Every push finds the register free, so it loads whenever it is free
    // and out_valid alone marks a record. The kind follows from the state,
    // because in S_IDLE only a segment or the end of the open subpath is
    // pushed. This keeps the segment compare off the register enables.
    reg [1:0] record_kind;

    always @(*) begin
        case (state)
            S_IDLE:  record_kind = beat_first ? KIND_END : KIND_SEGMENT;
            S_CLOSE: record_kind = KIND_SEGMENT;
            S_END:   record_kind = KIND_END;
            default: record_kind = KIND_CONFIG;
        endcase
    end

    always @(posedge clk) begin
        if (out_free) begin
            out_kind     <= record_kind;
            out_x0       <= prev_x;
            out_y0       <= prev_y;
            out_x1       <= push_closing ? first_x    : beat_x;
            out_y1       <= push_closing ? first_y    : beat_y;
            out_parity   <= parity;
            out_index    <= segment_index;
            out_first    <= ~any_segment;
            out_closing  <= push_closing;
            out_addr     <= config_addr;
            out_value    <= config_value;
            out_derived  <= config_derived;
            out_closed   <= push_end & end_closed;
            out_path_end <= push_end & end_path_end;
            out_empty    <= ~any_segment;
        end
    end

    assign wd_valid    = out_valid;
    assign wd_kind     = out_kind;
    assign wd_x0       = out_x0;
    assign wd_y0       = out_y0;
    assign wd_x1       = out_x1;
    assign wd_y1       = out_y1;
    // The difference is taken behind the register, because the pins arrive
    // late. The first stage of the direction unit has room for it.
    assign wd_dx       = {out_x1[15], out_x1} - {out_x0[15], out_x0};
    assign wd_dy       = {out_y1[15], out_y1} - {out_y0[15], out_y0};
    assign wd_parity   = out_parity;
    assign wd_index    = out_index;
    assign wd_first    = out_first;
    assign wd_closing  = out_closing;
    assign wd_addr     = out_addr;
    assign wd_value    = out_value;
    assign wd_derived  = out_derived;
    assign wd_closed   = out_closed;
    assign wd_path_end = out_path_end;
    assign wd_empty    = out_empty;

endmodule
