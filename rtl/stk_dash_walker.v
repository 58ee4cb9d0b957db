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
    output wire          kg_empty
);

    assign cfg_load = 1'b0;
    assign dk_ready = 1'b0;
    assign ab1_we = 1'b0;
    assign ab1_addr = '0;
    assign ab1_wdata = '0;
    assign kg_valid = 1'b0;
    assign kg_kind = '0;
    assign kg_x0 = '0;
    assign kg_y0 = '0;
    assign kg_x1 = '0;
    assign kg_y1 = '0;
    assign kg_nx = '0;
    assign kg_ny = '0;
    assign kg_piece_start = 1'b0;
    assign kg_piece_end = 1'b0;
    assign kg_first = 1'b0;
    assign kg_closing = 1'b0;
    assign kg_parity = 1'b0;
    assign kg_addr = '0;
    assign kg_value = '0;
    assign kg_derived = '0;
    assign kg_closed = 1'b0;
    assign kg_path_end = 1'b0;
    assign kg_empty = 1'b0;

endmodule
