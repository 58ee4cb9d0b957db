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

    assign wd_ready = 1'b0;
    assign ab0_we = 1'b0;
    assign ab0_addr = '0;
    assign ab0_wdata = '0;
    assign dk_valid = 1'b0;
    assign dk_kind = '0;
    assign dk_x0 = '0;
    assign dk_y0 = '0;
    assign dk_x1 = '0;
    assign dk_y1 = '0;
    assign dk_nx = '0;
    assign dk_ny = '0;
    assign dk_length = '0;
    assign dk_parity = 1'b0;
    assign dk_index = '0;
    assign dk_first = 1'b0;
    assign dk_closing = 1'b0;
    assign dk_addr = '0;
    assign dk_value = '0;
    assign dk_derived = '0;
    assign dk_closed = 1'b0;
    assign dk_path_end = 1'b0;
    assign dk_empty = 1'b0;

endmodule
