// Unit testbench for scl_spi and scl_regs
`timescale 1ns / 1ps
`default_nettype none

`include "scl_regmap.vh"

module tb_scl_regs;

    // clocks
    reg clk = 1'b0;
    reg eng_clk = 1'b0;
    always #18.518 clk = ~clk;
    always #5.556 eng_clk = ~eng_clk;

    reg rst = 1'b1;
    reg eng_rst = 1'b1;

    // SPI pins
    reg  spi_sclk = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  spi_mosi = 1'b0;
    wire spi_miso;
    wire spi_miso_oe;
    wire miso_pin = spi_miso_oe ? spi_miso : 1'bz;

    // bus
    wire        bus_wr, bus_rd;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;
    wire        reg_soft_rst;

    // register block
    wire [5:0]   soft_rst;
    wire [`SCL_SET_W-1:0] shadow0, shadow1;
    wire [1:0]   commit_req, commit_ack_seen;
    reg  [1:0]   commit_ack = 2'b00;
    reg  [1:0]   st_locked = 2'b01, st_lost = 2'b10, st_clean = 2'b00;
    reg  [1:0]   st_clock_active = 2'b11, st_armed = 2'b01;
    reg  [287:0] counters0, counters1;
    reg  [4:0]   irq_src0 = 5'd0, irq_src1 = 5'd0;
    wire         irq_n;
    wire         cw0_valid, cw1_valid;
    wire [11:0]  cw0_addr, cw1_addr;
    wire [29:0]  cw0_data, cw1_data;

    scl_spi spi (
        .clk         (clk),
        .rst         (rst),
        .srst        (reg_soft_rst),
        .spi_sclk    (spi_sclk),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .spi_miso_oe (spi_miso_oe),
        .bus_wr      (bus_wr),
        .bus_rd      (bus_rd),
        .bus_addr    (bus_addr),
        .bus_wdata   (bus_wdata),
        .bus_rdata   (bus_rdata)
    );

    scl_regs regs (
        .clk             (clk),
        .rst             (rst),
        .bus_wr          (bus_wr),
        .bus_rd          (bus_rd),
        .bus_addr        (bus_addr),
        .bus_wdata       (bus_wdata),
        .bus_rdata       (bus_rdata),
        .soft_rst        (soft_rst),
        .reg_soft_rst    (reg_soft_rst),
        .shadow0         (shadow0),
        .shadow1         (shadow1),
        .commit_req      (commit_req),
        .commit_ack      (commit_ack),
        .commit_ack_seen (commit_ack_seen),
        .st_locked       (st_locked),
        .st_lost         (st_lost),
        .st_clean        (st_clean),
        .st_clock_active (st_clock_active),
        .st_armed        (st_armed),
        .counters0       (counters0),
        .counters1       (counters1),
        .irq_src0        (irq_src0),
        .irq_src1        (irq_src1),
        .irq_n           (irq_n),
        .eng_clk         (eng_clk),
        .eng_rst         (eng_rst),
        .cw0_valid       (cw0_valid),
        .cw0_addr        (cw0_addr),
        .cw0_data        (cw0_data),
        .cw1_valid       (cw1_valid),
        .cw1_addr        (cw1_addr),
        .cw1_data        (cw1_data)
    );

    // checks
    integer passed = 0;
    integer failed = 0;

    task check;
        input        ok;
        input [8*64-1:0] what;
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, what);
            end
        end
    endtask

    task check_eq;
        input [31:0] got;
        input [31:0] want;
        input [8*64-1:0] what;
        begin
            if (got !== want) begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s got %h want %h", $time, what, got, want);
            end else begin
                passed = passed + 1;
            end
        end
    endtask

    // set error of each channel's last commit
    reg [1:0] set_error_want = 2'b00;

    function [31:0] status_word;
        input [1:0] pending;
        integer n;
        begin
            status_word = 32'd0;
            for (n = 0; n < 2; n = n + 1)
                status_word[8*n +: 8] = {1'b0, set_error_want[n], st_armed[n], pending[n], st_clock_active[n],
                                         st_clean[n], st_lost[n], st_locked[n]};
        end
    endfunction

    // SPI master, mode 0
    real half = 74.074;
    reg [31:0] wbuf [0:63];
    reg [31:0] rbuf [0:63];
    reg [7:0]  head_rx [0:3];
    reg        miso_x;

    task spi_byte;
        input  [7:0] tx;
        output [7:0] rx;
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                spi_mosi = tx[i];
                #(half);
                spi_sclk = 1'b1;
                rx[i] = miso_pin;
                if (miso_pin !== 1'b0 && miso_pin !== 1'b1)
                    miso_x = 1'b1;
                #(half);
                spi_sclk = 1'b0;
            end
        end
    endtask

    task spi_begin;
        begin
            spi_cs_n = 1'b0;
            #(half);
        end
    endtask

    task spi_end;
        begin
            spi_cs_n = 1'b1;
            #200;
        end
    endtask

    task spi_head;
        input [7:0]  command;
        input [15:0] addr;
        reg   [7:0]  rx;
        begin
            spi_byte(command, rx);
            head_rx[0] = rx;
            spi_byte(addr[15:8], rx);
            head_rx[1] = rx;
            spi_byte(addr[7:0], rx);
            head_rx[2] = rx;
        end
    endtask

    // words from wbuf, then extra bytes of an incomplete word
    task spi_write_partial;
        input [15:0] addr;
        input integer words;
        input integer extra;
        integer w, b;
        reg [7:0] rx;
        begin
            spi_begin;
            spi_head(8'h02, addr);
            for (w = 0; w < words; w = w + 1)
                for (b = 3; b >= 0; b = b - 1)
                    spi_byte(wbuf[w][8*b +: 8], rx);
            for (b = 0; b < extra; b = b + 1)
                spi_byte(8'hA5, rx);
            spi_end;
        end
    endtask

    task spi_write;
        input [15:0] addr;
        input integer words;
        begin
            spi_write_partial(addr, words, 0);
        end
    endtask

    task spi_write1;
        input [15:0] addr;
        input [31:0] data;
        begin
            wbuf[0] = data;
            spi_write(addr, 1);
        end
    endtask

    task spi_read;
        input [15:0] addr;
        input integer words;
        integer w, b;
        reg [7:0] rx;
        begin
            miso_x = 1'b0;
            spi_begin;
            spi_head(8'h03, addr);
            spi_byte(8'h00, rx);
            head_rx[3] = rx;
            for (w = 0; w < words; w = w + 1)
                for (b = 3; b >= 0; b = b - 1) begin
                    spi_byte(8'h00, rx);
                    rbuf[w][8*b +: 8] = rx;
                end
            spi_end;
        end
    endtask

    task read_check;
        input [15:0] addr;
        input [31:0] want;
        input [8*64-1:0] what;
        begin
            spi_read(addr, 1);
            check_eq(rbuf[0], want, what);
        end
    endtask

    task pulse_irq;
        input       channel;
        input [4:0] bits;
        begin
            @(posedge clk);
            #1;
            if (channel) irq_src1 = bits; else irq_src0 = bits;
            @(posedge clk);
            #1;
            irq_src0 = 5'd0;
            irq_src1 = 5'd0;
        end
    endtask

    // engine-domain log of coefficient writes
    reg [41:0] cw_log0 [0:255];
    reg [41:0] cw_log1 [0:255];
    integer cw_count0 = 0;
    integer cw_count1 = 0;

    always @(posedge eng_clk) begin
        if (cw0_valid) begin
            cw_log0[cw_count0] = {cw0_addr, cw0_data};
            cw_count0 = cw_count0 + 1;
        end
        if (cw1_valid) begin
            cw_log1[cw_count1] = {cw1_addr, cw1_data};
            cw_count1 = cw_count1 + 1;
        end
    end

    // bus activity while the register domain is in reset
    integer writes_in_reset = 0;
    always @(posedge clk)
        if (rst && bus_wr)
            writes_in_reset = writes_in_reset + 1;

    // one pass of the register tests at the current SCLK rate
    task register_tests;
        integer i;
        reg [31:0] value;
        begin
            // identity and defaults
            check(spi_miso_oe === 1'b0, "MISO released while deselected");
            read_check(16'h0000, 32'h5C1A0001, "ID");
            check(head_rx[0] == 0 && head_rx[1] == 0 && head_rx[2] == 0 && head_rx[3] == 0,
                  "MISO zero in command, address and turnaround bytes");
            check(!miso_x, "MISO driven during a transfer");
            spi_read(16'h0100, 4);
            check_eq(rbuf[0], {5'd0, 11'd1080, 5'd0, 11'd1920}, "SRC_SIZE default");
            check_eq(rbuf[1], 32'd16, "START_DELAY default");
            check_eq(rbuf[2], 32'd1237500, "FRAME_PERIOD default");
            check_eq(rbuf[3], 32'd0, "COEF_BANK default");
            spi_read(16'h0210, 7);
            check_eq(rbuf[0], {6'd0, 10'd720, 5'd0, 11'd1280}, "OUT_SIZE 0 default");
            check_eq(rbuf[1], 32'd98304, "H_STEP 0 default");
            check_eq(rbuf[2], 32'd16384, "H_INIT 0 default");
            check_eq(rbuf[3], 32'd98304, "V_STEP 0 default");
            check_eq(rbuf[4], 32'd16384, "V_INIT 0 default");
            check_eq(rbuf[5], 32'd1650, "LINE_LEN 0 default");
            check_eq(rbuf[6], 32'd0, "H_START 0 default");
            spi_read(16'h0120, 6);
            check_eq(rbuf[0], {6'd0, 10'd540, 5'd0, 11'd960}, "OUT_SIZE 1 default");
            check_eq(rbuf[1], 32'd131072, "H_STEP 1 default");
            check_eq(rbuf[2], 32'd32768, "H_INIT 1 default");
            check_eq(rbuf[5], 32'd2200, "LINE_LEN 1 default");
            spi_read(16'h0130, 6);
            check_eq(rbuf[0], {6'd0, 10'd360, 5'd0, 11'd640}, "OUT_SIZE 2 default");
            check_eq(rbuf[3], 32'd196608, "V_STEP 2 default");
            check_eq(rbuf[4], 32'd65536, "V_INIT 2 default");
            check_eq(rbuf[5], 32'd3300, "LINE_LEN 2 default");
            spi_read(16'h0140, 6);
            check_eq(rbuf[0], {6'd0, 10'd270, 5'd0, 11'd480}, "OUT_SIZE 3 default");
            check_eq(rbuf[1], 32'd262144, "H_STEP 3 default");
            check_eq(rbuf[4], 32'd98304, "V_INIT 3 default");
            check_eq(rbuf[5], 32'd4400, "LINE_LEN 3 default");
            check(shadow0 == shadow1, "both shadow sets at the same default");
            check(shadow0[`SCL_V_INIT(3)] == 32'd98304 && shadow1[`SCL_LINE_LEN(2)] == 13'd3300,
                  "shadow default fields");

            // burst write and read back
            for (i = 0; i < 7; i = i + 1)
                wbuf[i] = 32'h1234_5670 + i * 32'h0101_0101;
            spi_write(16'h0110, 7);
            spi_read(16'h0110, 7);
            check_eq(rbuf[0], wbuf[0] & 32'h03FF07FF, "OUT_SIZE 0 read back");
            for (i = 1; i < 5; i = i + 1)
                check_eq(rbuf[i], wbuf[i], "step and init read back");
            check_eq(rbuf[5], wbuf[5] & 32'h1FFF, "LINE_LEN 0 read back");
            check_eq(rbuf[6], wbuf[6] & 32'h1FFF, "H_START 0 read back");
            check(shadow0[`SCL_OUT_WIDTH(0)] == wbuf[0][10:0] &&
                  shadow0[`SCL_OUT_HEIGHT(0)] == wbuf[0][25:16] &&
                  shadow0[`SCL_H_STEP(0)] == wbuf[1] && shadow0[`SCL_H_INIT(0)] == wbuf[2] &&
                  shadow0[`SCL_V_STEP(0)] == wbuf[3] && shadow0[`SCL_V_INIT(0)] == wbuf[4] &&
                  shadow0[`SCL_LINE_LEN(0)] == wbuf[5][12:0] &&
                  shadow0[`SCL_H_START(0)] == wbuf[6][12:0], "shadow0 rendition 0 fields");
            check(shadow1[`SCL_H_STEP(0)] == 32'd98304, "channel 1 untouched");

            wbuf[0] = 32'hFFFF_FFFF;
            wbuf[1] = 32'hFFFF_FFFF;
            wbuf[2] = 32'hFFFF_FFFF;
            wbuf[3] = 32'hFFFF_FFFF;
            spi_write(16'h0200, 4);
            spi_read(16'h0200, 4);
            check_eq(rbuf[0], 32'h07FF07FF, "SRC_SIZE mask");
            check_eq(rbuf[1], 32'h000000FF, "START_DELAY mask");
            check_eq(rbuf[2], 32'h001FFFFF, "FRAME_PERIOD mask");
            check_eq(rbuf[3], 32'h0000000F, "COEF_BANK mask");
            check(shadow1[`SCL_SRC_WIDTH] == 11'h7FF && shadow1[`SCL_COEF_BANK] == 4'hF,
                  "shadow1 channel fields");

            // incomplete last word is discarded
            wbuf[0] = 32'h0000_0021;
            spi_write_partial(16'h0201, 1, 3);
            read_check(16'h0201, 32'h21, "word before an incomplete one");
            read_check(16'h0202, 32'h001FFFFF, "incomplete word discarded");

            // unlisted addresses
            spi_write1(16'h0107, 32'hFFFF_FFFF);
            spi_write1(16'h0006, 32'hFFFF_FFFF);
            read_check(16'h0107, 32'd0, "unlisted channel address");
            read_check(16'h0006, 32'd0, "unlisted global address");
            read_check(16'h0002, 32'd0, "COMMIT reads zero");
            read_check(16'h8000, 32'd0, "coefficient memory reads zero");

            // status and counters
            read_check(16'h0003, status_word(2'b00), "STATUS");
            spi_read(16'h0180, 9);
            for (i = 0; i < 9; i = i + 1)
                check_eq(rbuf[i], counters0[32*i +: 32], "channel 0 counters");
            spi_read(16'h0284, 5);
            for (i = 0; i < 5; i = i + 1)
                check_eq(rbuf[i], counters1[32*(i+4) +: 32], "channel 1 counters");
            read_check(16'h0189, 32'd0, "past the counters");

            // interrupt status, write one to clear
            pulse_irq(1'b0, 5'b00100);
            pulse_irq(1'b1, 5'b01001);
            read_check(16'h0004, 32'h0000_0904, "IRQ_STATUS set by sources");
            check(irq_n === 1'b1, "irq_n high while disabled");
            spi_write1(16'h0005, 32'h0000_0800);
            read_check(16'h0005, 32'h0000_0800, "IRQ_ENABLE");
            check(irq_n === 1'b0, "irq_n low with an enabled bit");
            spi_write1(16'h0004, 32'h0000_0004);
            read_check(16'h0004, 32'h0000_0900, "W1C clears only written ones");
            check(irq_n === 1'b0, "irq_n still low");
            spi_write1(16'h0004, 32'h0000_0800);
            read_check(16'h0004, 32'h0000_0100, "W1C second bit");
            check(irq_n === 1'b1, "irq_n released");
            spi_write1(16'h0004, 32'h0000_FFFF);
            spi_write1(16'h0005, 32'h0000_0000);
        end
    endtask

    // commit rules
    task commit_tests;
        reg [31:0] value;
        begin
            // port 0 back to a legal frame length after the burst test
            spi_write1(16'h0115, 32'd1650);
            spi_write1(16'h0111, 32'd100000);
            spi_write1(16'h0002, 32'd1);
            check(commit_req == 2'b01, "commit flips the request toggle");
            read_check(16'h0003, status_word(2'b01), "STATUS pending bit");
            spi_write1(16'h0111, 32'd5);
            read_check(16'h0111, 32'd100000, "write dropped while pending");
            check(shadow0[`SCL_H_STEP(0)] == 32'd100000, "shadow held while pending");
            read_check(16'h0004, 32'h0000_0020, "write dropped flagged");
            spi_write1(16'h0211, 32'd7777);
            read_check(16'h0211, 32'd7777, "other channel still writable");
            spi_write1(16'h0002, 32'd1);
            check(commit_req == 2'b01, "second commit ignored");
            read_check(16'h0004, 32'h0000_0060, "commit ignored flagged");
            wbuf[0] = 32'h3F_FFFF;
            spi_write(16'h8000, 1);
            check(cw_count0 > 0, "coefficient write taken while pending");

            // acknowledge arrives
            @(posedge clk);
            #1 commit_ack = 2'b01;
            repeat (5) @(posedge clk);
            check(commit_ack_seen == 2'b01, "acknowledged value kept");
            read_check(16'h0004, 32'h0000_00E0, "commit done flagged");
            read_check(16'h0003, status_word(2'b00), "pending cleared");
            spi_write1(16'h0111, 32'd131072);
            read_check(16'h0111, 32'd131072, "write taken after the acknowledge");

            // both channels in one write, the second commit of channel 0
            spi_write1(16'h0002, 32'd3);
            check(commit_req == 2'b10 && commit_ack_seen == 2'b01, "commit of both channels");
            @(posedge clk);
            #1 commit_ack = 2'b10;
            repeat (5) @(posedge clk);
            check(commit_ack_seen == 2'b10, "both acknowledged");
            spi_write1(16'h0004, 32'h0000_FFFF);
            read_check(16'h0004, 32'd0, "IRQ_STATUS cleared");
        end
    endtask

    // register soft reset
    task soft_reset_tests;
        reg [`SCL_SET_W-1:0] saved0, saved1;
        begin
            spi_write1(16'h0005, 32'h0000_FFFF);
            spi_write1(16'h0002, 32'd2);
            spi_write1(16'h0211, 32'd1);
            check(irq_n === 1'b0, "interrupt before the soft reset");
            saved0 = shadow0;
            saved1 = shadow1;
            spi_write1(16'h0001, 32'h0000_0115);
            check(soft_rst == 6'h15, "soft reset levels");
            check(shadow0 == saved0 && shadow1 == saved1, "soft reset keeps shadow sets");
            check(commit_req == 2'b00 && commit_ack_seen == 2'b10, "soft reset keeps commit toggles");
            read_check(16'h0004, 32'd0, "soft reset clears IRQ_STATUS");
            check(irq_n === 1'b1, "irq_n released by soft reset");
            read_check(16'h0005, 32'h0000_FFFF, "soft reset keeps IRQ_ENABLE");
            read_check(16'h0001, 32'h0000_0015, "CONTROL reads without bit 8");
            read_check(16'h0003, status_word(2'b10), "pending survives soft reset");
            @(posedge clk);
            #1 commit_ack = 2'b00;
            repeat (5) @(posedge clk);
            check(commit_ack_seen == 2'b00, "acknowledge after soft reset");

            // the soft reset ends the transfer that carries it
            wbuf[0] = 32'h0000_0100;
            wbuf[1] = 32'h0000_0000;
            wbuf[2] = 32'h0000_0000;
            spi_write(16'h0001, 3);
            read_check(16'h0001, 32'h0, "CONTROL after the soft reset burst");
            spi_write1(16'h0001, 32'h0);
            spi_write1(16'h0005, 32'h0);
            spi_write1(16'h0004, 32'h0000_FFFF);
        end
    endtask

    // coefficient writes in a burst at full rate
    task coefficient_tests;
        integer i, base0, base1;
        reg ok;
        begin
            base0 = cw_count0;
            base1 = cw_count1;
            for (i = 0; i < 40; i = i + 1)
                wbuf[i] = {2'b11, 30'h1000_0000 + i * 30'h0012_3457};
            spi_write(16'h8000 | 16'h0800 | 16'h0400 | 16'h0008, 40);
            spi_write(16'h9000 + 16'h0200 + 16'h1F8, 8);
            spi_write(16'hA000 + 16'h0100, 5);
            spi_write(16'hB000, 4);
            repeat (20) @(posedge clk);
            check(cw_count0 - base0 == 25 + 5, "channel 0 coefficient count");
            check(cw_count1 - base1 == 5 + 5, "channel 1 coefficient count");
            ok = 1'b1;
            for (i = 0; i < 40; i = i + 1)
                if (i % 8 < 5 && cw_log0[base0 + (i / 8) * 5 + i % 8] !== {12'hC08 + i[11:0], wbuf[i][29:0]})
                    ok = 1'b0;
            check(ok, "channel 0 coefficient order and data");
            ok = 1'b1;
            for (i = 0; i < 5; i = i + 1) begin
                if (cw_log1[base1 + i][41:30] !== 12'h3F8 + i[11:0])
                    ok = 1'b0;
                if (cw_log0[base0 + 25 + i][41:30] !== 12'h100 + i[11:0] ||
                    cw_log1[base1 + 5 + i][41:30] !== 12'h100 + i[11:0] ||
                    cw_log1[base1 + 5 + i][29:0] !== cw_log0[base0 + 25 + i][29:0])
                    ok = 1'b0;
            end
            check(ok, "channel 1 and both-channel coefficient writes");

            // words written while the engine domain is in reset are dropped
            @(posedge eng_clk);
            #1 eng_rst = 1'b1;
            base0 = cw_count0;
            spi_write(16'h8000, 3);
            repeat (20) @(posedge clk);
            check(cw_count0 == base0, "no coefficient delivered in engine reset");

            // an access that starts in the first cycle after the release
            @(posedge eng_clk);
            #1 eng_rst = 1'b0;
            wbuf[0] = 32'h0ABC_DEF0;
            spi_write(16'h8003, 1);
            repeat (20) @(posedge clk);
            check(cw_count0 == base0 + 1 && cw_log0[base0] === {12'h003, 30'h0ABC_DEF0},
                  "coefficient after engine reset delivered");

            // engine reset in the middle of a burst: what arrives is in order
            base0 = cw_count0;
            for (i = 0; i < 40; i = i + 1)
                wbuf[i] = i;
            fork
                spi_write(16'h8000, 40);
                begin
                    #(half * 2 * 8 * 4 * 15);
                    @(posedge eng_clk);
                    #1 eng_rst = 1'b1;
                    repeat (1500) @(posedge eng_clk);
                    #1 eng_rst = 1'b0;
                end
            join
            repeat (20) @(posedge clk);
            ok = cw_count0 - base0 >= 20 && cw_count0 - base0 < 25;
            for (i = base0 + 1; i < cw_count0; i = i + 1)
                if (cw_log0[i][29:0] <= cw_log0[i - 1][29:0] ||
                    cw_log0[i][41:30] !== cw_log0[i][11:0])
                    ok = 1'b0;
            check(ok, "engine reset mid-burst drops words, keeps order");

            // a register reset delivers nothing to the engine, even with
            // both request toggles at 1
            wbuf[0] = 32'h1;
            if (regs.coef[0].crossing.req !== 1'b1)
                spi_write(16'h8000, 1);
            if (regs.coef[1].crossing.req !== 1'b1)
                spi_write(16'h9000, 1);
            repeat (20) @(posedge clk);
            check(regs.coef[0].crossing.req === 1'b1 && regs.coef[1].crossing.req === 1'b1,
                  "request toggles at 1 before the register reset");
            base0 = cw_count0;
            base1 = cw_count1;
            @(posedge clk);
            #1 rst = 1'b1;
            repeat (4) @(posedge clk);
            #1 rst = 1'b0;
            repeat (40) @(posedge clk);
            check(cw_count0 == base0 && cw_count1 == base1, "no phantom coefficient on register reset");
        end
    endtask

    // reset behaviour at the SPI port
    task reset_tests;
        reg [7:0] rx;
        integer i, words;
        reg zeros;
        begin
            // a write that starts in reset and runs past the release is dropped
            @(posedge clk);
            #1 rst = 1'b1;
            spi_write1(16'h0111, 32'd200000);
            repeat (4) @(posedge clk);
            spi_begin;
            spi_head(8'h02, 16'h0113);
            for (i = 3; i >= 0; i = i - 1)
                spi_byte(8'h11, rx);
            // These bytes would be a complete write if the receiver took the
            // transfer up at the release.
            @(posedge clk);
            #1 rst = 1'b0;
            spi_head(8'h02, 16'h0113);
            for (i = 3; i >= 0; i = i - 1)
                spi_byte(8'h22, rx);
            spi_end;
            check(writes_in_reset == 0, "no bus write in reset");
            read_check(16'h0111, 32'd98304, "write in reset dropped, default back");
            read_check(16'h0113, 32'd98304, "transfer across the release dropped");

            // a read in reset returns zeros
            @(posedge clk);
            #1 rst = 1'b1;
            spi_read(16'h0000, 2);
            check(rbuf[0] == 0 && rbuf[1] == 0, "read in reset returns zero");
            check(!miso_x, "MISO driven in reset");

            // an access in the first cycle after the release is served
            @(posedge clk);
            #1 rst = 1'b0;
            spi_cs_n = 1'b0;
            #(half);
            spi_head(8'h02, 16'h0115);
            wbuf[0] = 32'd1234;
            for (i = 3; i >= 0; i = i - 1)
                spi_byte(wbuf[0][8*i +: 8], rx);
            spi_end;
            read_check(16'h0115, 32'd1234, "write in the first cycle after reset");
            check(shadow0[`SCL_LINE_LEN(0)] == 13'd1234, "shadow register written");
            @(posedge clk);
            #1 rst = 1'b1;
            @(posedge clk);
            #1 rst = 1'b0;
            spi_read(16'h0000, 1);
            check_eq(rbuf[0], 32'h5C1A0001, "read in the first cycle after reset");

            // every group of both shadow sets back at its default
            check(shadow0 == regs.DEFAULT_SET && shadow1 == regs.DEFAULT_SET &&
                  shadow0[`SCL_SRC_WIDTH] == 11'd1920 && shadow0[`SCL_LINE_LEN(0)] == 13'd1650 &&
                  shadow1[`SCL_V_STEP(3)] == 32'd262144,
                  "shadow sets at their defaults after a one-cycle hard reset");

            // reset in the middle of a read burst
            fork
                spi_read(16'h0000, 6);
                begin
                    #(half * 2 * 8 * 9);
                    @(posedge clk);
                    #1 rst = 1'b1;
                    repeat (3) @(posedge clk);
                    #1 rst = 1'b0;
                end
            join
            check_eq(rbuf[0], 32'h5C1A0001, "word before the reset");
            zeros = 1'b1;
            for (i = 2; i < 6; i = i + 1)
                if (rbuf[i] != 0)
                    zeros = 1'b0;
            check(zeros, "words after a reset mid-burst are zero");
            read_check(16'h0000, 32'h5C1A0001, "port recovers after mid-burst reset");
        end
    endtask

    // ------------------------------------------------------------------
    // FRAME_LINES and the set error bit

    // the channel registers as written, index 4n + R for a rendition
    reg [10:0] set_src_width [0:1];
    reg [7:0]  set_delay     [0:1];
    reg [20:0] set_period    [0:1];
    reg [10:0] set_lines     [0:1];
    reg [9:0]  set_height    [0:7];
    reg [10:0] set_width     [0:7];
    reg [12:0] set_line_len  [0:7];
    reg [10:0] set_x0        [0:7];
    reg [10:0] set_window    [0:7];
    reg [9:0]  nominal_height [0:7];
    reg [12:0] nominal_line_len [0:7];

    function [15:0] channel_address;
        input integer n;
        input [7:0] offset;
        channel_address = 16'h0100 + 16'h0100 * n + offset;
    endfunction

    // A port frame is too long when H x L x FRAME_LINES x 100,000 exceeds
    // FRAME_PERIOD x (FRAME_LINES - D - 1) x 99,985.
    function frame_too_long;
        input [31:0] clocks;
        input [10:0] lines;
        input [20:0] period;
        input [7:0] delay;
        reg signed [63:0] left, right, span;
        begin
            left = clocks;
            left = left * lines * 100000;
            span = lines;
            span = span - delay - 1;
            right = period;
            right = right * span * 99985;
            frame_too_long = left > right;
        end
    endfunction

    function set_error;
        input integer n;
        integer r;
        reg [11:0] x0, width;
        reg [31:0] clocks;
        begin
            set_error = 1'b0;
            for (r = 4 * n; r < 4 * n + 4; r = r + 1) begin
                x0 = set_x0[r] & 11'h7fe;
                width = set_window[r] & 11'h7fe;
                if (set_window[r] != 0 && (width < 22 || x0 + width > set_src_width[n]))
                    set_error = 1'b1;
                clocks = set_height[r];
                clocks = clocks * set_line_len[r];
                if (frame_too_long(clocks, set_lines[n], set_period[n], set_delay[n]))
                    set_error = 1'b1;
            end
        end
    endfunction

    task write_channel;
        input integer n;
        input [10:0] src_width;
        input [10:0] src_height;
        input [7:0]  delay;
        input [20:0] period;
        input [10:0] lines;
        begin
            set_src_width[n] = src_width;
            set_delay[n] = delay;
            set_period[n] = period;
            set_lines[n] = lines;
            wbuf[0] = {5'd0, src_height, 5'd0, src_width};
            wbuf[1] = delay;
            wbuf[2] = period;
            spi_write(channel_address(n, 8'h00), 3);
            spi_write1(channel_address(n, 8'h04), lines);
        end
    endtask

    task write_rendition;
        input integer n, r;
        input [9:0]  height;
        input [12:0] line_len;
        input [10:0] x0;
        input [10:0] window;
        begin
            set_height[4*n + r] = height;
            set_line_len[4*n + r] = line_len;
            set_x0[4*n + r] = x0;
            set_window[4*n + r] = window;
            spi_write1(channel_address(n, 8'h10 + 8'h10 * r), {6'd0, height, 5'd0, set_width[4*n + r]});
            spi_write1(channel_address(n, 8'h15 + 8'h10 * r), line_len);
            spi_write1(channel_address(n, 8'h17 + 8'h10 * r), {5'd0, window, 5'd0, x0});
        end
    endtask

    task nominal_rendition;
        input integer n, r;
        write_rendition(n, r, nominal_height[4*n + r], nominal_line_len[4*n + r], 11'd0, 11'd0);
    endtask

    // The acknowledge comes from the pixel domain, which the testbench plays.
    // In the chip it comes at least D source lines (12 x 14.8 us, about
    // 4,800 register clocks) after the commit, and here 200 clocks after it
    // unless ack_delay says otherwise.
    integer ack_delay = 200;

    task acknowledge;
        input integer n;
        begin
            repeat (ack_delay) @(posedge clk);
            #1 commit_ack[n] = commit_req[n];
            repeat (5) @(posedge clk);
        end
    endtask

    task check_set_error;
        input [8*64-1:0] what;
        begin
            spi_read(16'h0003, 1);
            check_eq(rbuf[0], status_word(commit_req ^ commit_ack), what);
        end
    endtask

    task commit_check;
        input integer n;
        input [8*64-1:0] what;
        begin
            spi_write1(16'h0002, 32'd1 << n);
            acknowledge(n);
            set_error_want[n] = set_error(n);
            check_set_error(what);
        end
    endtask

    // one rendition's port frame just inside or just outside the bound
    task frame_case;
        input integer n, r;
        input [9:0]  height;
        input [12:0] line_len;
        input outside;
        input [8*64-1:0] what;
        begin
            write_rendition(n, r, height, line_len, 11'd0, 11'd0);
            if (set_error(n) != outside) begin
                failed = failed + 1;
                $display("FAIL: testbench case %0s, rendition %0d, %0d x %0d is not %0s the bound", what, r,
                         height, line_len, outside ? "outside" : "inside");
            end
            commit_check(n, what);
            nominal_rendition(n, r);
        end
    endtask

    // Pairs of output height and line length closest to the bound from
    // below and from above, one with nominal height and one of any height.
    task frame_cases;
        input integer n;
        input [31:0] bound;
        input [8*64-1:0] what;
        integer r, h, best_h, best_l, l, above;
        begin
            for (r = 0; r < 4; r = r + 1) begin
                h = nominal_height[4*n + r];
                frame_case(n, r, h, bound / h, 1'b0, what);
                frame_case(n, r, h, bound / h + 1, 1'b1, what);
                for (above = 0; above <= 1; above = above + 1) begin
                    best_h = 0;
                    best_l = 0;
                    for (h = 100; h < 1024; h = h + 1) begin
                        l = bound / h + above;
                        if (l < 8192 && (best_h == 0 || (above ? h * l < best_h * best_l : h * l > best_h * best_l))) begin
                            best_h = h;
                            best_l = l;
                        end
                    end
                    if (r == 0)
                        $display("%0s: %0d x %0d = %0d clocks, bound %0d", what, best_h, best_l, best_h * best_l,
                                 bound);
                    frame_case(n, r, best_h, best_l, above, what);
                end
            end
        end
    endtask

    task window_case;
        input integer n, r;
        input [10:0] x0, window;
        input [8*64-1:0] what;
        begin
            write_rendition(n, r, nominal_height[4*n + r], nominal_line_len[4*n + r], x0, window);
            commit_check(n, what);
        end
    endtask

    task window_cases;
        input integer n;
        integer r, w;
        begin
            w = set_src_width[n];
            for (r = 0; r < 4; r = r + 1) begin
                window_case(n, r, 0, 20, "window W = 20");
                window_case(n, r, 0, 22, "window W = 22");
                window_case(n, r, w - 20, 22, "window X0 + W = width + 2");
                window_case(n, r, w - 22, 22, "window X0 + W = width");
                window_case(n, r, 0, 21, "window W = 21, bit 0 ignored");
                window_case(n, r, w - 21, 22, "window X0 = width - 21, bit 0 ignored");
                window_case(n, r, w - 22, 23, "window W = 23 at the right edge, bit 0 ignored");
                window_case(n, r, 2047, 0, "window W = 0, X0 = 2047");
                window_case(n, r, 2046, 1900, "window X0 + W past 2047");
                window_case(n, r, 0, w, "window of the whole width");
                nominal_rendition(n, r);
            end
        end
    endtask

    task frame_lines_tests;
        integer n, r;
        begin
            // full size on channel 0, the short frames on channel 1
            for (r = 0; r < 4; r = r + 1) begin
                nominal_height[r] = r == 0 ? 720 : r == 1 ? 540 : r == 2 ? 360 : 270;
                nominal_line_len[r] = r == 0 ? 1650 : r == 1 ? 2200 : r == 2 ? 3300 : 4400;
                set_width[r] = r == 0 ? 1280 : r == 1 ? 960 : r == 2 ? 640 : 480;
                nominal_height[4 + r] = nominal_height[r] / 10;
                nominal_line_len[4 + r] = nominal_line_len[r] * 2 / 11;
                set_width[4 + r] = set_width[r] / 10;
            end

            // the interface's figures at full size
            check(!frame_too_long(1223016, 1125, 1237500, 12) && frame_too_long(1223017, 1125, 1237500, 12),
                  "testbench bound at D = 12");
            check(!frame_too_long(1218617, 1125, 1237500, 16) && frame_too_long(1218618, 1125, 1237500, 16),
                  "testbench bound at D = 16");
            check(!frame_too_long(1216417, 1125, 1237500, 18) && frame_too_long(1216418, 1125, 1237500, 18),
                  "testbench bound at D = 18");
            check(!frame_too_long(22196, 128, 25600, 16) && frame_too_long(22197, 128, 25600, 16),
                  "testbench bound on short frames");

            // reset value and read-back
            spi_read(16'h0100, 5);
            check_eq(rbuf[4], 32'd1125, "FRAME_LINES 0 default");
            check_eq(rbuf[2], 32'd1237500, "FRAME_PERIOD next to FRAME_LINES");
            read_check(16'h0204, 32'd1125, "FRAME_LINES 1 default");
            spi_write1(16'h0104, 32'hFFFF_FFFF);
            read_check(16'h0104, 32'h0000_07FF, "FRAME_LINES mask");
            read_check(16'h0204, 32'd1125, "FRAME_LINES 1 untouched");
            spi_write1(16'h0204, 32'd128);
            read_check(16'h0204, 32'd128, "FRAME_LINES 1 read back");
            read_check(16'h0003, status_word(2'b00), "no set error before any commit");

            write_channel(0, 1920, 1080, 12, 1237500, 1125);
            write_channel(1, 192, 108, 16, 25600, 128);
            for (n = 0; n < 2; n = n + 1)
                for (r = 0; r < 4; r = r + 1)
                    nominal_rendition(n, r);
            commit_check(0, "nominal full-size set");
            commit_check(1, "nominal short set");
            check(set_error_want == 2'b00, "testbench nominal sets legal");

            frame_cases(0, 1223016, "full size, D = 12");
            spi_write1(channel_address(0, 8'h01), 16);
            set_delay[0] = 16;
            frame_cases(0, 1218617, "full size, D = 16");
            spi_write1(channel_address(0, 8'h01), 18);
            set_delay[0] = 18;
            frame_cases(0, 1216417, "full size, D = 18");
            frame_cases(1, 22196, "short frames, D = 16");
            window_cases(0);
            window_cases(1);

            // The bit follows the set that the last commit took, not the shadow set.
            commit_check(0, "legal set before two commits");
            write_rendition(0, 2, 360, 3300, 0, 20);
            spi_write1(16'h0002, 32'd1);
            check_set_error("illegal set pending, last commit legal");
            spi_write1(16'h0104, 32'd1000);
            read_check(16'h0104, 32'd1125, "FRAME_LINES write dropped while pending");
            acknowledge(0);
            set_error_want[0] = 1'b1;
            check_set_error("illegal set acknowledged");
            nominal_rendition(0, 2);
            check_set_error("legal shadow set, not committed");
            spi_write1(16'h0002, 32'd1);
            check_set_error("legal set pending, last commit illegal");
            acknowledge(0);
            set_error_want[0] = 1'b0;
            check_set_error("legal set acknowledged");

            // two sets in error in a row, and the other channel's commit
            write_rendition(1, 3, 27, 1057, 0, 0);
            commit_check(1, "short frame 27 x 1057 on channel 1");
            write_rendition(1, 3, 27, 800, 0, 120);
            write_rendition(1, 1, 54, 400, 100, 94);
            commit_check(1, "window past the right edge on channel 1");
            check(set_error_want == 2'b10, "testbench error on channel 1 only");
            spi_write1(16'h0002, 32'd1);
            acknowledge(0);
            check_set_error("channel 0 commit leaves channel 1 flagged");

            // An acknowledge a few register clocks after the commit, faster than
            // the chip can give one. Set error takes the new verdict when the
            // check ends, 152 register clocks after the COMMIT word.
            write_rendition(0, 1, 540, 2200, 1900, 40);
            ack_delay = 0;
            spi_write1(16'h0002, 32'd1);
            acknowledge(0);
            repeat (152) @(posedge clk);
            set_error_want[0] = set_error(0);
            check_set_error("window past the edge, quick acknowledge");
            nominal_rendition(0, 1);
            spi_write1(16'h0002, 32'd1);
            acknowledge(0);
            repeat (152) @(posedge clk);
            set_error_want[0] = set_error(0);
            check_set_error("legal set, quick acknowledge");
            ack_delay = 200;
            spi_read(16'h0003, 1);
            check_eq(rbuf[0], status_word(2'b00), "legal set, a read after the quick acknowledge");

            // no source line left after D, or fewer lines than D
            write_channel(0, 1920, 1080, 16, 1237500, 17);
            commit_check(0, "FRAME_LINES = D + 1");
            write_channel(0, 1920, 1080, 16, 1237500, 10);
            commit_check(0, "FRAME_LINES below D");
            write_channel(0, 1920, 1080, 16, 1237500, 1125);
            commit_check(0, "FRAME_LINES back at 1125");
            check(set_error_want == 2'b10, "testbench error on channel 1 only at the end");

            // the register hard reset clears it, and the pixel domain's toggles with it
            @(posedge clk);
            #1 rst = 1'b1;
            commit_ack = 2'b00;
            repeat (4) @(posedge clk);
            #1 rst = 1'b0;
            repeat (4) @(posedge clk);
            set_error_want = 2'b00;
            read_check(16'h0003, status_word(2'b00), "register hard reset clears the set error");
            read_check(16'h0104, 32'd1125, "FRAME_LINES back at its default");
        end
    endtask

    integer i;
    initial begin
        for (i = 0; i < 9; i = i + 1) begin
            counters0[32*i +: 32] = 32'hC000_0000 + i * 32'h0111_1111;
            counters1[32*i +: 32] = 32'h0D00_0000 + i * 32'h0022_2222;
        end
        repeat (5) @(posedge eng_clk);
        #1 eng_rst = 1'b0;
        repeat (5) @(posedge clk);
        #1 rst = 1'b0;

        check(^{irq_n, soft_rst, reg_soft_rst, commit_req, commit_ack_seen, cw0_valid, cw1_valid,
                spi_miso, spi_miso_oe, bus_wr, bus_rd, bus_rdata, shadow0, shadow1} !== 1'bx,
              "no unknown output after reset");

        half = 74.074;
        register_tests;
        commit_tests;
        soft_reset_tests;
        coefficient_tests;
        reset_tests;
        frame_lines_tests;

        // the same at 1 MHz
        half = 500.0;
        register_tests;
        commit_tests;

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #80_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
