`default_nettype none

// Source capture. We decode EAV and SAV from the upper byte of the bus, pack
// each pair of active pixels into one ring word and write the rows of a frame
// from ring address 0 on. The first active line of a frame flips the frame
// toggle to the engine and decides lock, kept parity and the register commit,
// and the line D lines later flips the start event to the pixel domain.
module scl_capture #(
    // The stripe buffer takes up to 6 cycles to land a write in its banks,
    // so a finished row is published 8 cycles after its line ends.
    parameter ROW_DELAY = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] din,

    input  wire [10:0] cfg_src_width,
    input  wire [10:0] cfg_src_height,
    input  wire [7:0]  cfg_start_delay,

    output reg         wr_en,
    output reg  [13:0] wr_addr,
    output reg  [35:0] wr_data,

    output reg  [11:0] rows_written,
    input  wire [11:0] rows_needed,

    output reg         fr_toggle,
    output reg         fr_kept,
    output reg         fr_locked,
    output reg         fr_restart,
    output reg         fr_commit,
    output reg  [11:0] fr_base,

    output reg         ev_toggle,
    output reg         ev_kept,
    output reg         ev_locked,
    output reg         ev_commit,

    output reg         src_clean,
    input  wire        pix_lost,
    input  wire        pix_armed,

    input  wire        commit_req,
    input  wire        commit_ack,
    output reg         commit_take,

    output reg  [31:0] st_timing_errors,
    output reg  [31:0] st_frames,
    output reg  [31:0] st_overruns,
    output wire        activity
);

    localparam [13:0] RING_WORDS = 14'd10240;

    // A line never goes this long without a timing code.
    localparam [11:0] CODE_TIMEOUT = 12'd4095;

    wire [9:0] half_width = cfg_src_width[10:1];

    // timing code decode
    reg [7:0]  code1, code2;
    reg        preamble;
    reg [15:0] pipe1, pipe2, pipe3, pipe4;
    reg        trs_good, trs_bad, trs_v;
    reg        trs_sav, trs_eav;
    reg        trs_frame_start, trs_frame_end, trs_line_start, trs_row_start;

    reg        prev_v;
    reg        in_frame;
    reg        below_height;
    wire       timeout;

    wire [7:0] code = din[15:8];
    wire       code_f = code[6];
    wire       code_v = code[5];
    wire       code_h = code[4];
    wire       code_ok = code[7] &&
                         code[3:0] == {code_v ^ code_h, code_f ^ code_h,
                                       code_f ^ code_v, code_f ^ code_v ^ code_h};
    wire       code_sav = preamble && code_ok && !code_h;
    wire       code_active = code_sav && !code_v && !timeout;

    // The line and frame events are decoded a cycle early, from the state as
    // it will be at the event. Codes are at least four words apart, so only a
    // timeout in this cycle can change that state, and it clears it.

    always @(posedge clk) begin
        pipe1 <= din;
        pipe2 <= pipe1;
        pipe3 <= pipe2;
        pipe4 <= pipe3;
        if (rst) begin
            code1    <= 8'h00;
            code2    <= 8'h00;
            preamble <= 1'b0;
            trs_good <= 1'b0;
            trs_bad  <= 1'b0;
            trs_v    <= 1'b0;
            trs_sav  <= 1'b0;
            trs_eav  <= 1'b0;
            trs_frame_start <= 1'b0;
            trs_frame_end   <= 1'b0;
            trs_line_start  <= 1'b0;
            trs_row_start   <= 1'b0;
        end else begin
            code1    <= code;
            code2    <= code1;
            preamble <= code2 == 8'hff && code1 == 8'h00 && code == 8'h00;
            trs_good <= preamble && code_ok;
            trs_bad  <= preamble && !code_ok;
            trs_v    <= code_v;
            trs_sav  <= code_sav;
            trs_eav  <= preamble && code_ok && code_h;
            trs_frame_start <= code_active && prev_v;
            trs_frame_end   <= code_sav && code_v && in_frame && !timeout;
            trs_line_start  <= code_active && (in_frame || prev_v);
            trs_row_start   <= code_active && (prev_v || (in_frame && below_height));
        end
    end

    // line and frame tracking
    wire sav = trs_sav;
    wire eav = trs_eav;

    reg        in_line;
    reg        capture_row;
    reg [1:0]  skip;
    reg [11:0] sample_count;
    reg [11:0] frame_rows;
    reg        frame_bad;
    reg        last_clean;
    reg [11:0] silence;
    reg [8:0]  line_index;

    wire frame_start = trs_frame_start;
    wire frame_end   = trs_frame_end;
    wire line_start  = trs_line_start;
    wire row_start   = trs_row_start;
    wire line_end    = in_line && (eav || sav);
    wire line_bad    = line_end && sample_count != {1'b0, cfg_src_width};
    wire pixel       = in_line && skip == 2'd0 && !trs_good;
    assign timeout   = silence == CODE_TIMEOUT;

    always @(posedge clk) begin
        if (rst) begin
            prev_v       <= 1'b0;
            in_frame     <= 1'b0;
            in_line      <= 1'b0;
            capture_row  <= 1'b0;
            skip         <= 2'd0;
            sample_count <= 12'd0;
            frame_rows   <= 12'd0;
            frame_bad    <= 1'b0;
            last_clean   <= 1'b0;
            silence      <= 12'd0;
            line_index   <= 9'd0;
        end else if (timeout) begin
            prev_v      <= 1'b0;
            in_frame    <= 1'b0;
            in_line     <= 1'b0;
            capture_row <= 1'b0;
            frame_bad   <= 1'b0;
            last_clean  <= 1'b0;
            silence     <= 12'd0;
        end else begin
            silence <= trs_good ? 12'd0 : silence + 12'd1;

            if (skip != 2'd0)
                skip <= skip - 2'd1;
            if (pixel && sample_count != 12'hfff)
                sample_count <= sample_count + 12'd1;

            if (sav) begin
                prev_v <= trs_v;
                if (line_index != 9'h1ff)
                    line_index <= line_index + 9'd1;
            end
            if (frame_start) begin
                in_frame   <= 1'b1;
                line_index <= 9'd0;
            end

            if (line_end)
                in_line <= 1'b0;
            if (line_start) begin
                in_line      <= 1'b1;
                skip         <= 2'd3;
                sample_count <= 12'd0;
                capture_row  <= row_start;
                frame_rows   <= frame_start ? 12'd1 :
                                frame_rows + {11'd0, frame_rows != 12'hfff};
            end

            // Errors seen between frames count against the next frame.
            if (frame_end) begin
                in_frame   <= 1'b0;
                last_clean <= !frame_bad && !line_bad &&
                              frame_rows == {1'b0, cfg_src_height};
                frame_bad  <= 1'b0;
            end else if (trs_bad || line_bad ||
                         (line_start && !frame_start && !below_height)) begin
                frame_bad <= 1'b1;
            end
        end
    end

    // Lines are far apart, so the row limit is compared a cycle ahead.
    always @(posedge clk)
        below_height <= frame_rows < {1'b0, cfg_src_height};

    // delayed strobes for the row count and the start event
    reg [ROW_DELAY-1:0] row_done;
    reg [3:0]           sav_delay;

    always @(posedge clk) begin
        if (rst) begin
            row_done  <= {ROW_DELAY{1'b0}};
            sav_delay <= 4'd0;
        end else begin
            row_done  <= {row_done[ROW_DELAY-2:0], line_end && capture_row};
            sav_delay <= {sav_delay[2:0], sav};
        end
    end

    // ring writer
    reg        pixel_odd;
    reg [15:0] even_pixel;
    reg [9:0]  words_left;
    reg [13:0] row_base;
    reg [13:0] write_ptr;

    reg  [13:0] next_base;
    wire [14:0] base_sum = {1'b0, row_base} + {5'd0, half_width};

    always @(posedge clk) begin
        if (rst) begin
            wr_en      <= 1'b0;
            wr_addr    <= 14'd0;
            wr_data    <= 36'd0;
            pixel_odd  <= 1'b0;
            even_pixel <= 16'd0;
            words_left <= 10'd0;
            row_base   <= 14'd0;
            write_ptr  <= 14'd0;
            next_base  <= 14'd0;
        end else begin
            wr_en <= 1'b0;

            // The base moves on at the start of the next row rather than at
            // the end of this one, so a width committed on this frame is
            // already in place when it is added.
            if (frame_start) begin
                row_base  <= 14'd0;
                write_ptr <= 14'd0;
            end else if (row_start) begin
                row_base  <= next_base;
                write_ptr <= next_base;
            end
            next_base <= base_sum >= {1'b0, RING_WORDS} ? base_sum[13:0] - RING_WORDS
                                                        : base_sum[13:0];

            // The word count is loaded just before pixel 0, when a width
            // committed at this frame start has reached the cfg inputs.
            if (line_start)
                pixel_odd <= 1'b0;
            if (skip == 2'd1)
                words_left <= half_width;

            if (pixel) begin
                pixel_odd <= !pixel_odd;
                if (!pixel_odd) begin
                    even_pixel <= pipe4;
                end else if (capture_row && words_left != 10'd0) begin
                    wr_en      <= 1'b1;
                    wr_addr    <= write_ptr;
                    wr_data    <= {4'd0, even_pixel, pipe4};
                    words_left <= words_left - 10'd1;
                    write_ptr  <= write_ptr == RING_WORDS - 14'd1 ?
                                  14'd0 : write_ptr + 14'd1;
                end
            end
        end
    end

    // row counts
    reg [11:0] rows_done;

    always @(posedge clk) begin
        if (rst) begin
            rows_done    <= 12'd0;
            rows_written <= 12'd0;
        end else begin
            if (line_end && capture_row)
                rows_done <= rows_done + 12'd1;
            if (row_done[ROW_DELAY-1])
                rows_written <= rows_written + 12'd1;
        end
    end

    // overrun check, (y + 1 - needed) * width / 2 > ring size
    reg [11:0] rows_needed_held;

    always @(posedge clk)
        rows_needed_held <= rows_needed;

    reg        check_start;
    reg        check_go;
    reg [11:0] rows_ahead;
    reg        check_busy;
    reg [21:0] check_sum;
    reg [21:0] check_term;
    reg [9:0]  check_bits;

    always @(posedge clk) begin
        if (rst) begin
            check_start <= 1'b0;
            check_go    <= 1'b0;
            rows_ahead  <= 12'd0;
            check_busy  <= 1'b0;
            check_sum   <= 22'd0;
            check_term  <= 22'd0;
            check_bits  <= 10'd0;
            st_overruns <= 32'd0;
        end else begin
            check_start <= row_start;
            check_go    <= check_start;
            rows_ahead  <= rows_done + 12'd1 - rows_needed_held;
            if (check_go) begin
                check_busy <= !rows_ahead[11] && rows_ahead != 12'd0;
                check_sum  <= 22'd0;
                check_term <= {11'd0, rows_ahead[10:0]};
                check_bits <= half_width;
            end else if (check_busy) begin
                if (check_bits == 10'd0) begin
                    check_busy <= 1'b0;
                    if (check_sum > {8'd0, RING_WORDS})
                        st_overruns <= st_overruns + 32'd1;
                end else begin
                    if (check_bits[0])
                        check_sum <= check_sum + check_term;
                    check_term <= check_term << 1;
                    check_bits <= check_bits >> 1;
                end
            end
        end
    end

    // lock, kept parity and commit at the first active line
    reg event_pending;
    reg locked;
    reg parity;
    reg taken;
    reg frame_kept;
    reg frame_locked;
    reg frame_commit;
    reg fr_flip;
    reg retake;

    // A commit is taken at a kept frame start while locked, and at any frame
    // start while unlocked. One whose start event never went out, because the
    // frame was cut short, is taken again.
    wire kept_now       = !parity;
    wire lock_now       = !locked && kept_now && last_clean && pix_armed && !pix_lost;
    wire locked_now     = (locked && !pix_lost) || lock_now;
    wire commit_missed  = event_pending && frame_commit;
    wire commit_pending = commit_req != taken || retake || commit_missed;
    wire commit_now     = commit_pending && (kept_now || !locked_now);

    always @(posedge clk) begin
        if (rst) begin
            locked       <= 1'b0;
            parity       <= 1'b0;
            frame_kept   <= 1'b0;
            frame_locked <= 1'b0;
            frame_commit <= 1'b0;
            commit_take  <= 1'b0;
            fr_flip      <= 1'b0;
            fr_toggle    <= 1'b0;
            fr_kept      <= 1'b0;
            fr_locked    <= 1'b0;
            fr_restart   <= 1'b0;
            fr_commit    <= 1'b0;
            fr_base      <= 12'd0;
            src_clean    <= 1'b0;
            st_frames    <= 32'd0;
        end else begin
            commit_take <= 1'b0;
            fr_flip     <= 1'b0;
            if (fr_flip)
                fr_toggle <= !fr_toggle;

            if (pix_lost)
                locked <= 1'b0;

            if (frame_start) begin
                parity       <= !parity;
                locked       <= locked_now;
                frame_kept   <= kept_now;
                frame_locked <= locked_now;
                frame_commit <= commit_now;
                commit_take  <= commit_now;
                fr_kept      <= kept_now;
                fr_locked    <= locked_now;
                fr_restart   <= lock_now;
                fr_commit    <= commit_now;
                fr_base      <= rows_done;
                fr_flip      <= 1'b1;
                st_frames    <= st_frames + 32'd1;
            end

            src_clean <= !locked && last_clean;
        end
    end

    // The acknowledged level lives outside this reset, so a commit still
    // pending when the reset is released is taken afterwards.
    always @(posedge clk) begin
        if (rst) begin
            taken  <= commit_ack;
            retake <= 1'b0;
        end else if (frame_start) begin
            if (commit_now)
                taken <= commit_req;
            retake <= (retake || commit_missed) && !commit_now;
        end else if (timeout && commit_missed) begin
            retake <= 1'b1;
        end
    end

    // start event, the line compare registered because the line index
    // settles four cycles before the delayed SAV strobe that uses it
    reg ev_flip;
    reg at_start_line;

    always @(posedge clk)
        at_start_line <= line_index == {1'b0, cfg_start_delay};

    always @(posedge clk) begin
        if (rst) begin
            event_pending <= 1'b0;
            ev_flip       <= 1'b0;
            ev_toggle     <= 1'b0;
            ev_kept       <= 1'b0;
            ev_locked     <= 1'b0;
            ev_commit     <= 1'b0;
        end else begin
            ev_flip <= 1'b0;
            if (ev_flip)
                ev_toggle <= !ev_toggle;

            if (frame_start)
                event_pending <= 1'b1;
            else if (timeout)
                event_pending <= 1'b0;
            else if (event_pending && sav_delay[3] && at_start_line) begin
                event_pending <= 1'b0;
                ev_kept       <= frame_kept;
                ev_locked     <= frame_locked && locked;
                ev_commit     <= frame_commit;
                ev_flip       <= 1'b1;
            end
        end
    end

    // timing errors, counted a cycle later to keep the compare off the adder
    reg timing_error;

    always @(posedge clk) begin
        if (rst) begin
            timing_error     <= 1'b0;
            st_timing_errors <= 32'd0;
        end else begin
            timing_error <= !timeout && (trs_bad || line_bad);
            if (timing_error)
                st_timing_errors <= st_timing_errors + 32'd1;
        end
    end

    // activity for the loss-of-signal monitor
    reg [3:0] divider;

    always @(posedge clk) begin
        if (rst)
            divider <= 4'd0;
        else
            divider <= divider + 4'd1;
    end

    assign activity = divider[3];

endmodule

`default_nettype wire
