// ============================================================================
// stk_direction.v   segment normal and length
// ============================================================================

module stk_direction (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          wd_valid,
    output wire          wd_ready,
    input  wire [1:0]    wd_kind,
    input  wire [15:0]   wd_x0,
    input  wire [15:0]   wd_y0,
    input  wire [15:0]   wd_x1,
    input  wire [15:0]   wd_y1,
    input  wire [16:0]   wd_dx,
    input  wire [16:0]   wd_dy,
    input  wire          wd_parity,
    input  wire [7:0]    wd_index,
    input  wire          wd_first,
    input  wire          wd_closing,
    input  wire [3:0]    wd_addr,
    input  wire [15:0]   wd_value,
    input  wire [19:0]   wd_derived,
    input  wire          wd_closed,
    input  wire          wd_path_end,
    input  wire          wd_empty,
    output wire          ab0_we,
    output wire [8:0]    ab0_addr,
    output wire [31:0]   ab0_wdata,
    output wire          dk_valid,
    input  wire          dk_ready,
    output wire [1:0]    dk_kind,
    output wire [15:0]   dk_x0,
    output wire [15:0]   dk_y0,
    output wire [15:0]   dk_x1,
    output wire [15:0]   dk_y1,
    output wire [15:0]   dk_nx,
    output wire [15:0]   dk_ny,
    output wire [16:0]   dk_length,
    output wire          dk_parity,
    output wire [7:0]    dk_index,
    output wire          dk_first,
    output wire          dk_closing,
    output wire [3:0]    dk_addr,
    output wire [15:0]   dk_value,
    output wire [19:0]   dk_derived,
    output wire          dk_closed,
    output wire          dk_path_end,
    output wire          dk_empty
);

    localparam [1:0] KIND_SEGMENT = 2'd0;
    localparam [1:0] KIND_CONFIG  = 2'd1;
    localparam [1:0] KIND_END     = 2'd2;

    localparam RECORD_BITS = 77;

    // ------------------------------------------------------------------------
    // Stall control
    // ------------------------------------------------------------------------

    // The pipeline moves as a whole and stops only while the skid register
    // is full, so wd_ready comes straight from a flop.
    reg  skid_valid;
    wire advance = ~skid_valid;

    assign wd_ready = advance;

    // ------------------------------------------------------------------------
    // Record fields carried alongside the arithmetic
    // ------------------------------------------------------------------------

    // Configuration and end fields share the coordinate bits, because a record
    // never needs both.
    reg [63:0] payload_in;

    always @(*) begin
        case (wd_kind)
            KIND_CONFIG: payload_in = {wd_y1, wd_x1[7:0], wd_addr, wd_derived, wd_value};
            KIND_END:    payload_in = {wd_y1, wd_x1, wd_y0, wd_x0[15:3], wd_empty, wd_path_end, wd_closed};
            default:     payload_in = {wd_y1, wd_x1, wd_y0, wd_x0};
        endcase
    end

    wire [RECORD_BITS-1:0] record_in = {wd_kind, wd_parity, wd_index, wd_first, wd_closing, payload_in};

    reg [RECORD_BITS-1:0] record_c2;
    reg [RECORD_BITS-1:0] record_c3;
    reg [RECORD_BITS-1:0] record_c4;
    reg [RECORD_BITS-1:0] record_c5;
    reg [RECORD_BITS-1:0] record_c6;
    reg [RECORD_BITS-1:0] record_c7;
    reg [RECORD_BITS-1:0] record_c8;
    reg [RECORD_BITS-1:0] record_c9;

    reg valid_c2;
    reg valid_c3;
    reg valid_c4;
    reg valid_c5;
    reg valid_c6;
    reg valid_c7;
    reg valid_c8;
    reg valid_c9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_c2 <= 1'b0;
            valid_c3 <= 1'b0;
            valid_c4 <= 1'b0;
            valid_c5 <= 1'b0;
            valid_c6 <= 1'b0;
            valid_c7 <= 1'b0;
            valid_c8 <= 1'b0;
            valid_c9 <= 1'b0;
        end else if (advance) begin
            valid_c2 <= wd_valid;
            valid_c3 <= valid_c2;
            valid_c4 <= valid_c3;
            valid_c5 <= valid_c4;
            valid_c6 <= valid_c5;
            valid_c7 <= valid_c6;
            valid_c8 <= valid_c7;
            valid_c9 <= valid_c8;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            record_c2 <= record_in;
            record_c3 <= record_c2;
            record_c4 <= record_c3;
            record_c5 <= record_c4;
            record_c6 <= record_c5;
            record_c7 <= record_c6;
            record_c8 <= record_c7;
            record_c9 <= record_c8;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 1: input register and magnitudes
    // ------------------------------------------------------------------------

    // The magnitudes come from both differences of the end points in
    // parallel, because wd_dx is itself a subtraction behind the window
    // writer's register. They fit in 16 unsigned bits, so the squares need
    // no sign handling.
    wire [16:0] dx_forward  = {wd_x1[15], wd_x1} - {wd_x0[15], wd_x0};
    wire [16:0] dx_backward = {wd_x0[15], wd_x0} - {wd_x1[15], wd_x1};
    wire [16:0] dy_forward  = {wd_y1[15], wd_y1} - {wd_y0[15], wd_y0};
    wire [16:0] dy_backward = {wd_y0[15], wd_y0} - {wd_y1[15], wd_y1};

    reg signed [16:0] dx_c2;
    reg signed [16:0] dy_c2;
    reg [15:0]        dx_size_c2;
    reg [15:0]        dy_size_c2;

    always @(posedge clk) begin
        if (advance) begin
            dx_c2      <= wd_dx;
            dy_c2      <= wd_dy;
            dx_size_c2 <= dx_forward[16] ? dx_backward[15:0] : dx_forward[15:0];
            dy_size_c2 <= dy_forward[16] ? dy_backward[15:0] : dy_forward[15:0];
        end
    end

    wire unused_backward_bits = &{1'b0, dx_backward[16], dy_backward[16]};

    // ------------------------------------------------------------------------
    // Cycles 2 and 3: squared length
    // ------------------------------------------------------------------------

    // a^2 = ah^2 * 2^16 + ah * al * 2^9 + al^2 for a = ah * 2^8 + al, so each
    // square takes three 8x8 products. The squares of the halves sum x[i]
    // 2^2i and x[i] x[j] 2^(i+j+1) over j > i, about half the partial
    // products of a multiplier.
    function [15:0] square;
        input [7:0] value;
        integer i;
        integer j;
        reg [15:0] row;
        begin
            square = 16'd0;
            for (i = 0; i < 8; i = i + 1) begin
                row        = 16'd0;
                row[2 * i] = value[i];
                for (j = i + 1; j < 8; j = j + 1)
                    row[i + j + 1] = value[i] & value[j];
                square = square + row;
            end
        end
    endfunction

    wire [7:0] dx_high = dx_size_c2[15:8];
    wire [7:0] dx_low  = dx_size_c2[7:0];
    wire [7:0] dy_high = dy_size_c2[15:8];
    wire [7:0] dy_low  = dy_size_c2[7:0];

    reg [15:0]        square_x_high_c3;
    reg [15:0]        square_x_cross_c3;
    reg [15:0]        square_x_low_c3;
    reg [15:0]        square_y_high_c3;
    reg [15:0]        square_y_cross_c3;
    reg [15:0]        square_y_low_c3;
    reg signed [16:0] dx_c3;
    reg signed [16:0] dy_c3;

    always @(posedge clk) begin
        if (advance) begin
            square_x_high_c3  <= square(dx_high);
            square_x_cross_c3 <= dx_high * dx_low;
            square_x_low_c3   <= square(dx_low);
            square_y_high_c3  <= square(dy_high);
            square_y_cross_c3 <= dy_high * dy_low;
            square_y_low_c3   <= square(dy_low);
            dx_c3             <= dx_c2;
            dy_c3             <= dy_c2;
        end
    end

    // Every dx^2 + dy^2 is below 2^33
    wire [33:0] length_squared = {2'b00, square_x_high_c3, square_x_low_c3}
                                 + {2'b00, square_y_high_c3, square_y_low_c3}
                                 + {9'd0, square_x_cross_c3, 9'd0}
                                 + {9'd0, square_y_cross_c3, 9'd0};

    reg [33:0]        length_squared_c4;
    reg signed [16:0] dx_c4;
    reg signed [16:0] dy_c4;

    always @(posedge clk) begin
        if (advance) begin
            length_squared_c4 <= length_squared;
            dx_c4             <= dx_c3;
            dy_c4             <= dy_c3;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 4: normalization
    // ------------------------------------------------------------------------

    // Even shift: k counts the leading all-zero bit pairs of s
    reg [4:0] shift;
    integer   pair;

    always @(*) begin
        shift = 5'd17;
        for (pair = 0; pair < 17; pair = pair + 1) begin
            if (length_squared_c4[2*pair +: 2] != 2'b00) begin
                shift = 5'd16 - pair[4:0];
            end
        end
    end

    wire [15:0] mantissa;
    wire [17:0] mantissa_low_unused;
    wire [15:0] dxs;
    wire [15:0] dys;
    wire [15:0] dx_shifted_high_unused;
    wire [15:0] dy_shifted_high_unused;
    wire [1:0]  dx_shifted_low_unused;
    wire [1:0]  dy_shifted_low_unused;

    assign {mantissa, mantissa_low_unused}                      = length_squared_c4 << {shift, 1'b0};
    assign {dx_shifted_high_unused, dxs, dx_shifted_low_unused} = {{17{dx_c4[16]}}, dx_c4} << shift;
    assign {dy_shifted_high_unused, dys, dy_shifted_low_unused} = {{17{dy_c4[16]}}, dy_c4} << shift;

    reg [15:0]        mantissa_c5;
    reg [4:0]         shift_c5;
    reg signed [15:0] dxs_c5;
    reg signed [15:0] dys_c5;

    always @(posedge clk) begin
        if (advance) begin
            mantissa_c5 <= mantissa;
            shift_c5    <= shift;
            dxs_c5      <= dxs;
            dys_c5      <= dys;
        end
    end

    // ------------------------------------------------------------------------
    // Cycle 5: seed table
    // ------------------------------------------------------------------------

    wire [14:0] seed;
    wire [14:0] seed_cube;

    stk_rsqrt_table u_rsqrt_table (
        .index (mantissa_c5[15:8]),
        .y0    (seed),
        .cube  (seed_cube)
    );

    reg [14:0]        seed_c6;
    reg [14:0]        seed_cube_c6;
    reg [15:0]        mantissa_c6;
    reg [4:0]         shift_c6;
    reg signed [15:0] dxs_c6;
    reg signed [15:0] dys_c6;

    always @(posedge clk) begin
        if (advance) begin
            seed_c6      <= seed;
            seed_cube_c6 <= seed_cube;
            mantissa_c6  <= mantissa_c5;
            shift_c6     <= shift_c5;
            dxs_c6       <= dxs_c5;
            dys_c6       <= dys_c5;
        end
    end

    // ------------------------------------------------------------------------
    // Cycles 6 and 7: Newton step
    // ------------------------------------------------------------------------

    wire [23:0] newton_low  = mantissa_c6 * seed_cube_c6[7:0];
    wire [22:0] newton_high = mantissa_c6 * seed_cube_c6[14:8];
    wire [15:0] seed_half_triple;
    wire        seed_triple_unused;

    assign {seed_half_triple, seed_triple_unused} = {1'b0, seed_c6, 1'b0} + {2'b00, seed_c6};

    reg [23:0]        newton_low_c7;
    reg [22:0]        newton_high_c7;
    reg [15:0]        seed_half_triple_c7;
    reg [15:0]        mantissa_c7;
    reg [4:0]         shift_c7;
    reg signed [15:0] dxs_c7;
    reg signed [15:0] dys_c7;

    always @(posedge clk) begin
        if (advance) begin
            newton_low_c7       <= newton_low;
            newton_high_c7      <= newton_high;
            seed_half_triple_c7 <= seed_half_triple;
            mantissa_c7         <= mantissa_c6;
            shift_c7            <= shift_c6;
            dxs_c7              <= dxs_c6;
            dys_c7              <= dys_c6;
        end
    end

    wire [15:0] newton_term;
    wire [14:0] newton_fraction_unused;
    wire [14:0] rsqrt;
    wire        rsqrt_sign_unused;

    assign {newton_term, newton_fraction_unused} = {newton_high_c7, 8'd0} + {7'd0, newton_low_c7};
    assign {rsqrt_sign_unused, rsqrt}             = seed_half_triple_c7 - newton_term;

    reg [14:0]        rsqrt_c8;
    reg [15:0]        mantissa_c8;
    reg [4:0]         shift_c8;
    reg signed [15:0] dxs_c8;
    reg signed [15:0] dys_c8;

    always @(posedge clk) begin
        if (advance) begin
            rsqrt_c8    <= rsqrt;
            mantissa_c8 <= mantissa_c7;
            shift_c8    <= shift_c7;
            dxs_c8      <= dxs_c7;
            dys_c8      <= dys_c7;
        end
    end

    // ------------------------------------------------------------------------
    // Cycles 8 and 9: normal and length
    // ------------------------------------------------------------------------

    // Each product takes four 8x8 partial products, summed in cycle 9
    wire signed [8:0] rsqrt_low  = {1'b0, rsqrt_c8[7:0]};
    wire signed [8:0] rsqrt_high = {2'b00, rsqrt_c8[14:8]};
    wire signed [7:0] dxs_high   = dxs_c8[15:8];
    wire signed [7:0] dys_high   = dys_c8[15:8];

    wire [15:0]        normal_x_low_low   = dys_c8[7:0] * rsqrt_c8[7:0];
    wire [14:0]        normal_x_low_high  = dys_c8[7:0] * rsqrt_c8[14:8];
    wire signed [15:0] normal_x_high_low  = dys_high * rsqrt_low;
    wire signed [14:0] normal_x_high_high = dys_high * rsqrt_high;
    wire [15:0]        normal_y_low_low   = dxs_c8[7:0] * rsqrt_c8[7:0];
    wire [14:0]        normal_y_low_high  = dxs_c8[7:0] * rsqrt_c8[14:8];
    wire signed [15:0] normal_y_high_low  = dxs_high * rsqrt_low;
    wire signed [14:0] normal_y_high_high = dxs_high * rsqrt_high;
    wire [15:0]        length_low_low     = mantissa_c8[7:0] * rsqrt_c8[7:0];
    wire [14:0]        length_low_high    = mantissa_c8[7:0] * rsqrt_c8[14:8];
    wire [15:0]        length_high_low    = mantissa_c8[15:8] * rsqrt_c8[7:0];
    wire [14:0]        length_high_high   = mantissa_c8[15:8] * rsqrt_c8[14:8];

    reg [15:0]        normal_x_low_low_c9;
    reg [14:0]        normal_x_low_high_c9;
    reg signed [15:0] normal_x_high_low_c9;
    reg signed [14:0] normal_x_high_high_c9;
    reg [15:0]        normal_y_low_low_c9;
    reg [14:0]        normal_y_low_high_c9;
    reg signed [15:0] normal_y_high_low_c9;
    reg signed [14:0] normal_y_high_high_c9;
    reg [15:0]        length_low_low_c9;
    reg [14:0]        length_low_high_c9;
    reg [15:0]        length_high_low_c9;
    reg [14:0]        length_high_high_c9;
    reg [4:0]         shift_c9;

    always @(posedge clk) begin
        if (advance) begin
            normal_x_low_low_c9   <= normal_x_low_low;
            normal_x_low_high_c9  <= normal_x_low_high;
            normal_x_high_low_c9  <= normal_x_high_low;
            normal_x_high_high_c9 <= normal_x_high_high;
            normal_y_low_low_c9   <= normal_y_low_low;
            normal_y_low_high_c9  <= normal_y_low_high;
            normal_y_high_low_c9  <= normal_y_high_low;
            normal_y_high_high_c9 <= normal_y_high_high;
            length_low_low_c9     <= length_low_low;
            length_low_high_c9    <= length_low_high;
            length_high_low_c9    <= length_high_low;
            length_high_high_c9   <= length_high_high;
            shift_c9              <= shift_c8;
        end
    end

    // Products are S1.29 for the normal and U2.29 for the length
    wire [30:0] normal_x_full = {normal_x_high_high_c9, 16'd0}
                                + {{7{normal_x_high_low_c9[15]}}, normal_x_high_low_c9, 8'd0}
                                + {8'd0, normal_x_low_high_c9, 8'd0}
                                + {15'd0, normal_x_low_low_c9};
    wire [30:0] normal_y_full = {normal_y_high_high_c9, 16'd0}
                                + {{7{normal_y_high_low_c9[15]}}, normal_y_high_low_c9, 8'd0}
                                + {8'd0, normal_y_low_high_c9, 8'd0}
                                + {15'd0, normal_y_low_low_c9};
    wire [30:0] length_full   = {length_high_high_c9, 16'd0}
                                + {7'd0, length_high_low_c9, 8'd0}
                                + {8'd0, length_low_high_c9, 8'd0}
                                + {15'd0, length_low_low_c9};

    wire [15:0] normal_x_term = normal_x_full[30:15];
    wire [15:0] normal_y_term = normal_y_full[30:15];
    wire [17:0] length_term   = length_full[30:13];
    wire        unused_fraction = &{1'b0, normal_x_full[14:0], normal_y_full[14:0], length_full[12:0]};

    wire [15:0] normal_x = 16'd0 - normal_x_term;
    wire [15:0] normal_y = normal_y_term;
    wire [16:0] length;
    wire        length_overflow_unused;

    assign {length_overflow_unused, length} = length_term >> shift_c9;

    // ------------------------------------------------------------------------
    // Cycle 10: output and skid registers
    // ------------------------------------------------------------------------

    localparam OUTPUT_BITS = RECORD_BITS + 16 + 16 + 17;

    reg                    out_valid;
    reg                    out_fresh;
    reg [OUTPUT_BITS-1:0]  out_data;
    reg [OUTPUT_BITS-1:0]  skid_data;

    wire [OUTPUT_BITS-1:0] result = {record_c9, normal_x, normal_y, length};
    wire                   push   = advance & valid_c9;
    wire                   pop    = out_valid & dk_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_fresh  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_fresh <= 1'b0;
            if (skid_valid) begin
                if (pop) begin
                    skid_valid <= 1'b0;
                    out_fresh  <= 1'b1;
                end
            end else if (push) begin
                if (!out_valid || pop) begin
                    out_valid <= 1'b1;
                    out_fresh <= 1'b1;
                end else begin
                    skid_valid <= 1'b1;
                end
            end else if (pop) begin
                out_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (skid_valid) begin
            if (pop) begin
                out_data <= skid_data;
            end
        end else if (push) begin
            if (!out_valid || pop) begin
                out_data <= result;
            end else begin
                skid_data <= result;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output fields
    // ------------------------------------------------------------------------

    wire [63:0] out_payload;

    assign {dk_kind, dk_parity, dk_index, dk_first, dk_closing, out_payload, dk_nx, dk_ny, dk_length} = out_data;

    assign dk_valid    = out_valid;
    assign dk_x0       = out_payload[15:0];
    assign dk_y0       = out_payload[31:16];
    assign dk_x1       = out_payload[47:32];
    assign dk_y1       = out_payload[63:48];
    assign dk_value    = out_payload[15:0];
    assign dk_derived  = out_payload[35:16];
    assign dk_addr     = out_payload[39:36];
    assign dk_closed   = out_payload[0];
    assign dk_path_end = out_payload[1];
    assign dk_empty    = out_payload[2];

    // ------------------------------------------------------------------------
    // AB0 write
    // ------------------------------------------------------------------------

    // Written once, in the first cycle the segment is valid at the output
    assign ab0_we    = out_fresh & (dk_kind == KIND_SEGMENT);
    assign ab0_addr  = {dk_parity, dk_index};
    assign ab0_wdata = {dk_ny, dk_nx};

endmodule
