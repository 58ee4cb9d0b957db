// ============================================================================
// scan_stage1_end.v   bad scan netlist, chain 0 ends on stage1
// ============================================================================

module stk (stk_clk, scan_en, scan_in, scan_out);
 input stk_clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 sky130_fd_sc_hd__sdfxtp_1 \u_stk_reset_sync.stage1$_DFF_PN0_  (.D(scan_en),
    .Q(q_0),
    .SCD(scan_in[0]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_1$_DFF_P_  (.D(scan_en),
    .Q(q_1),
    .SCD(scan_in[1]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_2$_DFF_P_  (.D(scan_en),
    .Q(q_2),
    .SCD(scan_in[2]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_3$_DFF_P_  (.D(scan_en),
    .Q(q_3),
    .SCD(scan_in[3]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_4$_DFF_P_  (.D(scan_en),
    .Q(q_4),
    .SCD(scan_in[4]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_5$_DFF_P_  (.D(scan_en),
    .Q(q_5),
    .SCD(scan_in[5]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_6$_DFF_P_  (.D(scan_en),
    .Q(q_6),
    .SCD(scan_in[6]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__sdfxtp_1 \u_flop_7$_DFF_P_  (.D(scan_en),
    .Q(q_7),
    .SCD(scan_in[7]),
    .SCE(scan_en),
    .CLK(stk_clk));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (.A(q_0),
    .X(scan_out[0]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (.A(q_1),
    .X(scan_out[1]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_2 (.A(q_2),
    .X(scan_out[2]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_3 (.A(q_3),
    .X(scan_out[3]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_4 (.A(q_4),
    .X(scan_out[4]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_5 (.A(q_5),
    .X(scan_out[5]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_6 (.A(q_6),
    .X(scan_out[6]));
 sky130_fd_sc_hd__buf_2 scan_out_buffer_7 (.A(q_7),
    .X(scan_out[7]));
endmodule
