// ============================================================================
// stk_reset_x_tb.v   reset and unknown-state testbench for the stk netlist
// ============================================================================

`timescale 1ns / 1ps

module stk_reset_x_tb;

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

    // Unknown-flop count, generated for each netlist
    `include "stk_reset_x_flops.vh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        stk_clk = 1'b0;
        ras_clk = 1'b0;
    end

    always #6.25 stk_clk = ~stk_clk;

    initial begin
        #3.1;
        forever #6.734 ras_clk = ~ras_clk;
    end

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    real       stk_release_ns;
    real       ras_release_ns;
    integer    run_cycles;
    integer    beat_count;
    integer    word_count;
    reg [47:0]  beats [0:255];
    reg [127:0] words [0:255];
    reg [31:0]  counts [0:3];
    reg [1023:0] case_name;
    reg [1023:0] unknown_name;
    integer    unknown_file;

    initial begin
        if (!$value$plusargs("stk_release=%f", stk_release_ns))
            stk_release_ns = 220.0;
        if (!$value$plusargs("ras_release=%f", ras_release_ns))
            ras_release_ns = 221.0;
        if (!$value$plusargs("cycles=%d", run_cycles))
            run_cycles = 600;
        if (!$value$plusargs("unknown=%s", unknown_name))
            unknown_name = "reset_x_unknown.txt";
        beat_count = 0;
        word_count = 0;
        if ($value$plusargs("case=%s", case_name)) begin
            $readmemh({case_name, ".cnt"}, counts);
            beat_count = counts[0];
            word_count = counts[1];
            $readmemh({case_name, ".in"}, beats, 0, beat_count - 1);
            $readmemh({case_name, ".out"}, words, 0, word_count - 1);
        end
    end

    // ------------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------------

    integer beat_index;
    integer word_index;
    integer word_errors;
    reg     beat_taken;
    reg     in_reset;
    reg     stk_checking;
    reg     ras_checking;
    reg     feeding;
    integer errors;

    initial begin
        stk_rst_n    = 1'b0;
        ras_rst_n    = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = 8'd0;
        in_valid     = 1'b0;
        in_data      = 48'd0;
        out_ready    = 1'b1;
        in_reset     = 1'b1;
        stk_checking = 1'b0;
        ras_checking = 1'b0;
        feeding      = 1'b0;
        errors       = 0;

        #(stk_release_ns < ras_release_ns ? stk_release_ns : ras_release_ns);
        in_reset = 1'b0;
        if (stk_release_ns < ras_release_ns) begin
            stk_rst_n = 1'b1;
            #(ras_release_ns - stk_release_ns);
            ras_rst_n = 1'b1;
        end else begin
            ras_rst_n = 1'b1;
            #(stk_release_ns - ras_release_ns);
            stk_rst_n = 1'b1;
        end
        $display("RELEASE stk_rst_n %0.3f ns, ras_rst_n %0.3f ns", stk_release_ns, ras_release_ns);
    end

    // Checks start four cycles of each clock after the later release, past
    // the two-flop reset synchronizers and the crossing of the other reset.
    initial begin
        wait (stk_rst_n === 1'b1 && ras_rst_n === 1'b1);
        repeat (4) @(posedge stk_clk);
        repeat (4) @(posedge ras_clk);
        stk_checking = 1'b1;
        ras_checking = 1'b1;
        $display("CHECKS from %0.3f ns", $realtime);

        repeat (8) @(posedge stk_clk);
        count_unknown(0);
        $display("UNKNOWN_FLOPS %0d of %0d at %0.3f ns", unknown_flops, total_flops, $realtime);
        feeding = 1'b1;

        repeat (run_cycles) @(posedge stk_clk);
        unknown_file = $fopen(unknown_name, "w");
        count_unknown(unknown_file);
        $fclose(unknown_file);
        $display("UNKNOWN_FLOPS_END %0d of %0d at %0.3f ns", unknown_flops, total_flops, $realtime);
        $display("BEATS %0d of %0d", beat_index, beat_count);
        $display("WORDS %0d of %0d, %0d differ from the case", word_index, word_count, word_errors);
        $display("ERRORS %0d", errors);
        $finish;
    end

    // ------------------------------------------------------------------------
    // Control outputs
    // ------------------------------------------------------------------------

    integer reset_cycles;

    initial reset_cycles = 0;

    always @(negedge stk_clk) begin
        if (in_reset) begin
            reset_cycles = reset_cycles + 1;
            if (reset_cycles > 3 && in_ready !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: in_ready is %b during reset", $realtime, in_ready);
            end
        end
        if (stk_checking) begin
            if (in_ready !== 1'b0 && in_ready !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: in_ready is %b", $realtime, in_ready);
            end
            if ((^scan_out) !== 1'b0 && (^scan_out) !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: scan_out is %b", $realtime, scan_out);
            end
        end
    end

    integer ras_reset_cycles;

    initial ras_reset_cycles = 0;

    always @(negedge ras_clk) begin
        if (in_reset) begin
            ras_reset_cycles = ras_reset_cycles + 1;
            if (ras_reset_cycles > 3 && out_valid !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: out_valid is %b during reset", $realtime, out_valid);
            end
        end
        if (ras_checking) begin
            if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: out_valid is %b", $realtime, out_valid);
            end
            if (out_valid === 1'b1 && (^out_data) !== 1'b0 && (^out_data) !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0.3f ns: out_data is %h with out_valid high", $realtime, out_data);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    // Handshakes are read at the falling edge, where both sides are stable
    // until the rising edge that completes them.
    initial begin
        beat_index  = 0;
        word_index  = 0;
        word_errors = 0;
        beat_taken  = 1'b0;
    end

    always @(negedge stk_clk) begin
        if (beat_taken)
            beat_index = beat_index + 1;
        beat_taken = 1'b0;
        if (feeding && beat_index < beat_count) begin
            in_valid = 1'b1;
            in_data  = beats[beat_index];
            beat_taken = (in_ready === 1'b1);
        end else begin
            in_valid = 1'b0;
            in_data  = 48'd0;
        end
    end

    always @(negedge ras_clk) begin
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            if (word_index < word_count && out_data !== words[word_index])
                word_errors = word_errors + 1;
            word_index = word_index + 1;
        end
    end

endmodule
