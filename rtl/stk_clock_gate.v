// ============================================================================
// stk_clock_gate.v   integrated clock gate with test enable
// ============================================================================

module stk_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gclk
);

    sky130_fd_sc_hd__sdlclkp_4 u_icg (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
