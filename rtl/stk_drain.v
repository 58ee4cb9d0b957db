// ============================================================================
// stk_drain.v   output ring read into FIFO
// ============================================================================

module stk_drain (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          ring_clear,
    input  wire [9:0]    ring_wptr,
    output wire [9:0]    ring_rptr,
    output wire          ob_re,
    output wire [8:0]    ob_raddr,
    input  wire [127:0]  ob_rdata,
    output wire          fw_valid,
    input  wire          fw_ready,
    output wire [127:0]  fw_data
);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    reg  [9:0]   read_count;
    reg          read_enable;
    reg  [8:0]   read_address;
    reg          landing;
    reg          land_valid;
    reg  [1:0]   outstanding;
    reg  [1:0]   skid_count;
    reg  [127:0] skid0;
    reg  [127:0] skid1;

    assign ring_rptr = read_count;
    assign ob_re     = read_enable;
    assign ob_raddr  = read_address;

    // ------------------------------------------------------------------------
    // FIFO side
    // ------------------------------------------------------------------------

    // The bank read register holds the newest word until the next read
    // lands, so it serves as the last queue entry behind the two skid words
    wire head_in_skid = skid_count != 2'd0;

    assign fw_valid = (head_in_skid | land_valid) & ~ring_clear;
    assign fw_data  = head_in_skid ? skid0 : ob_rdata;

    wire accept      = fw_valid & fw_ready;
    wire take_landed = accept & ~head_in_skid;
    wire pop_skid    = accept & head_in_skid;
    wire push_skid   = landing & land_valid & ~take_landed;
    wire [1:0] tail  = skid_count - {1'b0, pop_skid};

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Three words may be read ahead of the FIFO, which covers the two-cycle
    // bank read and keeps one read per cycle while fw_ready stays high
    wire [1:0] outstanding_left = outstanding - {1'b0, accept};
    wire       issue = ~ring_clear & (ring_wptr != read_count) & (outstanding_left != 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count   <= 10'd0;
            read_enable  <= 1'b0;
            read_address <= 9'd0;
            landing      <= 1'b0;
            land_valid   <= 1'b0;
            outstanding  <= 2'd0;
            skid_count   <= 2'd0;
        end else if (ring_clear) begin
            read_count   <= 10'd0;
            read_enable  <= 1'b0;
            read_address <= 9'd0;
            landing      <= 1'b0;
            land_valid   <= 1'b0;
            outstanding  <= 2'd0;
            skid_count   <= 2'd0;
        end else begin
            read_count   <= read_count + {9'd0, issue};
            read_enable  <= issue;
            read_address <= read_count[8:0];
            landing      <= read_enable;
            land_valid   <= landing | (land_valid & ~take_landed);
            outstanding  <= outstanding_left + {1'b0, issue};
            skid_count   <= tail + {1'b0, push_skid};
        end
    end

    // ------------------------------------------------------------------------
    // Skid words
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (pop_skid)
            skid0 <= skid1;
        if (push_skid & (tail == 2'd0))
            skid0 <= ob_rdata;
        if (push_skid & (tail == 2'd1))
            skid1 <= ob_rdata;
    end

endmodule
