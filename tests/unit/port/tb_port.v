`timescale 1ns/1ps
`default_nettype none

// Port timing against its own band buffer
module tb_port;
    localparam RD_LAT = 4;
    localparam [15:0] BLACK = 16'h1080;

    reg wclk = 0, pclk = 0;
    always #5.555 wclk = ~wclk;
    always #6.734 pclk = ~pclk;

    integer passed = 0, failed = 0;
    task check(input cond, input [8*72-1:0] what);
        begin
            if (cond) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL port: %0s (t=%0t)", what, $time);
            end
        end
    endtask

    // Engine side
    reg         wrst = 1, wframe_start = 0, wr_commit = 0;
    reg  [2:0]  wr_valid = 0;
    reg  [9:0]  wr_row = 0;
    reg  [10:0] wr_col = 0, wr_rows = 0;
    reg  [47:0] wr_data = 0;
    wire [10:0] written;

    // Port side
    reg         rst = 1, start = 0, start_black = 0, force_black = 0, late_confirm = 0;
    reg  [10:0] cfg_width = 24;
    reg  [9:0]  cfg_height = 8;
    reg  [12:0] cfg_line_len = 100, cfg_h_start = 7;
    reg  [10:0] written_meta = 0, written_sync = 0;
    wire        rd_en;
    wire [9:0]  rd_row;
    wire [10:0] rd_col;
    wire [15:0] rd_data, data;
    wire        lv, fs, armed, late_pulse;
    wire [10:0] played;
    wire [31:0] st_late;

    always @(posedge pclk) begin
        written_meta <= written;
        written_sync <= written_meta;
    end

    scl_bandbuf #(.DEPTH(8), .EBRS(10), .MAX_WIDTH(1280)) buffer (
        .wclk(wclk), .wrst(wrst), .wframe_start(wframe_start),
        .wr_valid(wr_valid), .wr_row(wr_row), .wr_col(wr_col), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_rows(wr_rows), .written(written),
        .rclk(pclk), .rrst(rst), .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col),
        .rd_data(rd_data)
    );

    scl_port #(.RD_LAT(RD_LAT)) dut (
        .clk(pclk), .rst(rst),
        .cfg_width(cfg_width), .cfg_height(cfg_height), .cfg_line_len(cfg_line_len),
        .cfg_h_start(cfg_h_start),
        .start(start), .start_black(start_black), .force_black(force_black),
        .late_confirm(late_confirm), .written(written_sync), .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col), .rd_data(rd_data),
        .data(data), .lv(lv), .fs(fs),
        .played(played), .armed(armed), .late_pulse(late_pulse), .st_late(st_late)
    );

    wire    in_frame;
    integer frames, completed, mon_errors;
    tb_port_monitor monitor (
        .clk(pclk), .rst(rst), .width(cfg_width), .height(cfg_height), .line_len(cfg_line_len),
        .h_start(cfg_h_start), .lv(lv), .fs(fs), .data(data),
        .frames(frames), .completed(completed), .errors(mon_errors), .in_frame(in_frame)
    );

    // Clock stamps and played, sampled between edges
    integer cycle = 0, late_pulses = 0, played_errors = 0;
    integer start_stamp = 0, fs_stamp = 0, armed_stamp = 0, line, clock_in_line;
    reg [10:0] played_q = 0;
    reg armed_q = 1;

    always @(negedge pclk) begin
        cycle = cycle + 1;
        if (late_pulse)
            late_pulses = late_pulses + 1;
        if (start)
            start_stamp = cycle;
        if (fs)
            fs_stamp = cycle;
        if (armed && !armed_q)
            armed_stamp = cycle;
        armed_q = armed;

        // the monitor has counted up to the previous clock
        line = (monitor.t + 1) / cfg_line_len;
        clock_in_line = (monitor.t + 1) % cfg_line_len;
        if (!rst && played !== played_q) begin
            if (!(lv && clock_in_line == cfg_h_start + cfg_width - 1)) begin
                played_errors = played_errors + 1;
                $display("FAIL port: played changed off the last valid clock (t=%0t)", $time);
            end
            if (played !== ((line + 1 == cfg_height) ? 0 : line + 1)) begin
                played_errors = played_errors + 1;
                $display("FAIL port: played %0d at line %0d (t=%0t)", played, line, $time);
            end
        end
        played_q = played;
    end

    function [15:0] pattern(input integer row, input integer column);
        pattern = {1'b1, row[6:0], column[7:0]};
    endfunction

    task write_rows(input integer first, input integer count);
        integer row, col, lane;
        begin
            for (row = first; row < first + count; row = row + 1)
                for (col = 0; col < cfg_width; col = col + 3) begin
                    @(posedge wclk);
                    wr_row <= row;
                    wr_col <= col;
                    for (lane = 0; lane < 3; lane = lane + 1) begin
                        wr_valid[lane] <= col + lane < cfg_width;
                        wr_data[16*lane +: 16] <= pattern(row, col + lane);
                    end
                end
            @(posedge wclk);
            wr_valid <= 0;
            wr_commit <= 1;
            wr_rows <= first + count;
            @(posedge wclk);
            wr_commit <= 0;
        end
    endtask

    task new_engine_frame;
        begin
            @(posedge wclk);
            wframe_start <= 1;
            @(posedge wclk);
            wframe_start <= 0;
        end
    endtask

    task pulse_start(input black);
        begin
            @(posedge pclk);
            start <= 1;
            start_black <= black;
            @(posedge pclk);
            start <= 0;
            start_black <= 0;
        end
    endtask

    // the channel confirms one clock after a real start
    task pulse_start_confirmed;
        begin
            @(posedge pclk);
            start <= 1;
            @(posedge pclk);
            start <= 0;
            late_confirm <= 1;
            @(posedge pclk);
            late_confirm <= 0;
        end
    endtask

    task pulse_confirm;
        begin
            @(posedge pclk);
            late_confirm <= 1;
            @(posedge pclk);
            late_confirm <= 0;
            repeat (2) @(posedge pclk);
        end
    endtask

    task wait_frame_end;
        begin
            @(posedge pclk);
            while (!armed || in_frame) @(posedge pclk);
            repeat (10) @(posedge pclk);
        end
    endtask

    integer k, frames_before, lines_ok;

    initial begin
        // Reset state
        repeat (3) @(posedge pclk);
        check(lv === 1'b0 && fs === 1'b0 && data === BLACK, "outputs in reset");
        @(posedge wclk);
        wrst <= 0;
        @(posedge pclk);
        rst <= 0;

        // Frame A: full lines, every row present, fs latency
        cfg_width = 40; cfg_h_start = 0; cfg_line_len = 40; cfg_height = 8;
        new_engine_frame;
        write_rows(0, 8);
        repeat (10) @(posedge pclk);
        check(armed === 1'b1, "armed before frame A");
        pulse_start(0);
        while (!fs) @(posedge pclk);
        @(negedge pclk);
        check(fs_stamp - start_stamp == RD_LAT + 2, "fs latency is RD_LAT + 2 clocks");
        check(armed === 1'b0, "not armed in frame");
        // a start inside the frame is ignored
        repeat (100) @(posedge pclk);
        pulse_start(0);
        while (!armed) @(posedge pclk);
        @(negedge pclk);
        check(armed_stamp - fs_stamp == 8 * 40 - RD_LAT - 1, "frame lasts height x line_len");
        wait_frame_end;
        lines_ok = 1;
        for (k = 0; k < 8; k = k + 1) lines_ok = lines_ok && monitor.line_class[k] == 1;
        check(lines_ok, "frame A all lines real");
        check(frames == 1 && completed == 1, "frame A once, start in frame ignored");
        check(st_late == 0 && late_pulses == 0, "frame A no late line");
        check(played == 0, "played cleared after frame A");

        // Frame B: rows 3 and 4 late
        cfg_width = 24; cfg_h_start = 7; cfg_line_len = 100; cfg_height = 8;
        new_engine_frame;
        write_rows(0, 3);
        repeat (10) @(posedge pclk);
        pulse_start(0);
        while (!(dut.row == 4 && dut.hcount == 10)) @(posedge pclk);
        write_rows(3, 5);
        wait_frame_end;
        lines_ok = 1;
        for (k = 0; k < 8; k = k + 1)
            lines_ok = lines_ok && monitor.line_class[k] == ((k == 3 || k == 4) ? 0 : 1);
        check(lines_ok, "frame B lines 3 and 4 black, others real");
        check(st_late == 0 && late_pulses == 0, "frame B late lines held until confirmed");
        pulse_confirm;
        check(st_late == 2 && late_pulses == 1, "frame B two late lines, one pulse on confirm");
        pulse_confirm;
        check(st_late == 2 && late_pulses == 1, "second confirm adds nothing");
        check(frames == 2 && completed == 2, "frame B complete");

        // Frame C: black frame, nothing written, no late count
        new_engine_frame;
        repeat (10) @(posedge pclk);
        pulse_start(1);
        wait_frame_end;
        lines_ok = 1;
        for (k = 0; k < 8; k = k + 1) lines_ok = lines_ok && monitor.line_class[k] == 0;
        check(lines_ok, "frame C all lines black");
        pulse_confirm;
        check(st_late == 2 && late_pulses == 1, "black frame counts no late line");
        check(completed == 3, "frame C complete");

        // Frame D: force black in line 2, rows 0 to 2 only
        new_engine_frame;
        write_rows(0, 3);
        repeat (10) @(posedge pclk);
        pulse_start(0);
        while (!(dut.row == 2 && dut.hcount == 12)) @(posedge pclk);
        force_black <= 1;
        wait_frame_end;
        force_black <= 0;
        lines_ok = 1;
        for (k = 0; k < 8; k = k + 1) lines_ok = lines_ok && monitor.line_class[k] == (k <= 2 ? 1 : 0);
        check(lines_ok, "force black finishes the line, then black");
        pulse_confirm;
        check(st_late == 2 && late_pulses == 1, "forced black lines are not late");
        check(completed == 4, "frame D complete");

        // Frame F: rows 2 to 4 late, then force black drops them
        new_engine_frame;
        write_rows(0, 2);
        repeat (10) @(posedge pclk);
        pulse_start(0);
        while (!(dut.row == 4 && dut.hcount == 12)) @(posedge pclk);
        force_black <= 1;
        wait_frame_end;
        force_black <= 0;
        lines_ok = 1;
        for (k = 0; k < 8; k = k + 1) lines_ok = lines_ok && monitor.line_class[k] == (k <= 1 ? 1 : 0);
        check(lines_ok, "frame F lines 0 and 1 real, others black");
        pulse_confirm;
        check(st_late == 2 && late_pulses == 1, "late lines before a force black are dropped");
        check(completed == 5, "frame F complete");

        // Frame E: h_start 0, width 1 and late rows 0 and 1, the confirm on row 0
        cfg_width = 2; cfg_h_start = 0; cfg_line_len = 20; cfg_height = 3;
        new_engine_frame;
        repeat (10) @(posedge pclk);
        pulse_start_confirmed;
        while (!(dut.row == 1 && dut.hcount == 2)) @(posedge pclk);
        write_rows(0, 3);
        wait_frame_end;
        check(monitor.line_class[0] == 0 && monitor.line_class[2] == 1, "short lines, late first row");
        check(completed == 6, "frame E complete");
        check(st_late == 2 && late_pulses == 1, "frame E late lines held");
        pulse_confirm;
        check(st_late == 4 && late_pulses == 2, "late row 0 held in its confirm clock");

        // Reset in mid-frame, start in the first clock after it
        cfg_width = 24; cfg_h_start = 7; cfg_line_len = 100; cfg_height = 8;
        new_engine_frame;
        write_rows(0, 8);
        repeat (10) @(posedge pclk);
        pulse_start(0);
        repeat (350) @(posedge pclk);
        rst <= 1;
        repeat (2) @(posedge pclk);
        check(lv === 1'b0 && fs === 1'b0 && data === BLACK, "outputs in reset mid-frame");
        check(st_late == 0 && played == 0, "counters cleared in reset");
        frames_before = frames;
        rst <= 0;
        start <= 1;
        @(posedge pclk);
        start <= 0;
        wait_frame_end;
        lines_ok = 1;
        for (k = 0; k < 8; k = k + 1) lines_ok = lines_ok && monitor.line_class[k] == 1;
        check(lines_ok && frames == frames_before + 1, "start right after reset gives a full frame");

        check(mon_errors == 0, "monitor saw no timing error");
        check(played_errors == 0, "played steps on the last clock of each line");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL port: timeout");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule

`default_nettype wire
