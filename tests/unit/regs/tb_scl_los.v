// Unit testbench for scl_los
`timescale 1ns / 1ps
`default_nettype none

module tb_scl_los;

    reg clk = 1'b0;
    reg src_clk = 1'b0;
    reg src_run = 1'b1;
    real src_half = 3.367;
    always #18.518 clk = ~clk;
    always #(src_half) if (src_run) src_clk = ~src_clk;

    reg rst = 1'b1;

    // source clock divided by 16
    reg [3:0] divider = 4'd0;
    reg       activity = 1'b0;
    always @(posedge src_clk) begin
        divider <= divider + 4'd1;
        if (divider == 4'd15)
            activity <= ~activity;
    end

    wire activity_sync;
    wire clock_active;

    scl_sync #(.W(1)) sync (
        .clk (clk),
        .rst (rst),
        .d   (activity),
        .q   (activity_sync)
    );

    scl_los los (
        .clk           (clk),
        .rst           (rst),
        .activity_sync (activity_sync),
        .clock_active  (clock_active)
    );

    integer passed = 0;
    integer failed = 0;

    task check;
        input ok;
        input [8*64-1:0] what;
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    // clock_active must stay high for a whole window
    task expect_steady;
        input value;
        input integer cycles;
        input [8*64-1:0] what;
        integer i;
        reg ok;
        begin
            ok = 1'b1;
            for (i = 0; i < cycles; i = i + 1) begin
                @(posedge clk);
                if (clock_active !== value)
                    ok = 1'b0;
            end
            check(ok, what);
        end
    endtask

    // clocks until clock_active falls
    task time_to_loss;
        output integer cycles;
        begin
            cycles = 0;
            while (clock_active === 1'b1 && cycles < 1000) begin
                @(posedge clk);
                cycles = cycles + 1;
            end
        end
    endtask

    integer cycles;
    initial begin
        repeat (4) @(posedge clk);
        check(clock_active === 1'b0, "inactive in reset");
        #1 rst = 1'b0;

        // 148.5 MHz and both drift limits
        repeat (40) @(posedge clk);
        expect_steady(1'b1, 5000, "active at 148.5 MHz");
        src_half = 3.367 * 1.0001;
        expect_steady(1'b1, 2000, "active at -100 ppm");
        src_half = 3.367 * 0.9999;
        expect_steady(1'b1, 2000, "active at +100 ppm");

        // stopped clock
        src_run = 1'b0;
        time_to_loss(cycles);
        check(cycles >= 64 && cycles <= 80, "loss detected after 64 to 80 clocks");
        expect_steady(1'b0, 500, "stays inactive while stopped");

        // return
        src_run = 1'b1;
        repeat (40) @(posedge clk);
        expect_steady(1'b1, 2000, "active again");

        // reset while running
        @(posedge clk);
        #1 rst = 1'b1;
        repeat (3) @(posedge clk);
        check(clock_active === 1'b0, "cleared by reset");
        #1 rst = 1'b0;
        repeat (40) @(posedge clk);
        check(clock_active === 1'b1, "active after reset");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
