`timescale 1ns/1ps
`default_nettype none

// Unit testbench of the stripe ring and window
module tb_stripe;

    localparam RING = 10240;

    reg wclk = 1'b0;
    reg rclk = 1'b0;
    always #3.367 wclk = !wclk;
    always #5.556 rclk = !rclk;

    reg         wrst = 1'b1;
    reg         rrst = 1'b1;
    reg         wr_en = 1'b0;
    reg  [13:0] wr_addr = 14'd0;
    reg  [35:0] wr_data = 36'd0;
    reg  [10:0] rq_width = 11'd1920;
    reg         rq_valid = 1'b0;
    reg         rq_head = 1'b0;
    reg  [13:0] rq_base = 14'd0;
    reg  [2:0]  rq_lane = 3'd0;
    reg  [38:0] rq_xl = 39'd0;
    reg  [35:0] rq_xc = 36'd0;
    reg  [2:0]  rq_cr = 3'd0;
    wire [191:0] tp_y;
    wire [143:0] tp_c;

    scl_stripe dut (
        .wclk(wclk), .wrst(wrst), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rclk(rclk), .rrst(rrst), .rq_width(rq_width),
        .rq_valid(rq_valid), .rq_head(rq_head), .rq_base(rq_base), .rq_lane(rq_lane),
        .rq_xl(rq_xl), .rq_xc(rq_xc), .rq_cr(rq_cr), .tp_y(tp_y), .tp_c(tp_c)
    );

    // reference ring
    reg [31:0] ring [0:RING-1];
    integer passed = 0;
    integer failed = 0;
    integer errors_shown = 0;
    integer seed = 1;

    task check;
        input       ok;
        input [8*64-1:0] what;
        begin
            if (ok)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (errors_shown < 20) begin
                    $display("FAIL %0s at %0t", what, $time);
                    errors_shown = errors_shown + 1;
                end
            end
        end
    endtask

    // write port
    task write_word;
        input integer addr;
        input [31:0]  data;
        begin
            @(negedge wclk);
            wr_en   = 1'b1;
            wr_addr = addr[13:0];
            wr_data = {4'd0, data};
            ring[addr] = data;
        end
    endtask

    task write_idle;
        begin
            @(negedge wclk);
            wr_en = 1'b0;
        end
    endtask

    integer a, n, m, tmp;
    reg     rewrite = 1'b0;
    integer rewrite_addr = 0;

    always @(negedge wclk)
        if (rewrite) begin
            wr_en   <= 1'b1;
            wr_addr <= rewrite_addr[13:0];
            wr_data <= {4'd0, ring[rewrite_addr]};
            rewrite_addr <= (rewrite_addr + 7) % RING;
        end
    integer order [0:RING-1];

    task fill_sequential;
        begin
            for (a = 0; a < RING; a = a + 1)
                write_word(a, $random(seed));
            write_idle;
        end
    endtask

    task fill_random_order;
        begin
            for (a = 0; a < RING; a = a + 1)
                order[a] = a;
            for (a = RING - 1; a > 0; a = a - 1) begin
                m = {$random(seed)} % (a + 1);
                tmp = order[a];
                order[a] = order[m];
                order[m] = tmp;
            end
            for (a = 0; a < RING; a = a + 1) begin
                write_word(order[a], $random(seed));
                if ({$random(seed)} % 4 == 0)
                    write_idle;
            end
            write_idle;
        end
    endtask

    // expected taps, kept for DEPTH cycles
    localparam LAT   = 8;
    localparam DEPTH = 16;

    reg  [191:0] expect_y [0:DEPTH-1];
    reg  [143:0] expect_c [0:DEPTH-1];
    reg  [2:0]   expect_lane [0:DEPTH-1];
    reg          expect_valid [0:DEPTH-1];
    integer      cycle = 0;
    integer      row_base = 0;
    integer      width = 1920;
    integer      requests = 0;
    integer      drive_base = 0;
    integer      abort_cycle = -1;

    function integer clamp;
        input integer value, low, high;
        begin
            clamp = value < low ? low : value > high ? high : value;
        end
    endfunction

    // +plant=1 moves the reference's right border by one pixel, +plant=2
    // leaves out the steps above 4.0
    integer plant = 0;

    function [7:0] luma_at;
        input integer x;
        reg [31:0] word;
        begin
            x = clamp(x, 0, width - 1 - (plant == 1));
            word = ring[(row_base + x / 2) % RING];
            luma_at = x % 2 ? word[15:8] : word[31:24];
        end
    endfunction

    function [7:0] chroma_at;
        input integer j;
        input         red;
        reg [31:0] word;
        begin
            j = clamp(j, 0, width / 2 - 1);
            word = ring[(row_base + j) % RING];
            chroma_at = red ? word[7:0] : word[23:16];
        end
    endfunction

    // one engine cycle: check the request of LAT cycles ago, then drive
    integer s, l, k;
    reg [191:0] got_y;
    reg [143:0] got_c;

    task compare_slot;
        begin
            s = (cycle + DEPTH - LAT) % DEPTH;
            if (cycle >= LAT && expect_valid[s]) begin
                for (l = 0; l < 3; l = l + 1)
                    if (expect_lane[s][l]) begin
                        check(tp_y[64*l +: 64] == expect_y[s][64*l +: 64], "luma taps");
                        check(tp_c[48*l +: 48] == expect_c[s][48*l +: 48], "chroma taps");
                        if (tp_y[64*l +: 64] !== expect_y[s][64*l +: 64] && errors_shown < 20)
                            $display("  lane %0d luma got %h want %h", l,
                                     tp_y[64*l +: 64], expect_y[s][64*l +: 64]);
                        if (tp_c[48*l +: 48] !== expect_c[s][48*l +: 48] && errors_shown < 20)
                            $display("  lane %0d chroma got %h want %h", l,
                                     tp_c[48*l +: 48], expect_c[s][48*l +: 48]);
                    end
            end
            if (failed != 0 && errors_shown < 20 && expect_valid[s] && cycle >= LAT)
                $display("  width %0d, cycle %0d", width, cycle);
        end
    endtask

    // Every lane offset, chroma spread and clamp count that legal steps and
    // both borders give must be reached, or the run fails.
    reg [15:0] seen_offset_y1;
    reg [15:0] seen_offset_y2;
    reg [7:0]  seen_spread_even;
    reg [7:0]  seen_spread_odd;
    reg [17:0] seen_left_y;
    reg [17:0] seen_right_y;
    reg [6:0]  seen_left_a;
    reg [6:0]  seen_right_a;
    reg [6:0]  seen_left_b;
    reg [6:0]  seen_right_b;
    reg [39:0] seen_start_y;
    reg [19:0] seen_start_c;
    integer    spread;

    task cover_request;
        input [2:0]   lanes;
        input integer xl0, xl1, xl2, xc0, xc1, xc2;
        input         odd;
        begin
            if (lanes[1])
                seen_offset_y1[(xl1 - xl0) & 15] = 1'b1;
            if (lanes[2])
                seen_offset_y2[(xl2 - xl0) & 15] = 1'b1;
            spread = odd ? xc1 - xc0 : xc2 - xc0;
            if (odd && lanes[1])
                seen_spread_odd[spread & 7] = 1'b1;
            if (!odd && lanes[2])
                seen_spread_even[spread & 7] = 1'b1;
            seen_left_y[clamp(-xl0, 0, 17)] = 1'b1;
            seen_right_y[clamp(width - xl0, 0, 17)] = 1'b1;
            seen_left_a[clamp(-xc0, 0, 6)] = 1'b1;
            seen_right_a[clamp(width / 2 - xc0, 0, 6)] = 1'b1;
            if (xl0 >= 0 && xl0 < width)
                seen_start_y[2 * ((row_base + xl0 / 2) % 20) + xl0 % 2] = 1'b1;
            if (xc0 >= 0 && xc0 < width / 2)
                seen_start_c[(row_base + xc0) % 20] = 1'b1;
            if (lanes[1] && (odd || lanes[2])) begin
                seen_left_b[clamp(-(xc0 + spread), 0, 6)] = 1'b1;
                seen_right_b[clamp(width / 2 - (xc0 + spread), 0, 6)] = 1'b1;
            end
        end
    endtask

    task check_coverage;
        begin
            for (k = 1; k <= 5; k = k + 1) begin
                check(seen_offset_y1[k], "lane 1 luma offset reached");
                check(seen_spread_even[k], "chroma spread reached, even first column");
                check(seen_spread_odd[k], "chroma spread reached, odd first column");
                if (!seen_offset_y1[k] || !seen_spread_even[k] || !seen_spread_odd[k])
                    $display("  offset or spread %0d", k);
            end
            for (k = 2; k <= 9; k = k + 1) begin
                check(seen_offset_y2[k], "lane 2 luma offset reached");
                if (!seen_offset_y2[k])
                    $display("  lane 2 offset %0d", k);
            end
            for (k = 0; k <= 17; k = k + 1) begin
                check(seen_left_y[k] && seen_right_y[k], "luma clamp count reached");
                if (!seen_left_y[k] || !seen_right_y[k])
                    $display("  luma clamp count %0d", k);
            end
            for (k = 0; k < 40; k = k + 1) begin
                check(seen_start_y[k] && seen_start_c[k / 2], "lane 0 ring start reached");
                if (!seen_start_y[k] || !seen_start_c[k / 2])
                    $display("  ring start %0d", k);
            end
            for (k = 0; k <= 6; k = k + 1) begin
                check(seen_left_a[k] && seen_right_a[k] && seen_left_b[k] && seen_right_b[k],
                      "chroma clamp count reached");
                if (!(seen_left_a[k] && seen_right_a[k] && seen_left_b[k] && seen_right_b[k]))
                    $display("  chroma clamp count %0d", k);
            end
        end
    endtask

    task engine_cycle;
        input       valid, head;
        input [2:0] lanes;
        input integer xl0, xl1, xl2, xc0, xc1, xc2;
        input [2:0] red;
        begin
            @(negedge rclk);
            compare_slot;
            rq_valid = valid;
            rq_head  = head;
            rq_lane  = lanes;
            rq_cr    = red;
            rq_xl    = {xl2[12:0], xl1[12:0], xl0[12:0]};
            rq_xc    = {xc2[11:0], xc1[11:0], xc0[11:0]};
            rq_base  = drive_base[13:0];
            s = cycle % DEPTH;
            expect_valid[s] = valid && !head;
            expect_lane[s]  = lanes;
            for (k = 0; k < 8; k = k + 1) begin
                expect_y[s][(k)*8 +: 8]     = luma_at(xl0 + k);
                expect_y[s][(8 + k)*8 +: 8] = luma_at(xl1 + k);
                expect_y[s][(16 + k)*8 +: 8] = luma_at(xl2 + k);
            end
            for (k = 0; k < 6; k = k + 1) begin
                expect_c[s][(k)*8 +: 8]      = chroma_at(xc0 + k, red[0]);
                expect_c[s][(6 + k)*8 +: 8]  = chroma_at(xc1 + k, red[1]);
                expect_c[s][(12 + k)*8 +: 8] = chroma_at(xc2 + k, red[2]);
            end
            if (valid && !head) begin
                requests = requests + 1;
                cover_request(lanes, xl0, xl1, xl2, xc0, xc1, xc2, red[0]);
            end
            cycle = cycle + 1;
        end
    endtask

    task idle_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                engine_cycle(1'b0, 1'b0, 3'd0, 0, 0, 0, 0, 0, 0, 3'd0);
        end
    endtask

    // output column positions, hpos(c) = h_init + c * h_step
    integer xl_lane [0:2];
    integer xc_lane [0:2];
    reg     [2:0] lanes;
    reg     [2:0] red;

    function integer hpos;
        input integer h_init, h_step, c;
        begin
            hpos = h_init + c * h_step;
        end
    endfunction

    task column_positions;
        input integer h_init, h_step, c, lane;
        integer pos, cpos;
        begin
            pos  = hpos(h_init, h_step, c);
            cpos = hpos(h_init, h_step, c & ~1) >>> 1;
            xl_lane[lane] = (pos >>> 16) - 3;
            xc_lane[lane] = (cpos >>> 16) - 2;
        end
    endtask

    // one tile row: three headers, then the lanes step across [first, last]
    integer c0, lane;
    reg     repeat_base = 1'b0;

    task tile_row;
        input integer base, h_init, h_step, first, last;
        if (plant != 2 || h_step <= 262144) begin
            row_base = base;
            drive_base = base;
            if ($test$plusargs("trace"))
                $display("row cycle %0d width %0d base %0d init %0d step %0d columns %0d to %0d",
                         cycle, width, base, h_init, h_step, first, last);
            engine_cycle(1'b1, 1'b1, 3'd0, 0, 0, 0, 0, 0, 0, 3'd0);
            drive_base = {$random(seed)} % RING;
            if (repeat_base)
                drive_base = base;
            engine_cycle(1'b1, 1'b1, 3'd0, 0, 0, 0, 0, 0, 0, 3'd0);
            engine_cycle(1'b1, 1'b1, 3'd0, 0, 0, 0, 0, 0, 0, 3'd0);
            for (c0 = first; c0 <= last && cycle != abort_cycle; c0 = c0 + 3) begin
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    column_positions(h_init, h_step, c0 + lane, lane);
                    lanes[lane] = c0 + lane <= last;
                    red[lane]   = (c0 + lane) & 1;
                end
                engine_cycle(1'b1, 1'b0, lanes, xl_lane[0], xl_lane[1], xl_lane[2],
                             xc_lane[0], xc_lane[1], xc_lane[2], red);
            end
        end
    endtask

    // both tiles of one output row at ratio h_step, rows at random bases
    integer out_width, split, h_init_default;

    task rendition_row;
        input integer h_step, h_init;
        begin
            out_width = (width * 65536 + h_step / 2) / h_step;
            out_width = out_width & ~1;
            split = 6 * ((out_width + 11) / 12);
            tile_row({$random(seed)} % RING, h_init, h_step, 0, split - 1);
            idle_cycles({$random(seed)} % 3);
            tile_row({$random(seed)} % RING, h_init, h_step, split, out_width - 1);
            idle_cycles({$random(seed)} % 3);
        end
    endtask

    integer ratio, widths, start, phase, step;
    integer cut, repeated, cut_base, checks_before, failed_before;
    integer steps [0:17];

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("plant=%d", plant))
            $display("planted fault %0d", plant);
        for (a = 0; a < DEPTH; a = a + 1)
            expect_valid[a] = 1'b0;
        seen_offset_y1   = 16'd0;
        seen_offset_y2   = 16'd0;
        seen_spread_even = 8'd0;
        seen_spread_odd  = 8'd0;
        seen_left_y      = 18'd0;
        seen_right_y     = 18'd0;
        seen_left_a      = 7'd0;
        seen_right_a     = 7'd0;
        seen_left_b      = 7'd0;
        seen_right_b     = 7'd0;
        seen_start_y     = 40'd0;
        seen_start_c     = 20'd0;

        repeat (4) @(negedge wclk);
        wrst = 1'b0;
        repeat (4) @(negedge rclk);
        rrst = 1'b0;

        fill_sequential;
        fill_random_order;
        repeat (10) @(negedge wclk);

        // The writer keeps rewriting the ring with the same contents while
        // rows are read, so both ports are busy at once.
        rewrite = 1'b1;

        // ratios 1.0 to 4.25 in quarters, the four renditions and the limits
        for (a = 0; a < 14; a = a + 1)
            steps[a] = 65536 + a * 16384;
        steps[14] = 98304;
        steps[15] = 174763;
        steps[16] = 65537;
        steps[17] = 278527;

        for (widths = 0; widths < 5; widths = widths + 1) begin
            idle_cycles(8);
            width = widths == 0 ? 1920 : widths == 1 ? 1918 : widths == 2 ? 64 :
                    widths == 3 ? 24 : 2046;
            @(negedge rclk);
            rq_width = width[10:0];
            for (ratio = 0; ratio < 18; ratio = ratio + 1) begin
                h_init_default = (steps[ratio] - 65536) / 2;
                rendition_row(steps[ratio], h_init_default);
            end
            // grids shifted past either border
            rendition_row(262144, -5 * 65536);
            rendition_row(196608, 6 * 65536 + 12345);
        end

        // Tile rows starting on odd columns at the 270p ratio, and on even
        // ones at 4.25, also near either border. A first request may span
        // 11 words, which an odd start at 4.25 would exceed.
        idle_cycles(8);
        width = 1920;
        @(negedge rclk);
        rq_width = 11'd1920;
        for (ratio = 0; ratio < 2; ratio = ratio + 1) begin
            out_width = ratio == 0 ? 480 : 452;
            for (start = 1; start < 440; start = start + 62) begin
                tile_row({$random(seed)} % RING, 98304 + ratio * 8192,
                         262144 + ratio * 16384, start + ratio, start + 40);
                tile_row({$random(seed)} % RING, 98304 + ratio * 8192,
                         262144 + ratio * 16384, out_width - 41 - 2 * (start / 62) + ratio,
                         out_width - 1);
            end
        end

        // Every phase at steps 1.0, 3.0625 and 4.25, with lane 0 swept
        // across either border one pixel at a time
        for (ratio = 0; ratio < 3; ratio = ratio + 1)
            for (phase = 0; phase < 64; phase = phase + 1) begin
                step = ratio == 0 ? 65536 : ratio == 1 ? 200704 : 278528;
                tile_row({$random(seed)} % RING, (phase % 24 - 26) * 65536 + phase * 1024,
                         step, 0, 17);
                tile_row({$random(seed)} % RING,
                         (width - 26 + phase % 24) * 65536 + phase * 1024, step, 0, 17);
            end

        // A reset of the read side in the middle of a tile row, with the
        // rest of that row dropped, and a request in the first cycle after.
        abort_cycle = cycle + 40;
        tile_row({$random(seed)} % RING, 32768, 131072, 0, 479);
        abort_cycle = -1;
        @(negedge rclk);
        rrst = 1'b1;
        rq_valid = 1'b0;
        for (a = 0; a < DEPTH; a = a + 1)
            expect_valid[a] = 1'b0;
        @(posedge rclk);
        #1 rrst = 1'b0;
        rendition_row(262144, 98304);

        // A reset of the write side while it writes, then a new row written
        // from the first cycle after the release and read back.
        idle_cycles(8);
        @(negedge wclk);
        wrst = 1'b1;
        repeat (3) @(negedge wclk);
        rewrite = 1'b0;
        n = {$random(seed)} % RING;
        @(negedge wclk);
        wrst    = 1'b0;
        wr_en   = 1'b1;
        wr_addr = n[13:0];
        wr_data = {4'd0, $random(seed)};
        ring[n] = wr_data[31:0];
        for (a = 1; a < 960; a = a + 1)
            write_word((n + a) % RING, $random(seed));
        write_idle;
        repeat (10) @(negedge wclk);
        tile_row(n, 32768, 131072, 0, 479);
        tile_row(n, 32768, 131072, 480, 959);

        // A frame start can cut a header group after its first or second
        // header. After a few idle cycles the next frame's first group must
        // load its own base and width, whether its later headers repeat the
        // base, as the sequencer drives them, or carry other values.
        for (cut = 1; cut <= 2; cut = cut + 1)
            for (repeated = 0; repeated < 2; repeated = repeated + 1) begin
                idle_cycles(8);
                checks_before = passed + failed;
                failed_before = failed;

                // cut group at the old base and width
                cut_base = {$random(seed)} % RING;
                drive_base = cut_base;
                for (a = 0; a < cut; a = a + 1)
                    engine_cycle(1'b1, 1'b1, 3'd0, 0, 0, 0, 0, 0, 0, 3'd0);
                idle_cycles(1 + 2 * repeated);

                // full row of the new frame at 1.5
                width = width == 1440 ? 1920 : 1440;
                rq_width = width[10:0];
                out_width = ((width * 65536 + 49152) / 98304) & ~1;
                repeat_base = repeated;
                tile_row((cut_base + 1 + {$random(seed)} % (RING - 1)) % RING, 16384, 98304,
                         0, out_width - 1);
                repeat_base = 1'b0;
                idle_cycles(LAT);

                check(passed + failed == checks_before + 2 * out_width,
                      "every column after a cut header group compared");
                if (failed != failed_before)
                    $display("  header group cut after %0d, later headers %0s, width %0d",
                             cut, repeated ? "repeat the base" : "carry other bases", width);
            end

        idle_cycles(8);
        check_coverage;
        $display("%0d requests", requests);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
