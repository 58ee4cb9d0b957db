// ============================================================================
// stk_packer.v   vertex packing into output ring
// ============================================================================

module stk_packer (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clear,
    input  wire          gv_valid,
    output wire          gv_ready,
    input  wire [2:0]    gv_count,
    input  wire [127:0]  gv_vertices,
    input  wire          gv_path_end,
    output wire          ob_we,
    output wire [8:0]    ob_waddr,
    output wire [127:0]  ob_wdata,
    output wire [9:0]    ring_wptr,
    input  wire [9:0]    ring_rptr
);

    assign gv_ready = 1'b0;
    assign ob_we = 1'b0;
    assign ob_waddr = '0;
    assign ob_wdata = '0;
    assign ring_wptr = '0;

endmodule
