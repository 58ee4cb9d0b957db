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
    output wire          gv_valid,
    input  wire          gv_ready,
    output wire [2:0]    gv_count,
    output wire [127:0]  gv_vertices,
    output wire          gv_path_end
);

    assign cfg_load = 1'b0;
    assign kg_ready = 1'b0;
    assign rb_req = 1'b0;
    assign rb_parity = 1'b0;
    assign busy_clear = '0;
    assign gv_valid = 1'b0;
    assign gv_count = '0;
    assign gv_vertices = '0;
    assign gv_path_end = 1'b0;

endmodule
