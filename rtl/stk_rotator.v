// ============================================================================
// stk_rotator.v   arc point rotation of an offset vector
// ============================================================================

module stk_rotator (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [15:0] table_cos,
    input  wire signed [15:0] table_sin,
    input  wire               turn_negative,
    input  wire signed [14:0] vector_x,
    input  wire signed [14:0] vector_y,
    output reg  signed [17:0] delta_x,
    output reg  signed [17:0] delta_y
);

    // ------------------------------------------------------------------------
    // Table entry and vector
    // ------------------------------------------------------------------------

    reg signed [15:0] cos_q;
    reg signed [15:0] sin_q;
    reg signed [14:0] vx_q;
    reg signed [14:0] vy_q;

    always @(posedge clk) begin
        if (enable) begin
            cos_q <= table_cos;
            sin_q <= turn_negative ? -table_sin : table_sin;
            vx_q  <= vector_x;
            vy_q  <= vector_y;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each 15x16 product is split on bit 8 of the table value and the two
    // halves are registered, so one multiplier stage fits the clock period.
    wire signed [7:0] cos_high = cos_q[15:8];
    wire signed [8:0] cos_low  = {1'b0, cos_q[7:0]};
    wire signed [7:0] sin_high = sin_q[15:8];
    wire signed [8:0] sin_low  = {1'b0, sin_q[7:0]};

    reg signed [22:0] xc_high;
    reg signed [23:0] xc_low;
    reg signed [22:0] ys_high;
    reg signed [23:0] ys_low;
    reg signed [22:0] xs_high;
    reg signed [23:0] xs_low;
    reg signed [22:0] yc_high;
    reg signed [23:0] yc_low;

    always @(posedge clk) begin
        if (enable) begin
            xc_high <= vx_q * cos_high;
            xc_low  <= vx_q * cos_low;
            ys_high <= vy_q * sin_high;
            ys_low  <= vy_q * sin_low;
            xs_high <= vx_q * sin_high;
            xs_low  <= vx_q * sin_low;
            yc_high <= vy_q * cos_high;
            yc_low  <= vy_q * cos_low;
        end
    end

    // ------------------------------------------------------------------------
    // Sums, rounding and shift
    // ------------------------------------------------------------------------

    wire [31:0] xc_full = {xc_high[22], xc_high, 8'd0} + {{8{xc_low[23]}}, xc_low};
    wire [31:0] ys_full = {ys_high[22], ys_high, 8'd0} + {{8{ys_low[23]}}, ys_low};
    wire [31:0] xs_full = {xs_high[22], xs_high, 8'd0} + {{8{xs_low[23]}}, xs_low};
    wire [31:0] yc_full = {yc_high[22], yc_high, 8'd0} + {{8{yc_low[23]}}, yc_low};
    wire [31:0] rotated_x = xc_full - ys_full + 32'd8192;
    wire [31:0] rotated_y = xs_full + yc_full + 32'd8192;
    wire        unused = &{1'b0, rotated_x[13:0], rotated_y[13:0]};

    always @(posedge clk) begin
        if (enable) begin
            delta_x <= rotated_x[31:14];
            delta_y <= rotated_y[31:14];
        end
    end

endmodule
