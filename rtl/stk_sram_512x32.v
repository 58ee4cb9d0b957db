// ============================================================================
// stk_sram_512x32.v   512x32 SRAM macro with read capture flops
// ============================================================================

module stk_sram_512x32 (
    input  wire        clk,
    input  wire        clk0,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output reg  [31:0] p0_rdata,
    input  wire        clk1,
    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    wire [31:0] dout0;
    wire [31:0] dout1;
    reg         p0_read_q;
    reg         p1_read_q;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk0),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (4'b1111),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Read data is valid after the falling edge, so it is captured on the
    // next rising edge with no logic in front of the flops.
    always @(posedge clk) begin
        p0_read_q <= p0_en & ~p0_we;
        p1_read_q <= p1_en;
    end

    always @(posedge clk) begin
        if (p0_read_q)
            p0_rdata <= dout0;
    end

    always @(posedge clk) begin
        if (p1_read_q)
            p1_rdata <= dout1;
    end

endmodule
