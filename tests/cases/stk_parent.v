// ============================================================================
// stk_parent.v   parent design holding one stk block
// ============================================================================

module stk_parent (stk_clk, ras_clk, stk_rst_n, ras_rst_n, in_valid, in_ready,
                   in_data, out_valid, out_ready, out_data, test_mode, scan_en,
                   scan_in, scan_out);
  input          stk_clk;
  input          ras_clk;
  input          stk_rst_n;
  input          ras_rst_n;
  input          in_valid;
  output         in_ready;
  input  [47:0]  in_data;
  output         out_valid;
  input          out_ready;
  output [127:0] out_data;
  input          test_mode;
  input          scan_en;
  input  [7:0]   scan_in;
  output [7:0]   scan_out;

  stk u_stk (.stk_clk(stk_clk), .ras_clk(ras_clk), .stk_rst_n(stk_rst_n),
             .ras_rst_n(ras_rst_n), .in_valid(in_valid), .in_ready(in_ready),
             .in_data(in_data), .out_valid(out_valid), .out_ready(out_ready),
             .out_data(out_data), .test_mode(test_mode), .scan_en(scan_en),
             .scan_in(scan_in), .scan_out(scan_out));
endmodule
