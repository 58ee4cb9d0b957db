// ============================================================================
// stk_scan_sram_stub.v   SRAM stand-in for scan shift simulation
// ============================================================================

// Shift never reads the macro, so its outputs are held low.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output wire [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output wire [31:0] dout1
);

    assign dout0 = 32'd0;
    assign dout1 = 32'd0;

endmodule
