// ============================================================================
// stk_rotator.v   arc point rotation and miter tip products
// ============================================================================

module stk_rotator (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [15:0] table_cos,
    input  wire signed [15:0] table_sin,
    input  wire               turn_negative,
    input  wire signed [14:0] vector_x,
    input  wire signed [14:0] vector_y,
    input  wire               tip,
    input  wire               tip_invert,
    input  wire signed [22:0] tip_scale,
    input  wire signed [16:0] tip_vector_x,
    input  wire signed [16:0] tip_vector_y,
    output reg  signed [23:0] delta_x,
    output reg  signed [23:0] delta_y
);

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    // A record has either arcs or a miter tip, never both, so the tip uses
    // the cosine products with a zero sine: t = (q * d + 2^17) >>> 18.
    reg signed [22:0] scale_q;
    reg signed [15:0] sin_q;
    reg signed [16:0] vx_q;
    reg signed [16:0] vy_q;
    reg signed [14:0] vx_arc;
    reg signed [14:0] vy_arc;
    reg               tip_q;
    reg               invert_q;

    always @(posedge clk) begin
        if (enable) begin
            scale_q  <= tip ? tip_scale : {{7{table_cos[15]}}, table_cos};
            sin_q    <= tip ? 16'sd0 : turn_negative ? -table_sin : table_sin;
            vx_q     <= tip ? tip_vector_x : {{2{vector_x[14]}}, vector_x};
            vy_q     <= tip ? tip_vector_y : {{2{vector_y[14]}}, vector_y};
            vx_arc   <= vector_x;
            vy_arc   <= vector_y;
            tip_q    <= tip;
            invert_q <= tip & tip_invert;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // The scale splits 12 and 11 bits and the sine on bit 8, and the halves
    // are registered, so one multiplier stage fits the clock period. The
    // sine products read their own copy of the arc vector, so that the tip
    // operands drive no more loads than the cosine products.
    wire signed [11:0] scale_high = scale_q[22:11];
    wire signed [11:0] scale_low  = {1'b0, scale_q[10:0]};
    wire signed [7:0]  sin_high   = sin_q[15:8];
    wire signed [8:0]  sin_low    = {1'b0, sin_q[7:0]};

    reg signed [28:0] xc_high;
    reg signed [28:0] xc_low;
    reg signed [28:0] yc_high;
    reg signed [28:0] yc_low;
    reg signed [22:0] ys_high;
    reg signed [23:0] ys_low;
    reg signed [22:0] xs_high;
    reg signed [23:0] xs_low;
    reg               tip_p;
    reg               invert_p;

    always @(posedge clk) begin
        if (enable) begin
            xc_high  <= vx_q * scale_high;
            xc_low   <= vx_q * scale_low;
            yc_high  <= vy_q * scale_high;
            yc_low   <= vy_q * scale_low;
            ys_high  <= vy_arc * sin_high;
            ys_low   <= vy_arc * sin_low;
            xs_high  <= vx_arc * sin_high;
            xs_low   <= vx_arc * sin_low;
            tip_p    <= tip_q;
            invert_p <= invert_q;
        end
    end

    // ------------------------------------------------------------------------
    // Sums, rounding and shift
    // ------------------------------------------------------------------------

    // An arc point is (v * (cos, sin) + 2^13) >>> 14, which stays below
    // 2^30 in magnitude, so bits 37 to 14 of the wide sum are its 24-bit
    // sign extension.
    wire [39:0] xc_full  = {xc_high, 11'd0} + {{11{xc_low[28]}}, xc_low};
    wire [39:0] yc_full  = {yc_high, 11'd0} + {{11{yc_low[28]}}, yc_low};
    wire [39:0] ys_full  = {{9{ys_high[22]}}, ys_high, 8'd0} + {{16{ys_low[23]}}, ys_low};
    wire [39:0] xs_full  = {{9{xs_high[22]}}, xs_high, 8'd0} + {{16{xs_low[23]}}, xs_low};
    wire [39:0] rounding = tip_p ? 40'h0_0002_0000 : 40'h0_0000_2000;
    wire [39:0] sum_x    = xc_full - ys_full + rounding;
    wire [39:0] sum_y    = yc_full + xs_full + rounding;

    // A left-turn tip is held inverted, and the vertex sum adds its carry
    wire [23:0] tip_x = {{2{sum_x[39]}}, sum_x[39:18]};
    wire [23:0] tip_y = {{2{sum_y[39]}}, sum_y[39:18]};
    wire        unused = &{1'b0, sum_x[13:0], sum_y[13:0]};

    always @(posedge clk) begin
        if (enable) begin
            delta_x <= ~tip_p ? sum_x[37:14] : invert_p ? ~tip_x : tip_x;
            delta_y <= ~tip_p ? sum_y[37:14] : invert_p ? ~tip_y : tip_y;
        end
    end

endmodule
