`default_nettype none

// Engine end of the capture stream. We write every pixel pair into the stripe
// ring, row 0 of a frame at address 0, count the rows that capture ended and
// raise the frame pulse with its flags in stream order, so the sequencer sees
// exactly the rows and frames that capture saw. After the pair FIFO has been
// flushed, entries are dropped until the next frame entry.
module scl_ring_writer #(
    // The stripe lands a write in its banks 5 cycles after wr_en, and a row
    // is published at least 7 cycles after its last pair's wr_en.
    parameter ROW_DELAY = 6
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        flush,
    input  wire [10:0] cfg_src_width,

    input  wire        entry_valid,
    input  wire [33:0] entry,

    output reg         wr_en,
    output reg  [13:0] wr_addr,
    output reg  [35:0] wr_data,

    output reg  [11:0] rows_written,
    input  wire [11:0] rows_needed,

    output reg         fr_pulse,
    output reg         fr_kept,
    output reg         fr_locked,
    output reg         fr_restart,
    output reg         fr_commit,
    output reg         fr_load,
    output reg  [11:0] fr_base,

    output reg  [31:0] st_overruns
);

    localparam [13:0] RING_WORDS = 14'd10240;

    wire [9:0] half_width   = cfg_src_width[10:1];
    wire       unused_width = cfg_src_width[0];

    // The flush comes straight from the FIFO's reset synchronizer, so it is
    // registered once before it clears any state.
    reg flush_seen;

    always @(posedge clk)
        flush_seen <= flush;

    // entry decode
    reg framed;
    reg row_open;

    wire is_frame   = entry_valid && entry[33];
    wire is_row_end = entry_valid && !entry[33] && entry[32] && framed;
    wire is_pair    = entry_valid && !entry[33] && !entry[32] && framed;

    // ring address and row count
    reg  [13:0] row_base;
    reg  [13:0] write_ptr;
    reg  [11:0] row_count;

    wire [14:0] base_sum  = {1'b0, row_base} + {5'd0, half_width};
    wire [13:0] base_next = base_sum >= {1'b0, RING_WORDS} ? base_sum[13:0] - RING_WORDS
                                                           : base_sum[13:0];

    always @(posedge clk) begin
        if (rst) begin
            framed     <= 1'b0;
            row_open   <= 1'b0;
            row_base   <= 14'd0;
            write_ptr  <= 14'd0;
            row_count  <= 12'd0;
            wr_en      <= 1'b0;
            fr_pulse   <= 1'b0;
            fr_kept    <= 1'b0;
            fr_locked  <= 1'b0;
            fr_restart <= 1'b0;
            fr_commit  <= 1'b0;
            fr_load    <= 1'b0;
            fr_base    <= 12'd0;
        end else begin
            wr_en    <= 1'b0;
            fr_pulse <= 1'b0;
            fr_load  <= 1'b0;

            if (flush_seen) begin
                framed   <= 1'b0;
                row_open <= 1'b0;
            end else if (is_frame) begin
                framed     <= 1'b1;
                row_open   <= 1'b0;
                row_base   <= 14'd0;
                write_ptr  <= 14'd0;
                fr_pulse   <= 1'b1;
                fr_kept    <= entry[0];
                fr_locked  <= entry[1];
                fr_restart <= entry[2];
                fr_commit  <= entry[3];
                fr_load    <= entry[3];
                fr_base    <= row_count;
            end else if (is_row_end) begin
                row_open  <= 1'b0;
                row_count <= row_count + 12'd1;
                row_base  <= base_next;
                write_ptr <= base_next;
            end else if (is_pair) begin
                row_open  <= 1'b1;
                wr_en     <= 1'b1;
                wr_addr   <= write_ptr;
                wr_data   <= {4'd0, entry[31:0]};
                write_ptr <= write_ptr == RING_WORDS - 14'd1 ? 14'd0 : write_ptr + 14'd1;
            end
        end
    end

    // published row count
    reg [ROW_DELAY-1:0] row_done;

    always @(posedge clk) begin
        if (rst) begin
            row_done     <= {ROW_DELAY{1'b0}};
            rows_written <= 12'd0;
        end else begin
            row_done <= {row_done[ROW_DELAY-2:0], is_row_end && !flush_seen};
            if (row_done[ROW_DELAY-1])
                rows_written <= rows_written + 12'd1;
        end
    end

    // Overrun check at the first pair of a row y, (y + 1 - needed) * width / 2
    // against the ring size. The product is formed one bit a cycle, which is
    // far quicker than a row.
    reg        check_go;
    reg [11:0] rows_ahead;
    reg        check_busy;
    reg [21:0] check_sum;
    reg [21:0] check_term;
    reg [9:0]  check_bits;
    reg        check_last;

    always @(posedge clk) begin
        if (rst) begin
            check_go    <= 1'b0;
            rows_ahead  <= 12'd0;
            check_busy  <= 1'b0;
            check_sum   <= 22'd0;
            check_term  <= 22'd0;
            check_bits  <= 10'd0;
            check_last  <= 1'b1;
            st_overruns <= 32'd0;
        end else begin
            check_go   <= is_pair && !row_open && !flush_seen;
            rows_ahead <= row_count + 12'd1 - rows_needed;
            if (check_go) begin
                check_busy <= !rows_ahead[11] && rows_ahead != 12'd0;
                check_sum  <= 22'd0;
                check_term <= {11'd0, rows_ahead[10:0]};
                check_bits <= half_width;
                check_last <= half_width == 10'd0;
            end else if (check_busy) begin
                if (check_last) begin
                    check_busy <= 1'b0;
                    if (check_sum > {8'd0, RING_WORDS})
                        st_overruns <= st_overruns + 32'd1;
                end else begin
                    if (check_bits[0])
                        check_sum <= check_sum + check_term;
                    check_term <= check_term << 1;
                    check_bits <= check_bits >> 1;
                    check_last <= check_bits[9:1] == 9'd0;
                end
            end
        end
    end

endmodule

`default_nettype wire
