`default_nettype none

// Source capture. We decode EAV and SAV from the upper byte of the bus, pack
// each pair of active pixels into one stream entry and close every captured
// row with a row-end entry, so the engine counts exactly the rows we count.
// The first active line of a frame decides lock, kept parity and the register
// commit and sends them down the same stream, and the line D lines later flips
// the start event to the pixel domain.
module scl_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire        hard_rst,
    input  wire        cfg_rst,
    input  wire [15:0] din,

    input  wire [10:0] cfg_src_width,
    input  wire [10:0] cfg_src_height,
    input  wire [7:0]  cfg_start_delay,

    input  wire        stream_rst,
    output reg         entry_valid,
    output reg  [33:0] entry,

    output reg         ev_toggle,
    output reg         ev_kept,
    output reg         ev_locked,
    output reg         ev_commit,
    output reg         ev_early,

    output reg         src_clean,
    input  wire        pix_lost,
    input  wire        pix_armed,
    input  wire        pix_idle,

    input  wire        commit_req,
    output reg         commit_take,

    output reg  [31:0] st_timing_errors,
    output reg  [31:0] st_frames,
    output wire        activity
);

    // A line never goes this long without a timing code.
    localparam [11:0] CODE_TIMEOUT = 12'd4095;

    wire [9:0] half_width = cfg_src_width[10:1];

    // timing code decode
    reg        ones1, ones2, zero1;
    reg        preamble;
    reg [15:0] bus, pipe1, pipe2, pipe3, pipe4;
    reg        trs_good, trs_bad, trs_v;
    reg        trs_sav, trs_eav;
    reg        trs_frame_start, trs_frame_end, trs_line_start, trs_row_start;

    reg        stream_meta;
    reg        closed;
    reg        closed_seen;
    reg        prev_v;
    reg        in_frame;
    reg        below_height;
    wire       timeout;
    wire       early_start;

    // The input registers sit in the I/O cells along 30 to 50 columns of the
    // die edge. The code byte is reduced to five registered features right
    // after them, so the decode below starts from a few local bits.
    wire [7:0] pin_code = din[15:8];
    wire       pin_f = pin_code[6];
    wire       pin_v = pin_code[5];
    wire       pin_h = pin_code[4];
    reg        code_ones, code_zero, code_ok, code_v, code_h;

    always @(posedge clk) begin
        bus       <= din;
        code_ones <= pin_code == 8'hff;
        code_zero <= pin_code == 8'h00;
        code_ok   <= pin_code[7] &&
                     pin_code[3:0] == {pin_v ^ pin_h, pin_f ^ pin_h,
                                       pin_f ^ pin_v, pin_f ^ pin_v ^ pin_h};
        code_v    <= pin_v;
        code_h    <= pin_h;
    end

    wire       code_sav = preamble && code_ok && !code_h;
    wire       code_active = code_sav && !code_v && !timeout;

    // The line and frame events are decoded a cycle early, from the state as
    // it will be at the event. Codes are at least four words apart, so only a
    // timeout in this cycle can change that state, and it clears it.

    always @(posedge clk) begin
        pipe1 <= bus;
        pipe2 <= pipe1;
        pipe3 <= pipe2;
        pipe4 <= pipe3;
        if (rst) begin
            ones1    <= 1'b0;
            ones2    <= 1'b0;
            zero1    <= 1'b0;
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
            ones1    <= code_ones;
            ones2    <= ones1;
            zero1    <= code_zero;
            preamble <= ones2 && zero1 && code_zero;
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
    wire pixel       = in_line && skip == 2'd0 && !trs_good;
    assign timeout   = silence == CODE_TIMEOUT;

    // The line length and row count are compared a cycle ahead, so that a
    // line end sees a registered flag. The sample count is compared as it
    // will be after this cycle, against the width less one where a sample
    // arrives, which keeps the adder out of the compare. Only a reset or a
    // time-out, after which no line can end at once, moves the count
    // differently from what is assumed here.
    reg        at_width;
    reg        at_height;
    reg [11:0] width_less1;
    reg        width_zero;

    wire line_bad = line_end && !at_width;

    always @(posedge clk) begin
        width_less1 <= {1'b0, cfg_src_width} - 12'd1;
        width_zero  <= cfg_src_width == 11'd0;
        at_width    <= line_start ? width_zero :
                       pixel      ? sample_count == width_less1
                                  : sample_count == {1'b0, cfg_src_width};
        at_height   <= frame_rows == {1'b0, cfg_src_height};
    end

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

            // Errors seen between frames count against the next frame. A
            // stream closed on a loss or a reset also ends the clean verdict,
            // so the source is clean again only after a frame decoded since.
            if (closed && !closed_seen) begin
                last_clean <= 1'b0;
                frame_bad  <= 1'b1;
            end else if (frame_end) begin
                in_frame   <= 1'b0;
                last_clean <= !frame_bad && !line_bad && at_height;
                frame_bad  <= 1'b0;
            end else if (trs_bad || line_bad ||
                         (line_start && !frame_start && !below_height)) begin
                frame_bad <= 1'b1;
            end

            // An early start ends the clean verdict as a close does. The
            // source stays not clean until the pixel domain has seen the
            // loss, so pix_lost is not cleared again as soon as it rises.
            if (early_start)
                last_clean <= 1'b0;
        end
    end

    // Lines are far apart, so the row limit is compared a cycle ahead.
    always @(posedge clk)
        below_height <= frame_rows < {1'b0, cfg_src_height};

    // delayed SAV strobe for the start event
    reg [1:0] sav_delay;

    always @(posedge clk) begin
        if (rst)
            sav_delay <= 2'd0;
        else
            sav_delay <= {sav_delay[0], sav};
    end

    // pair assembly
    reg        pixel_odd;
    reg [15:0] even_pixel;
    reg [9:0]  words_left;

    wire pair_done = pixel && pixel_odd && capture_row && words_left != 10'd0;
    wire row_end   = line_end && capture_row;

    always @(posedge clk) begin
        if (rst) begin
            pixel_odd  <= 1'b0;
            even_pixel <= 16'd0;
            words_left <= 10'd0;
        end else begin
            // The word count is loaded just before pixel 0, when a width
            // committed at this frame start has reached the cfg inputs.
            if (line_start)
                pixel_odd <= 1'b0;
            if (skip == 2'd1)
                words_left <= half_width;

            if (pixel) begin
                pixel_odd <= !pixel_odd;
                if (!pixel_odd)
                    even_pixel <= pipe4;
                else if (pair_done)
                    words_left <= words_left - 10'd1;
            end
        end
    end

    // The stream state below is cleared while the pair FIFO is in reset, which
    // also covers the channel reset. The FIFO's reset is asserted without a
    // clock, so it is brought onto our clock before anything uses it.
    always @(posedge clk) begin
        stream_meta <= stream_rst;
        closed      <= stream_meta;
        closed_seen <= closed;
    end

    // lock, kept parity and commit at the first active line
    reg event_pending;
    reg locked;
    reg parity;
    reg taken;
    reg frame_kept;
    reg frame_locked;
    reg frame_commit;
    reg frame_early;
    reg retake;

    // A commit is taken at a kept frame start while locked, and at any frame
    // start while unlocked. One whose start event never went out, because
    // the frame was cut short or the stream was closed, is taken again.
    wire kept_now       = !parity;
    wire lock_now       = !locked && kept_now && last_clean && pix_armed && !pix_lost;
    wire early_now      = locked && !pix_lost && !pix_idle;
    wire locked_now     = (locked && !pix_lost && pix_idle) || lock_now;
    wire commit_missed  = event_pending && frame_commit;
    wire commit_pending = commit_req != taken || retake;
    wire commit_now     = commit_pending && (kept_now || !locked_now);
    wire frame_open     = frame_start && !closed;

    assign early_start = frame_start && early_now;

    always @(posedge clk) begin
        if (rst) begin
            st_frames <= 32'd0;
        end else if (frame_start) begin
            st_frames <= st_frames + 32'd1;
        end
    end

    // The kept parity survives the channel resets, as the commit state does,
    // so a short source reset does not shift the 30-frame ports' cadence.
    always @(posedge clk or posedge hard_rst) begin
        if (hard_rst)
            parity <= 1'b0;
        else if (frame_start && !rst)
            parity <= !parity;
    end

    // A frame that starts while the stream is closed is not sent, so it
    // takes no commit, no lock and no start event.
    //
    // A locked frame start that finds a port still inside its frame is a
    // loss. We drop the lock there, before the engine begins the frame, so
    // that no row of the new frame reaches a band buffer that a port still
    // plays from. The event carries the early flag, which makes the pixel
    // domain raise pix_lost as for a locked event that it cannot take.
    always @(posedge clk) begin
        commit_take <= 1'b0;
        if (closed) begin
            locked       <= 1'b0;
            frame_kept   <= 1'b0;
            frame_locked <= 1'b0;
            frame_commit <= 1'b0;
            frame_early  <= 1'b0;
        end else begin
            // A source that returns within a frame with other timing must
            // re-lock at a frame boundary, so the code time-out drops the lock.
            if (pix_lost || timeout)
                locked <= 1'b0;
            if (frame_start) begin
                locked       <= locked_now;
                frame_kept   <= kept_now;
                frame_locked <= locked_now;
                frame_commit <= commit_now;
                frame_early  <= early_now;
                commit_take  <= commit_now;
            end
        end
    end

    // The taken level and the retake flag survive every reset but the
    // register hard reset. A commit whose start event has gone out is
    // applied by the pixel domain, which no channel reset touches, so only an
    // undelivered one is taken again.
    always @(posedge clk) begin
        if (cfg_rst) begin
            taken  <= 1'b0;
            retake <= 1'b0;
        end else if (closed) begin
            retake <= retake || commit_missed;
        end else if (frame_start) begin
            if (commit_now)
                taken <= commit_req;
            retake <= (retake || commit_missed) && !commit_now;
        end else if (timeout && commit_missed) begin
            retake <= 1'b1;
        end
    end

    always @(posedge clk or posedge hard_rst) begin
        if (hard_rst)
            src_clean <= 1'b0;
        else
            src_clean <= !locked && last_clean;
    end

    // stream entries: a pair, a row end or a frame start with its flags
    always @(posedge clk) begin
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= frame_open || row_end || pair_done;

        if (frame_open)
            entry <= {2'b10, 28'd0, commit_now, lock_now, locked_now, kept_now};
        else if (row_end)
            entry <= {2'b01, 32'd0};
        else
            entry <= {2'b00, even_pixel, pipe4};
    end

    // start event, the line compare registered because the line index
    // settles a cycle before the delayed SAV strobe that uses it
    reg at_start_line;
    reg event_fire;
    reg ev_flip;

    always @(posedge clk)
        at_start_line <= line_index == {1'b0, cfg_start_delay};

    // The event is decided a cycle ahead and registered, because its flags
    // are placed by the pixel domain that reads them, far from capture. It
    // flips the toggle seven source clocks after the SAV word leaves the I/O
    // cells.
    wire event_due = event_pending && !closed && !frame_start && !timeout &&
                     sav_delay[1] && at_start_line;

    always @(posedge clk) begin
        if (closed)
            event_pending <= 1'b0;
        else if (frame_start)
            event_pending <= 1'b1;
        else if (timeout || event_due)
            event_pending <= 1'b0;
    end

    // The toggle and its flags go to the pixel domain, which keeps running
    // through every reset but the board reset, so only that reset clears them.
    // A cleared toggle would arrive there as a start.
    always @(posedge clk or posedge hard_rst) begin
        if (hard_rst) begin
            event_fire <= 1'b0;
            ev_flip    <= 1'b0;
            ev_toggle  <= 1'b0;
            ev_kept    <= 1'b0;
            ev_locked  <= 1'b0;
            ev_commit  <= 1'b0;
            ev_early   <= 1'b0;
        end else begin
            event_fire <= event_due;
            ev_flip    <= event_fire;
            if (ev_flip)
                ev_toggle <= !ev_toggle;
            if (event_fire) begin
                ev_kept   <= frame_kept;
                ev_locked <= frame_locked && locked;
                ev_commit <= frame_commit;
                ev_early  <= frame_early;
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
