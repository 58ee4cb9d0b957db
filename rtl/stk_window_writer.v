// ============================================================================
// stk_window_writer.v   input decode, vertex banks and segment issue
// ============================================================================

module stk_window_writer (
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

    assign cfg_load = 1'b0;
    assign in_ready = 1'b0;
    assign vb_we = 1'b0;
    assign vb_sel = 1'b0;
    assign vb_addr = '0;
    assign vb_wdata = '0;
    assign wd_valid = 1'b0;
    assign wd_kind = '0;
    assign wd_x0 = '0;
    assign wd_y0 = '0;
    assign wd_x1 = '0;
    assign wd_y1 = '0;
    assign wd_dx = '0;
    assign wd_dy = '0;
    assign wd_parity = 1'b0;
    assign wd_index = '0;
    assign wd_first = 1'b0;
    assign wd_closing = 1'b0;
    assign wd_addr = '0;
    assign wd_value = '0;
    assign wd_derived = '0;
    assign wd_closed = 1'b0;
    assign wd_path_end = 1'b0;
    assign wd_empty = 1'b0;

endmodule
