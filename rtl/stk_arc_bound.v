// ============================================================================
// stk_arc_bound.v   sequencer windows of round join arcs
// ============================================================================

module stk_arc_bound #(
    parameter ROTATORS = 1
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          segment_valid,
    input  wire          segment_first,
    input  wire          closing_valid,
    input  wire [15:0]   size_x,
    input  wire [15:0]   size_y,
    input  wire          negative_x,
    input  wire          negative_y,
    input  wire [3:0]    arc_class,
    input  wire          verdict,
    input  wire [5:0]    verdict_windows,
    output wire          busy,
    output wire [7:0]    windows
);

    // The generator takes arc point k of a round join while cos(k theta)
    // from the arc table exceeds the dot product of the two segment normals.
    // Here the turn is measured from the segment vectors instead, and every
    // error of that measure and of the normals is added to it before it is
    // divided by theta, so the count can come out high just short of a step
    // of the arc but never low. Requests come at most one a cycle, the
    // stages never stall, and the windows of a request come out in its ninth
    // cycle.
    //
    // Near a reversal the lengths of the normals decide between the last
    // place below a half turn, the one before it, and all 56 places when the
    // dot product falls below -16384. From four degrees short of a reversal
    // a join is counted with the place before the last, and the generator
    // adds the windows of any further places with its verdict. It gives a
    // verdict for every join counted here, in the same order, and covered
    // beats wait until each near join has its verdict.

    localparam STAGES = 8;

    // ------------------------------------------------------------------------
    // Stage 1: octant
    // ------------------------------------------------------------------------

    wire steep = size_y > size_x;

    reg  [STAGES:1] valid;
    reg  [STAGES:1] closing;
    reg  [STAGES:1] first;
    reg  [3:0]      class_1;
    reg  [15:0]     major_1;
    reg  [15:0]     minor_1;
    reg  [2:0]      octant_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid   <= {STAGES{1'b0}};
            closing <= {STAGES{1'b0}};
            first   <= {STAGES{1'b0}};
        end else begin
            valid   <= {valid[STAGES-1:1], segment_valid | closing_valid};
            closing <= {closing[STAGES-1:1], closing_valid};
            first   <= {first[STAGES-1:1], segment_valid & segment_first};
        end
    end

    always @(posedge clk) begin
        class_1  <= arc_class;
        major_1  <= steep ? size_y : size_x;
        minor_1  <= steep ? size_x : size_y;
        octant_1 <= {negative_x, negative_y, steep};
    end

    // ------------------------------------------------------------------------
    // Stage 2: first quotient bit and normalize
    // ------------------------------------------------------------------------

    // The first bit is taken from the whole sides, ahead of the divider
    wire [17:0] head_trial = {1'b0, minor_1, 1'b0} - {2'b00, major_1};
    wire        head       = ~head_trial[17];
    wire [15:0] head_rest  = head ? head_trial[15:0] : {minor_1[14:0], 1'b0};

    reg [3:0] lead;
    integer   bit_index;

    always @(*) begin
        lead = 4'd0;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
            if (major_1[bit_index])
                lead = 4'd15 - bit_index[3:0];
    end

    wire [15:0] major_shifted = major_1 << lead;
    wire [15:0] rest_shifted  = head_rest << lead;

    // ------------------------------------------------------------------------
    // Stages 3 and 4: tangent, four more quotient bits a stage
    // ------------------------------------------------------------------------

    // The remainder is at most the major side, so the quotient is below one
    // except when both are equal, where it saturates at 255 / 256
    function [16:0] divide4;
        input [12:0] rest;
        input [12:0] divisor;
        reg   [14:0] trial;
        reg   [12:0] left;
        reg   [3:0]  bits;
        integer      step;
        begin
            left = rest;
            for (step = 3; step >= 0; step = step - 1) begin
                trial = {1'b0, left, 1'b0} - {2'b00, divisor};
                bits[step] = ~trial[14];
                left = trial[14] ? {left[11:0], 1'b0} : trial[12:0];
            end
            divide4 = {left, bits};
        end
    endfunction

    // Segments are charged at most every other cycle, so one unit takes a
    // segment's stage 3 and then its stage 4, and is free again for the
    // next segment's stage 3. The stage 2 registers hold the partial
    // remainder in between, and load only behind a segment, because a
    // closing join needs no quotient and may follow its segment directly.
    wire        divide_2 = valid[1] & ~closing[1];
    wire [16:0] step     = divide4(rest_2, divisor_2);

`ifdef STK_ASSERT
    always @(posedge clk)
        if (rst_n & segment_valid & valid[1] & ~closing[1])
            $error("stk_arc_bound: segments requested in consecutive cycles");
`endif

    reg [3:0]  class_2;
    reg [2:0]  octant_2;
    reg [12:0] divisor_2;
    reg [12:0] rest_2;
    reg        head_2;
    reg [4:0]  quotient_3;

    always @(posedge clk) begin
        class_2    <= class_1;
        octant_2   <= octant_1;
        divisor_2  <= divide_2 ? major_shifted[15:3] : divisor_2;
        rest_2     <= divide_2 ? rest_shifted[15:3] : step[16:4];
        head_2     <= head;
        quotient_3 <= {head_2, step[3:0]};
    end

    reg [3:0] class_3;
    reg [2:0] octant_3;
    reg [3:0] class_4;
    reg [2:0] octant_4;
    reg [8:0] tangent_4;
    reg [3:0] class_5;
    reg [2:0] octant_5;
    reg [8:0] tangent_5;

    always @(posedge clk) begin
        class_3   <= class_2;
        octant_3  <= octant_2;
        class_4   <= class_3;
        octant_4  <= octant_3;
        tangent_4 <= {quotient_3, step[3:0]};
        class_5   <= class_4;
        octant_5  <= octant_4;
        tangent_5 <= tangent_4;
    end

    // ------------------------------------------------------------------------
    // Stage 6: segment angle, 2^15 units a turn
    // ------------------------------------------------------------------------

    wire [11:0] atan_base;
    wire [6:0]  atan_slope;
    wire [14:0] turn_6;
    wire [7:0]  margin;
    wire        near;
    wire [9:0]  mantissa;
    wire [2:0]  exponent;
    wire [5:0]  limit;
    wire [11:0] first_step;
    reg  [3:0]  class_7;

    stk_turn_table u_turn_table (
        .atan_index (tangent_5[8:3]),
        .turn       (turn_6),
        .arc_class  (class_7),
        .atan_base  (atan_base),
        .atan_slope (atan_slope),
        .margin     (margin),
        .near       (near),
        .mantissa   (mantissa),
        .exponent   (exponent),
        .limit      (limit),
        .first_step (first_step)
    );

    // The quotient is truncated, so it is interpolated half a step above
    wire [10:0] slope_part = {4'd0, atan_slope} * {7'd0, tangent_5[2:0], 1'b1} + 11'd8;
    wire [12:0] atan_value = {1'b0, atan_base} + {6'd0, slope_part[10:4]};

    // angle within the quadrant, then the quadrant from the signs
    wire        steep_5 = octant_5[0];
    wire [14:0] quadrant_angle = steep_5 ? 15'd8192 - {2'b00, atan_value} : {2'b00, atan_value};

    reg [14:0] segment_angle;

    always @(*) begin
        case (octant_5[2:1])
            2'b00:   segment_angle = quadrant_angle;
            2'b10:   segment_angle = 15'd16384 - quadrant_angle;
            2'b11:   segment_angle = 15'd16384 + quadrant_angle;
            default: segment_angle = 15'd0 - quadrant_angle;
        endcase
    end

    // The closing join turns from the last segment to the first
    reg [14:0] last_angle;
    reg [14:0] first_angle;
    reg [3:0]  class_6;
    reg [14:0] angle_6;

    always @(posedge clk) begin
        class_6 <= class_5;
        angle_6 <= closing[5] ? first_angle : segment_angle;
    end

    // ------------------------------------------------------------------------
    // Stage 7: turn and margin
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (valid[6] & ~closing[6]) begin
            last_angle <= angle_6;
            if (first[6])
                first_angle <= angle_6;
        end
    end

    wire [14:0] ahead = angle_6 - last_angle;
    wire [14:0] back  = last_angle - angle_6;
    assign      turn_6 = ahead[14] ? back : ahead;

    // Joins from the near turn on are counted without their reach, and
    // every reach below it fits 14 bits
    wire [13:0] reach = turn_6[13:0] + {6'd0, margin};

    reg [11:0] reach_7;
    reg        near_7;
    reg        join_7;

    always @(posedge clk) begin
        class_7    <= class_6;
        reach_7    <= reach[13:2];
        near_7     <= near;
        join_7     <= closing[6] | ~first[6];
    end

    // ------------------------------------------------------------------------
    // Stage 8: steps within the reach
    // ------------------------------------------------------------------------

    // 1 / theta of the class as a mantissa and its shift
    wire [21:0] scaled  = reach_7 * mantissa;
    wire [25:0] shifted = {4'd0, scaled} << exponent;

    // A join whose reach falls short of one step adds nothing, and covered
    // beats need not wait for it after this stage
    wire quiet_7 = ~join_7 | (~near_7 & (reach_7 < first_step));

    reg [5:0] steps_8;
    reg [5:0] limit_8;
    reg       near_8;
    reg       join_8;
    reg       quiet_8;

    always @(posedge clk) begin
        steps_8    <= shifted[25:20];
        limit_8    <= limit;
        near_8     <= near_7;
        join_8     <= join_7;
        quiet_8    <= quiet_7;
    end

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------

    // A join arc of K points adds K windows to its segment with one rotator
    // and ceil(K / 2) with two. The closing join's arc shares its last
    // window with the end record's fixed vertices: K - 1 and floor(K / 2).
    wire [5:0] points = ~join_8             ? 6'd0 :
                        near_8              ? limit_8 - 6'd1 :
                        (steps_8 > limit_8) ? limit_8 : steps_8;

    wire [5:0] points_less = (points != 6'd0) ? points - 6'd1 : 6'd0;
    wire [6:0] points_half = {1'b0, points} + {6'd0, ~closing[8]};

    wire [5:0] extra = (ROTATORS == 1) ? (closing[8] ? points_less : points) : points_half[6:1];

    // ------------------------------------------------------------------------
    // Reversals waiting for their verdict
    // ------------------------------------------------------------------------

    // Near joins by number
    reg  [5:0] joins_counted;
    reg  [5:0] joins_judged;
    reg  [5:0] near_last;
    reg        near_waiting;

    wire       joined_8    = valid[8] & join_8;
    wire       near_join   = joined_8 & near_8;
    wire [5:0] join_number = joins_counted + 6'd1;
    wire [5:0] judged      = joins_judged + 6'd1;
    wire       judged_last = verdict & (judged == near_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            joins_counted <= 6'd0;
            joins_judged  <= 6'd0;
            near_last     <= 6'd0;
            near_waiting  <= 1'b0;
        end else begin
            joins_counted <= joins_counted + {5'd0, joined_8};
            joins_judged  <= joins_judged + {5'd0, verdict};
            if (near_join)
                near_last <= join_number;
            near_waiting <= near_join | (near_waiting & ~judged_last);
        end
    end

    // Verdict windows are taken only while a near join waits, because a
    // join counted from its reach already holds them. A verdict always
    // comes after its join is counted, so a near join finds near_waiting
    // set at its own verdict.
    wire judged_windows = verdict & near_waiting;

    assign windows = (valid[8] ? {2'b00, extra} : 8'd0) + (judged_windows ? {2'b00, verdict_windows} : 8'd0);

`ifdef STK_ASSERT
    always @(posedge clk)
        if (rst_n & verdict & (joins_judged == joins_counted))
            $error("stk_arc_bound: verdict ahead of its join");
`endif

    wire [6:1] joining = valid[6:1] & (closing[6:1] | ~first[6:1]);

    assign busy = (segment_valid & ~segment_first) | closing_valid | (|joining) | valid[7] |
                  (valid[8] & ~quiet_8) | near_waiting;

endmodule
