// Unit testbench for the clock-crossing primitives
`timescale 1ns / 1ps
`default_nettype none

module tb_cdc;

    // unrelated clocks
    reg clk_src = 1'b0;
    reg clk_eng = 1'b0;
    reg clk_reg = 1'b0;
    always #3.367  clk_src = ~clk_src;
    always #5.5563 clk_eng = ~clk_eng;
    always #18.519 clk_reg = ~clk_reg;

    reg rst_src = 1'b1;
    reg rst_eng = 1'b1;
    reg rst_reg = 1'b1;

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

    // ------------------------------------------------------------------
    // toggle synchronizer, source to engine
    reg  t_in = 1'b0;
    reg  t_rst = 1'b1;
    wire t_pulse, t_level;
    integer t_pulses = 0;

    scl_toggle_sync toggle (
        .clk   (clk_eng),
        .rst   (t_rst),
        .t_in  (t_in),
        .pulse (t_pulse),
        .level (t_level)
    );

    always @(posedge clk_eng)
        if (t_pulse === 1'b1)
            t_pulses = t_pulses + 1;

    // ------------------------------------------------------------------
    // handshake, register to engine and source to register
    reg         hs_run = 1'b0;
    reg         hs1_valid = 1'b0;
    reg  [15:0] hs1_data = 16'd0;
    wire        hs1_ready, hs1_dst_valid;
    wire [15:0] hs1_dst_data;
    reg         hs2_valid = 1'b0;
    reg  [15:0] hs2_data = 16'd0;
    wire        hs2_ready, hs2_dst_valid;
    wire [15:0] hs2_dst_data;

    scl_handshake #(.W(16)) hs_slow_to_fast (
        .src_clk   (clk_reg),
        .src_rst   (rst_reg),
        .src_valid (hs1_valid),
        .src_data  (hs1_data),
        .src_ready (hs1_ready),
        .dst_clk   (clk_eng),
        .dst_rst   (rst_eng),
        .dst_valid (hs1_dst_valid),
        .dst_data  (hs1_dst_data)
    );

    scl_handshake #(.W(16)) hs_fast_to_slow (
        .src_clk   (clk_src),
        .src_rst   (rst_src),
        .src_valid (hs2_valid),
        .src_data  (hs2_data),
        .src_ready (hs2_ready),
        .dst_clk   (clk_reg),
        .dst_rst   (rst_reg),
        .dst_valid (hs2_dst_valid),
        .dst_data  (hs2_dst_data)
    );

    // The word sequence is a counter, so the receiver knows the next word.
    integer hs1_sent = 0, hs1_got = 0, hs1_bad = 0;
    integer hs2_sent = 0, hs2_got = 0, hs2_bad = 0;

    always @(posedge clk_reg) begin
        if (hs1_valid && hs1_ready) begin
            hs1_sent = hs1_sent + 1;
            hs1_valid <= 1'b0;
        end else if (hs_run && !hs1_valid && ($random & 1)) begin
            hs1_valid <= 1'b1;
            hs1_data  <= hs1_sent[15:0] * 16'd7919;
        end
    end

    always @(posedge clk_eng)
        if (hs1_dst_valid) begin
            if (hs1_dst_data !== hs1_got[15:0] * 16'd7919)
                hs1_bad = hs1_bad + 1;
            hs1_got = hs1_got + 1;
        end

    always @(posedge clk_src) begin
        if (hs2_valid && hs2_ready) begin
            hs2_sent = hs2_sent + 1;
            hs2_valid <= 1'b0;
        end else if (hs_run && !hs2_valid && ($random & 1)) begin
            hs2_valid <= 1'b1;
            hs2_data  <= hs2_sent[15:0] * 16'd4099;
        end
    end

    always @(posedge clk_reg)
        if (hs2_dst_valid) begin
            if (hs2_dst_data !== hs2_got[15:0] * 16'd4099)
                hs2_bad = hs2_bad + 1;
            hs2_got = hs2_got + 1;
        end

    // ------------------------------------------------------------------
    // snapshot, source to register and register to engine
    // The upper half of each source value settles 2 ns after the lower
    // half, so a copy taken straight from the source bus could mix values.
    reg  [15:0] sn1_count = 16'd0;
    reg  [15:0] sn1_upper = 16'd0;
    wire [31:0] sn1_out;
    wire        sn1_valid;
    reg  [15:0] sn2_count = 16'd0;
    reg  [15:0] sn2_upper = 16'd0;
    wire [31:0] sn2_out;
    wire        sn2_valid;

    always @(posedge clk_src)
        if (!rst_src) begin
            sn1_count <= sn1_count + 16'd1;
            sn1_upper <= #2.0 sn1_count + 16'd1;
        end

    always @(posedge clk_reg)
        if (!rst_reg) begin
            sn2_count <= sn2_count + 16'd1;
            sn2_upper <= #2.0 sn2_count + 16'd1;
        end

    scl_snapshot #(.W(32)) snap_fast_to_slow (
        .src_clk  (clk_src),
        .src_rst  (rst_src),
        .src_data ({sn1_upper, ~sn1_count}),
        .dst_clk  (clk_reg),
        .dst_rst  (rst_reg),
        .dst_data (sn1_out),
        .dst_valid(sn1_valid)
    );

    scl_snapshot #(.W(32)) snap_slow_to_fast (
        .src_clk  (clk_reg),
        .src_rst  (rst_reg),
        .src_data ({sn2_upper, ~sn2_count}),
        .dst_clk  (clk_eng),
        .dst_rst  (rst_eng),
        .dst_data (sn2_out),
        .dst_valid(sn2_valid)
    );

    // Every copy must be a value that the source held (upper half is the
    // complement of the lower), move forward, and be at most 64 source
    // clocks old.
    reg snap_run = 1'b0;
    reg snap_in_reset = 1'b0;
    reg sn1_zero_seen = 1'b0;
    reg [31:0] sn1_prev = 32'd0, sn2_prev = 32'd0;
    integer sn1_mixed = 0, sn1_old = 0, sn1_moves = 0;
    integer sn2_mixed = 0, sn2_old = 0, sn2_moves = 0;

    always @(posedge clk_reg) begin
        if (snap_run) begin
            if (sn1_out !== 32'd0 && sn1_out[31:16] !== ~sn1_out[15:0])
                sn1_mixed = sn1_mixed + 1;
            if (sn1_out === 32'd0)
                sn1_zero_seen = 1'b1;
            if (!snap_in_reset && (sn1_count - sn1_out[31:16] > 16'd64 ||
                                   sn1_out[31:16] - sn1_prev[31:16] > 16'd64))
                sn1_old = sn1_old + 1;
            if (sn1_out != sn1_prev)
                sn1_moves = sn1_moves + 1;
        end
        sn1_prev <= sn1_out;
    end

    always @(posedge clk_eng) begin
        if (snap_run) begin
            if (sn2_out[31:16] !== ~sn2_out[15:0])
                sn2_mixed = sn2_mixed + 1;
            if (sn2_count - sn2_out[31:16] > 16'd12 || sn2_out[31:16] - sn2_prev[31:16] > 16'd12)
                sn2_old = sn2_old + 1;
            if (sn2_out != sn2_prev)
                sn2_moves = sn2_moves + 1;
        end
        sn2_prev <= sn2_out;
    end

    // ------------------------------------------------------------------
    integer pulses_before;
    integer wait_count;
    initial begin
        repeat (6) @(posedge clk_reg);
        @(posedge clk_src) #0.1 rst_src = 1'b0;
        @(posedge clk_eng) #0.1 rst_eng = 1'b0;
        @(posedge clk_reg) #0.1 rst_reg = 1'b0;

        // toggle: one pulse per change
        @(posedge clk_eng) #0.1 t_rst = 1'b0;
        repeat (10) @(posedge clk_eng);
        check(t_pulses == 0 && t_level === 1'b0, "toggle idle after reset");
        repeat (20) begin
            @(posedge clk_src) #0.1 t_in = ~t_in;
            repeat (7) @(posedge clk_eng);
        end
        repeat (5) @(posedge clk_eng);
        check(t_pulses == 20, "one pulse per toggle");
        check(t_level === t_in, "level follows the toggle");

        // toggle: reset released while the input stands at 1
        @(posedge clk_eng) #0.1 t_rst = 1'b1;
        @(posedge clk_src) #0.1 t_in = 1'b1;
        repeat (6) @(posedge clk_eng);
        pulses_before = t_pulses;
        @(posedge clk_eng) #0.1 t_rst = 1'b0;
        repeat (20) @(posedge clk_eng);
        check(t_pulses == pulses_before, "no phantom pulse on reset release");
        check(t_level === 1'b1, "level loaded in reset");

        // toggle: input changes in the last reset cycle
        @(posedge clk_eng) #0.1 t_rst = 1'b1;
        repeat (6) @(posedge clk_eng);
        pulses_before = t_pulses;
        @(posedge clk_src) #0.1 t_in = 1'b0;
        @(posedge clk_eng) #0.1 t_rst = 1'b0;
        repeat (20) @(posedge clk_eng);
        check(t_pulses - pulses_before <= 1, "at most one pulse for a change at the release");

        // handshakes and snapshots together
        hs_run = 1'b1;
        repeat (40) @(posedge clk_reg);
        snap_run = 1'b1;
        #200000;
        hs_run = 1'b0;
        snap_run = 1'b0;
        repeat (40) @(posedge clk_reg);

        check(hs1_bad == 0 && hs1_got == hs1_sent && hs1_got > 500, "handshake slow to fast");
        check(hs2_bad == 0 && hs2_got == hs2_sent && hs2_got > 500, "handshake fast to slow");

        check(sn1_mixed == 0, "snapshot fast to slow coherent");
        check(sn1_old == 0, "snapshot fast to slow fresh");
        check(sn1_moves > 500, "snapshot fast to slow updates");
        check(sn2_mixed == 0, "snapshot slow to fast coherent");
        check(sn2_old == 0, "snapshot slow to fast fresh");
        check(sn2_moves > 500, "snapshot slow to fast updates");

        // snapshot across a reset of its source domain
        snap_run = 1'b1;
        repeat (100) @(posedge clk_reg);
        check(sn1_zero_seen == 1'b0, "snapshot nonzero before the source reset");
        snap_in_reset = 1'b1;
        @(posedge clk_src) #0.1 rst_src = 1'b1;
        repeat (100) @(posedge clk_reg);
        check(sn1_out === 32'd0 && sn1_zero_seen, "snapshot reads zero in source reset");
        @(posedge clk_src) #0.1 rst_src = 1'b0;
        repeat (30) @(posedge clk_reg);
        snap_in_reset = 1'b0;
        repeat (500) @(posedge clk_reg);
        snap_run = 1'b0;
        check(sn1_mixed == 0, "snapshot coherent across a source reset");
        check(sn1_old == 0 && sn1_out[31:16] > 16'd1000, "snapshot fresh after a source reset");

        // valid flag across a reset of the destination
        check(sn1_valid === 1'b1 && sn2_valid === 1'b1, "snapshots valid while running");
        @(posedge clk_reg) #0.1 rst_reg = 1'b1;
        repeat (3) @(posedge clk_reg);
        check(sn1_valid === 1'b0 && sn1_out === 32'd0, "snapshot cleared and not valid in its reset");
        @(posedge clk_reg) #0.1 rst_reg = 1'b0;
        wait_count = 0;
        while (sn1_valid !== 1'b1 && wait_count < 100) begin
            @(posedge clk_reg);
            wait_count = wait_count + 1;
        end
        check(sn1_valid === 1'b1 && wait_count < 20, "snapshot valid again within 20 clocks");
        check(sn1_out !== 32'd0 && sn1_out[31:16] === ~sn1_out[15:0],
              "first valid copy is a source value");

        $display("handshake %0d/%0d words, snapshot %0d/%0d updates",
                 hs1_got, hs2_got, sn1_moves, sn2_moves);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
