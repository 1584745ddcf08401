`timescale 1ns/1ps
`default_nettype none

// Window load of one rendition against the WINDOW register rules
module tb_window_load;

    reg clk = 1'b0;
    always #5.556 clk = !clk;

    reg         rst = 1'b1;
    reg         pulse = 1'b0;
    reg         load = 1'b0;
    reg  [10:0] shadow_x0 = 11'd0;
    reg  [10:0] shadow_width = 11'd0;
    reg  [10:0] shadow_src_width = 11'd1920;
    wire [10:0] win_x0;
    wire [10:0] win_width;

    scl_window_load dut (
        .clk(clk), .rst(rst), .pulse(pulse), .load(load),
        .shadow_x0(shadow_x0), .shadow_width(shadow_width), .shadow_src_width(shadow_src_width),
        .win_x0(win_x0), .win_width(win_width)
    );

    integer passed = 0;
    integer failed = 0;
    integer shown = 0;
    integer seed = 7;
    integer whole_checks = 0;
    integer legal_checks = 0;

    task check;
        input [10:0] want_x0, want_width;
        input [8*40-1:0] what;
        begin
            if (win_x0 === want_x0 && win_width === want_width) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (shown < 20) begin
                    shown = shown + 1;
                    $display("FAIL %0s: source %0d, X0 %0d, W %0d gives %0d + %0d, want %0d + %0d", what,
                             shadow_src_width, shadow_x0, shadow_width, win_x0, win_width, want_x0, want_width);
                end
            end
        end
    endtask

    // The channel raises the pulse on a kept frame start with a commit and
    // loads the set one clock later, with the shadow set held by the commit.
    task commit;
        input [10:0] src_width, x0, width;
        begin
            @(negedge clk);
            shadow_src_width = src_width;
            shadow_x0 = x0;
            shadow_width = width;
            pulse = 1'b1;
            @(negedge clk);
            pulse = 1'b0;
            load = 1'b1;
            @(negedge clk);
            load = 1'b0;
        end
    endtask

    task whole;
        input [10:0] src_width, x0, width;
        begin
            commit(src_width, x0, width);
            check(11'd0, src_width, "whole width");
            whole_checks = whole_checks + 1;
        end
    endtask

    task legal;
        input [10:0] src_width, x0, width;
        begin
            commit(src_width, x0, width);
            check(x0 & 11'h7fe, width & 11'h7fe, "legal window");
            legal_checks = legal_checks + 1;
        end
    endtask

    integer src, x0, width, i;
    reg [10:0] held_x0, held_width;

    initial begin
        // reset value, the whole width of the reset source size
        repeat (3) @(negedge clk);
        check(11'd0, 11'd1920, "reset");
        rst = 1'b0;
        repeat (2) @(negedge clk);
        check(11'd0, 11'd1920, "after reset");

        // every even source width from the narrowest to full size
        for (src = 22; src <= 1920; src = src + 2) begin
            whole(src, 0, 0);
            whole(src, src, 0);
            whole(src, 2047, 0);
            whole(src, 1, 1);
            whole(src, $random(seed), 0);
            whole(src, $random(seed), 1);

            legal(src, 0, src);
            legal(src, src - 22, 22);
            legal(src, src - 22 + 1, 23);
            x0 = ($random(seed) & 32'h7fffffff) % ((src - 22) / 2 + 1) * 2;
            width = 22 + ($random(seed) & 32'h7fffffff) % ((src - x0 - 22) / 2 + 1) * 2;
            legal(src, x0, width);
            legal(src, x0 | 1, width | 1);

            // A whole-width commit right after a window, and the next source
            // width, so a value held from the commit before shows.
            whole(src, x0, 0);
        end

        // the short test frames
        for (i = 0; i < 20; i = i + 1) begin
            whole(192, $random(seed), i % 2);
            whole(64, $random(seed), i % 2);
            legal(192, 24, 144);
            legal(64, 42, 22);
        end
        legal(192, 86, 22);
        whole(1920, 240, 0);
        legal(1920, 240, 1440);

        // the pulse alone and a changed shadow set leave the window alone
        held_x0 = win_x0;
        held_width = win_width;
        @(negedge clk);
        shadow_src_width = 11'd64;
        shadow_x0 = 11'd8;
        shadow_width = 11'd0;
        pulse = 1'b1;
        @(negedge clk);
        pulse = 1'b0;
        repeat (3) @(negedge clk);
        check(held_x0, held_width, "pulse without load");
        load = 1'b1;
        @(negedge clk);
        load = 1'b0;
        check(11'd0, 11'd64, "load after the pulse");

        // a reset in mid-traffic returns the reset value
        legal(192, 24, 144);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        check(11'd0, 11'd1920, "reset in mid-traffic");

        $display("%0d whole-width and %0d legal-window commits", whole_checks, legal_checks);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
