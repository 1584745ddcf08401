`timescale 1ns/1fs
`default_nettype none

// Unit testbench of the capture path: source capture, pair FIFO and ring writer
module tb_capture;

    localparam RING = 10240;

    // Source at +100 ppm and engine at -50 ppm, the corner at which the pair
    // FIFO fills most.
    reg clk = 1'b0;
    reg clk_eng = 1'b0;
    always #3.366330 clk = !clk;
    always #5.555833 clk_eng = !clk_eng;

    reg         rst = 1'b1;
    reg         hard_rst = 1'b1;
    reg         cfg_rst = 1'b1;
    reg         eng_rst = 1'b1;
    reg  [15:0] din = 16'h1080;
    reg  [10:0] cfg_src_width = 11'd64;
    reg  [10:0] stream_width = 11'd64;
    reg  [10:0] shadow_width = 11'd64;
    reg  [10:0] cfg_src_height = 11'd16;
    reg  [7:0]  cfg_start_delay = 8'd5;
    reg  [11:0] rows_needed = 12'd0;
    reg         pix_lost = 1'b0;
    reg         pix_armed = 1'b0;
    reg         pix_idle = 1'b1;
    reg         commit_req = 1'b0;

    wire        entry_valid;
    wire [33:0] entry;
    wire        ev_toggle, ev_kept, ev_locked, ev_commit, ev_early;
    wire        src_clean;
    wire        commit_take;
    wire [31:0] st_timing_errors, st_frames, st_overruns;
    wire        activity;

    // The FIFO is reset as in the channel: by the source-domain reset and by
    // the loss flag, each end through its own synchronizer.
    wire fifo_wrst;
    wire fifo_rrst;

    scl_reset_sync fifo_reset_src (.clk(clk), .arst(rst || pix_lost), .rst(fifo_wrst));
    scl_reset_sync fifo_reset_eng (.clk(clk_eng), .arst(fifo_wrst), .rst(fifo_rrst));

    scl_capture dut (
        .clk(clk), .rst(rst), .hard_rst(hard_rst), .cfg_rst(cfg_rst), .din(din),
        .cfg_src_width(cfg_src_width), .cfg_src_height(cfg_src_height),
        .cfg_start_delay(cfg_start_delay),
        .stream_rst(fifo_wrst), .entry_valid(entry_valid), .entry(entry),
        .ev_toggle(ev_toggle), .ev_kept(ev_kept), .ev_locked(ev_locked),
        .ev_commit(ev_commit), .ev_early(ev_early),
        .src_clean(src_clean), .pix_lost(pix_lost), .pix_armed(pix_armed),
        .pix_idle(pix_idle),
        .commit_req(commit_req), .commit_take(commit_take),
        .st_timing_errors(st_timing_errors), .st_frames(st_frames),
        .activity(activity)
    );

    wire        stream_valid;
    wire [33:0] stream_entry;

    scl_pair_fifo fifo (
        .wclk(clk), .wrst(fifo_wrst), .wr_en(entry_valid), .wr_data(entry),
        .rclk(clk_eng), .rrst(fifo_rrst), .rd_valid(stream_valid), .rd_data(stream_entry)
    );

    wire        wr_en;
    wire [13:0] wr_addr;
    wire [35:0] wr_data;
    wire [11:0] rows_written;
    wire        fr_pulse, fr_kept, fr_locked, fr_restart, fr_commit;
    wire [11:0] fr_base;

    // The engine's width follows the source's one frame entry later, as the
    // channel loads it on the frame pulse.
    reg [10:0] eng_width = 11'd64;

    scl_ring_writer writer (
        .clk(clk_eng), .rst(eng_rst), .flush(fifo_rrst), .cfg_src_width(eng_width),
        .entry_valid(stream_valid), .entry(stream_entry),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rows_written(rows_written), .rows_needed(rows_needed),
        .fr_pulse(fr_pulse), .fr_kept(fr_kept), .fr_locked(fr_locked),
        .fr_restart(fr_restart), .fr_commit(fr_commit), .fr_base(fr_base),
        .st_overruns(st_overruns)
    );

    // +plant=1 expects the start event one line late
    integer plant = 0;
    integer passed = 0;
    integer failed = 0;
    integer seed = 7;

    initial
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);

    task check;
        input            ok;
        input [8*56-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    // stream generator
    localparam HBLANK = 20;

    integer line_index = -1000;
    integer pixel_index = -1;
    integer frame_rows = 0;
    reg [31:0] frame_words [0:16383];
    reg [31:0] ring_expect [0:RING-1];
    reg [31:0] ring_seen   [0:RING-1];

    task send_word;
        input [15:0] word;
        begin
            @(negedge clk);
            din = word;
        end
    endtask

    task send_code;
        input v, h, bad;
        reg [7:0] xy;
        begin
            xy = {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h};
            if (bad)
                xy[1] = !xy[1];
            send_word(16'hffff);
            send_word(16'h0000);
            send_word(16'h0000);
            send_word({xy, xy});
        end
    endtask

    // One line: EAV, blanking, SAV and samples. An active line of a frame
    // row also records its pixel pairs. With stop_at >= 0 the line carries
    // its samples but no further timing code, as when a receiver loses its
    // codes with the clock running.
    integer i;
    reg [15:0] even_pixel;
    reg [15:0] pixel;

    task send_line;
        input v;
        input integer samples;
        input bad_eav, bad_sav;
        input integer row;
        begin
            send_code(v, 1'b1, bad_eav);
            for (i = 0; i < HBLANK; i = i + 1)
                send_word(16'h1080);
            send_code(v, 1'b0, bad_sav);
            for (i = 0; i < samples; i = i + 1) begin
                if (v)
                    pixel = 16'h1080;
                else
                    pixel = {8'd1 + {$random(seed)} % 8'd254, 8'd1 + {$random(seed)} % 8'd254};
                if (!v && row >= 0 && i % 2 == 1 && i / 2 < stream_width / 2)
                    frame_words[row * (stream_width / 2) + i / 2] = {even_pixel, pixel};
                even_pixel = pixel;
                pixel_index = i;
                send_word(pixel);
            end
            pixel_index = -1;
        end
    endtask

    // A frame: blanking lines, active lines, blanking lines. Faults: a bad
    // code in the first blanking line, one active line two samples short.
    integer y;

    task send_frame;
        input integer rows;
        input         bad_code;
        input integer short_row;
        begin
            line_index = -1000;
            send_line(1'b1, stream_width, 1'b0, bad_code, -1);
            send_line(1'b1, stream_width, 1'b0, 1'b0, -1);
            send_line(1'b1, stream_width, 1'b0, 1'b0, -1);
            frame_rows = rows;
            for (y = 0; y < rows; y = y + 1) begin
                line_index = y;
                send_line(1'b0, y == short_row ? stream_width - 2 : stream_width,
                          1'b0, 1'b0, y);
            end
            line_index = rows;
            send_line(1'b1, stream_width, 1'b0, 1'b0, -1);
            line_index = rows + 1;
            send_line(1'b1, stream_width, 1'b0, 1'b0, -1);
            send_word(16'h1080);
        end
    endtask

    // The active width is loaded from the shadow value on commit_take, and
    // the engine's copy on the frame pulse that carries the commit, as the
    // channel does.
    always @(posedge clk)
        if (commit_take)
            cfg_src_width <= shadow_width;

    always @(posedge clk_eng)
        if (fr_pulse && fr_commit)
            eng_width <= shadow_width;

    // monitors, source side
    integer ev_count = 0;
    integer takes = 0;
    integer ev_line = 0;
    reg     ev_seen = 1'b0;
    reg     ev_last_kept, ev_last_locked, ev_last_commit, ev_last_early;
    integer activity_edges = 0;
    reg     activity_seen = 1'b0;

    always @(negedge clk) begin
        if (!hard_rst && ev_toggle != ev_seen) begin
            ev_count = ev_count + 1;
            ev_line = line_index;
            ev_last_kept = ev_kept;
            ev_last_locked = ev_locked;
            ev_last_commit = ev_commit;
            ev_last_early = ev_early;
        end
        ev_seen = ev_toggle;
        if (commit_take)
            takes = takes + 1;
        if (activity != activity_seen)
            activity_edges = activity_edges + 1;
        activity_seen = activity;
    end

    // monitors, engine side
    integer writes = 0;
    integer fr_count = 0;
    reg     last_kept, last_locked, last_restart, last_commit;
    reg [11:0] last_base;

    always @(negedge clk_eng) begin
        if (wr_en) begin
            ring_seen[wr_addr] = wr_data[31:0];
            writes = writes + 1;
            check(wr_data[35:32] == 4'd0 && wr_addr < RING, "write word");
        end
        if (fr_pulse) begin
            fr_count = fr_count + 1;
            last_kept = fr_kept;
            last_locked = fr_locked;
            last_restart = fr_restart;
            last_commit = fr_commit;
            last_base = fr_base;
        end
    end

    // FIFO occupancy: entries written and not yet read, sampled on every
    // edge of either clock
    integer occupancy = 0;
    integer occupancy_max = 0;
    integer full_drops = 0;

    always @(clk or clk_eng) begin
        occupancy = (fifo.write_bin - fifo.read_bin) & 5'h1f;
        if (occupancy > occupancy_max)
            occupancy_max = occupancy;
    end

    always @(posedge clk)
        if (entry_valid && !fifo_wrst && fifo.full)
            full_drops = full_drops + 1;

    // The engine's oldest needed row follows the written count unless
    // hold_needed is set.
    reg hold_needed = 1'b0;

    always @(negedge clk_eng)
        if (!hold_needed)
            rows_needed = rows_written;

    // The stream settles within a few engine clocks of the last source word.
    task settle;
        repeat (40) @(negedge clk);
    endtask

    // One frame with its checks
    integer    rows_before;
    integer    errors_before;
    integer    frames_before;
    integer    events_before;
    integer    writes_before;
    integer    takes_before;
    integer    w;
    reg        ring_ok;

    task frame;
        input integer rows;
        input         bad_code;
        input integer short_row;
        input         expect_kept, expect_locked, expect_restart, expect_commit;
        input integer expect_errors;
        begin
            rows_before   = rows_written;
            errors_before = st_timing_errors;
            frames_before = fr_count;
            events_before = ev_count;
            writes_before = writes;
            takes_before  = takes;
            send_frame(rows, bad_code, short_row);
            settle;

            check(fr_count == frames_before + 1, "one frame pulse");
            check(last_base == rows_before[11:0], "frame base");
            check(last_kept == expect_kept, "frame kept");
            check(last_locked == expect_locked, "frame locked");
            check(last_restart == expect_restart, "frame restart");
            check(last_commit == expect_commit, "frame commit");
            if ({last_kept, last_locked, last_restart, last_commit} !==
                {expect_kept, expect_locked, expect_restart, expect_commit})
                $display("  frame flags kept %b locked %b restart %b commit %b",
                         last_kept, last_locked, last_restart, last_commit);
            check(takes == takes_before + (expect_commit ? 1 : 0), "commit take pulses");
            check(ev_count == events_before + 1, "one start event");
            check(ev_line == cfg_start_delay + plant, "start event line");
            check(ev_last_kept == expect_kept, "event kept");
            check(ev_last_locked == expect_locked, "event locked");
            check(ev_last_commit == expect_commit, "event commit");
            check(!ev_last_early, "event not early");
            check(rows_written == ((rows_before + rows) & 12'hfff), "rows written");
            check(st_timing_errors == errors_before + expect_errors, "timing errors");
            check(writes == writes_before + rows * (stream_width / 2) -
                            (short_row >= 0 ? 1 : 0), "write count");
            check_ring(rows, short_row);
        end
    endtask

    // ring contents, row 0 of the frame at address 0
    task check_ring;
        input integer rows;
        input integer skip_row;
        begin
            ring_ok = 1'b1;
            for (w = 0; w < rows * (stream_width / 2); w = w + 1)
                if (w / (stream_width / 2) != skip_row)
                    ring_expect[w % RING] = frame_words[w];
            for (w = 0; w < rows * (stream_width / 2) && w < RING; w = w + 1)
                if (w / (stream_width / 2) != skip_row && ring_seen[w] !== ring_expect[w])
                    ring_ok = 1'b0;
            check(ring_ok, "ring contents");
        end
    endtask

    // Pulse the loss flag, which unlocks the source domain and empties the FIFO.
    task lose;
        begin
            pix_lost = 1'b1;
            repeat (3) @(negedge clk);
            pix_lost = 1'b0;
            repeat (6) @(negedge clk);
        end
    endtask

    // The two resets that check the start toggle come an odd number of
    // events apart, so one of them finds the toggle at 1.
    reg toggle_before;

    initial begin
        if ($value$plusargs("plant=%d", plant))
            $display("planted fault %0d", plant);
        repeat (5) @(negedge clk);
        hard_rst = 1'b0;
        cfg_rst = 1'b0;
        rst = 1'b0;
        @(negedge clk_eng) eng_rst = 1'b0;
        repeat (10) @(negedge clk);

        // unlocked, pix_armed low
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean after a clean frame");
        check(st_frames == 1, "frame count");
        frame(16, 1'b1, -1, 0, 0, 0, 0, 1);
        check(!src_clean, "not clean after a bad code");
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean again");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean and not locked without pix_armed");
        frame(16, 1'b0, 7, 0, 0, 0, 0, 1);
        check(!src_clean, "not clean after a short line");

        // armed, but the last frame was not clean
        pix_armed = 1'b1;
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        check(src_clean, "clean before lock");

        // lock on the next kept frame, then a commit
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        check(!src_clean, "src_clean low while locked");
        // The committed frame narrows the source to 48 pixels, and its first
        // row is written at the new width.
        commit_req = !commit_req;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        shadow_width = 11'd48;
        stream_width = 11'd48;
        frame(16, 1'b0, -1, 1, 1, 0, 1, 0);
        check(cfg_src_width == 11'd48 && eng_width == 11'd48, "width committed");
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 0, 0, 0);
        check(takes == 1, "commit taken once");

        // and a second commit widens it again
        commit_req = !commit_req;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        stream_width = 11'd64;
        shadow_width = 11'd64;
        frame(16, 1'b0, -1, 1, 1, 0, 1, 0);
        check(cfg_src_width == 11'd64 && eng_width == 11'd64, "width committed back");

        // A reset in the middle of an active frame, with that frame's
        // remaining lines still arriving. The rows before the reset stay
        // counted and nothing after it is sent until the next frame.
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 6);
                repeat (30) @(negedge clk);
                toggle_before = ev_toggle;
                rst = 1'b1;
                repeat (2) @(negedge clk);
                rst = 1'b0;
                repeat (40) @(negedge clk);
                check(ev_toggle == toggle_before, "start toggle kept through a reset");
                rows_before = rows_written;
                frames_before = fr_count;
                events_before = ev_count;
            end
        join
        settle;
        check(st_frames == 0 && !src_clean, "partial frame after reset ignored");
        check(rows_written == rows_before && fr_count == frames_before &&
              ev_count == events_before, "nothing sent after the reset");
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);

        // A commit pending across a reset pulse is taken at the first frame
        // after it, locked or not, and that frame is measured at the new width.
        commit_req = !commit_req;
        shadow_width = 11'd48;
        repeat (3) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        check(st_frames == 0, "counters cleared by reset");
        stream_width = 11'd48;
        frame(16, 1'b0, -1, 1, 0, 0, 1, 0);
        check(cfg_src_width == 11'd48, "width committed while unlocked");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);

        // A commit taken at a frame start whose event is cut off by a reset
        // is taken again at the first frame after it.
        commit_req = !commit_req;
        shadow_width = 11'd64;
        takes_before = takes;
        events_before = ev_count;
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 2);
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
            end
        join
        settle;
        check(takes == takes_before + 1 && ev_count == events_before,
              "commit taken, event cut off by the reset");

        // The reset came inside a kept frame and leaves the parity alone, so
        // the next frame is not kept. Unlocked, it still takes the commit.
        stream_width = 11'd64;
        frame(16, 1'b0, -1, 0, 0, 0, 1, 0);
        check(!last_kept && !ev_last_kept, "parity kept through a reset in a kept frame");
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);

        // A commit whose event has gone out is not taken again after a reset,
        // because the pixel domain will apply it.
        commit_req = !commit_req;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == cfg_start_delay + 2);
                toggle_before = ev_toggle;
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
            end
        join
        settle;
        check(ev_toggle == toggle_before, "start toggle kept through a reset");
        check(last_commit && ev_last_commit, "commit delivered before the reset");
        takes_before = takes;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        check(takes == takes_before, "delivered commit not taken again");
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);

        // Loss from the pixel domain. A commit made while unlocked is taken
        // on the next frame even if it is not kept, and the channel re-locks.
        // The loss closes the stream between frames, so the next frame is
        // charged with it and only the one after that makes the source clean.
        lose;
        check(!src_clean, "not clean after the loss");
        commit_req = !commit_req;
        frame(16, 1'b0, -1, 0, 0, 0, 1, 0);
        check(!src_clean, "not clean after the frame charged with the loss");
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean after a frame decoded since the loss");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);

        // A frame that starts while the loss flag holds the FIFO is not sent
        // and takes no commit, and the commit goes with the next frame.
        commit_req = !commit_req;
        frames_before = fr_count;
        events_before = ev_count;
        takes_before = takes;
        pix_lost = 1'b1;
        send_frame(16, 1'b0, -1);
        pix_lost = 1'b0;
        settle;
        check(fr_count == frames_before && ev_count == events_before &&
              takes == takes_before, "frame not sent while the stream is closed");
        check(!src_clean, "not clean after a frame under the loss flag");
        frame(16, 1'b0, -1, 1, 0, 0, 1, 0);
        check(src_clean, "clean after the first frame since the loss");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);

        // A commit taken at a frame start and cut off by a loss before line D
        // is taken again.
        commit_req = !commit_req;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        takes_before = takes;
        events_before = ev_count;
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 2);
                lose;
            end
        join
        settle;
        check(takes == takes_before + 1 && ev_count == events_before,
              "commit taken, event cut off by the loss");
        frame(16, 1'b0, -1, 0, 0, 0, 1, 0);

        // A commit whose start event never goes out, because the codes stop
        // before line D, is taken again on the next frame.
        lose;
        pix_armed = 1'b0;
        commit_req = !commit_req;
        takes_before = takes;
        events_before = ev_count;
        send_line(1'b1, stream_width, 1'b0, 1'b0, -1);
        send_line(1'b1, stream_width, 1'b0, 1'b0, -1);
        for (y = 0; y < 3; y = y + 1)
            send_line(1'b0, stream_width, 1'b0, 1'b0, -1);
        repeat (5000) send_word(16'h1080);
        check(takes == takes_before + 1 && ev_count == events_before,
              "commit taken on a frame without a start event");
        frame(16, 1'b0, -1, 0, 0, 0, 1, 0);
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        pix_armed = 1'b1;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);

        // The codes stop at pixel 40 of active row 9 with the clock running.
        // Every pair of that row is written, the time-out clears the line
        // without a row end, and the engine's count stays with capture's.
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        rows_before = rows_written;
        frames_before = fr_count;
        writes_before = writes;
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 9 && pixel_index == 40);
                force din = 16'h1080;
                repeat (4200) @(negedge clk);
                release din;
            end
        join
        settle;
        check(fr_count == frames_before + 1, "frame pulse before the time-out");
        check(rows_written == ((rows_before + 9) & 12'hfff), "cut row not counted");
        check(writes == writes_before + 10 * (stream_width / 2), "cut row fully written");
        check_ring(9, -1);
        lose;

        // An EAV two words early ends a short row, which is counted, and the
        // rows after it start at their full-width addresses.
        frame(16, 1'b0, 4, 0, 0, 0, 0, 1);

        // start delay of zero and a taller frame
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        cfg_start_delay = 8'd0;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        cfg_start_delay = 8'd9;
        cfg_src_height = 11'd40;
        frame(40, 1'b0, -1, 1, 1, 1, 0, 0);
        check(st_overruns == 0, "no overrun while the engine follows");

        // The engine holds row 0 of a 330-row frame, so rows 320 to 329
        // overwrite it.
        cfg_src_height = 11'd330;
        hold_needed = 1'b1;
        rows_needed = rows_written;
        frame(330, 1'b0, -1, 0, 1, 0, 0, 0);
        check(st_overruns == 10, "ten overruns");
        hold_needed = 1'b0;

        // Full-width rows give the FIFO its highest write rate, a pair every
        // second source clock for 960 pairs. The write pointer reaches the
        // read side within three engine clocks, in which at most three pairs
        // and a row end are written, so the FIFO never holds more than four.
        cfg_src_height = 11'd4;
        cfg_start_delay = 8'd2;
        occupancy_max = 0;
        frame(4, 1'b0, -1, 1, 1, 0, 0, 0);
        check(occupancy_max <= 4, "FIFO occupancy, 64-pixel rows");
        commit_req = !commit_req;
        frame(4, 1'b0, -1, 0, 1, 0, 0, 0);
        shadow_width = 11'd1920;
        stream_width = 11'd1920;
        frame(4, 1'b0, -1, 1, 1, 0, 1, 0);
        occupancy_max = 0;
        frame(4, 1'b0, -1, 0, 1, 0, 0, 0);
        frame(4, 1'b0, -1, 1, 1, 0, 0, 0);
        $display("FIFO occupancy at most %0d entries with 1920-pixel rows", occupancy_max);
        check(occupancy_max <= 4, "FIFO occupancy, 1920-pixel rows");
        check(full_drops == 0, "no entry dropped on a full FIFO");

        // a frame with one row too many is not clean and its extra row is not sent
        lose;
        commit_req = !commit_req;
        shadow_width = 11'd64;
        stream_width = 11'd64;
        cfg_src_height = 11'd16;
        pix_armed = 1'b0;
        frame(16, 1'b0, -1, 0, 0, 0, 1, 0);
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean before the long frame");
        rows_before = rows_written;
        send_frame(17, 1'b0, -1);
        settle;
        check(!src_clean, "not clean after a frame with an extra row");
        check(rows_written == ((rows_before + 16) & 12'hfff), "extra row not written");

        // silence clears the clean state
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean before silence");
        activity_edges = 0;
        repeat (5000) @(negedge clk);
        check(!src_clean, "not clean after silence");
        check(activity_edges >= 624 && activity_edges <= 626, "activity toggles");

        // The codes stop in row 9 of a locked frame and come back with the
        // frame's timing moved. The time-out alone, with no loss flag, must
        // drop the lock, so the next frame goes out unlocked and the channel
        // re-locks at the kept frame after it.
        pix_armed = 1'b1;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 9 && pixel_index == 40);
                force din = 16'h1080;
                repeat (4200) @(negedge clk);
                release din;
            end
        join
        settle;
        check(!src_clean, "not clean after the time-out");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        check(!last_locked && !ev_last_locked, "lock dropped by the code time-out");
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);

        // A channel reset inside a kept frame, after its start event, leaves
        // the kept parity alone. Only the source hard reset clears it.
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        frames_before = fr_count;
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 8);
                rst = 1'b1;
                repeat (3) @(negedge clk);
                rst = 1'b0;
            end
        join
        settle;
        check(fr_count == frames_before + 1 && last_kept, "kept frame cut by the reset");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        check(!last_kept && !ev_last_kept, "parity continues across the channel reset");
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        hard_rst = 1'b1;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        hard_rst = 1'b0;
        rst = 1'b0;
        repeat (10) @(negedge clk);
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(last_kept && ev_last_kept, "parity cleared by the hard reset");

        // A loss inside a frame is charged to that frame, and the next whole
        // frame makes the source clean again.
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 8);
                lose;
            end
        join
        settle;
        check(!src_clean, "not clean after a loss inside a frame");
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean after the first whole frame since the loss");

        // A locked frame start that finds a port inside its frame is a loss.
        // The frame and its event go out unlocked and the event carries the
        // early flag. A pending commit is taken although the frame is not
        // kept, and the source is not clean until the pixel domain has
        // raised the loss at the event and a whole frame has come since.
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 0, 0, 0);
        check(src_clean == 1'b0 && ev_last_locked, "locked before the early start");
        commit_req = !commit_req;
        pix_idle = 1'b0;
        takes_before = takes;
        events_before = ev_count;
        frames_before = fr_count;
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == cfg_start_delay + 1);
                repeat (10) @(negedge clk);
                check(fr_count == frames_before + 1 && !last_kept && !last_locked &&
                      !last_restart && last_commit, "early frame unlocked, with the commit");
                check(ev_count == events_before + 1 && !ev_last_kept && !ev_last_locked &&
                      ev_last_early && ev_last_commit, "early event unlocked and flagged");
                check(takes == takes_before + 1, "commit taken at the early frame");
                check(!src_clean, "not clean after the early start");
                lose;
            end
        join
        settle;
        check(!src_clean, "not clean after the frame cut by the loss");

        // Only a locked frame start can be early.
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        check(src_clean, "clean after a whole frame since the loss");
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        pix_idle = 1'b1;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
