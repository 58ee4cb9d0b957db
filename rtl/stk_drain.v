// ============================================================================
// stk_drain.v   output ring read into FIFO
// ============================================================================

module stk_drain (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clear,
    input  wire [9:0]    ring_wptr,
    output wire [9:0]    ring_rptr,
    output wire          ob_re,
    output wire [8:0]    ob_raddr,
    input  wire [127:0]  ob_rdata,
    output wire          fw_valid,
    input  wire          fw_ready,
    output wire [127:0]  fw_data
);

    assign ring_rptr = '0;
    assign ob_re = 1'b0;
    assign ob_raddr = '0;
    assign fw_valid = 1'b0;
    assign fw_data = '0;

endmodule
