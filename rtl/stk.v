// ============================================================================
// stk.v   Mayweed-STK path stroker top level
// ============================================================================

module stk #(
    parameter ROTATORS = 1
) (
    input  wire         stk_clk,
    input  wire         ras_clk,
    input  wire         stk_rst_n,
    input  wire         ras_rst_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [47:0]  in_data,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [127:0] out_data,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire ras_clk_int;
    wire stk_rst_sync_n;
    wire ras_rst_sync_n;

    stk_clock_mux u_ras_clock_mux (
        .clk_func    (ras_clk),
        .clk_test    (stk_clk),
        .select_test (test_mode),
        .clk_out     (ras_clk_int)
    );

    stk_reset_sync u_stk_reset_sync (
        .clk       (stk_clk),
        .rst_in_n  (stk_rst_n),
        .test_mode (test_mode),
        .rst_out_n (stk_rst_sync_n)
    );

    stk_reset_sync u_ras_reset_sync (
        .clk       (ras_clk_int),
        .rst_in_n  (ras_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ras_rst_sync_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    wire unused_scan_in = &{1'b0, scan_in};

    // ------------------------------------------------------------------------
    // Unit streams
    // ------------------------------------------------------------------------

    // window writer to direction unit
    wire         wd_valid;
    wire         wd_ready;
    wire [1:0]   wd_kind;
    wire [15:0]  wd_x0;
    wire [15:0]  wd_y0;
    wire [15:0]  wd_x1;
    wire [15:0]  wd_y1;
    wire [16:0]  wd_dx;
    wire [16:0]  wd_dy;
    wire         wd_parity;
    wire [7:0]   wd_index;
    wire         wd_first;
    wire         wd_closing;
    wire [3:0]   wd_addr;
    wire [15:0]  wd_value;
    wire [19:0]  wd_derived;
    wire         wd_closed;
    wire         wd_path_end;
    wire         wd_empty;

    // direction unit to dash walker
    wire         dk_valid;
    wire         dk_ready;
    wire [1:0]   dk_kind;
    wire [15:0]  dk_x0;
    wire [15:0]  dk_y0;
    wire [15:0]  dk_x1;
    wire [15:0]  dk_y1;
    wire [15:0]  dk_nx;
    wire [15:0]  dk_ny;
    wire [16:0]  dk_length;
    wire         dk_parity;
    wire [7:0]   dk_index;
    wire         dk_first;
    wire         dk_closing;
    wire [3:0]   dk_addr;
    wire [15:0]  dk_value;
    wire [19:0]  dk_derived;
    wire         dk_closed;
    wire         dk_path_end;
    wire         dk_empty;

    // dash walker to join and cap generator
    wire         kg_valid;
    wire         kg_ready;
    wire [1:0]   kg_kind;
    wire [15:0]  kg_x0;
    wire [15:0]  kg_y0;
    wire [15:0]  kg_x1;
    wire [15:0]  kg_y1;
    wire [16:0]  kg_dx;
    wire [16:0]  kg_dy;
    wire [15:0]  kg_nx;
    wire [15:0]  kg_ny;
    wire         kg_piece_start;
    wire         kg_piece_end;
    wire         kg_first;
    wire         kg_closing;
    wire         kg_parity;
    wire [3:0]   kg_addr;
    wire [15:0]  kg_value;
    wire [19:0]  kg_derived;
    wire         kg_closed;
    wire         kg_path_end;
    wire         kg_empty;

    // join and cap generator to packer
    wire         gv_valid;
    wire         gv_ready;
    wire [2:0]   gv_count;
    wire [127:0] gv_vertices;
    wire         gv_path_end;
    wire         end_done;
    wire         piece_taken;
    wire         piece_wide;
    wire         solid_load;
    wire         arc_verdict;
    wire [5:0]   arc_rest;

    // dash walker steps
    wire         walk_extra;
    wire         walk_piece;
    wire         walk_done;

    // packer to drain and FIFO
    wire [9:0]   ring_wptr;
    wire [9:0]   ring_rptr;
    wire         ring_room;
    wire         ring_clear;
    wire         fw_valid;
    wire         fw_ready;
    wire [127:0] fw_data;

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    wire         vb_we;
    wire         vb_sel;
    wire [8:0]   vb_addr;
    wire [31:0]  vb_wdata;
    wire         ab0_we;
    wire [8:0]   ab0_addr;
    wire [31:0]  ab0_wdata;
    wire         ab1_we;
    wire [8:0]   ab1_addr;
    wire [31:0]  ab1_wdata;
    wire         rb_req;
    wire         rb_parity;
    wire         rb_grant;
    wire [1:0]   busy_clear;
    wire         ob_we;
    wire [8:0]   ob_waddr;
    wire [127:0] ob_wdata;
    wire         ob_re;
    wire [8:0]   ob_raddr;
    wire [127:0] ob_rdata;

    // ------------------------------------------------------------------------
    // Configuration clock gates
    // ------------------------------------------------------------------------

    // The gated clocks run while reset acts, so every configuration flop
    // sees its reset even when the reset never had an edge in simulation.

    wire ww_cfg_load;
    wire dk_cfg_load;
    wire jg_cfg_load;
    wire ww_cfg_clk;
    wire dk_cfg_clk;
    wire jg_cfg_clk;

    stk_clock_gate u_ww_cfg_gate (
        .clk         (stk_clk),
        .enable      (ww_cfg_load | ~stk_rst_sync_n),
        .test_enable (scan_en),
        .gclk        (ww_cfg_clk)
    );

    stk_clock_gate u_dk_cfg_gate (
        .clk         (stk_clk),
        .enable      (dk_cfg_load | ~stk_rst_sync_n),
        .test_enable (scan_en),
        .gclk        (dk_cfg_clk)
    );

    stk_clock_gate u_jg_cfg_gate (
        .clk         (stk_clk),
        .enable      (jg_cfg_load | ~stk_rst_sync_n),
        .test_enable (scan_en),
        .gclk        (jg_cfg_clk)
    );

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    stk_window_writer #(
        .ROTATORS (ROTATORS)
    ) u_window_writer (
        .clk         (stk_clk),
        .rst_n       (stk_rst_sync_n),
        .cfg_clk     (ww_cfg_clk),
        .cfg_load    (ww_cfg_load),
        .in_valid    (in_valid),
        .in_ready    (in_ready),
        .in_data     (in_data),
        .vb_we       (vb_we),
        .vb_sel      (vb_sel),
        .vb_addr     (vb_addr),
        .vb_wdata    (vb_wdata),
        .busy_clear  (busy_clear),
        .ring_room   (ring_room),
        .end_done    (end_done),
        .walk_extra  (walk_extra),
        .walk_piece  (walk_piece),
        .walk_done   (walk_done),
        .piece_taken (piece_taken),
        .piece_wide  (piece_wide),
        .solid_load  (solid_load),
        .arc_verdict (arc_verdict),
        .arc_rest    (arc_rest),
        .wd_valid    (wd_valid),
        .wd_ready    (wd_ready),
        .wd_kind     (wd_kind),
        .wd_x0       (wd_x0),
        .wd_y0       (wd_y0),
        .wd_x1       (wd_x1),
        .wd_y1       (wd_y1),
        .wd_dx       (wd_dx),
        .wd_dy       (wd_dy),
        .wd_parity   (wd_parity),
        .wd_index    (wd_index),
        .wd_first    (wd_first),
        .wd_closing  (wd_closing),
        .wd_addr     (wd_addr),
        .wd_value    (wd_value),
        .wd_derived  (wd_derived),
        .wd_closed   (wd_closed),
        .wd_path_end (wd_path_end),
        .wd_empty    (wd_empty)
    );

    stk_direction u_direction (
        .clk         (stk_clk),
        .rst_n       (stk_rst_sync_n),
        .wd_valid    (wd_valid),
        .wd_ready    (wd_ready),
        .wd_kind     (wd_kind),
        .wd_x0       (wd_x0),
        .wd_y0       (wd_y0),
        .wd_x1       (wd_x1),
        .wd_y1       (wd_y1),
        .wd_dx       (wd_dx),
        .wd_dy       (wd_dy),
        .wd_parity   (wd_parity),
        .wd_index    (wd_index),
        .wd_first    (wd_first),
        .wd_closing  (wd_closing),
        .wd_addr     (wd_addr),
        .wd_value    (wd_value),
        .wd_derived  (wd_derived),
        .wd_closed   (wd_closed),
        .wd_path_end (wd_path_end),
        .wd_empty    (wd_empty),
        .ab0_we      (ab0_we),
        .ab0_addr    (ab0_addr),
        .ab0_wdata   (ab0_wdata),
        .dk_valid    (dk_valid),
        .dk_ready    (dk_ready),
        .dk_kind     (dk_kind),
        .dk_x0       (dk_x0),
        .dk_y0       (dk_y0),
        .dk_x1       (dk_x1),
        .dk_y1       (dk_y1),
        .dk_nx       (dk_nx),
        .dk_ny       (dk_ny),
        .dk_length   (dk_length),
        .dk_parity   (dk_parity),
        .dk_index    (dk_index),
        .dk_first    (dk_first),
        .dk_closing  (dk_closing),
        .dk_addr     (dk_addr),
        .dk_value    (dk_value),
        .dk_derived  (dk_derived),
        .dk_closed   (dk_closed),
        .dk_path_end (dk_path_end),
        .dk_empty    (dk_empty)
    );

    stk_dash_walker u_dash_walker (
        .clk            (stk_clk),
        .rst_n          (stk_rst_sync_n),
        .cfg_clk        (dk_cfg_clk),
        .cfg_load       (dk_cfg_load),
        .dk_valid       (dk_valid),
        .dk_ready       (dk_ready),
        .dk_kind        (dk_kind),
        .dk_x0          (dk_x0),
        .dk_y0          (dk_y0),
        .dk_x1          (dk_x1),
        .dk_y1          (dk_y1),
        .dk_nx          (dk_nx),
        .dk_ny          (dk_ny),
        .dk_length      (dk_length),
        .dk_parity      (dk_parity),
        .dk_index       (dk_index),
        .dk_first       (dk_first),
        .dk_closing     (dk_closing),
        .dk_addr        (dk_addr),
        .dk_value       (dk_value),
        .dk_derived     (dk_derived),
        .dk_closed      (dk_closed),
        .dk_path_end    (dk_path_end),
        .dk_empty       (dk_empty),
        .ab1_we         (ab1_we),
        .ab1_addr       (ab1_addr),
        .ab1_wdata      (ab1_wdata),
        .kg_valid       (kg_valid),
        .kg_ready       (kg_ready),
        .kg_kind        (kg_kind),
        .kg_x0          (kg_x0),
        .kg_y0          (kg_y0),
        .kg_x1          (kg_x1),
        .kg_y1          (kg_y1),
        .kg_dx          (kg_dx),
        .kg_dy          (kg_dy),
        .kg_nx          (kg_nx),
        .kg_ny          (kg_ny),
        .kg_piece_start (kg_piece_start),
        .kg_piece_end   (kg_piece_end),
        .kg_first       (kg_first),
        .kg_closing     (kg_closing),
        .kg_parity      (kg_parity),
        .kg_addr        (kg_addr),
        .kg_value       (kg_value),
        .kg_derived     (kg_derived),
        .kg_closed      (kg_closed),
        .kg_path_end    (kg_path_end),
        .kg_empty       (kg_empty),
        .walk_extra     (walk_extra),
        .walk_piece     (walk_piece),
        .walk_done      (walk_done)
    );

    wire [15:0] rb_x0;
    wire [15:0] rb_y0;
    wire [15:0] rb_nx;
    wire [15:0] rb_ny;
    wire        rb_on;

    stk_join_cap #(
        .ROTATORS (ROTATORS)
    ) u_join_cap (
        .clk            (stk_clk),
        .rst_n          (stk_rst_sync_n),
        .cfg_clk        (jg_cfg_clk),
        .cfg_load       (jg_cfg_load),
        .kg_valid       (kg_valid),
        .kg_ready       (kg_ready),
        .kg_kind        (kg_kind),
        .kg_x0          (kg_x0),
        .kg_y0          (kg_y0),
        .kg_x1          (kg_x1),
        .kg_y1          (kg_y1),
        .kg_dx          (kg_dx),
        .kg_dy          (kg_dy),
        .kg_nx          (kg_nx),
        .kg_ny          (kg_ny),
        .kg_piece_start (kg_piece_start),
        .kg_piece_end   (kg_piece_end),
        .kg_first       (kg_first),
        .kg_closing     (kg_closing),
        .kg_parity      (kg_parity),
        .kg_addr        (kg_addr),
        .kg_value       (kg_value),
        .kg_derived     (kg_derived),
        .kg_closed      (kg_closed),
        .kg_path_end    (kg_path_end),
        .kg_empty       (kg_empty),
        .rb_req         (rb_req),
        .rb_parity      (rb_parity),
        .rb_grant       (rb_grant),
        .rb_x0          (rb_x0),
        .rb_y0          (rb_y0),
        .rb_nx          (rb_nx),
        .rb_ny          (rb_ny),
        .rb_on          (rb_on),
        .busy_clear     (busy_clear),
        .end_done       (end_done),
        .piece_taken    (piece_taken),
        .piece_wide     (piece_wide),
        .solid_load   (solid_load),
        .arc_verdict    (arc_verdict),
        .arc_rest       (arc_rest),
        .gv_valid       (gv_valid),
        .gv_ready       (gv_ready),
        .gv_count       (gv_count),
        .gv_vertices    (gv_vertices),
        .gv_path_end    (gv_path_end)
    );

    stk_packer u_packer (
        .clk         (stk_clk),
        .rst_n       (stk_rst_sync_n),
        .ring_clear  (ring_clear),
        .gv_valid    (gv_valid),
        .gv_ready    (gv_ready),
        .gv_count    (gv_count),
        .gv_vertices (gv_vertices),
        .gv_path_end (gv_path_end),
        .ob_we       (ob_we),
        .ob_waddr    (ob_waddr),
        .ob_wdata    (ob_wdata),
        .ring_wptr   (ring_wptr),
        .ring_rptr   (ring_rptr),
        .ring_room   (ring_room)
    );

    stk_drain u_drain (
        .clk        (stk_clk),
        .rst_n      (stk_rst_sync_n),
        .ring_clear (ring_clear),
        .ring_wptr  (ring_wptr),
        .ring_rptr  (ring_rptr),
        .ob_re      (ob_re),
        .ob_raddr   (ob_raddr),
        .ob_rdata   (ob_rdata),
        .fw_valid   (fw_valid),
        .fw_ready   (fw_ready),
        .fw_data    (fw_data)
    );

    stk_async_fifo u_async_fifo (
        .wclk        (stk_clk),
        .wrst_n      (stk_rst_sync_n),
        .wrst_pin_n  (stk_rst_n),
        .rclk        (ras_clk_int),
        .rrst_n      (ras_rst_sync_n),
        .test_mode   (test_mode),
        .test_enable (scan_en),
        .ring_clear  (ring_clear),
        .fw_valid    (fw_valid),
        .fw_ready    (fw_ready),
        .fw_data     (fw_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .out_data    (out_data)
    );

    // ------------------------------------------------------------------------
    // Vertex and attribute banks (port 0 only)
    // ------------------------------------------------------------------------

    // A bank write takes its cycle; the read-back waits for a free one
    wire vb0_write = vb_we & ~vb_sel;
    wire vb1_write = vb_we & vb_sel;
    wire rb_vb_conflict = rb_parity ? vb1_write : vb0_write;

    assign rb_grant = rb_req & ~rb_vb_conflict & ~ab0_we & ~ab1_we;

    wire vb0_read = rb_grant & ~rb_parity;
    wire vb1_read = rb_grant & rb_parity;

    reg rb_parity_q;
    reg rb_parity_qq;

    always @(posedge stk_clk or negedge stk_rst_sync_n) begin
        if (!stk_rst_sync_n) begin
            rb_parity_q  <= 1'b0;
            rb_parity_qq <= 1'b0;
        end else begin
            rb_parity_q  <= rb_grant ? rb_parity : rb_parity_q;
            rb_parity_qq <= rb_parity_q;
        end
    end

    wire vb_clk;
    wire ab_clk;
    wire ob_wclk;
    wire ob_rclk;

    stk_clock_gate u_vb_gate (
        .clk         (stk_clk),
        .enable      (vb_we | rb_grant),
        .test_enable (scan_en),
        .gclk        (vb_clk)
    );

    stk_clock_gate u_ab_gate (
        .clk         (stk_clk),
        .enable      (ab0_we | ab1_we | rb_grant),
        .test_enable (scan_en),
        .gclk        (ab_clk)
    );

    stk_clock_gate u_ob_write_gate (
        .clk         (stk_clk),
        .enable      (ob_we),
        .test_enable (scan_en),
        .gclk        (ob_wclk)
    );

    stk_clock_gate u_ob_read_gate (
        .clk         (stk_clk),
        .enable      (ob_re),
        .test_enable (scan_en),
        .gclk        (ob_rclk)
    );

    wire [31:0] vb0_rdata;
    wire [31:0] vb1_rdata;
    wire [31:0] ab0_rdata;
    wire [31:0] ab1_rdata;
    wire [31:0] vb0_unused;
    wire [31:0] vb1_unused;
    wire [31:0] ab0_unused;
    wire [31:0] ab1_unused;

    stk_sram_512x32 u_vb0 (
        .clk      (stk_clk),
        .clk0     (vb_clk),
        .p0_en    (vb0_write | vb0_read),
        .p0_we    (vb0_write),
        .p0_addr  (vb0_write ? vb_addr : 9'd0),
        .p0_wdata (vb_wdata),
        .p0_rdata (vb0_rdata),
        .clk1     (1'b0),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (vb0_unused)
    );

    stk_sram_512x32 u_vb1 (
        .clk      (stk_clk),
        .clk0     (vb_clk),
        .p0_en    (vb1_write | vb1_read),
        .p0_we    (vb1_write),
        .p0_addr  (vb1_write ? vb_addr : 9'd0),
        .p0_wdata (vb_wdata),
        .p0_rdata (vb1_rdata),
        .clk1     (1'b0),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (vb1_unused)
    );

    stk_sram_512x32 u_ab0 (
        .clk      (stk_clk),
        .clk0     (ab_clk),
        .p0_en    (ab0_we | rb_grant),
        .p0_we    (ab0_we),
        .p0_addr  (ab0_we ? ab0_addr : {rb_parity, 8'd0}),
        .p0_wdata (ab0_wdata),
        .p0_rdata (ab0_rdata),
        .clk1     (1'b0),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (ab0_unused)
    );

    stk_sram_512x32 u_ab1 (
        .clk      (stk_clk),
        .clk0     (ab_clk),
        .p0_en    (ab1_we | rb_grant),
        .p0_we    (ab1_we),
        .p0_addr  (ab1_we ? ab1_addr : {rb_parity, 8'd0}),
        .p0_wdata (ab1_wdata),
        .p0_rdata (ab1_rdata),
        .clk1     (1'b0),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (ab1_unused)
    );

    // Read-back data is valid two cycles after the grant
    assign rb_x0 = rb_parity_qq ? vb1_rdata[15:0]  : vb0_rdata[15:0];
    assign rb_y0 = rb_parity_qq ? vb1_rdata[31:16] : vb0_rdata[31:16];
    assign rb_nx = ab0_rdata[15:0];
    assign rb_ny = ab0_rdata[31:16];
    assign rb_on = ab1_rdata[31];

    wire unused_ab1_bits = &{1'b0, ab1_rdata[30:0]};

    // ------------------------------------------------------------------------
    // Output banks (port 0 write, port 1 read)
    // ------------------------------------------------------------------------

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_ob
            wire [31:0] p0_unused;

            stk_sram_512x32 u_ob (
                .clk      (stk_clk),
                .clk0     (ob_wclk),
                .p0_en    (ob_we),
                .p0_we    (ob_we),
                .p0_addr  (ob_waddr),
                .p0_wdata (ob_wdata[32*bank +: 32]),
                .p0_rdata (p0_unused),
                .clk1     (ob_rclk),
                .p1_en    (ob_re),
                .p1_addr  (ob_raddr),
                .p1_rdata (ob_rdata[32*bank +: 32])
            );
        end
    endgenerate

endmodule
