`timescale 1ns/1ps
`default_nettype none

// One band buffer streamed at full rate with the engine and port clocks apart
module tb_bandbuf_case #(
    parameter DEPTH     = 8,
    parameter EBRS      = 10,
    parameter MAX_WIDTH = 1280,
    parameter RD_LAT    = 4,
    parameter WIDTH     = 1280,
    parameter FIRST_ROW = 0,
    parameter GAPS      = 0,
    parameter SEED      = 1,
    parameter real WPERIOD = 8.33,
    parameter real RPERIOD = 10.1
) (
    output reg     done,
    output integer passed,
    output integer failed
);
    localparam ROWS  = 3 * DEPTH;
    localparam BAND  = DEPTH / 2;
    localparam SPLIT = 6 * ((WIDTH + 11) / 12);

    reg wclk = 0, rclk = 0;
    always #(WPERIOD / 2) wclk = ~wclk;
    always #(RPERIOD / 2) rclk = ~rclk;

    reg         wrst = 1, rrst = 1;
    reg         wframe_start = 0;
    reg  [2:0]  wr_valid = 0;
    reg  [9:0]  wr_row = 0;
    reg  [10:0] wr_col = 0;
    reg  [47:0] wr_data = 0;
    reg         wr_commit = 0;
    reg  [10:0] wr_rows = 0;
    wire [10:0] written;
    reg         rd_en = 0;
    reg  [9:0]  rd_row = 0;
    reg  [10:0] rd_col = 0;
    wire [15:0] rd_data;

    scl_bandbuf #(.DEPTH(DEPTH), .EBRS(EBRS), .MAX_WIDTH(MAX_WIDTH), .RD_LAT(RD_LAT)) dut (
        .wclk(wclk), .wrst(wrst), .wframe_start(wframe_start),
        .wr_valid(wr_valid), .wr_row(wr_row), .wr_col(wr_col), .wr_data(wr_data),
        .wr_commit(wr_commit), .wr_rows(wr_rows), .written(written),
        .rclk(rclk), .rrst(rrst), .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col),
        .rd_data(rd_data)
    );

    reg [15:0] pattern [0:ROWS*WIDTH-1];
    integer seed = SEED;
    integer rows_read = 0;
    integer i;

    // Reference data
    initial begin
        passed = 0;
        failed = 0;
        done = 0;
        for (i = 0; i < ROWS * WIDTH; i = i + 1)
            pattern[i] = $random(seed);
    end

    // Writer in tile order, one band ahead of the reader at most
    task write_tile_row(input integer row, input integer first, input integer last);
        integer col, lane;
        begin
            for (col = first; col <= last; col = col + 3) begin
                @(posedge wclk);
                wr_row <= FIRST_ROW + row;
                wr_col <= col;
                for (lane = 0; lane < 3; lane = lane + 1) begin
                    wr_valid[lane] <= col + lane <= last;
                    wr_data[16*lane +: 16] <= (col + lane <= last) ? pattern[row*WIDTH + col + lane]
                                                                   : $random(seed);
                end
            end
            @(posedge wclk);
            wr_valid <= 0;
            wr_data <= {3{$random(seed)}};
            if (GAPS)
                repeat ($unsigned($random(seed)) % 4) @(posedge wclk);
        end
    endtask

    integer band, row;
    initial begin
        repeat (4) @(posedge wclk);
        wrst <= 0;
        @(posedge wclk);
        wframe_start <= 1;
        @(posedge wclk);
        wframe_start <= 0;
        for (band = 0; band < ROWS / BAND; band = band + 1) begin
            while (rows_read < (band + 1) * BAND - DEPTH)
                @(posedge wclk);
            for (row = band * BAND; row < (band + 1) * BAND; row = row + 1)
                write_tile_row(row, 0, SPLIT - 1);
            for (row = band * BAND; row < (band + 1) * BAND; row = row + 1)
                write_tile_row(row, SPLIT, WIDTH - 1);
            @(posedge wclk);
            wr_commit <= 1;
            wr_rows <= FIRST_ROW + (band + 1) * BAND;
            @(posedge wclk);
            wr_commit <= 0;
        end
    end

    // Reader with exact latency check
    reg [15:0] expect_data [0:RD_LAT];
    reg [RD_LAT:0] expect_valid = 0;
    integer k, read_row, col_read, errors_here = 0;

    always @(posedge rclk) begin
        for (k = RD_LAT; k > 0; k = k - 1) begin
            expect_valid[k] <= expect_valid[k-1];
            expect_data[k] <= expect_data[k-1];
        end
        expect_valid[0] <= rd_en;
        expect_data[0] <= pattern[(rd_row - FIRST_ROW) * WIDTH + rd_col];
        if (expect_valid[RD_LAT-1]) begin
            if (rd_data === expect_data[RD_LAT-1])
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (errors_here < 5)
                    $display("FAIL bandbuf %0d/%0d: got %h expected %h", MAX_WIDTH, WIDTH,
                             rd_data, expect_data[RD_LAT-1]);
                errors_here = errors_here + 1;
            end
        end
    end

    initial begin
        repeat (4) @(posedge rclk);
        rrst <= 0;
        for (read_row = 0; read_row < ROWS; read_row = read_row + 1) begin
            while (written <= FIRST_ROW + read_row)
                @(posedge rclk);
            for (col_read = 0; col_read < WIDTH; col_read = col_read + 1) begin
                @(posedge rclk);
                rd_en <= 1;
                rd_row <= FIRST_ROW + read_row;
                rd_col <= col_read;
                if (GAPS && ($random(seed) & 3) == 0) begin
                    @(posedge rclk);
                    rd_en <= 0;
                    rd_col <= $random(seed);
                end
            end
            @(posedge rclk);
            rd_en <= 0;
            repeat (RD_LAT + 1) @(posedge rclk);
            rows_read = read_row + 1;
        end

        // Frame start clears the written count
        @(posedge wclk);
        wframe_start <= 1;
        @(posedge wclk);
        wframe_start <= 0;
        repeat (4) @(posedge wclk);
        if (written === 0) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL bandbuf %0d: written %0d after frame start", MAX_WIDTH, written);
        end
        done = 1;
    end
