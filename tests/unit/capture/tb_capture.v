`timescale 1ns/1ps
`default_nettype none

// Unit testbench of the source capture, with a generated source stream
module tb_capture;

    localparam RING = 10240;

    reg clk = 1'b0;
    always #3.367 clk = !clk;

    reg         rst = 1'b1;
    reg  [15:0] din = 16'h1080;
    reg  [10:0] cfg_src_width = 11'd64;
    reg  [10:0] stream_width = 11'd64;
    reg  [10:0] shadow_width = 11'd64;
    reg  [10:0] cfg_src_height = 11'd16;
    reg  [7:0]  cfg_start_delay = 8'd5;
    reg  [11:0] rows_needed = 12'd0;
    reg         pix_lost = 1'b0;
    reg         pix_armed = 1'b0;
    reg         commit_req = 1'b0;
    reg         commit_ack = 1'b0;

    wire        wr_en;
    wire [13:0] wr_addr;
    wire [35:0] wr_data;
    wire [11:0] rows_written;
    wire        fr_toggle, fr_kept, fr_locked, fr_restart, fr_commit;
    wire [11:0] fr_base;
    wire        ev_toggle, ev_kept, ev_locked, ev_commit;
    wire        src_clean;
    wire        commit_take;
    wire [31:0] st_timing_errors, st_frames, st_overruns;
    wire        activity;

    scl_capture dut (
        .clk(clk), .rst(rst), .din(din),
        .cfg_src_width(cfg_src_width), .cfg_src_height(cfg_src_height),
        .cfg_start_delay(cfg_start_delay),
        .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rows_written(rows_written), .rows_needed(rows_needed),
        .fr_toggle(fr_toggle), .fr_kept(fr_kept), .fr_locked(fr_locked),
        .fr_restart(fr_restart), .fr_commit(fr_commit), .fr_base(fr_base),
        .ev_toggle(ev_toggle), .ev_kept(ev_kept), .ev_locked(ev_locked),
        .ev_commit(ev_commit),
        .src_clean(src_clean), .pix_lost(pix_lost), .pix_armed(pix_armed),
        .commit_req(commit_req), .commit_ack(commit_ack), .commit_take(commit_take),
        .st_timing_errors(st_timing_errors), .st_frames(st_frames),
        .st_overruns(st_overruns), .activity(activity)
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
        input [8*48-1:0] what;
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
    integer frame_rows = 0;
    reg [31:0] frame_words [0:16383];
    reg [31:0] ring_expect [0:RING-1];
    reg [31:0] ring_seen   [0:RING-1];
    integer    ring_base = 0;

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
    // row also records its pixel pairs.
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
                send_word(pixel);
            end
        end
    endtask

    // A frame: blanking lines, active lines, blanking lines. Faults: a bad
    // code in the first blanking line, one short active line.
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

    // The active width is loaded from the shadow value on commit_take, as
    // the channel does.
    always @(posedge clk)
        if (commit_take)
            cfg_src_width <= shadow_width;

    // monitors
    integer writes = 0;
    integer fr_count = 0;
    integer ev_count = 0;
    integer takes = 0;
    integer ev_line = 0;
    reg     fr_seen = 1'b0;
    reg     ev_seen = 1'b0;
    reg     last_kept, last_locked, last_restart, last_commit;
    reg [11:0] last_base;
    reg     ev_last_kept, ev_last_locked, ev_last_commit;
    integer activity_edges = 0;
    reg     activity_seen = 1'b0;

    always @(negedge clk) begin
        if (wr_en) begin
            ring_seen[wr_addr] = wr_data[31:0];
            writes = writes + 1;
            check(wr_data[35:32] == 4'd0 && wr_addr < RING, "write word");
        end
        if (!rst && fr_toggle != fr_seen) begin
            fr_count = fr_count + 1;
            last_kept = fr_kept;
            last_locked = fr_locked;
            last_restart = fr_restart;
            last_commit = fr_commit;
            last_base = fr_base;
        end
        if (!rst && ev_toggle != ev_seen) begin
            ev_count = ev_count + 1;
            ev_line = line_index;
            ev_last_kept = ev_kept;
            ev_last_locked = ev_locked;
            ev_last_commit = ev_commit;
        end
        fr_seen = fr_toggle;
        ev_seen = ev_toggle;
        if (commit_take)
            takes = takes + 1;
        if (activity != activity_seen)
            activity_edges = activity_edges + 1;
        activity_seen = activity;
    end

    // One frame with its checks. The engine's oldest needed row follows
    // the written count unless hold_needed is set.
    integer    rows_before;
    integer    errors_before;
    integer    frames_before;
    integer    events_before;
    integer    writes_before;
    integer    takes_before;
    integer    w;
    reg        hold_needed = 1'b0;
    reg        ring_ok;

    always @(negedge clk)
        if (!hold_needed)
            rows_needed = rows_written;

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
            repeat (20) @(negedge clk);

            check(fr_count == frames_before + 1, "one frame start");
            check(last_base == rows_before[11:0], "frame base");
            check(last_kept == expect_kept, "frame kept");
            check(last_locked == expect_locked, "frame locked");
            check(last_restart == expect_restart, "frame restart");
            check(last_commit == expect_commit, "frame commit");
            check(takes == takes_before + (expect_commit ? 1 : 0), "commit take pulses");
            check(ev_count == events_before + 1, "one start event");
            check(ev_line == cfg_start_delay + plant, "start event line");
            check(ev_last_kept == expect_kept, "event kept");
            check(ev_last_locked == expect_locked, "event locked");
            check(ev_last_commit == expect_commit, "event commit");
            check(rows_written == ((rows_before + rows) & 12'hfff), "rows written");
            check(st_timing_errors == errors_before + expect_errors, "timing errors");
            check(writes == writes_before + rows * (stream_width / 2) -
                            (short_row >= 0 ? 1 : 0), "write count");

            // ring contents, row 0 of the frame at address 0
            ring_ok = 1'b1;
            for (w = 0; w < rows * (stream_width / 2); w = w + 1)
                if (!(short_row >= 0 && w / (stream_width / 2) == short_row))
                    ring_expect[w % RING] = frame_words[w];
            for (w = 0; w < rows * (stream_width / 2) && w < RING; w = w + 1)
                if (!(short_row >= 0 && w / (stream_width / 2) == short_row) &&
                    ring_seen[w] !== ring_expect[w])
                    ring_ok = 1'b0;
            check(ring_ok, "ring contents");
        end
    endtask

    initial begin
        if ($value$plusargs("plant=%d", plant))
            $display("planted fault %0d", plant);
        repeat (5) @(negedge clk);
        rst = 1'b0;
        repeat (5) @(negedge clk);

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
        check(cfg_src_width == 11'd48, "width committed");
        commit_ack = commit_req;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 0, 0, 0);
        check(takes == 1, "commit taken once");

        // and a second commit widens it again
        commit_req = !commit_req;
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);
        stream_width = 11'd64;
        shadow_width = 11'd64;
        frame(16, 1'b0, -1, 1, 1, 0, 1, 0);
        check(cfg_src_width == 11'd64, "width committed back");
        commit_ack = commit_req;

        // a reset in the middle of an active frame, with that frame's
        // remaining lines still arriving
        fork
            send_frame(16, 1'b0, -1);
            begin
                wait (line_index == 6);
                repeat (30) @(negedge clk);
                rst = 1'b1;
                repeat (2) @(negedge clk);
                rst = 1'b0;
            end
        join
        repeat (20) @(negedge clk);
        check(st_frames == 0 && rows_written == 12'd0 && !src_clean,
              "partial frame after reset ignored");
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
        check(st_frames == 0 && rows_written == 12'd0, "counters cleared by reset");
        stream_width = 11'd48;
        frame(16, 1'b0, -1, 1, 0, 0, 1, 0);
        check(cfg_src_width == 11'd48, "width committed while unlocked");
        commit_ack = commit_req;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        frame(16, 1'b0, -1, 0, 1, 0, 0, 0);

        // Loss from the pixel domain. A commit made while unlocked is taken
        // on the next frame even if it is not kept, and the channel re-locks
        // on the new width.
        pix_lost = 1'b1;
        repeat (3) @(negedge clk);
        check(src_clean, "clean once the loss unlocks");
        frame(16, 1'b0, -1, 1, 0, 0, 0, 0);
        pix_lost = 1'b0;
        repeat (3) @(negedge clk);
        check(src_clean, "clean after loss");
        commit_req = !commit_req;
        shadow_width = 11'd64;
        stream_width = 11'd64;
        frame(16, 1'b0, -1, 0, 0, 0, 1, 0);
        commit_ack = commit_req;
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);

        // A commit whose start event never goes out, because the codes stop
        // before line D, is taken again on the next frame.
        pix_lost = 1'b1;
        repeat (3) @(negedge clk);
        pix_lost = 1'b0;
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
        frame(16, 1'b0, -1, 1, 0, 0, 1, 0);
        commit_ack = commit_req;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);

        // start delay of zero and a taller frame
        cfg_start_delay = 8'd0;
        frame(16, 1'b0, -1, 1, 1, 1, 0, 0);
        cfg_start_delay = 8'd9;
        cfg_src_height = 11'd40;
        frame(40, 1'b0, -1, 0, 1, 0, 0, 0);
        check(st_overruns == 0, "no overrun while the engine follows");

        // The engine holds row 0 of a 330-row frame, so rows 320 to 329
        // overwrite it.
        cfg_src_height = 11'd330;
        hold_needed = 1'b1;
        rows_needed = rows_written;
        frame(330, 1'b0, -1, 1, 1, 0, 0, 0);
        check(st_overruns == 10, "ten overruns");
        hold_needed = 1'b0;

        // a frame with one row too many is not clean
        pix_lost = 1'b1;
        repeat (3) @(negedge clk);
        pix_lost = 1'b0;
        cfg_src_height = 11'd16;
        pix_armed = 1'b0;
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        check(src_clean, "clean before the long frame");
        send_frame(17, 1'b0, -1);
        repeat (20) @(negedge clk);
        check(!src_clean, "not clean after a frame with an extra row");
        check(rows_written == ((rows_before + 16 + 16) & 12'hfff), "extra row not written");

        // silence clears the clean state
        frame(16, 1'b0, -1, 0, 0, 0, 0, 0);
        check(src_clean, "clean before silence");
        activity_edges = 0;
        repeat (5000) @(negedge clk);
        check(!src_clean, "not clean after silence");
        check(activity_edges >= 624 && activity_edges <= 626, "activity toggles");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
