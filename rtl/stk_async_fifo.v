// ============================================================================
// stk_async_fifo.v   eight-entry asynchronous output FIFO
// ============================================================================

module stk_async_fifo (
    input  wire          wclk,
    input  wire          wrst_n,
    input  wire          wrst_pin_n,
    input  wire          rclk,
    input  wire          rrst_n,
    input  wire          test_mode,
    input  wire          test_enable,
    output wire          ring_clear,
    input  wire          fw_valid,
    output wire          fw_ready,
    input  wire [127:0]  fw_data,
    output wire          out_valid,
    input  wire          out_ready,
    output wire [127:0]  out_data
);

    // ------------------------------------------------------------------------
    // Storage and pointers
    // ------------------------------------------------------------------------

    reg  [127:0] storage [0:7];

    reg  [3:0]   write_binary;
    reg  [3:0]   write_gray;
    reg  [3:0]   read_binary;
    reg  [3:0]   read_gray;

    // ------------------------------------------------------------------------
    // Write side (wclk)
    // ------------------------------------------------------------------------

    wire       ras_running;
    wire [3:0] read_gray_w;

    // Clear copy of the ras reset
    stk_sync #(
        .RESET_VALUE (1'b0)
    ) u_ras_reset_sync (
        .clk   (wclk),
        .rst_n (wrst_n),
        .d     (rrst_n),
        .q     (ras_running)
    );

    assign ring_clear = ~ras_running;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_read_sync
            stk_sync u_sync (
                .clk   (wclk),
                .rst_n (wrst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_w[bit_index])
            );
        end
    endgenerate

    wire full = write_gray == {~read_gray_w[3:2], read_gray_w[1:0]};

    assign fw_ready = ~full & ~ring_clear;

    wire       write = fw_valid & fw_ready;
    wire [3:0] write_binary_next = write_binary + 4'd1;

    always @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (ring_clear) begin
            write_binary <= 4'd0;
            write_gray   <= 4'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
        end
    end

    // Each entry is written on a gated clock of its own, which saves the
    // 1,024 recirculation muxes of an enabled write (about 11,500 um2)
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire entry_clk;

            stk_clock_gate u_write_gate (
                .clk         (wclk),
                .enable      (write & (write_binary[2:0] == entry)),
                .test_enable (test_enable),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk)
                storage[entry] <= fw_data;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read side (rclk)
    // ------------------------------------------------------------------------

    wire         stk_running;
    wire         read_rst_n;
    wire [3:0]   write_gray_r;
    reg  [3:0]   write_gray_seen;
    reg          active;
    reg          restarting;
    reg          out_valid_q;
    reg  [127:0] out_data_q;
    reg          sent_any;
    reg  [31:0]  last_vertex;

    // The stk reset pin clears the read side directly and is released by a
    // reset synchronizer on rclk. The write side can corrupt an unread entry
    // while that reset spreads, so no word may be offered until the release.
    stk_reset_sync u_stk_reset_sync (
        .clk       (rclk),
        .rst_in_n  (wrst_pin_n),
        .test_mode (test_mode),
        .rst_out_n (stk_running)
    );

    assign read_rst_n = rrst_n & stk_running;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
            stk_sync u_sync (
                .clk   (rclk),
                .rst_n (rrst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_r[bit_index])
            );
        end
    endgenerate

    // Third pointer stage, counted in the drain latency
    always @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n)
            write_gray_seen <= 4'd0;
        else
            write_gray_seen <= write_gray_r;
    end

    wire       empty          = read_gray == write_gray_seen;
    wire       transfer       = out_valid_q & out_ready;
    wire       repeat_pending = restarting & sent_any;
    wire       load           = active & (~out_valid_q | out_ready) & (repeat_pending | ~empty);
    wire       load_fifo      = load & ~repeat_pending;
    wire [3:0] read_binary_next = read_binary + 4'd1;

    assign out_valid = out_valid_q;
    assign out_data  = out_data_q;

    // Loads start one cycle after the release. This keeps out_valid low for
    // the specification's three ras_clk cycles when a reset pin rises just
    // before an rclk edge.
    always @(posedge rclk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 4'd0;
            read_gray   <= 4'd0;
            active      <= 1'b0;
            restarting  <= 1'b1;
            out_valid_q <= 1'b0;
        end else begin
            active <= 1'b1;

            if (load)
                out_valid_q <= 1'b1;
            else if (transfer)
                out_valid_q <= 1'b0;

            if (load)
                restarting <= 1'b0;

            if (load_fifo) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
            end
        end
    end

    // The restart word state is cleared by the ras reset alone and outlives
    // an stk reset.
    always @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n)
            sent_any <= 1'b0;
        else if (transfer)
            sent_any <= 1'b1;
    end

    // Output word or restart word
    always @(posedge rclk) begin
        if (transfer)
            last_vertex <= out_data_q[127:96];
        if (load)
            out_data_q <= repeat_pending ? {4{last_vertex}} : storage[read_binary[2:0]];
    end

endmodule
