// ============================================================================
// stk_scan_shift_tb.v   scan shift testbench for the stk netlist
// ============================================================================

`timescale 1ns / 1ps

module stk_scan_shift_tb;

    reg          stk_clk;
    reg          ras_clk;
    reg          stk_rst_n;
    reg          ras_rst_n;
    reg          in_valid;
    reg  [47:0]  in_data;
    reg          out_ready;
    reg          test_mode;
    reg          scan_en;
    reg  [7:0]   scan_in;
    wire         in_ready;
    wire         out_valid;
    wire [127:0] out_data;
    wire [7:0]   scan_out;

    stk dut (
        .stk_clk   (stk_clk),
        .ras_clk   (ras_clk),
        .stk_rst_n (stk_rst_n),
        .ras_rst_n (ras_rst_n),
        .in_valid  (in_valid),
        .in_ready  (in_ready),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Test clock
    // ------------------------------------------------------------------------

    // ras_clk stays low, because test mode clocks its tree from stk_clk
    initial begin
        stk_clk = 1'b0;
        ras_clk = 1'b0;
    end

    always #6.25 stk_clk = ~stk_clk;

    // ------------------------------------------------------------------------
    // Stimulus and record
    // ------------------------------------------------------------------------

    reg [31:0] state [0:7];
    integer    cycles;
    integer    cycle;
    integer    chain;
    integer    record;
    reg [1023:0] record_name;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 4000;
        if (!$value$plusargs("record=%s", record_name))
            record_name = "scan_shift.rec";
        record = $fopen(record_name, "w");

        stk_rst_n = 1'b1;
        ras_rst_n = 1'b1;
        in_valid  = 1'b0;
        in_data   = 48'd0;
        out_ready = 1'b0;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        scan_in   = 8'd0;

        for (chain = 0; chain < 8; chain = chain + 1)
            state[chain] = 32'h9e3779b9 * (chain + 1) + 32'h7f4a7c15;

        // Each input flips with a chance of one in eight per cycle. The random
        // run lengths still fix the delay, and the netlist toggles about half
        // as often as under white noise, which halves the run time.
        // scan_out is recorded before the new bit goes in, so a chain of n
        // flops shows input line k in output line k + n.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge stk_clk);
            for (chain = 0; chain < 8; chain = chain + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
            end
            $fwrite(record, "%b", scan_out);
            for (chain = 0; chain < 8; chain = chain + 1)
                if (state[chain][10:8] == 3'd0)
                    scan_in[chain] = ~scan_in[chain];
            $fwrite(record, " %b\n", scan_in);
        end

        $fclose(record);
        $finish;
    end

endmodule
