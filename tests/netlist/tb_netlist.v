// Smoke test of the synthesized scl_top against the model's expected streams
`timescale 1ps / 1fs
`default_nettype none

module tb_netlist;

    `include "case.vh"

    parameter real OSC_PPM = -50.0;
    parameter real SRC0_PPM = 100.0;
    parameter real SRC1_PPM = -100.0;
    parameter real TIMEOUT_MS = 20.0;
    parameter real SHORT_LIMIT_US = 500.0;

    localparam [15:0] BLACK = 16'h1080;
    localparam [31:0] ID_VALUE = 32'h5C1A0001;
    localparam integer FRAME_WORDS = LINE_TOTAL * FRAME_LINES;
    localparam integer SAV_OFFSET = LINE_TOTAL * FIRST_ACTIVE + LINE_TOTAL - 4 - SOURCE_WIDTH;

    // The start-event path of scl_core allows 16 pixel clocks after D lines.
    // scl_top adds one source clock in the input registers and one pixel clock
    // in the output registers, so the pins are compared with 16 plus these.
    localparam real SYNC_CLOCKS = 16.0;
    localparam real OSC_HZ = 27.0e6;

    // Folder of the case files, +case=FOLDER to run another case with the same build
    function [8*256-1:0] case_dir(input dummy);
        reg [8*256-1:0] folder;
        case_dir = $value$plusargs("case=%s", folder) ? folder : CASE_DIR;
    endfunction

    function integer geometry(input integer set, input integer field);
        geometry = GEOMETRY[32 * (18 * set + field) +: 32];
    endfunction

    // Check groups
    localparam integer G_LINES = 0;
    localparam integer G_COMPARE = 8;
    localparam integer G_LATENCY = 16;
    localparam integer G_ALIGN = 18;
    localparam integer G_SPI = 20;
    localparam integer G_STATUS = 21;
    localparam integer G_UNKNOWN = 22;
    localparam integer G_SCENARIO = 23;
    localparam integer GROUPS = 24;

    integer passes [0:GROUPS-1];
    integer fails [0:GROUPS-1];
    integer group_index;

    initial
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1) begin
            passes[group_index] = 0;
            fails[group_index] = 0;
        end

    task automatic group_name(input integer group, output reg [8*24-1:0] name);
        if (group < G_COMPARE) $sformat(name, "port %0d lines", group - G_LINES);
        else if (group < G_LATENCY) $sformat(name, "port %0d compare", group - G_COMPARE);
        else if (group < G_ALIGN) $sformat(name, "ch%0d latency", group - G_LATENCY);
        else if (group < G_SPI) $sformat(name, "ch%0d alignment", group - G_ALIGN);
        else if (group == G_SPI) name = "spi framing";
        else if (group == G_STATUS) name = "status registers";
        else if (group == G_UNKNOWN) name = "unknown values";
        else name = "scenario";
    endtask

    // Unknown-value checks by signal, with the first and last check and the
    // longest time between two, which the lock run reports
    localparam integer S_PORTS = 0;
    localparam integer S_PINS = 8;
    localparam integer S_MISO = 9;
    localparam integer S_WORDS = 10;
    localparam integer STREAMS = 11;

    integer stream_count [0:STREAMS-1];
    real    stream_first [0:STREAMS-1];
    real    stream_last [0:STREAMS-1];
    real    stream_gap [0:STREAMS-1];
    integer stream_index;

    initial
        for (stream_index = 0; stream_index < STREAMS; stream_index = stream_index + 1) begin
            stream_count[stream_index] = 0;
            stream_first[stream_index] = 0.0;
            stream_last[stream_index] = 0.0;
            stream_gap[stream_index] = 0.0;
        end

    task automatic unknown_seen(input integer stream);
        begin
            if (stream_count[stream] == 0)
                stream_first[stream] = $realtime;
            else if ($realtime - stream_last[stream] > stream_gap[stream])
                stream_gap[stream] = $realtime - stream_last[stream];
            stream_last[stream] = $realtime;
            stream_count[stream] = stream_count[stream] + 1;
        end
    endtask

    task automatic pass(input integer group);
        passes[group] = passes[group] + 1;
    endtask

    task automatic fail(input integer group, input reg [8*120-1:0] message);
        reg [8*24-1:0] name;
        begin
            fails[group] = fails[group] + 1;
            if (fails[group] <= 5 || group == G_STATUS || group == G_SCENARIO) begin
                group_name(group, name);
                $display("FAIL %0s at %.3f us: %0s", name, $realtime * 1.0e-6, message);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Board

    reg        osc = 1'b0;
    reg        rst_n = 1'b0;
    reg  [1:0] src_clk = 2'b00;
    reg [15:0] src_data [0:1];
    reg        spi_sclk = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;

    wire         spi_miso;
    wire         irq_n;
    wire [7:0]   port_clk;
    wire [127:0] port_data;
    wire [7:0]   port_lv;
    wire [7:0]   port_fs;

    // The engine PLL's reference and both sources can start late
    // (+engine_us=N, +source_us=N), as on a board whose oscillator branch and
    // receivers come up after the reset. The pixel PLL runs from power-up.
    reg  engine_reference = 1'b0;
    wire osc_engine = osc & engine_reference;

    scl_top dut (
        .osc_a(osc_engine), .osc_b(osc), .rst_n(rst_n),
        .src0_clk(src_clk[0]), .src0_data(src_data[0]),
        .src1_clk(src_clk[1]), .src1_data(src_data[1]),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .irq_n(irq_n), .port_clk(port_clk), .port_data(port_data), .port_lv(port_lv), .port_fs(port_fs)
    );

    // Clock edges at exact multiples of the half period, so that no rounding
    // accumulates over a run of millions of cycles.
    real osc_half;
    real src_half [0:1];

    initial begin : oscillator
        integer edges;
        osc_half = 0.5e12 / (OSC_HZ * (1.0 + OSC_PPM * 1.0e-6));
        edges = 0;
        forever begin
            edges = edges + 1;
            #(edges * osc_half - $realtime) osc = !osc;
        end
    end

    initial begin
        #1000000 rst_n = 1'b1;
    end

    real engine_start = -1.0;

    task automatic start_engine_reference;
        if (!engine_reference) begin
            @(negedge osc);
            engine_reference = 1'b1;
            engine_start = $realtime;
        end
    endtask

    // The lock run starts both itself
    reg  source_go = 1'b0;
    real source_begin = 0.0;

    initial begin : late_starts
        integer start_us;
        if (!$test$plusargs("lock")) begin
            if ($value$plusargs("engine_us=%d", start_us) && start_us > 0) begin
                fork
                    begin
                        #(start_us * 1.0e6);
                        start_engine_reference;
                    end
                join_none
            end else begin
                engine_reference = 1'b1;
                engine_start = 0.0;
            end
            if ($value$plusargs("source_us=%d", start_us) && start_us > 0)
                #(start_us * 1.0e6);
            source_begin = $realtime;
            source_go = 1'b1;
        end
    end

    // Pixel period as forwarded on port 0
    real    pixel_period = 1.0;
    real    first_rise = 0.0;
    integer rises = 0;

    always @(posedge port_clk[0]) begin
        if (rises == 0) first_rise = $realtime;
        else pixel_period = ($realtime - first_rise) / rises;
        rises = rises + 1;
    end

    always #(1.0e8) begin
        $display("simulated %.3f ms so far", $realtime * 1.0e-9);
        $fflush;
    end

    // ------------------------------------------------------------------
    // Sources, each starting part-way into frame 0 with its own phase

    reg  [1:0] beyond = 2'b00;

    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : source
            localparam real PPM = channel == 0 ? SRC0_PPM : SRC1_PPM;
            localparam real PHASE = channel == 0 ? 1100.0 : 3700.0;
            localparam integer START = channel == 0 ? 60 * LINE_TOTAL + 17 : 97 * LINE_TOTAL + 251;

            reg [15:0] words [0:IMAGES*FRAME_WORDS-1];
            real       first_active [0:FRAMES-1];
            reg [3:0]  image_of [0:FRAMES-1];
            integer    position;
            integer    frame;
            integer    image;
            reg [8*256-1:0] name;

            initial begin : load
                for (image = 0; image < IMAGES; image = image + 1) begin
                    $sformat(name, "%0s/stream_c%0d_i%0d.hex", case_dir(1'b0), channel, image);
                    $readmemh(name, words, image * FRAME_WORDS, image * FRAME_WORDS + FRAME_WORDS - 1);
                end
                $sformat(name, "%0s/frames_c%0d.hex", case_dir(1'b0), channel);
                $readmemh(name, image_of);
                for (frame = 0; frame < FRAMES; frame = frame + 1)
                    first_active[frame] = -1.0;
                position = START;
                src_data[channel] = words[image_of[0] * FRAME_WORDS + START];
            end

            initial begin : clock
                integer edges;
                real    start;
                src_half[channel] = 0.5e12 / (148.5e6 * (1.0 + PPM * 1.0e-6));
                wait (source_go);
                start = source_begin + PHASE;
                edges = 0;
                forever begin
                    #(start + edges * src_half[channel] - $realtime) src_clk[channel] = !src_clk[channel];
                    edges = edges + 1;
                end
            end

            // The word changes on the falling edge and is taken on the rising edge
            always @(negedge src_clk[channel]) begin
                position = position + 1;
                frame = position / FRAME_WORDS;
                if (frame >= FRAMES) begin
                    beyond[channel] = 1'b1;
                    frame = FRAMES - 1;
                end
                src_data[channel] = words[image_of[frame] * FRAME_WORDS + position % FRAME_WORDS];
            end

            always @(posedge src_clk[channel])
                if (position % FRAME_WORDS == SAV_OFFSET && position / FRAME_WORDS < FRAMES)
                    first_active[position / FRAME_WORDS] = $realtime;
        end
    endgenerate

    // ------------------------------------------------------------------
    // SPI master, mode 0 at 6.75 MHz

    localparam real SPI_HALF = 74075.0;
    localparam real SPI_GAP = 160000.0;

    reg [31:0] burst [0:63];
    reg [31:0] received [0:15];
    real       received_time [0:15];
    reg        check_miso = 1'b0;
    integer    transfers = 0;
    integer    transfer_limit = 1 << 30;

    task automatic spi_byte(input [7:0] value, input check, output [7:0] in);
        integer i;
        for (i = 7; i >= 0; i = i - 1) begin
            spi_mosi = value[i];
            #(SPI_HALF);
            in[i] = spi_miso;
            if (check) begin
                if (spi_miso === 1'b0 || spi_miso === 1'b1) pass(G_SPI);
                else fail(G_SPI, "MISO unknown or floating during a read");
            end
            if (check_miso) begin
                if (spi_miso === 1'b0 || spi_miso === 1'b1) pass(G_UNKNOWN);
                else fail(G_UNKNOWN, "MISO unknown or floating while selected");
                unknown_seen(S_MISO);
            end
            spi_sclk = 1'b1;
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
    endtask

    task automatic spi_transfer(input read, input [15:0] address, input integer words);
        reg [7:0] in;
        integer w;
        integer b;
        begin
            spi_cs_n = 1'b0;
            spi_byte(read ? 8'h03 : 8'h02, 1'b0, in);
            spi_byte(address[15:8], 1'b0, in);
            spi_byte(address[7:0], 1'b0, in);
            if (read) begin
                spi_byte(8'h00, 1'b1, in);
                if (in == 8'h00) pass(G_SPI);
                else fail(G_SPI, "turnaround byte not zero");
            end
            for (w = 0; w < words; w = w + 1)
                for (b = 3; b >= 0; b = b - 1) begin
                    if (b == 3) received_time[w] = $realtime;
                    spi_byte(read ? 8'h00 : burst[w][8*b +: 8], read, in);
                    if (read) received[w][8*b +: 8] = in;
                end
            #(SPI_HALF);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
            transfers = transfers + 1;
            #(SPI_GAP);
        end
    endtask

    // Register writes of the start-up, a burst flag in bits 51:48
    reg [51:0] writes [0:WRITES-1];
    integer    written = 0;

    task automatic program_registers;
        reg [8*256-1:0] name;
        begin
            $sformat(name, "%0s/writes.hex", case_dir(1'b0));
            $readmemh(name, writes);
            send_writes(0, WRITES);
        end
    endtask

    task automatic send_writes(input integer first, input integer last);
        integer index;
        integer count;
        reg [15:0] address;
        begin
            index = first;
            while (index < last && transfers < transfer_limit) begin
                address = writes[index][47:32];
                count = 0;
                while (index < last && (count == 0 || writes[index][51:48] == 4'd0)) begin
                    burst[count] = writes[index][31:0];
                    count = count + 1;
                    index = index + 1;
                end
                spi_transfer(1'b0, address, count);
                written = index;
            end
        end
    endtask

    // SPI time of a range of writes
    function real writes_time(input integer first, input integer last);
        integer index;
        integer count;
        begin
            writes_time = 0.0;
            index = first;
            while (index < last) begin
                count = 0;
                while (index < last && (count == 0 || writes[index][51:48] == 4'd0)) begin
                    count = count + 1;
                    index = index + 1;
                end
                writes_time = writes_time + (3 + 4 * count) * 16 * SPI_HALF + SPI_HALF + SPI_GAP;
            end
        end
    endfunction

    // ------------------------------------------------------------------
    // Encoder ports, sampled on the rising edge of each forwarded clock as the
    // encoder does. Frame and line times are those of the pin change, half a
    // pixel period earlier.

    integer matched [0:7];
    integer matched_kept [0:7];
    integer last_kept [0:1];
    real    latency_low [0:1];
    real    latency_high [0:1];
    reg     checking = 1'b0;

    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : monitor
            localparam integer C = port / 4;
            localparam integer R = port % 4;
            localparam integer RESET_WIDTH = geometry(0, 4 * R);
            localparam integer RESET_HEIGHT = geometry(0, 4 * R + 1);
            localparam integer RESET_LINE_LEN = geometry(0, 4 * R + 2);
            localparam integer RESET_H_START = geometry(0, 4 * R + 3);
            localparam integer WIDTH = geometry(1 + C, 4 * R);
            localparam integer HEIGHT = geometry(1 + C, 4 * R + 1);
            localparam integer LINE_LEN = geometry(1 + C, 4 * R + 2);
            localparam integer H_START = geometry(1 + C, 4 * R + 3);
            localparam integer DELAY = geometry(1 + C, 16);
            localparam integer SIZE = WIDTH * HEIGHT;

            wire [15:0] data = port_data[16 * port +: 16];
            wire        lv = port_lv[port];
            wire        fs = port_fs[port];
            wire [3:0]  channel_fs = port_fs[4 * C +: 4];

            reg [15:0] expected [0:IMAGES*SIZE-1];
            reg [8*256-1:0] name;
            integer image;

            initial begin : load
                for (image = 0; image < IMAGES; image = image + 1) begin
                    $sformat(name, "%0s/expect_c%0d_r%0d_i%0d.hex", case_dir(1'b0), C, R, image);
                    $readmemh(name, expected, image * SIZE, image * SIZE + SIZE - 1);
                end
                matched[port] = 0;
                matched_kept[port] = 0;
            end

            real    change_time = 0.0;
            integer cycle = 0;
            reg     prev_lv = 1'b0;
            reg     prev_fs = 1'b0;
            reg     in_frame = 1'b0;
            reg     in_line = 1'b0;
            reg     started_all = 1'b0;
            reg     seen_real = 1'b0;
            reg [1:0] candidates = 2'b00;
            integer frame_cycle = 0;
            real    frame_time = 0.0;
            integer line_cycle = 0;
            integer lines = 0;
            integer lines_seen = 0;
            integer column = 0;
            integer source_frame = -1;
            integer base = 0;
            reg     line_black = 1'b1;
            integer line_errors = 0;
            integer real_lines = 0;
            integer black_lines = 0;
            integer errors = 0;
            reg [8*120-1:0] first_error;
            reg [8*120-1:0] text;
            integer length;
            integer offset;
            integer n;
            real    extra;
            real    source_line;

            always @(negedge port_clk[port])
                change_time = $realtime;

            always @(posedge port_clk[port]) begin
                cycle = cycle + 1;

                if (checking) begin
                    if (^{lv, fs} === 1'bx) fail(G_UNKNOWN, "port line valid or frame sync unknown");
                    else pass(G_UNKNOWN);
                    unknown_seen(S_PORTS + port);
                    if (!lv && data !== BLACK) begin
                        $sformat(text, "port %0d data %h with line valid low", port, data);
                        fail(G_LINES + port, text);
                    end
                    if (fs && prev_fs) fail(G_LINES + port, "frame sync high for two clocks");
                end

                // Frame start
                if (fs === 1'b1) begin
                    if (prev_lv && lv) fail(G_LINES + port, "frame sync inside a line");
                    if (in_frame) begin
                        $sformat(text, "frame from %.3f us cut after %0d lines", frame_time * 1.0e-6, lines);
                        fail(G_LINES + port, text);
                    end
                    in_frame = 1'b1;
                    in_line = 1'b0;
                    candidates = 2'b11;
                    frame_cycle = cycle;
                    frame_time = change_time;
                    started_all = &channel_fs;
                    lines = 0;
                    real_lines = 0;
                    black_lines = 0;
                    errors = 0;

                    // Source frame whose first active line came D lines before
                    source_line = 2.0 * src_half[C] * LINE_TOTAL;
                    source_frame = -1;
                    for (n = 0; n < FRAMES; n = n + 1)
                        if (source[C].first_active[n] >= 0.0 && source[C].first_active[n] <= frame_time - DELAY * source_line)
                            source_frame = n;
                    base = source_frame < 0 ? 0 : expected_image(C, source_frame) * SIZE;
                end

                // Line start
                if (lv === 1'b1 && !prev_lv) begin
                    if (!in_frame) begin
                        fail(G_LINES + port, "line valid outside a frame");
                    end else begin
                        offset = cycle - frame_cycle;
                        if (!(lines < RESET_HEIGHT && offset == lines * RESET_LINE_LEN + RESET_H_START))
                            candidates[0] = 1'b0;
                        if (!(lines < HEIGHT && offset == lines * LINE_LEN + H_START))
                            candidates[1] = 1'b0;
                        if (candidates == 2'b00) begin
                            $sformat(text, "line %0d starts %0d clocks after frame sync, no geometry fits", lines,
                                     offset);
                            fail(G_LINES + port, text);
                            in_frame = 1'b0;
                        end
                        in_line = in_frame;
                        line_cycle = cycle;
                        line_black = 1'b1;
                        line_errors = 0;
                        column = 0;
                    end
                end

                // Samples, compared with set 0 while it fits
                if (in_line && lv) begin
                    if (data !== BLACK) line_black = 1'b0;
                    if (candidates[1] && lines < HEIGHT && column < WIDTH
                        && data !== expected[base + lines * WIDTH + column]) begin
                        if (line_errors == 0 && errors == 0)
                            $sformat(first_error, "line %0d column %0d: %h, expected %h", lines, column, data,
                                     expected[base + lines * WIDTH + column]);
                        line_errors = line_errors + 1;
                    end
                    column = column + 1;
                end

                // Line end
                if (in_line && !lv) begin
                    in_line = 1'b0;
                    length = cycle - line_cycle;
                    if (length != RESET_WIDTH) candidates[0] = 1'b0;
                    if (length != WIDTH) candidates[1] = 1'b0;
                    if (candidates == 2'b00) begin
                        $sformat(text, "line %0d of %0d clocks", lines, length);
                        fail(G_LINES + port, text);
                        in_frame = 1'b0;
                    end else begin
                        pass(G_LINES + port);
                        lines = lines + 1;
                        lines_seen = lines_seen + 1;
                        if (line_black) begin
                            black_lines = black_lines + 1;
                        end else begin
                            real_lines = real_lines + 1;
                            errors = errors + line_errors;
                        end
                        if (lines == (candidates[0] ? RESET_HEIGHT : HEIGHT)) begin
                            in_frame = 1'b0;
                            frame_done;
                        end
                    end
                end

                prev_lv = lv;
                prev_fs = fs;
            end

            task automatic frame_done;
                if (real_lines == 0) begin
                    if (seen_real) fail(G_LINES + port, "black frame after the first real frame");
                end else begin
                    seen_real = 1'b1;
                    if (!candidates[1] || source_frame < 0) begin
                        $sformat(text, "real frame at %.3f us without set 0 geometry or source frame",
                                 frame_time * 1.0e-6);
                        fail(G_COMPARE + port, text);
                    end else if (black_lines != 0 || errors != 0) begin
                        $sformat(text, "source frame %0d: %0d black lines, %0d samples differ, first at %0s",
                                 source_frame, black_lines, errors, first_error);
                        fail(G_COMPARE + port, text);
                    end else begin
                        pass(G_COMPARE + port);
                        matched[port] = matched[port] + 1;
                        if (started_all) begin
                            matched_kept[port] = matched_kept[port] + 1;
                            if (source_frame > last_kept[C]) last_kept[C] = source_frame;
                        end
                        $display("port %0d: source frame %0d matched, %0d lines, started at %.3f us, %0s", port,
                                 source_frame, lines, frame_time * 1.0e-6, started_all ? "kept" : "port 0 alone");

                        // Latency at the pins and at the core boundary
                        extra = (frame_time - source[C].first_active[source_frame] - DELAY * source_line) / pixel_period;
                        if (extra < latency_low[C]) latency_low[C] = extra;
                        if (extra > latency_high[C]) latency_high[C] = extra;
                        extra = extra - 1.0 - 2.0 * src_half[C] / pixel_period;
                        if (extra >= 0.0 && extra <= SYNC_CLOCKS
                            && frame_time - source[C].first_active[source_frame] <= 48.0 * source_line)
                            pass(G_LATENCY + C);
                        else begin
                            $sformat(text, "port %0d frame starts D + %.2f pixel clocks at the core", port, extra);
                            fail(G_LATENCY + C, text);
                        end
                    end
                end
            endtask
        end
    endgenerate

    // Image of a source frame, from the source driver of its channel
    function integer expected_image(input integer index, input integer frame);
        expected_image = {28'd0, index == 0 ? source[0].image_of[frame] : source[1].image_of[frame]};
    endfunction

    // A channel's ports start alone (port 0) or all together
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : alignment
            wire [3:0] fs = port_fs[4 * channel +: 4];

            always @(posedge port_clk[4 * channel])
                if (checking && fs !== 4'b0000) begin
                    if (fs === 4'b0001 || fs === 4'b1111) pass(G_ALIGN + channel);
                    else fail(G_ALIGN + channel, "ports of a channel start on different clocks");
                end
        end
    endgenerate

    // Unknown values on the control pins, from 1 us after reset on (from the
    // reset release in the lock run, which checks MISO here too and leaves it
    // high impedance only while it is not selected)
    always @(posedge osc)
        if (checking) begin
            if (^{port_clk, irq_n} === 1'bx || (check_miso && spi_miso === 1'bx))
                fail(G_UNKNOWN, "port clock, interrupt or MISO unknown");
            else pass(G_UNKNOWN);
            unknown_seen(S_PINS);
        end

    // ------------------------------------------------------------------
    // Scenario
    //
    // The PLLs run from the models in ecp5_models.v, which derive their outputs
    // from the oscillator and the instance's own dividers, so the ports are seen
    // through the netlist's I/O registers and forwarded clocks. The pixel domain
    // starts with a black frame of the reset geometry (1,188,000 pixel clocks,
    // 16.0 ms), and a commit reaches the ports only at a frame boundary, so no
    // channel can lock earlier. We leave out the coefficient words that no
    // committed set reads (make_case.py), which brought both commits in at
    // 10.9 ms, before the flywheel's second start at 16.7 ms. The crop set
    // written after each channel's first file adds 72 writes in 10 transfers,
    // about 0.4 ms at 6.75 MHz. Both channels then
    // lock on their first kept frame after 16.0 ms, and the run ends at about
    // 17.1 ms with one kept frame compared on every port.
    //
    // A simulator error, a missing cell model, a time-out, an unknown control
    // output and a port without a compared kept frame all end in a failed
    // check. Verilator has no unknown values, so only Icarus tests them, but
    // Icarus is about a hundred times slower on the netlist and is kept for a
    // release.

    function automatic all_kept;
        input dummy;
        integer p;
        begin
            all_kept = 1'b1;
            for (p = 0; p < 8; p = p + 1)
                if (matched_kept[p] == 0) all_kept = 1'b0;
        end
    endfunction

    integer p;
    integer c;
    integer r;
    reg [8*120-1:0] text;

    // Four-state run from power-up to the first lines of every port
    // (+lines=N, +transfers=M). Icarus covers about 0.1 us of the netlist a
    // second, so the run stops after the first few SPI transfers, a status
    // read and N lines on every port, before any frame can be compared.
    integer short_lines = 0;

    function automatic all_lines;
        input dummy;
        integer p;
        begin
            all_lines = 1'b1;
            for (p = 0; p < 8; p = p + 1)
                if (port_lines(p) < short_lines) all_lines = 1'b0;
        end
    endfunction

    function automatic integer port_lines;
        input integer p;
        case (p)
            0: port_lines = monitor[0].lines_seen;
            1: port_lines = monitor[1].lines_seen;
            2: port_lines = monitor[2].lines_seen;
            3: port_lines = monitor[3].lines_seen;
            4: port_lines = monitor[4].lines_seen;
            5: port_lines = monitor[5].lines_seen;
            6: port_lines = monitor[6].lines_seen;
            default: port_lines = monitor[7].lines_seen;
        endcase
    endfunction

    task automatic short_run;
        integer group;
        integer passed;
        integer failed;
        reg [8*24-1:0] name;
        begin
            if (!$value$plusargs("transfers=%d", transfer_limit)) transfer_limit = 8;

            #3000000;
            spi_transfer(1'b1, 16'h0000, 1);
            if (received[0] === ID_VALUE) pass(G_SPI);
            else begin
                $sformat(text, "ID reads %h", received[0]);
                fail(G_SPI, text);
            end
            program_registers;
            $display("%0d register writes in %0d transfers done at %.3f us", written, transfers,
                     $realtime * 1.0e-6);

            spi_transfer(1'b1, 16'h0003, 1);
            $display("STATUS %h", received[0]);
            if (^received[0] === 1'bx) fail(G_STATUS, "STATUS has unknown bits");
            else pass(G_STATUS);

            while (!all_lines(1'b0) && $realtime < SHORT_LIMIT_US * 1.0e6)
                #(100000.0);
            for (p = 0; p < 8; p = p + 1)
                if (port_lines(p) >= short_lines) pass(G_SCENARIO);
                else begin
                    $sformat(text, "time-out, port %0d sent %0d lines", p, port_lines(p));
                    fail(G_SCENARIO, text);
                end

            // Frames are not compared in so short a run, so only the line,
            // SPI, status, unknown-value and scenario groups report.
            passed = 0;
            failed = 0;
            for (group = 0; group < GROUPS; group = group + 1)
                if (group < G_COMPARE || group == G_SPI || group == G_STATUS || group >= G_UNKNOWN) begin
                    group_name(group, name);
                    if (passes[group] + fails[group] == 0)
                        $display("FAIL %0s: nothing was checked", name);
                    else
                        $display("%0s %0s: %0d checks, %0d failed", fails[group] == 0 ? "PASS" : "FAIL", name,
                                 passes[group] + fails[group], fails[group]);
                    if (fails[group] == 0 && passes[group] > 0) passed = passed + 1;
                    else failed = failed + 1;
                end
            for (p = 0; p < 8; p = p + 1)
                $display("port %0d: %0d lines", p, port_lines(p));
            $display("simulated %.3f ms, %0d pixel clocks on port 0", $realtime * 1.0e-9, monitor[0].cycle);
            $display("netlist: %0d passed, %0d failed", passed, failed);
        end
    endtask

    initial begin : scenario
        latency_low[0] = 1.0e9;
        latency_low[1] = 1.0e9;
        latency_high[0] = -1.0e9;
        latency_high[1] = -1.0e9;
        last_kept[0] = -1;
        last_kept[1] = -1;

        if ($test$plusargs("lock")) begin
            #1000000 checking = 1'b1;
            check_miso = 1'b1;
            lock_run;
            $finish;
        end

        #2000000 checking = 1'b1;

        if ($value$plusargs("lines=%d", short_lines)) begin
            short_run;
            $finish;
        end

        // ID, then both channels' register files
        #3000000;
        spi_transfer(1'b1, 16'h0000, 1);
        if (received[0] === ID_VALUE) pass(G_SPI);
        else begin
            $sformat(text, "ID reads %h", received[0]);
            fail(G_SPI, text);
        end
        program_registers;
        $display("%0d register writes in %0d transfers done at %.3f ms", written, transfers, $realtime * 1.0e-9);

        // One kept frame on every port, or the time-out
        while (!all_kept(1'b0) && $realtime < TIMEOUT_MS * 1.0e9 && beyond == 2'b00)
            #(100000.0);
        if (all_kept(1'b0)) pass(G_SCENARIO);
        else begin
            for (p = 0; p < 8; p = p + 1)
                if (matched_kept[p] == 0) begin
                    $sformat(text, "time-out, port %0d has %0d matched frames and no kept one", p, matched[p]);
                    fail(G_SCENARIO, text);
                end
            if (beyond != 2'b00) fail(G_SCENARIO, "a source ran beyond the expected frames");
        end

        // Forwarded clock within the oscillator's tolerance of 74.25 MHz
        if (1.0e6 / pixel_period > 74.25 * (1.0 - 100.0e-6) && 1.0e6 / pixel_period < 74.25 * (1.0 + 100.0e-6))
            pass(G_SCENARIO);
        else begin
            $sformat(text, "port clock at %.5f MHz", 1.0e6 / pixel_period);
            fail(G_SCENARIO, text);
        end

        // Status of both channels
        spi_transfer(1'b1, 16'h0003, 1);
        $display("STATUS %h", received[0]);
        if (received[0][0] === 1'b1 && received[0][8] === 1'b1) pass(G_STATUS);
        else fail(G_STATUS, "a channel is not locked at the end");
        for (c = 0; c < 2; c = c + 1) begin
            spi_transfer(1'b1, c == 0 ? 16'h0180 : 16'h0280, 9);
            $display("ch%0d LATE %0d %0d %0d %0d OVERRUNS %0d BUSY %0d FRAME_CYCLES %0d TIMING_ERRORS %0d FRAMES %0d",
                     c, received[0], received[1], received[2], received[3], received[4], received[5], received[6],
                     received[7], received[8]);
            for (r = 0; r < 5; r = r + 1)
                if (received[r] === 32'd0) pass(G_STATUS);
                else begin
                    $sformat(text, "ch%0d status word %0d reads %0d", c, r, received[r]);
                    fail(G_STATUS, text);
                end
        end

        report;
        $finish;
    end

    // ------------------------------------------------------------------
    // Four-state run through the lock of both channels (+lock)
    //
    // The pixel domain can take a commit only after the black frame of the
    // reset geometry (16.0 ms), so the run lasts about 17 ms whatever we do.
    // Icarus spends nearly all its time on the engine and source clocks, so
    // we start them late. The channel registers and commits are written with
    // the engine PLL's reference and both sources stopped, the engine
    // reference starts so that the coefficient writes end at +source_us
    // (default 15000), and the sources start then. Coefficient writes are
    // lost while the engine domain is in reset, so none is made before the
    // engine PLL has locked. A commit stays pending while its source sends
    // nothing and is taken at the first frame that the source sends.

    localparam real ENGINE_HZ = 90.0e6;
    localparam real LOCK_WAIT = 10.0e6;
    localparam [15:0] STATUS_MASK = 16'h5F5F;

    reg [31:0] status_words [0:2];
    reg [31:0] counters [0:17];
    real       counter_time [0:17];

    // STATUS, IRQ_STATUS and IRQ_ENABLE, then the nine counters of each channel
    task automatic read_status;
        integer w;
        integer c;
        begin
            spi_transfer(1'b1, 16'h0003, 3);
            for (w = 0; w < 3; w = w + 1)
                status_words[w] = received[w];
            for (c = 0; c < 2; c = c + 1) begin
                spi_transfer(1'b1, c == 0 ? 16'h0180 : 16'h0280, 9);
                for (w = 0; w < 9; w = w + 1) begin
                    counters[9 * c + w] = received[w];
                    counter_time[9 * c + w] = received_time[w];
                end
            end
            for (w = 0; w < 3; w = w + 1) begin
                if (^status_words[w] === 1'bx) fail(G_UNKNOWN, "status word unknown");
                else pass(G_UNKNOWN);
                unknown_seen(S_WORDS);
            end
            for (w = 0; w < 18; w = w + 1) begin
                if (^counters[w] === 1'bx) fail(G_UNKNOWN, "counter unknown");
                else pass(G_UNKNOWN);
                unknown_seen(S_WORDS);
            end
            $display("%.3f us: STATUS %h IRQ_STATUS %h IRQ_ENABLE %h", $realtime * 1.0e-6, status_words[0],
                     status_words[1], status_words[2]);
            for (c = 0; c < 2; c = c + 1)
                $display("ch%0d LATE %0d %0d %0d %0d OVERRUNS %0d BUSY %0d FRAME_CYCLES %0d TIMING_ERRORS %0d FRAMES %0d",
                         c, counters[9 * c], counters[9 * c + 1], counters[9 * c + 2], counters[9 * c + 3],
                         counters[9 * c + 4], counters[9 * c + 5], counters[9 * c + 6], counters[9 * c + 7],
                         counters[9 * c + 8]);
        end
    endtask

    task automatic expect_word(input [31:0] value, input [31:0] mask, input [31:0] want, input [8*40-1:0] name);
        if ((value & mask) === (want & mask)) pass(G_STATUS);
        else begin
            $sformat(text, "%0s reads %h, want %h under mask %h", name, value, want, mask);
            fail(G_STATUS, text);
        end
    endtask

    // Counters before the sources start: all zero
    task automatic expect_idle(input [15:0] status);
        integer w;
        begin
            expect_word(status_words[0], STATUS_MASK, status, "STATUS");
            expect_word(status_words[1], 32'hFFFFFFFF, 32'd0, "IRQ_STATUS");
            expect_word(status_words[2], 32'hFFFFFFFF, 32'd0, "IRQ_ENABLE");
            for (w = 0; w < 18; w = w + 1)
                expect_word(counters[w], 32'hFFFFFFFF, 32'd0, "a counter");
        end
    endtask

    // Frames whose first active line the counter can have seen: those before
    // the word left, less the ones within the snapshot's age of it
    task automatic expect_frames(input integer c);
        integer n;
        integer low;
        integer high;
        real    read_at;
        begin
            read_at = counter_time[9 * c + 8];
            low = 0;
            high = 0;
            for (n = 0; n < FRAMES; n = n + 1)
                if (c == 0 ? source[0].first_active[n] >= 0.0 : source[1].first_active[n] >= 0.0) begin
                    if ((c == 0 ? source[0].first_active[n] : source[1].first_active[n]) < read_at - 10.0e6)
                        low = low + 1;
                    if ((c == 0 ? source[0].first_active[n] : source[1].first_active[n]) < read_at)
                        high = high + 1;
                end
            if (counters[9 * c + 8] >= low && counters[9 * c + 8] <= high) pass(G_STATUS);
            else begin
                $sformat(text, "ch%0d FRAMES %0d, the source sent %0d to %0d first active lines before the read", c,
                         counters[9 * c + 8], low, high);
                fail(G_STATUS, text);
            end
        end
    endtask

    task automatic expect_locked;
        integer c;
        integer r;
        real    cycles;
        begin
            // Locked with the source clock active. Source clean is set only
            // while a channel is unlocked, and all ports armed follows the
            // vertical blanking, so it is not compared.
            expect_word(status_words[0], STATUS_MASK, 32'h0909, "STATUS");
            expect_word(status_words[1], 32'hFFFFFFFF, 32'h8282, "IRQ_STATUS");
            expect_word(status_words[2], 32'hFFFFFFFF, 32'd0, "IRQ_ENABLE");
            for (c = 0; c < 2; c = c + 1) begin
                for (r = 0; r < 4; r = r + 1)
                    expect_word(counters[9 * c + r], 32'hFFFFFFFF, 32'd0, "LATE");
                expect_word(counters[9 * c + 4], 32'hFFFFFFFF, 32'd0, "OVERRUNS");
                expect_word(counters[9 * c + 7], 32'hFFFFFFFF, 32'd0, "TIMING_ERRORS");
                expect_frames(c);

                // One source frame in engine cycles, within the crossing's jitter
                cycles = FRAME_WORDS * 2.0 * src_half[c] * 1.0e-12 * ENGINE_HZ * (1.0 + OSC_PPM * 1.0e-6);
                if (counters[9 * c + 6] >= cycles - 2.0 && counters[9 * c + 6] <= cycles + 2.0) pass(G_STATUS);
                else begin
                    $sformat(text, "ch%0d FRAME_CYCLES %0d, a source frame is %.1f engine cycles", c,
                             counters[9 * c + 6], cycles);
                    fail(G_STATUS, text);
                end

                // The last complete frame is a kept one, so every rendition ran
                if (counters[9 * c + 5] > 0 && counters[9 * c + 5] <= 0.85 * counters[9 * c + 6]) pass(G_STATUS);
                else begin
                    $sformat(text, "ch%0d BUSY %0d of FRAME_CYCLES %0d", c, counters[9 * c + 5], counters[9 * c + 6]);
                    fail(G_STATUS, text);
                end
                $display("ch%0d engine busy %.1f%% of a kept frame", c, 100.0 * counters[9 * c + 5] / counters[9 * c + 6]);
            end
        end
    endtask

    // Each signal checked from the reset release to the end without a gap
    // longer than one and a half of its clock periods
    task automatic expect_coverage(input integer stream, input real period, input [8*48-1:0] name,
                                   input real release_time, input real end_time);
        begin
            $display("unknown values, %0s: %0d checks from %.3f us to %.3f us, longest gap %.1f ns", name,
                     stream_count[stream], stream_first[stream] * 1.0e-6, stream_last[stream] * 1.0e-6,
                     stream_gap[stream] * 1.0e-3);
            if (stream_count[stream] > 0 && stream_first[stream] - release_time <= period
                && end_time - stream_last[stream] <= period && stream_gap[stream] <= 1.5 * period)
                pass(G_SCENARIO);
            else begin
                $sformat(text, "%0s not checked for unknown values throughout", name);
                fail(G_SCENARIO, text);
            end
        end
    endtask

    task automatic lock_run;
        integer c;
        integer p;
        integer start_us;
        real    release_time;
        real    source_time;
        real    engine_time;
        reg [8*256-1:0] name;
        reg [8*48-1:0] stream_name;
        begin
            release_time = $realtime;

            // ID and the state after reset
            #2000000;
            spi_transfer(1'b1, 16'h0000, 1);
            if (received[0] === ID_VALUE) pass(G_SPI);
            else begin
                $sformat(text, "ID reads %h", received[0]);
                fail(G_SPI, text);
            end
            read_status;
            expect_idle(16'h0000);

            // Channel registers and commits, engine reference and sources stopped
            $sformat(name, "%0s/writes_lock.hex", case_dir(1'b0));
            $readmemh(name, writes);
            send_writes(0, LOCK_EARLY);
            $display("%0d channel register writes in %0d transfers done at %.3f us", written, transfers,
                     $realtime * 1.0e-6);
            read_status;
            expect_idle(16'h1010);

            // Engine reference, as late as the coefficient writes allow
            source_time = $value$plusargs("source_us=%d", start_us) ? start_us * 1.0e6 : 15.0e9;
            engine_time = $value$plusargs("engine_us=%d", start_us) ? start_us * 1.0e6
                : source_time - writes_time(LOCK_EARLY, WRITES) - 3.0 * LOCK_WAIT;
            if (engine_time > $realtime) #(engine_time - $realtime);
            start_engine_reference;
            $display("engine PLL reference starts at %.3f us", engine_start * 1.0e-6);
            #(LOCK_WAIT);
            send_writes(LOCK_EARLY, WRITES);
            $display("%0d coefficient writes in %0d transfers done at %.3f us", written - LOCK_EARLY, transfers,
                     $realtime * 1.0e-6);

            // Sources
            if (source_time > $realtime) #(source_time - $realtime);
            source_begin = $realtime;
            source_go = 1'b1;
            $display("sources start at %.3f us", source_begin * 1.0e-6);

            // One kept frame on every port, then the start of a frame that
            // follows a kept one on each channel, so that the engine's last
            // complete frame is a kept one when the counters are read
            while (!all_kept(1'b0) && $realtime < TIMEOUT_MS * 1.0e9 && beyond == 2'b00)
                #(100000.0);
            while ($realtime < TIMEOUT_MS * 1.0e9 && beyond == 2'b00 && !(after_kept(0) && after_kept(1)))
                #(100000.0);
            if (all_kept(1'b0)) pass(G_SCENARIO);
            else begin
                for (p = 0; p < 8; p = p + 1)
                    if (matched_kept[p] == 0) begin
                        $sformat(text, "time-out, port %0d has %0d matched frames and no kept one", p, matched[p]);
                        fail(G_SCENARIO, text);
                    end
                if (beyond != 2'b00) fail(G_SCENARIO, "a source ran beyond the expected frames");
            end
            if (1.0e6 / pixel_period > 74.25 * (1.0 - 100.0e-6) && 1.0e6 / pixel_period < 74.25 * (1.0 + 100.0e-6))
                pass(G_SCENARIO);
            else begin
                $sformat(text, "port clock at %.5f MHz", 1.0e6 / pixel_period);
                fail(G_SCENARIO, text);
            end

            // Status at the end
            read_status;
            expect_locked;

            // Coverage of the unknown-value checks, from the reset release on
            for (p = 0; p < 8; p = p + 1) begin
                $sformat(stream_name, "port %0d line valid and frame sync", p);
                expect_coverage(S_PORTS + p, pixel_period, stream_name, release_time, $realtime);
            end
            expect_coverage(S_PINS, 2.0 * osc_half, "port clocks, interrupt and MISO", release_time, $realtime);
            $display("unknown values, MISO while selected: %0d checks from %.3f us to %.3f us", stream_count[S_MISO],
                     stream_first[S_MISO] * 1.0e-6, stream_last[S_MISO] * 1.0e-6);
            $display("unknown values, status and counter words: %0d", stream_count[S_WORDS]);
            if (stream_count[S_MISO] > 0 && stream_count[S_WORDS] == 63) pass(G_SCENARIO);
            else fail(G_SCENARIO, "MISO or the status words were not checked for unknown values");

            report;
        end
    endtask

    // The frame that source channel c started last, at least 20 us ago, comes
    // after a kept frame. Kept frames alternate while a channel is locked.
    function automatic after_kept(input integer c);
        integer n;
        integer latest;
        real    first;
        begin
            latest = -1;
            for (n = 0; n < FRAMES; n = n + 1) begin
                first = c == 0 ? source[0].first_active[n] : source[1].first_active[n];
                if (first >= 0.0 && $realtime > first + 20.0e6) latest = n;
            end
            after_kept = last_kept[c] >= 0 && latest > last_kept[c] && (latest - 1 - last_kept[c]) % 2 == 0;
        end
    endfunction

    task automatic report;
        integer group;
        integer passed;
        integer failed;
        reg [8*24-1:0] name;
        begin
            for (c = 0; c < 2; c = c + 1)
                if (latency_high[c] >= latency_low[c])
                    $display("ch%0d frame start at the pins D + %.2f to D + %.2f pixel clocks", c, latency_low[c],
                             latency_high[c]);
            passed = 0;
            failed = 0;
            for (group = 0; group < GROUPS; group = group + 1) begin
                group_name(group, name);
                if (passes[group] + fails[group] == 0)
                    $display("FAIL %0s: nothing was checked", name);
                else
                    $display("%0s %0s: %0d checks, %0d failed", fails[group] == 0 ? "PASS" : "FAIL", name,
                             passes[group] + fails[group], fails[group]);
                if (fails[group] == 0 && passes[group] > 0) passed = passed + 1;
                else failed = failed + 1;
            end
            $display("pixel clock %.5f MHz on port 0", 1.0e6 / pixel_period);
            $display("simulated %.3f ms, %0d pixel clocks on port 0", $realtime * 1.0e-9, monitor[0].cycle);
            $display("netlist: %0d passed, %0d failed", passed, failed);
        end
    endtask

endmodule

`default_nettype wire