endmodule

module tb_bandbuf;
    wire [7:0] done;
    integer passed [0:7];
    integer failed [0:7];
    integer i, total_passed, total_failed;

    tb_bandbuf_case #(.DEPTH(8), .EBRS(10), .MAX_WIDTH(1280), .WIDTH(1280), .SEED(11))
        c0 (.done(done[0]), .passed(passed[0]), .failed(failed[0]));
    tb_bandbuf_case #(.DEPTH(6), .EBRS(6), .MAX_WIDTH(960), .WIDTH(960), .FIRST_ROW(520), .SEED(12))
        c1 (.done(done[1]), .passed(passed[1]), .failed(failed[1]));
    tb_bandbuf_case #(.DEPTH(4), .EBRS(3), .MAX_WIDTH(640), .WIDTH(640), .FIRST_ROW(3), .SEED(13),
                      .WPERIOD(11.1), .RPERIOD(13.47))
        c2 (.done(done[2]), .passed(passed[2]), .failed(failed[2]));
    tb_bandbuf_case #(.DEPTH(4), .EBRS(2), .MAX_WIDTH(480), .WIDTH(480), .FIRST_ROW(7), .SEED(14),
                      .WPERIOD(11.1), .RPERIOD(13.47))
        c3 (.done(done[3]), .passed(passed[3]), .failed(failed[3]));
    tb_bandbuf_case #(.DEPTH(8), .EBRS(10), .MAX_WIDTH(1280), .WIDTH(1276), .GAPS(1), .SEED(15),
                      .WPERIOD(13.47), .RPERIOD(11.1))
        c4 (.done(done[4]), .passed(passed[4]), .failed(failed[4]));
    tb_bandbuf_case #(.DEPTH(6), .EBRS(6), .MAX_WIDTH(960), .WIDTH(954), .GAPS(1), .FIRST_ROW(700),
                      .SEED(16))
        c5 (.done(done[5]), .passed(passed[5]), .failed(failed[5]));
    tb_bandbuf_case #(.DEPTH(4), .EBRS(2), .MAX_WIDTH(480), .WIDTH(478), .GAPS(1), .SEED(17))
        c6 (.done(done[6]), .passed(passed[6]), .failed(failed[6]));
    tb_bandbuf_case #(.DEPTH(8), .EBRS(10), .MAX_WIDTH(1280), .WIDTH(1280), .RD_LAT(5), .SEED(18))
        c7 (.done(done[7]), .passed(passed[7]), .failed(failed[7]));

    initial begin
        fork
            wait (&done);
            #3_000_000;
        join_any
        total_passed = 0;
        total_failed = 0;
        for (i = 0; i < 8; i = i + 1) begin
            if (!done[i]) begin
                $display("FAIL bandbuf case %0d timed out", i);
                total_failed = total_failed + 1;
            end
            total_passed = total_passed + passed[i];
            total_failed = total_failed + failed[i];
        end
        $display("%0d passed, %0d failed", total_passed, total_failed);
        $finish;
    end
endmodule

`default_nettype wire
