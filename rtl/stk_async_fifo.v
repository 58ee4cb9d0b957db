// ============================================================================
// stk_async_fifo.v   eight-entry asynchronous output FIFO
// ============================================================================

module stk_async_fifo (
    input  wire          wclk,
    input  wire          wrst_n,
    input  wire          rclk,
    input  wire          rrst_n,
    output wire          ring_clear,
    input  wire          fw_valid,
    output wire          fw_ready,
    input  wire [127:0]  fw_data,
    output wire          out_valid,
    input  wire          out_ready,
    output wire [127:0]  out_data
);

    assign ring_clear = 1'b0;
    assign fw_ready = 1'b0;
    assign out_valid = 1'b0;
    assign out_data = '0;

endmodule
