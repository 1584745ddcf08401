`timescale 1ns/1ps
`default_nettype none

// Release 1.2 port, band buffer and flywheel against the current ones, run in
// lockstep on the same random stimulus and compared on every output every clock

module tb_equal_port #(
    parameter DEPTH     = 8,
    parameter EBRS      = 10,
    parameter MAX_WIDTH = 1280,
    parameter RD_LAT    = 4
) (
    input  wire wclk,
    input  wire pclk
);
    // Pixel side
    reg         rst = 1, start = 0, start_black = 0, force_black = 0, late_confirm = 0;
    reg  [10:0] cfg_width = 24, written = 0;
    reg  [9:0]  cfg_height = 4;
    reg  [12:0] cfg_line_len = 40, cfg_h_start = 3;

    // Engine side
    reg         wrst = 1, wframe_start = 0, wr_commit = 0;
    reg  [2:0]  wr_valid = 0;
    reg  [9:0]  wr_row = 0;
    reg  [10:0] wr_col = 0, wr_rows = 0;
    reg  [47:0] wr_data = 0;

    // Release 1.2
    wire        old_rd_en;
    wire [9:0]  old_rd_row;
    wire [10:0] old_rd_col, old_written, old_played;
    wire [15:0] old_rd_data, old_data;
    wire        old_lv, old_fs, old_armed, old_late_pulse;
    wire [31:0] old_st_late;

    scl_bandbuf_r12 #(.DEPTH(DEPTH), .EBRS(EBRS), .MAX_WIDTH(MAX_WIDTH), .RD_LAT(RD_LAT)) old_buffer (
        .wclk(wclk), .wrst(wrst), .wframe_start(wframe_start), .wr_valid(wr_valid), .wr_row(wr_row),
        .wr_col(wr_col), .wr_data(wr_data), .wr_commit(wr_commit), .wr_rows(wr_rows),
        .written(old_written), .rclk(pclk), .rrst(rst), .rd_en(old_rd_en), .rd_row(old_rd_row),
        .rd_col(old_rd_col), .rd_data(old_rd_data)
    );

    scl_port_r12 #(.RD_LAT(RD_LAT)) old_port (
        .clk(pclk), .rst(rst), .cfg_width(cfg_width), .cfg_height(cfg_height),
        .cfg_line_len(cfg_line_len), .cfg_h_start(cfg_h_start), .start(start),
        .start_black(start_black), .force_black(force_black), .late_confirm(late_confirm),
        .written(written), .rd_en(old_rd_en), .rd_row(old_rd_row), .rd_col(old_rd_col),
        .rd_data(old_rd_data), .data(old_data), .lv(old_lv), .fs(old_fs), .played(old_played),
        .armed(old_armed), .late_pulse(old_late_pulse), .st_late(old_st_late)
    );

    // Current
    wire        new_rd_en;
    wire [9:0]  new_rd_row;
    wire [10:0] new_rd_col, new_written, new_played;
    wire [15:0] new_rd_data, new_data;
    wire        new_lv, new_fs, new_armed, new_late_pulse;
    wire [31:0] new_st_late;

    scl_bandbuf #(.DEPTH(DEPTH), .EBRS(EBRS), .MAX_WIDTH(MAX_WIDTH), .RD_LAT(RD_LAT + 1)) new_buffer (
        .wclk(wclk), .wrst(wrst), .wframe_start(wframe_start), .wr_valid(wr_valid), .wr_row(wr_row),
        .wr_col(wr_col), .wr_data(wr_data), .wr_commit(wr_commit), .wr_rows(wr_rows),
        .written(new_written), .rclk(pclk), .rrst(rst), .rd_en(new_rd_en), .rd_row(new_rd_row),
        .rd_col(new_rd_col), .rd_data(new_rd_data)
    );

    scl_port #(.RD_LAT(RD_LAT)) new_port (
        .clk(pclk), .rst(rst), .cfg_width(cfg_width), .cfg_height(cfg_height),
        .cfg_line_len(cfg_line_len), .cfg_h_start(cfg_h_start), .start(start),
        .start_black(start_black), .force_black(force_black), .late_confirm(late_confirm),
        .written(written), .rd_en(new_rd_en), .rd_row(new_rd_row), .rd_col(new_rd_col),
        .rd_data(new_rd_data), .data(new_data), .lv(new_lv), .fs(new_fs), .played(new_played),
        .armed(new_armed), .late_pulse(new_late_pulse), .st_late(new_st_late)
    );

    function automatic bit chance(input integer n);
        chance = ($urandom % n) == 0;
    endfunction

    // Register sets of the kinds the channel can load, and some it should not
    task automatic pick_set;
        integer kind, width, h_start, slack, line_len, height;
        kind = $urandom % 20;
        if (kind < 6) begin
            width = chance(8) ? 1 : 2 + $urandom % 23;
            h_start = chance(3) ? 0 : chance(2) ? 1 + $urandom % 3 : $urandom % 40;
            slack = chance(3) ? 0 : $urandom % 12;
            line_len = h_start + width + slack;
            height = 1 + $urandom % 6;
        end else if (kind < 10) begin
            width = 2 + $urandom % 1279;
            h_start = chance(3) ? 0 : chance(2) ? 1 + $urandom % 3 : $urandom % 400;
            slack = chance(3) ? 0 : $urandom % 200;
            line_len = h_start + width + slack;
            height = 1 + $urandom % 3;
        end else if (kind < 13) begin
            width = 2 + $urandom % 40;
            h_start = 0;
            slack = $urandom % 2;
            line_len = width + slack;
            height = 1 + $urandom % 8;
        end else if (kind < 15) begin
            width = 2 + $urandom % 60;
            h_start = 2000 + $urandom % 6000;
            slack = $urandom % 3;
            line_len = h_start + width + slack;
            height = 1 + $urandom % 2;
        end else if (kind < 17) begin
            // lines of one to four clocks, down to a frame of 1024 rows
            width = 1 + $urandom % 4;
            h_start = $urandom % 4;
            line_len = 1 + $urandom % 4;
            height = $urandom % 5;
        end else if (kind < 19) begin
            // windows that run past the line end
            width = 2 + $urandom % 30;
            h_start = $urandom % 20;
            line_len = 1 + $urandom % 20;
            height = 1 + $urandom % 4;
        end else begin
            width = 2 + $urandom % 1279;
            h_start = chance(2) ? 0 : $urandom % 8192;
            line_len = chance(2) ? 0 : $urandom % 8192;
            height = 1;
        end
        cfg_width    <= width[10:0];
        cfg_h_start  <= h_start[12:0];
        cfg_line_len <= line_len[12:0];
        cfg_height   <= height[9:0];
    endtask

    // Stimulus, set between the edges
    integer idle_wait = 0, reset_left = 6, confirm_in = 0;
    integer starts = 0, sets = 0, resets = 0, first_clock_starts = 0, starts_h0 = 0, lines_real = 0,
            lines_late = 0, samples_real = 0;
    reg     armed_q = 1;

    always @(negedge pclk) begin
        start <= 1'b0;
        late_confirm <= 1'b0;
        start_black <= $urandom % 2;

        if (reset_left > 0) begin
            reset_left = reset_left - 1;
            rst <= reset_left > 0;
        end else if (chance(40000)) begin
            reset_left = 1 + $urandom % 5;
            rst <= 1'b1;
            resets = resets + 1;
            if (chance(2))
                idle_wait = 0;
        end

        if (chance(4000))
            force_black <= !force_black;
        else if (force_black == 1'b0 && chance(30000))
            force_black <= 1'b1;

        if (chance(300))
            written <= chance(4) ? 11'd0 : chance(3) ? 11'd2047 : chance(10) ? $urandom
                     : written + $urandom % 9;

        if (confirm_in > 0) begin
            confirm_in = confirm_in - 1;
            late_confirm <= confirm_in == 0;
        end else if (chance(3000)) begin
            late_confirm <= 1'b1;
        end

        // Starts while the port is idle, and a few inside its frame. The set
        // changes only while the port is idle and no window is left over from
        // the last line, as the channel does it at a commit.
        if (old_armed && !old_port.in_window) begin
            if (idle_wait == 0) begin
                start <= 1'b1;
                starts = starts + 1;
                if (!armed_q)
                    first_clock_starts = first_clock_starts + 1;
                if (chance(3)) begin
                    pick_set;
                    sets = sets + 1;
                end
                if (chance(2))
                    confirm_in = 1;
                idle_wait = chance(3) ? 0 : chance(2) ? $urandom % 4 : chance(20) ? $urandom % 3000
                                                                               : $urandom % 60;
            end else begin
                idle_wait = idle_wait - 1;
                if (chance(500)) begin
                    pick_set;
                    sets = sets + 1;
                end
            end
        end else if (chance(5000)) begin
            start <= 1'b1;
        end
        armed_q = old_armed;
    end

    always @(negedge wclk) begin
        wframe_start <= chance(5000);
        wr_commit <= chance(300);
        wr_rows <= chance(4) ? $urandom : $urandom % 16;
        wr_valid <= chance(4) ? 3'd0 : $urandom;
        wr_row <= chance(8) ? $urandom : $urandom % 16;
        wr_col <= chance(8) ? $urandom : 3 * ($urandom % (MAX_WIDTH / 3 + 1));
        wr_data <= {$urandom, $urandom};
        if (wrst ? chance(4) : chance(50000))
            wrst <= !wrst;
    end

    // Compare
    integer passed = 0, failed = 0;

    always @(negedge pclk) begin
        if (old_data !== new_data || old_lv !== new_lv || old_fs !== new_fs
            || old_played !== new_played || old_armed !== new_armed
            || old_late_pulse !== new_late_pulse || old_st_late !== new_st_late) begin
            failed = failed + 1;
            if (failed <= 5)
                $display("FAIL equal %m at %0t: data %h/%h lv %b/%b fs %b/%b played %0d/%0d armed %b/%b late %b/%b st_late %0d/%0d",
                         $time, old_data, new_data, old_lv, new_lv, old_fs, new_fs, old_played, new_played,
                         old_armed, new_armed, old_late_pulse, new_late_pulse, old_st_late, new_st_late);
        end else begin
            passed = passed + 1;
        end

        if (!rst && old_port.line_start) begin
            if (old_port.line_real) lines_real = lines_real + 1;
            if (old_port.line_late) lines_late = lines_late + 1;
            if (old_port.row == 0 && cfg_h_start == 0 && old_port.busy) starts_h0 = starts_h0 + 1;
        end
        if (old_lv && old_data != 16'h1080)
            samples_real = samples_real + 1;
    end

    always @(negedge wclk)
        if (old_written !== new_written) begin
            failed = failed + 1;
            if (failed <= 5)
                $display("FAIL equal %m at %0t: written %0d/%0d", $time, old_written, new_written);
        end

endmodule


module tb_equal_flywheel (
    input  wire pclk
);
    localparam [20:0] PERIOD_RESET = 3000;
    localparam [12:0] LINE_RESET   = 30;

    reg         rst = 1, cfg_rst = 1;
    reg  [20:0] frame_period = PERIOD_RESET, shadow_period = PERIOD_RESET;
    reg  [12:0] line_len0 = LINE_RESET, shadow_line = LINE_RESET;
    reg         ev = 0, ev_kept = 0, ev_locked = 0, ev_commit = 0, ev_early = 0, src_clean = 0;
    reg  [3:0]  port_armed = 4'b1111;

    wire [3:0] old_start, old_black, old_force, new_start, new_black, new_force;
    wire       old_lost, old_pix_armed, old_idle, old_running, old_apply, old_ack, old_irq_loss, old_irq_lock;
    wire       new_lost, new_pix_armed, new_idle, new_running, new_apply, new_ack, new_irq_loss, new_irq_lock;

    scl_flywheel_r12 old_flywheel (
        .clk(pclk), .rst(rst), .cfg_frame_period(frame_period), .cfg_line_len0(line_len0),
        .ev(ev), .ev_kept(ev_kept), .ev_locked(ev_locked), .ev_commit(ev_commit), .ev_early(ev_early),
        .src_clean(src_clean), .port_armed(port_armed), .port_start(old_start), .port_black(old_black),
        .port_force_black(old_force), .pix_lost(old_lost), .pix_armed(old_pix_armed), .pix_idle(old_idle),
        .running(old_running), .commit_apply(old_apply), .ack_toggle(old_ack), .irq_loss(old_irq_loss),
        .irq_lock(old_irq_lock)
    );

    scl_flywheel new_flywheel (
        .clk(pclk), .rst(rst), .cfg_frame_period(frame_period), .cfg_line_len0(line_len0),
        .shadow_frame_period(shadow_period), .shadow_line_len0(shadow_line),
        .ev(ev), .ev_kept(ev_kept), .ev_locked(ev_locked), .ev_commit(ev_commit), .ev_early(ev_early),
        .src_clean(src_clean), .port_armed(port_armed), .port_start(new_start), .port_black(new_black),
        .port_force_black(new_force), .pix_lost(new_lost), .pix_armed(new_pix_armed), .pix_idle(new_idle),
        .running(new_running), .commit_apply(new_apply), .ack_toggle(new_ack), .irq_loss(new_irq_loss),
        .irq_lock(new_irq_lock)
    );

    function automatic bit chance(input integer n);
        chance = ($urandom % n) == 0;
    endfunction

    // Active set as the channel keeps it: the configuration reset comes with
    // the pixel reset, and a commit loads the shadow set on the next clock
    always @(posedge pclk) begin
        if (cfg_rst) begin
            frame_period <= PERIOD_RESET;
            line_len0    <= LINE_RESET;
        end else if (old_apply) begin
            frame_period <= shadow_period;
            line_len0    <= shadow_line;
        end
    end

    // Stimulus, set between the edges
    integer reset_left = 4, cfg_left = 6, rst_in = -1, cfg_in = -1, order, duration;
    integer ev_timer = 100, frame_left [0:3];
    reg     source_on = 1, lock_level = 1;
    reg [3:0] drop = 0;
    integer i, resets = 0, events = 0;

    initial
        for (i = 0; i < 4; i = i + 1)
            frame_left[i] = 0;

    always @(negedge pclk) begin
        ev <= 1'b0;

        // Both resets are asserted asynchronously by the same board reset and
        // PLL lock, so they start within a clock of each other. The pixel
        // reset lasts at least five clocks (three flops of synchronizer and
        // copy after the top-level one), here three or more.
        if (reset_left == 0 && cfg_left == 0 && rst_in < 0 && cfg_in < 0 && chance(30000)) begin
            order = $urandom % 3;
            rst_in = (order == 0) ? 1 : 0;
            cfg_in = (order == 2) ? 1 : 0;
            duration = 3 + $urandom % 5;
        end
        if (rst_in == 0) begin
            reset_left = duration;
            resets = resets + 1;
        end
        if (cfg_in == 0)
            cfg_left = duration + 1 + $urandom % 6;
        if (rst_in >= 0)
            rst_in = rst_in - 1;
        if (cfg_in >= 0)
            cfg_in = cfg_in - 1;
        rst <= reset_left > 0;
        cfg_rst <= cfg_left > 0;
        if (reset_left > 0)
            reset_left = reset_left - 1;
        if (cfg_left > 0)
            cfg_left = cfg_left - 1;

        // Shadow set, free to change at any clock
        if (chance(40)) begin
            shadow_period <= chance(20) ? 1 + $urandom % 6 : chance(4) ? 40 + $urandom % 3000
                                                                       : 8 + $urandom % 200;
            shadow_line   <= chance(20) ? $urandom % 4 : 1 + $urandom % 40;
        end

        // Source events near the period, some late enough to expire the
        // lock, some at random
        if (chance(source_on ? 20000 : 3000))
            source_on = !source_on;
        if (chance(src_clean ? 3000 : 800))
            src_clean <= !src_clean;
        if (source_on) begin
            ev_timer = ev_timer - 1;
            if (ev_timer <= 0) begin
                ev <= 1'b1;
                events = events + 1;
                ev_kept <= chance(8) ? $urandom : !ev_kept;
                if (chance(12))
                    lock_level = !lock_level;
                ev_locked <= lock_level;
                ev_commit <= chance(3);
                ev_early <= chance(15);
                ev_timer = chance(4) ? 1 + $urandom % (2 * frame_period + 2)
                         : chance(3) ? frame_period + line_len0 - 4 + $urandom % 6
                         : frame_period - 20 + $urandom % 40;
            end
        end

        // Ports: armed again after a frame of random length
        for (i = 0; i < 4; i = i + 1) begin
            if (drop[i]) begin
                port_armed[i] <= 1'b0;
                frame_left[i] = chance(6) ? 1 + $urandom % 5 : chance(10) ? 2 * frame_period
                              : frame_period / 2 + $urandom % (frame_period / 2 + 1);
            end else if (frame_left[i] > 0) begin
                frame_left[i] = frame_left[i] - 1;
                if (frame_left[i] == 0)
                    port_armed[i] <= 1'b1;
            end else if (chance(50000)) begin
                port_armed[i] <= !port_armed[i];
            end
        end
        drop = old_start;
    end

    // Compare, and check that the registered limits equal the set's own
    // limits whenever the flywheel is out of reset
    reg  [21:0] set_loss, set_free, lag_loss, lag_free;
    integer     hazards = 0, applies = 0, holding_applies = 0, loss_hits = 0, free_hits = 0;
    integer     holding_clocks = 0, locked_clocks = 0;
    integer     passed = 0, failed = 0, limits_failed = 0;

    always @(negedge pclk) begin
        if (old_start !== new_start || old_black !== new_black || old_force !== new_force
            || old_lost !== new_lost || old_pix_armed !== new_pix_armed || old_idle !== new_idle
            || old_running !== new_running || old_apply !== new_apply || old_ack !== new_ack
            || old_irq_loss !== new_irq_loss || old_irq_lock !== new_irq_lock) begin
            failed = failed + 1;
            if (failed <= 5)
                $display("FAIL equal flywheel at %0t: start %b/%b black %b/%b lost %b/%b apply %b/%b loss %b/%b lock %b/%b",
                         $time, old_start, new_start, old_black, new_black, old_lost, new_lost,
                         old_apply, new_apply, old_irq_loss, new_irq_loss, old_irq_lock, new_irq_lock);
        end else begin
            passed = passed + 1;
        end
    end

    // Taken before the edge, in every clock that the flywheel acts on
    always @(posedge pclk) begin
        set_loss = {1'b0, frame_period} + {9'd0, line_len0} - 22'd2;
        set_free = {1'b0, frame_period} - 22'd1;
        if (!rst && (new_flywheel.loss_limit !== set_loss || new_flywheel.free_limit !== set_free)) begin
            limits_failed = limits_failed + 1;
            if (limits_failed <= 5)
                $display("FAIL equal flywheel at %0t: limits %0d %0d against the set's %0d %0d",
                         $time, new_flywheel.loss_limit, new_flywheel.free_limit, set_loss, set_free);
        end

        // Clocks where limits that lag the active set would have been wrong
        if (!rst && (lag_loss != set_loss && (old_flywheel.elapsed == lag_loss || old_flywheel.elapsed == set_loss)
                     || lag_free != set_free && (old_flywheel.elapsed == lag_free || old_flywheel.elapsed == set_free)))
            hazards = hazards + 1;
        lag_loss = set_loss;
        lag_free = set_free;

        if (!rst && old_flywheel.holding)
            holding_clocks = holding_clocks + 1;
        if (!rst && old_flywheel.locked)
            locked_clocks = locked_clocks + 1;
        if (old_apply) begin
            applies = applies + 1;
            if (old_flywheel.holding)
                holding_applies = holding_applies + 1;
        end
        if (!rst && old_flywheel.loss_due && (old_flywheel.locked || old_flywheel.holding))
            loss_hits = loss_hits + 1;
        if (!rst && old_flywheel.free_due && !old_flywheel.locked && !old_flywheel.holding)
            free_hits = free_hits + 1;
    end

endmodule


module tb_equal;
    reg wclk = 0, pclk = 0;
    always #5.555 wclk = ~wclk;
    always #6.734 pclk = ~pclk;

    tb_equal_port #(.DEPTH(8), .EBRS(10), .MAX_WIDTH(1280)) p0 (.wclk(wclk), .pclk(pclk));
    tb_equal_port #(.DEPTH(6), .EBRS(6), .MAX_WIDTH(960)) p1 (.wclk(wclk), .pclk(pclk));
    tb_equal_port #(.DEPTH(4), .EBRS(3), .MAX_WIDTH(640)) p2 (.wclk(wclk), .pclk(pclk));
    tb_equal_port #(.DEPTH(4), .EBRS(2), .MAX_WIDTH(480)) p3 (.wclk(wclk), .pclk(pclk));
    tb_equal_port #(.DEPTH(8), .EBRS(10), .MAX_WIDTH(1280), .RD_LAT(5)) p4 (.wclk(wclk), .pclk(pclk));
    tb_equal_flywheel fly (.pclk(pclk));

    integer clocks, passed = 0, failed = 0;

    task check(input bit cond, input string what);
        if (cond) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("FAIL equal: %s", what);
        end
    endtask

    initial begin
        if (!$value$plusargs("clocks=%d", clocks))
            clocks = 4_000_000;
        repeat (clocks) @(posedge pclk);
        @(negedge pclk);
        #1;
        $display("%0d pixel clocks", clocks);
        $display("port 720p: %0d starts, %0d set changes, %0d resets, %0d starts in the first armed clock, %0d frames with h_start 0, %0d real and %0d late lines, %0d real samples, %0d clocks differ",
                 p0.starts, p0.sets, p0.resets, p0.first_clock_starts, p0.starts_h0, p0.lines_real, p0.lines_late, p0.samples_real, p0.failed);
        $display("port 540p: %0d starts, %0d set changes, %0d frames with h_start 0, %0d real samples, %0d clocks differ",
                 p1.starts, p1.sets, p1.starts_h0, p1.samples_real, p1.failed);
        $display("port 360p: %0d starts, %0d set changes, %0d frames with h_start 0, %0d real samples, %0d clocks differ",
                 p2.starts, p2.sets, p2.starts_h0, p2.samples_real, p2.failed);
        $display("port 270p: %0d starts, %0d set changes, %0d frames with h_start 0, %0d real samples, %0d clocks differ",
                 p3.starts, p3.sets, p3.starts_h0, p3.samples_real, p3.failed);
        $display("port 720p at RD_LAT 5: %0d starts, %0d frames with h_start 0, %0d real samples, %0d clocks differ",
                 p4.starts, p4.starts_h0, p4.samples_real, p4.failed);
        $display("flywheel: %0d events, %0d resets, %0d clocks locked, %0d holding, %0d commits applied (%0d while holding), %0d loss and %0d free expiries, %0d clocks where lagging limits would differ, %0d clocks differ, %0d clocks with limits off the set",
                 fly.events, fly.resets, fly.locked_clocks, fly.holding_clocks, fly.applies, fly.holding_applies,
                 fly.loss_hits, fly.free_hits, fly.hazards, fly.failed, fly.limits_failed);

        check(p0.failed == 0, "720p port and band buffer differ from release 1.2");
        check(p1.failed == 0, "540p port and band buffer differ from release 1.2");
        check(p2.failed == 0, "360p port and band buffer differ from release 1.2");
        check(p3.failed == 0, "270p port and band buffer differ from release 1.2");
        check(p4.failed == 0, "port and band buffer at RD_LAT 5 differ from release 1.2");
        check(fly.failed == 0, "flywheel differs from release 1.2");
        check(fly.limits_failed == 0, "flywheel limits differ from the set's outside reset");

        // The stimulus must have reached the cases that matter
        check(p0.resets > 0 && p0.first_clock_starts > 0 && p0.lines_late > 0
              && p0.starts_h0 > 0 && p1.starts_h0 > 0 && p2.starts_h0 > 0 && p3.starts_h0 > 0 && p4.starts_h0 > 0
              && p0.samples_real > 0 && p1.samples_real > 0 && p2.samples_real > 0 && p3.samples_real > 0
              && p4.samples_real > 0, "port stimulus too thin");
        check(fly.holding_applies > 0 && fly.loss_hits > 0 && fly.free_hits > 0 && fly.hazards > 0,
              "flywheel stimulus too thin");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule

`default_nettype wire
