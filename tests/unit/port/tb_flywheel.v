`timescale 1ns/1ps
`default_nettype none

// Flywheel with four ports and a model of the source lock
module tb_flywheel;
    localparam RD_LAT = 4;
    localparam D = 400;

    reg pclk = 0;
    always #6.734 pclk = ~pclk;

    integer passed = 0, failed = 0;
    task check(input cond, input [8*80-1:0] what);
        begin
            if (cond) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL flywheel: %0s (t=%0t)", what, $time);
            end
        end
    endtask

    reg         rst = 1;
    reg  [20:0] cfg_frame_period = 3000;
    reg  [12:0] cfg_line_len0 = 30;
    reg         ev = 0, ev_kept = 0, ev_locked = 0, ev_commit = 0, ev_early = 0;
    wire        src_clean;
    wire [3:0]  port_armed, port_start, port_black, port_force_black;
    wire        pix_lost, pix_armed, pix_idle, running, commit_apply, ack_toggle, irq_loss, irq_lock;

    scl_flywheel dut (
        .clk(pclk), .rst(rst), .cfg_frame_period(cfg_frame_period), .cfg_line_len0(cfg_line_len0),
        .shadow_frame_period(cfg_frame_period), .shadow_line_len0(cfg_line_len0),
        .ev(ev), .ev_kept(ev_kept), .ev_locked(ev_locked), .ev_commit(ev_commit), .ev_early(ev_early),
        .src_clean(src_clean), .port_armed(port_armed),
        .port_start(port_start), .port_black(port_black), .port_force_black(port_force_black),
        .pix_lost(pix_lost), .pix_armed(pix_armed), .pix_idle(pix_idle), .running(running),
        .commit_apply(commit_apply), .ack_toggle(ack_toggle), .irq_loss(irq_loss), .irq_lock(irq_lock)
    );

    // late lines confirmed by a real start, as in the channel
    reg late_confirm = 0;

    always @(posedge pclk)
        late_confirm <= !rst && port_start[0] && !port_black[0];

    // Four ports, active time a little under the period
    reg  [10:0] width  [0:3];
    reg  [9:0]  height [0:3];
    reg  [12:0] line_len [0:3];
    reg  [10:0] written [0:3];
    wire [15:0] data [0:3];
    wire [3:0]  lv, fs, in_frame;
    integer     frames [0:3], completed [0:3], mon_errors [0:3];

    initial begin
        width[0] = 20; height[0] = 90; line_len[0] = 30;
        width[1] = 24; height[1] = 66; line_len[1] = 40;
        width[2] = 30; height[2] = 45; line_len[2] = 60;
        width[3] = 40; height[3] = 33; line_len[3] = 80;
        written[0] = 2047; written[1] = 2047; written[2] = 2047; written[3] = 2047;
    end

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            wire        rd_en;
            wire [9:0]  rd_row;
            wire [10:0] rd_col;
            wire [15:0] rd_data;
            wire [10:0] played;
            wire        late_pulse;
            wire [31:0] st_late;

            scl_port #(.RD_LAT(RD_LAT)) unit (
                .clk(pclk), .rst(rst),
                .cfg_width(width[p]), .cfg_height(height[p]), .cfg_line_len(line_len[p]),
                .cfg_h_start(13'd5),
                .start(port_start[p]), .start_black(port_black[p]), .force_black(port_force_black[p]),
                .late_confirm(late_confirm), .written(written[p]), .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col), .rd_data(rd_data),
                .data(data[p]), .lv(lv[p]), .fs(fs[p]),
                .played(played), .armed(port_armed[p]), .late_pulse(late_pulse), .st_late(st_late)
            );
            tb_read_model #(.RD_LAT(RD_LAT + 1)) memory (
                .clk(pclk), .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col), .rd_data(rd_data)
            );
            tb_port_monitor monitor (
                .clk(pclk), .rst(rst), .width(width[p]), .height(height[p]), .line_len(line_len[p]),
                .h_start(13'd5), .lv(lv[p]), .fs(fs[p]), .data(data[p]),
                .frames(frames[p]), .completed(completed[p]), .errors(mon_errors[p]),
                .in_frame(in_frame[p])
            );
        end
    endgenerate

    // Source lock model. With early_rule set, the next frame start that
    // finds a port inside its frame drops the lock and the verdict, as
    // capture does.
    reg     src_on = 0, clean_ok = 1, no_lock = 0, commit_req = 0, early_rule = 0, frame_early = 0;
    reg     locked_src = 0, clean_last = 0, kept_next = 1, frame_kept = 0, frame_locked = 0;
    integer ev_period = 3000, ev_timer = 0, frames_since_on = 0;

    assign src_clean = !locked_src && clean_last;

    always @(posedge pclk) begin
        ev <= 0;
        if (src_on) begin
            if (pix_lost)
                locked_src = 0;
            ev_timer = ev_timer - 1;
            if (ev_timer == D) begin
                frame_kept = kept_next;
                clean_last = clean_ok && frames_since_on >= 1;
                frames_since_on = frames_since_on + 1;
                frame_early = early_rule && locked_src && !pix_lost && !pix_idle;
                if (frame_early) begin
                    locked_src = 0;
                    clean_last = 0;
                    early_rule = 0;
                end
                if (!locked_src && clean_last && pix_armed && !pix_lost && frame_kept && !no_lock)
                    locked_src = 1;
                frame_locked = locked_src;
            end
            if (ev_timer == 0) begin
                ev <= 1;
                ev_kept <= frame_kept;
                ev_locked <= frame_locked;
                ev_commit <= frame_locked && frame_kept && commit_req;
                ev_early <= frame_early;
                if (frame_locked && frame_kept)
                    commit_req = 0;
                kept_next = !kept_next;
                ev_timer = ev_period;
            end
        end
    end

    task source_on(input integer first_event);
        begin
            @(posedge pclk);
            frames_since_on = 0;
            clean_last = 0;
            ev_timer = first_event;
            src_on = 1;
        end
    endtask

    // Start log
    integer cycle = 0, starts = 0, last_start = 0, prev_start = 0, last_event = 0, last_apply = 0;
    integer black_starts = 0, real_starts = 0, losses = 0, locks = 0, applies = 0, events = 0;
    reg [3:0] last_mask = 0, last_black = 0, start_armed = 0, apply_armed = 0;

    always @(negedge pclk) begin
        cycle = cycle + 1;
        if (ev) begin
            last_event = cycle;
            events = events + 1;
        end
        if (commit_apply) begin
            last_apply = cycle;
            apply_armed = port_armed;
            applies = applies + 1;
        end
        if (irq_loss) losses = losses + 1;
        if (irq_lock) locks = locks + 1;
        if (port_start != 0) begin
            starts = starts + 1;
            prev_start = last_start;
            last_start = cycle;
            last_mask = port_start;
            start_armed = port_armed;
            last_black = port_black;
            if (port_black != 0) black_starts = black_starts + 1;
            else real_starts = real_starts + 1;
        end
    end

    task wait_start;
        integer n;
        begin
            n = starts;
            while (starts == n) @(negedge pclk);
        end
    endtask

    task wait_clocks(input integer n);
        repeat (n) @(negedge pclk);
    endtask

    task wait_loss(input integer limit);
        integer k;
        begin
            k = 0;
            while (!irq_loss && k < limit) begin
                @(negedge pclk);
                k = k + 1;
            end
            check(irq_loss, "loss interrupt at the early event");
        end
    endtask

    integer n, i, stop_at, loss_start, s0, b0, l0, a0, lines_ok, late0, late_others, held, changes;
    reg ack_before;

    initial begin
        // Start-up: black frames at once, port 0 every start, ports 1 to 3 every other
        wait_clocks(5);
        rst <= 0;
        s0 = cycle;
        wait_start;
        check(last_start - s0 <= 4 && last_mask == 4'b1111 && last_black == 4'b1111,
              "first black frame at once on all ports");
        check(!running && !pix_armed && !pix_lost && port_force_black == 4'b1111, "unlocked after reset");
        wait_start;
        check(last_start - prev_start == 3000 && last_mask == 4'b0001 && last_black == 4'b0001,
              "second black start one period later on port 0 only");
        wait_start;
        check(last_start - prev_start == 3000 && last_mask == 4'b1111, "third black start on every port");

        // An unlocked event with a commit mark is ignored
        ack_before = ack_toggle;
        @(posedge pclk);
        ev <= 1; ev_locked <= 0; ev_kept <= 1; ev_commit <= 1;
        @(posedge pclk);
        ev <= 0; ev_commit <= 0;
        wait_clocks(5);
        check(applies == 0 && ack_toggle == ack_before, "no commit on an unlocked event");

        // Source appears in the middle of a black frame
        wait_clocks(1234);
        source_on(700);
        while (!dut.holding) @(negedge pclk);
        n = starts;
        lines_ok = 1;
        while (!irq_lock) begin
            @(negedge pclk);
            if (!dut.holding && !dut.locked)
                lines_ok = 0;
        end
        check(lines_ok, "held until the lock");
        check(starts == n, "no flywheel start while holding");
        wait_start;
        check(last_start - last_event == 2 && last_mask == 4'b1111 && last_black == 4'b0000,
              "lock takes the kept event, real start on every port two clocks later");
        check(running && port_force_black == 4'b0000 && !pix_lost, "locked and running");

        // Locked frames follow the events
        for (i = 0; i < 4; i = i + 1) begin
            wait_start;
            check(last_start - last_event == 2 && last_black == 0 &&
                  last_mask == (i % 2 == 0 ? 4'b0001 : 4'b1111), "locked start per event and parity");
        end
        wait_clocks(2900);
        lines_ok = 1;
        for (i = 0; i < 90; i = i + 1) lines_ok = lines_ok && port[0].monitor.line_class[i] == 1;
        check(lines_ok, "locked frame carries buffer data on port 0");

        // Commit apply and acknowledge
        ack_before = ack_toggle;
        commit_req = 1;
        n = applies;
        while (applies == n) @(negedge pclk);
        check(last_apply - last_event == 1, "commit applied one clock after its event");
        check(ack_toggle != ack_before, "acknowledge toggled");
        wait_start;
        check(last_start - last_apply == 1 && last_mask == 4'b1111, "start one clock after the apply");
        ack_before = ack_toggle;
        wait_start;
        wait_start;
        check(ack_toggle == ack_before && applies == n + 1, "no acknowledge without a commit");

        // Slow source just inside the limit
        ev_period = 3000 + 30 - 1;
        n = starts;
        b0 = losses;
        for (i = 0; i < 5; i = i + 1) begin
            wait_start;
            check(last_start - last_event == 2 && last_black == 0, "slow source start follows its event");
        end
        check(starts == n + 5 && losses == b0, "slow source, no loss and no double start");

        // Source stops at three points of a frame
        for (i = 0; i < 3; i = i + 1) begin
            wait_start;
            s0 = last_start;
            stop_at = (i == 0) ? 10 : (i == 1) ? 1500 : 2990;
            wait_clocks(stop_at);
            src_on = 0;
            while (!irq_loss) @(negedge pclk);
            wait_clocks(1);
            check(pix_lost && !running && port_force_black == 4'b1111, "loss drops lock and raises lost");
            wait_start;
            check(last_start - s0 == 3000 + 30 && last_black == last_mask, "first black start at period plus line");
            check(last_mask == ((dut.parity) ? 4'b1111 : 4'b0001), "black start has the next parity");
            wait_start;
            check(last_start - prev_start == 3000 && last_black == last_mask, "black frames every period");
            ev_period = 3000;
            source_on(1000 + 300 * i);
            while (!irq_lock) @(negedge pclk);
            check(!pix_lost, "lost cleared once the source is clean");
            wait_start;
            check(last_black == 0 && last_mask == 4'b1111, "re-locked on a kept event");
        end

        // Source reset mid-frame: an unlocked event while locked
        wait_start;
        wait_start;
        s0 = last_start;
        n = losses;
        wait_clocks(1500);
        locked_src = 0;
        frame_locked = 0;
        clean_last = 0;
        frames_since_on = 0;
        ev_timer = 100;
        while (!irq_loss) @(negedge pclk);
        check(!pix_lost, "unlocked event is a loss without lost");
        while (|in_frame) @(negedge pclk);
        // real lines up to the loss, black after it, none mixed
        n = 0;
        lines_ok = port[0].monitor.line_class[0] == 1 && port[0].monitor.line_class[89] == 0;
        for (i = 1; i < 90; i = i + 1) begin
            lines_ok = lines_ok && port[0].monitor.line_class[i] != 2;
            if (port[0].monitor.line_class[i] != port[0].monitor.line_class[i-1]) n = n + 1;
        end
        check(lines_ok && n == 1, "port 0 finishes its line, then black lines to the frame end");
        wait_start;
        check(last_black == last_mask, "black frames after the loss");
        while (!irq_lock) @(negedge pclk);
        wait_start;
        check(last_black == 0, "re-locked after the source reset");

        // Hold without a lock, then the source turns unclean
        no_lock = 1;
        src_on = 0;
        while (!irq_loss) @(negedge pclk);
        source_on(500);
        while (!dut.holding) @(negedge pclk);
        while (!pix_armed) @(negedge pclk);
        clean_ok = 0;
        n = black_starts;
        wait_start;
        check(black_starts == n + 1 && !dut.holding, "black frames resume when the hold fails");

        // Source clock stops during hold with clean frozen high
        clean_ok = 1;
        while (!dut.holding) @(negedge pclk);
        src_on = 0;
        n = black_starts;
        wait_start;
        wait_start;
        check(black_starts == n + 2 && src_clean, "black frames continue with clean frozen high");
        no_lock = 0;
        source_on(900);
        while (!irq_lock) @(negedge pclk);
        wait_start;
        check(last_black == 0, "re-locked after the stopped hold");

        // Pixel reset in mid-frame while the source stays locked
        wait_start;
        wait_clocks(700);
        rst <= 1;
        wait_clocks(3);
        rst <= 0;
        s0 = cycle;
        wait_start;
        check(last_start - s0 <= 4 && last_black == 4'b1111, "black frame at once after a pixel reset");
        while (!pix_lost) @(negedge pclk);
        check(!running, "a locked event after the reset raises lost");
        while (!irq_lock) @(negedge pclk);
        wait_start;
        check(last_black == 0 && last_mask == 4'b1111, "re-locked after a pixel reset");

        // Early locked event inside port 0's frame. Port 0 misses rows 60 to
        // 89 in two frames, and only the frame that the early event cuts
        // leaves its late lines out of LATE.
        wait_start;
        while (last_black != 0 || last_mask != 4'b0001) wait_start;
        written[0] = 60;
        late0 = port[0].st_late;
        late_others = port[1].st_late + port[2].st_late + port[3].st_late;
        wait_start;
        check(last_black == 0 && last_mask == 4'b1111, "kept real start before the early event");
        wait_clocks(3);
        check(port[0].st_late == late0 + 30, "late lines of a whole frame counted at the next locked start");
        late0 = port[0].st_late;
        s0 = last_start;
        n = starts;
        b0 = losses;
        l0 = locks;
        wait_clocks(1650);
        ev_timer = D + 20;
        wait_loss(D + 40);
        held = port[0].unit.late_held;
        check(ev_locked && !ev_kept && !port_armed[0] && held > 0,
              "early locked event while port 0 holds late lines of its frame");
        wait_clocks(1);
        check(starts == n && pix_lost && !running && port_force_black == 4'b1111,
              "early event starts no port, drops the lock and raises lost");
        check(port[0].st_late == late0 && port[0].unit.late_held == 0, "late lines of the cut frame dropped");
        while (in_frame[0]) @(negedge pclk);
        lines_ok = 1;
        for (i = 0; i < 90; i = i + 1)
            lines_ok = lines_ok && port[0].monitor.line_class[i] == (i < 60 ? 2'd1 : 2'd0);
        check(lines_ok, "port 0 ends the cut frame in black lines");
        check(starts == n + 1 && last_black == last_mask && last_mask == 4'b0001 && start_armed == 4'b1111 &&
              last_start - s0 <= 2700 + 10, "first black start as soon as every port is armed");
        written[0] = 2047;
        while (!irq_lock) @(negedge pclk);
        wait_start;
        check(last_black == 0 && last_mask == 4'b1111 && start_armed == 4'b1111 && !pix_lost && running,
              "re-lock on a kept event with every port armed");
        check(losses == b0 + 1 && locks == l0 + 1, "one loss and one lock interrupt");
        wait_start;
        wait_clocks(3);
        check(port[0].st_late == late0 &&
              port[1].st_late + port[2].st_late + port[3].st_late == late_others,
              "no late line counted from the cut frame on");

        // Early kept event that finds port 0 armed and port 2 inside its
        // frame, carrying a commit. Port 2 runs 49 lines, 2940 clocks.
        while (last_black != 0 || last_mask != 4'b0001) wait_start;
        height[2] = 49;
        wait_start;
        check(last_black == 0 && last_mask == 4'b1111, "kept real start before the early kept event");
        s0 = last_start;
        n = starts;
        b0 = losses;
        l0 = locks;
        a0 = applies;
        ack_before = ack_toggle;
        commit_req = 1;
        wait_clocks(2800 - D - 20);
        kept_next = 1;
        ev_timer = D + 20;
        wait_loss(D + 40);
        check(ev_kept && ev_commit && port_armed == 4'b1011, "early kept event with port 2 alone inside its frame");
        wait_clocks(1);
        check(starts == n && applies == a0 && pix_lost && !running, "early kept event starts no port and applies no commit");
        while (in_frame[2]) @(negedge pclk);
        changes = 0;
        lines_ok = port[2].monitor.line_class[0] == 1 && port[2].monitor.line_class[48] == 0;
        for (i = 1; i < 49; i = i + 1) begin
            lines_ok = lines_ok && port[2].monitor.line_class[i] != 2;
            if (port[2].monitor.line_class[i] != port[2].monitor.line_class[i-1]) changes = changes + 1;
        end
        check(lines_ok && changes == 1, "port 2 finishes its line, then black lines to the frame end");
        check(starts == n + 1 && last_black == last_mask && last_mask == 4'b0001 && start_armed == 4'b1111,
              "first black start once port 2 is armed");
        check(applies == a0 + 1 && last_start - last_apply == 1 && apply_armed == 4'b1111 &&
              ack_toggle != ack_before,
              "commit applied and acknowledged at the first black start, every port armed");
        height[2] = 45;
        while (!irq_lock) @(negedge pclk);
        wait_start;
        check(last_black == 0 && last_mask == 4'b1111 && start_armed == 4'b1111,
              "re-lock on a kept event with every port armed");
        check(losses == b0 + 1 && locks == l0 + 1 && applies == a0 + 1 && ack_toggle != ack_before,
              "one loss, one lock and one commit");

        // Kept frame start early inside port 0's frame. The source drops its
        // lock at the frame start, so the event is unlocked and flagged early.
        // It is a loss that raises lost, lost stays up while the source is
        // not clean, and the channel re-locks at the second kept event after it.
        while (last_black != 0 || last_mask != 4'b1111) wait_start;
        wait_start;
        check(last_black == 0 && last_mask == 4'b0001, "real start of port 0 before the early start");
        s0 = last_start;
        wait_clocks(3);
        check(!pix_idle, "not idle with port 0 inside its frame");
        n = starts;
        b0 = losses;
        l0 = locks;
        wait_clocks(2000);
        early_rule = 1;
        ev_timer = D + 1;
        wait_loss(D + 40);
        a0 = events;
        check(!ev_locked && ev_early && ev_kept && !port_armed[0], "early event unlocked and flagged, port 0 in its frame");
        wait_clocks(1);
        check(starts == n && pix_lost && !running && port_force_black == 4'b1111,
              "early event starts no port, drops the lock and raises lost");
        wait_clocks(200);
        check(pix_lost, "lost held while the source is not clean");
        wait_start;
        check(last_black == 4'b1111 && last_mask == 4'b1111 && start_armed == 4'b1111 && last_start - s0 <= 2700 + 10,
              "first black start kept, as soon as port 0 ends its frame");
        wait_clocks(2);
        check(pix_idle == 0, "not idle in a black frame");
        while (port_armed != 4'b1111) @(negedge pclk);
        wait_clocks(2);
        check(pix_idle, "idle once every port is armed");
        while (!irq_lock) @(negedge pclk);
        wait_start;
        check(last_black == 0 && last_mask == 4'b1111 && events == a0 + 2,
              "re-lock at the second kept event after the early one");
        check(losses == b0 + 1 && locks == l0 + 1, "one loss and one lock interrupt");

        // Full-size period with the slowest source, run outside CI
        if ($test$plusargs("full")) begin
            wait_start;
            wait_clocks(3000 - 50);
            src_on = 0;
            cfg_frame_period = 1237500;
            cfg_line_len0 = 1650;
            ev_period = 1237686;
            ev_timer = 100;
            src_on = 1;
            wait_start;
            n = starts;
            b0 = losses;
            for (i = 0; i < 3; i = i + 1) begin
                wait_start;
                check(last_start - prev_start == 1237686 && last_black == 0, "full-size slow source start");
            end
            check(starts == n + 3 && losses == b0, "full-size slow source, no loss and no double start");
            src_on = 0;
            s0 = last_start;
            wait_start;
            check(last_start - s0 == 1237500 + 1650 && last_black == last_mask, "full-size loss at period plus line");
        end

        for (i = 0; i < 4; i = i + 1)
            check(mon_errors[i] == 0, "port output never truncated or malformed");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin : watchdog
        if ($test$plusargs("full"))
            #100_000_000;
        else
            #10_000_000;
        $display("FAIL flywheel: timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule

`default_nettype wire
