`default_nettype none

// Stripe ring and window. Ring word a sits in bank a mod 10 at a / 10, so ten
// consecutive words are read in one cycle. The window holds 20 words, entry
// a mod 20, and a fetch stream runs ahead of the requests until it would
// overwrite a word that a pending request still needs. A rotator cuts lane 0's
// taps out of the window in two pipeline stages, the other lanes take theirs
// at small offsets from lane 0 in a third, and clamped taps take an edge word.
module scl_stripe #(
    parameter STRIPE_LAT = 8
) (
    input  wire         wclk,
    input  wire         wrst,
    input  wire         wr_en,
    input  wire [13:0]  wr_addr,
    input  wire [35:0]  wr_data,

    input  wire         rclk,
    input  wire         rrst,

    input  wire         rq_valid,
    input  wire         rq_head,
    input  wire [13:0]  rq_base,
    input  wire [2:0]   rq_lane,
    input  wire [38:0]  rq_xl,
    input  wire [35:0]  rq_xc,
    input  wire [2:0]   rq_cr,
    input  wire [10:0]  rq_width,

    output wire [191:0] tp_y,
    output wire [143:0] tp_c
);

    // ------------------------------------------------------------------
    // write side
    // ------------------------------------------------------------------

    wire [9:0] write_q;
    wire [3:0] write_r;

    scl_stripe_div10 write_div (
        .clk(wclk), .value(wr_addr), .quotient(write_q), .remainder(write_r)
    );

    reg [2:0]  write_en_pipe;
    reg [95:0] write_data_pipe;
    reg [9:0]  bank_we;
    reg [9:0]  bank_waddr;
    reg [31:0] bank_wdata;
    integer    n;

    always @(posedge wclk) begin
        if (wrst)
            write_en_pipe <= 3'd0;
        else
            write_en_pipe <= {write_en_pipe[1:0], wr_en};
        write_data_pipe <= {write_data_pipe[63:0], wr_data[31:0]};

        for (n = 0; n < 10; n = n + 1)
            bank_we[n] <= !wrst && write_en_pipe[2] && write_r == n[3:0];
        bank_waddr <= write_q;
        bank_wdata <= write_data_pipe[95:64];
    end

    // The four pad bits of a ring word are always zero and are not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0] pad_unused = wr_data[35:32];
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // banks
    // ------------------------------------------------------------------

    wire [10*10-1:0] bank_raddr;
    wire [10*32-1:0] bank_rdata;

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : g_bank
            scl_stripe_bank bank (
                .wclk(wclk), .we(bank_we[b]), .waddr(bank_waddr), .wdata(bank_wdata),
                .rclk(rclk), .raddr(bank_raddr[b*10 +: 10]),
                .rdata(bank_rdata[b*32 +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // read side, stage 1: request register and row base
    // ------------------------------------------------------------------

    // The row is the rendition's crop window, which starts at row_base. Its
    // last word and pixel are loaded with the row base by the first header of
    // each tile row, three cycles before the first column request, so the
    // clamps and the width division below see constants.
    reg  [9:0]  last_word;
    reg  [11:0] last_pixel;
    reg         after_head;
    reg [1:0]   head_count;
    reg         s1_col;
    reg         s1_first;
    reg [18:0]  s1_xl;
    reg [17:0]  s1_xc;
    reg [2:0]   s1_cr;
    reg [13:0]  row_base;

    always @(posedge rclk) begin
        if (rrst) begin
            after_head <= 1'b0;
            head_count <= 2'd0;
            s1_col     <= 1'b0;
            s1_first   <= 1'b0;
            row_base   <= 14'd0;
        end else begin
            s1_col   <= rq_valid && !rq_head;
            s1_first <= rq_valid && !rq_head && after_head;
            if (rq_valid)
                after_head <= rq_head;

            // Headers come in threes on consecutive cycles, and the first of
            // each three carries the base. Any cycle without a header clears
            // the count, because a frame start can cut a group short.
            if (rq_valid && rq_head) begin
                head_count <= head_count == 2'd2 ? 2'd0 : head_count + 2'd1;
                if (head_count == 2'd0)
                    row_base <= rq_base;
            end else begin
                head_count <= 2'd0;
            end
        end
        s1_xl <= {rq_xl[28:26], rq_xl[15:13], rq_xl[12:0]};
        s1_xc <= {rq_xc[26:24], rq_xc[14:12], rq_xc[11:0]};
        s1_cr <= rq_cr;
        if (rq_valid && rq_head && head_count == 2'd0) begin
            last_word  <= rq_width[10:1] - 10'd1;
            last_pixel <= {1'b0, rq_width} - 12'd1;
        end
    end

`ifndef SYNTHESIS
    // A column request reads the limits in stage 1, and through the width
    // division its edge entry in stage 4, so they must hold still while any
    // column request is in stages 1 to 4. The check starts with the first
    // reset, before which the simulator's initial values are arbitrary.
    reg        limits_armed;
    reg [3:0]  limit_readers;
    reg [21:0] limits_before;

    initial limits_armed = 1'b0;

    always @(posedge rclk) begin
        if (rrst)
            limits_armed <= 1'b1;
        limit_readers <= rrst ? 4'd0 : {limit_readers[2:0], rq_valid && !rq_head};
        limits_before <= {last_word, last_pixel};
        if (limits_armed && !rrst && limit_readers != 4'd0 && {last_word, last_pixel} != limits_before)
            $fatal(1, "stripe edge limits changed under a column request at %0t", $time);
    end
`endif

    // ring position of word 0 and of the last word of the row
    wire [9:0] base_q;
    wire [3:0] base_r;
    wire [3:0] width_r;

    // The last word needs only its bank and the parity of its bank address.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] width_q;
    /* verilator lint_on UNUSEDSIGNAL */

    scl_stripe_div10 base_div (
        .clk(rclk), .value(row_base), .quotient(base_q), .remainder(base_r)
    );

    scl_stripe_div10 width_div (
        .clk(rclk), .value({4'd0, last_word}), .quotient(width_q), .remainder(width_r)
    );

    wire [4:0] right_sum    = {1'b0, base_r} + {1'b0, width_r};
    wire       right_carry  = right_sum >= 5'd10;
    wire [3:0] right_r_next = right_carry ? right_sum[3:0] - 4'd10 : right_sum[3:0];

    // ------------------------------------------------------------------
    // stage 2: lowest word of the request, clamped to the row
    // ------------------------------------------------------------------

    // Lane 0's first chroma tap is the lowest word that a request touches,
    // because chroma takes the even column at or before lane 0 and starts
    // two samples before its position.
    wire [11:0] low = s1_xc[11:0];
    wire        low_negative = low[11];
    wire        low_beyond   = !low[11] && low[10:0] > {1'b0, last_word};
    wire [9:0]  low_clamped  = low_negative ? 10'd0 : low_beyond ? last_word : low[9:0];
    wire [4:0]  low_a = low_clamped[9:5];

    reg         s2_col;
    reg         s2_first;
    reg [6:0]   s2_low;
    reg [6:0]   s2_part;
    reg [9:0]   s2_three_a;
    reg [10:0]  s2_hold_top;
    reg [12:0]  s2_xl;
    reg [11:0]  s2_xc;
    reg [2:0]   s2_offset_y1;
    reg [2:0]   s2_offset_y2;
    reg         s2_group;
    reg [2:0]   s2_spread;
    reg [2:0]   s2_cr;
    reg [12:0]  s2_to_right_y;
    reg [11:0]  s2_to_right_c;

    // base + low = 10 (base_q + 3a) + (base_r + 2a + b) with a = low / 32
    always @(posedge rclk) begin
        if (rrst) begin
            s2_col   <= 1'b0;
            s2_first <= 1'b0;
        end else begin
            s2_col   <= s1_col;
            s2_first <= s1_first;
        end
        s2_low      <= low_clamped[6:0];
        s2_part     <= {1'b0, low_a, 1'b0} + {2'b00, low_clamped[4:0]} + {3'd0, base_r};
        s2_three_a  <= {4'd0, low_a, 1'b0} + {5'd0, low_a} + base_q;
        s2_hold_top <= {1'b0, low_clamped} + 11'd19;
        s2_xl       <= s1_xl[12:0];
        s2_xc       <= s1_xc[11:0];
        s2_cr       <= s1_cr;
        s2_to_right_y <= {last_pixel[11], last_pixel} - s1_xl[12:0];
        s2_to_right_c <= {2'b00, last_word} - s1_xc[11:0];
    end

    // Lanes 1 and 2 take their taps at a small offset from lane 0, which the
    // legal steps bound (1 to 5 and 2 to 9 luma pixels). Chroma has only two
    // positions a request, lane 0's and lane 2's, 1 to 5 samples apart, and
    // lane 1 shares one of them. Three low bits of each position are enough.
    wire [2:0] chroma_step1 = s1_xc[14:12] - s1_xc[2:0];
    wire [2:0] chroma_step2 = s1_xc[17:15] - s1_xc[2:0];

    always @(posedge rclk) begin
        s2_offset_y1 <= s1_xl[15:13] - s1_xl[2:0] - 3'd1;
        s2_offset_y2 <= s1_xl[18:16] - s1_xl[2:0] - 3'd2;
        s2_group     <= chroma_step1 != 3'd0;
        s2_spread    <= chroma_step1 != 3'd0 ? chroma_step1 : chroma_step2;
    end

    wire [3:0] part_q;
    wire [3:0] low_r;

    scl_stripe_tenths low_tenths (.value(s2_part), .quotient(part_q), .remainder(low_r));

    wire [9:0] low_q = s2_three_a + {6'd0, part_q};

    // ------------------------------------------------------------------
    // fetch stream
    // ------------------------------------------------------------------

    // A fetch lands in the window two cycles after it is issued, and request n
    // reads the window in cycle n + 5, so fetch t must keep every word from
    // the lowest word of request t - 3 on. That request is in stage 3.
    //
    // The first request of a tile row jumps to the ten words that share its
    // bank address, and the next fetch takes the ten after them. That covers
    // a first request of up to 11 words, the most that a tile starting on an
    // even column needs, without a bank rotation on the jump path.
    reg        s3_col;
    reg [10:0] s3_hold_top;
    reg [10:0] keep_top;
    reg        after_jump;
    reg [9:0]  jump_q;
    reg [3:0]  jump_r;
    reg [10:0] stream_top;
    reg [9:0]  stream_q;
    reg [9:0]  stream_q1;
    reg [3:0]  stream_r;
    reg [11:0] stream_room;

    // The room for the next cycle is found without waiting for this
    // cycle's count, to keep one subtraction off the loop.
    wire        jump      = s2_first;
    wire [10:0] hold_top  = s3_col ? s3_hold_top : keep_top;
    wire [10:0] hold_next = s2_col ? s2_hold_top : hold_top;
    wire [11:0] room_next = {1'b0, hold_next} - {1'b0, stream_top};
    wire [11:0] room_jump = s2_col ? {1'b0, s2_hold_top} - {1'b0, s3_hold_top} : 12'd0;
    wire [3:0]  stream_count = stream_room[11] || stream_room == 12'd0 ? 4'd0 :
                               stream_room >= 12'd10 ? 4'd10 : stream_room[3:0];
    wire [4:0]  stream_end = {1'b0, stream_r} + {1'b0, stream_count};
    wire [9:0]  jump_q1 = jump_q + 10'd1;

    reg [9:0] stream_en;
    reg [3:0] offset;
    integer   e;

    always @(*) begin
        for (e = 0; e < 10; e = e + 1) begin
            offset = e[3:0] >= stream_r ? e[3:0] - stream_r : e[3:0] + 4'd10 - stream_r;
            stream_en[e] = offset < stream_count;
        end
    end

    wire [9:0] fetch_en = jump || after_jump ? 10'h3ff : stream_en;

    generate
        for (b = 0; b < 10; b = b + 1) begin : g_raddr
            assign bank_raddr[b*10 +: 10] = jump       ? low_q :
                                            after_jump ? jump_q1 :
                                            b < stream_r ? stream_q1 : stream_q;
        end
    endgenerate

    always @(posedge rclk) begin
        if (rrst) begin
            s3_col     <= 1'b0;
            keep_top   <= 11'd19;
            after_jump <= 1'b0;
            stream_top <= 11'd0;
            stream_q   <= 10'd0;
            stream_q1  <= 10'd1;
            stream_r   <= 4'd0;
            stream_room <= 12'd19;
        end else begin
            s3_col     <= s2_col;
            after_jump <= jump;
            if (s3_col)
                keep_top <= s3_hold_top;
            if (after_jump) begin
                stream_top  <= s3_hold_top - {7'd0, jump_r};
                stream_room <= room_jump + {8'd0, jump_r};
                stream_q    <= jump_q + 10'd2;
                stream_q1   <= jump_q + 10'd3;
                stream_r    <= 4'd0;
            end else begin
                stream_top  <= stream_top + {7'd0, stream_count};
                stream_room <= room_next - {8'd0, stream_count};
                stream_r   <= stream_end >= 5'd10 ? stream_end[3:0] - 4'd10 : stream_end[3:0];
                if (stream_end >= 5'd10) begin
                    stream_q  <= stream_q1;
                    stream_q1 <= stream_q1 + 10'd1;
                end
            end
        end
        s3_hold_top <= s2_hold_top;
        jump_q      <= low_q;
        jump_r      <= low_r;
    end

    // ------------------------------------------------------------------
    // window fill
    // ------------------------------------------------------------------

    // Each window entry takes its write enable straight from a register of
    // its own. A shared enable decoded behind the registers reached the 32
    // flops of every entry through one LUT placed far from most of them.
    reg [19:0] fill_entry;
    integer    u;

    always @(posedge rclk)
        for (u = 0; u < 10; u = u + 1) begin
            fill_entry[u]      <= !rrst && fetch_en[u] && !bank_raddr[u*10];
            fill_entry[u + 10] <= !rrst && fetch_en[u] && bank_raddr[u*10];
        end

    reg [31:0] window [0:19];
    integer    v;

    always @(posedge rclk) begin
        for (v = 0; v < 10; v = v + 1) begin
            if (fill_entry[v])
                window[v] <= bank_rdata[v*32 +: 32];
            if (fill_entry[v + 10])
                window[v+10] <= bank_rdata[v*32 +: 32];
        end
    end

    // ------------------------------------------------------------------
    // stage 3: lane 0 against the lowest word, clamp counts
    // ------------------------------------------------------------------

    // The luma strip holds the 17 pixels from lane 0's first luma tap on.
    // Chroma group A holds the 6 Cb and Cr pairs from lane 0's first chroma
    // tap on, and group B the 6 from lane 2's. A count gives the positions
    // of a strip or group left of the row, and the first one right of it.
    localparam LUMA  = 17;
    localparam GROUP = 6;

    wire [12:0] xl0_neg   = 13'd0 - s2_xl;
    wire [11:0] xc0_neg   = 12'd0 - s2_xc;
    wire [11:0] xcb_neg   = xc0_neg - {9'd0, s2_spread};
    wire [11:0] right_b   = s2_to_right_c - {9'd0, s2_spread};

    function [2:0] left_count;
        input [11:0] negative;
        begin
            left_count = negative[11] || negative == 12'd0 ? 3'd0 :
                         negative > GROUP ? GROUP : negative[2:0];
        end
    endfunction

    function [2:0] right_first;
        input [11:0] to_right;
        begin
            right_first = to_right[11] ? 3'd0 :
                          to_right >= GROUP ? GROUP : to_right[2:0] + 3'd1;
        end
    endfunction

    reg        s3_left;
    reg [4:0]  s3_low_entry;
    reg [6:0]  s3_delta_y;
    reg [6:0]  s3_delta_c;
    reg        s3_parity;
    reg [2:0]  s3_spread;
    reg [9:0]  s3_lanes;
    reg [21:0] s3_counts;

    always @(posedge rclk) begin
        s3_left      <= s2_xc[11];
        s3_low_entry <= low_r + (low_q[0] ? 5'd10 : 5'd0);
        s3_delta_y   <= s2_xl[7:1] - s2_low;
        s3_delta_c   <= s2_xc[6:0] - s2_low;
        s3_parity    <= s2_xl[0];
        s3_spread    <= s2_spread;
        s3_lanes     <= {s2_cr, s2_group, s2_offset_y2, s2_offset_y1};

        s3_counts[4:0]   <= !s2_xl[12] ? 5'd0 : xl0_neg > LUMA ? LUMA : xl0_neg[4:0];
        s3_counts[9:5]   <= s2_to_right_y[12] ? 5'd0 :
                            s2_to_right_y >= LUMA ? LUMA : s2_to_right_y[4:0] + 5'd1;
        s3_counts[12:10] <= left_count(xc0_neg);
        s3_counts[15:13] <= right_first(s2_to_right_c);
        s3_counts[18:16] <= left_count(xcb_neg);
        s3_counts[21:19] <= right_first(right_b);
    end

    // ------------------------------------------------------------------
    // stage 4: ring start of lane 0
    // ------------------------------------------------------------------

    // entry = (low entry + delta) mod 20, for deltas from -20 to 39
    function [4:0] ring_entry;
        input [4:0] low_entry;
        input [6:0] delta;
        reg   [7:0] sum;
        begin
            sum = {3'b000, low_entry} + {delta[6], delta};
            if (sum[7])
                sum = sum + 8'd20;
            else if (sum >= 8'd40)
                sum = sum - 8'd40;
            else if (sum >= 8'd20)
                sum = sum - 8'd20;
            ring_entry = sum[4:0];
        end
    endfunction

    reg        s4_left;
    reg [5:0]  s4_start_y;
    reg [4:0]  s4_start_c;
    reg [2:0]  s4_spread;
    reg [2:0]  s5_start_y;
    reg [1:0]  s5_start_c;
    reg [2:0]  s5_spread;
    reg [9:0]  lane_pipe [0:2];
    reg [21:0] count_pipe [0:1];
    integer    q;

    always @(posedge rclk) begin
        s4_left    <= s3_left;
        s4_start_y <= {ring_entry(s3_low_entry, s3_delta_y), s3_parity};
        s4_start_c <= ring_entry(s3_low_entry, s3_delta_c);
        s4_spread  <= s3_spread;
        s5_start_y <= s4_start_y[2:0];
        s5_start_c <= s4_start_c[1:0];
        s5_spread  <= s4_spread;

        lane_pipe[0]  <= s3_lanes;
        count_pipe[0] <= s3_counts;
        for (q = 1; q < 3; q = q + 1)
            lane_pipe[q] <= lane_pipe[q-1];
        count_pipe[1] <= count_pipe[0];
    end

    // ------------------------------------------------------------------
    // stage 5: edge word and clamp masks
    // ------------------------------------------------------------------

    // Clamped taps take word 0 or the last word of the row. Whenever a tap
    // is clamped that word is in the window, at an entry fixed for the row.
    // A request left of word 0 takes the left one, any other the right one.
    // The entries are kept one-hot so that the selection is a flat AND-OR,
    // and the word then follows the request in registers.
    wire [4:0] left_entry  = {1'b0, base_r} + (base_q[0] ? 5'd10 : 5'd0);
    wire [4:0] right_entry = {1'b0, right_r_next} +
                             (base_q[0] ^ width_q[0] ^ right_carry ? 5'd10 : 5'd0);

    reg [19:0] left_hot;
    reg [19:0] right_hot;
    reg [19:0] edge_hot;
    reg        edge_left;
    reg [31:0] edge_word;
    reg [7:0]  edge_y;
    reg [15:0] edge_c;
    integer    h;

    always @(*) begin
        edge_word = 32'd0;
        for (h = 0; h < 20; h = h + 1)
            if (edge_hot[h])
                edge_word = edge_word | window[h];
    end

    integer x;

    always @(posedge rclk) begin
        for (x = 0; x < 20; x = x + 1) begin
            left_hot[x]  <= left_entry == x[4:0];
            right_hot[x] <= right_entry == x[4:0];
        end
        edge_hot  <= s4_left ? left_hot : right_hot;
        edge_left <= s4_left;
        edge_y    <= edge_left ? edge_word[31:24] : edge_word[15:8];
        edge_c    <= {edge_word[23:16], edge_word[7:0]};
    end

    wire [4:0] count_left_y  = count_pipe[1][4:0];
    wire [4:0] count_right_y = count_pipe[1][9:5];
    wire [2:0] count_left_a  = count_pipe[1][12:10];
    wire [2:0] count_right_a = count_pipe[1][15:13];
    wire [2:0] count_left_b  = count_pipe[1][18:16];
    wire [2:0] count_right_b = count_pipe[1][21:19];

    reg [LUMA-1:0]    clamp_y;
    reg [2*GROUP-1:0] clamp_c;
    integer           p;

    always @(posedge rclk) begin
        for (p = 0; p < LUMA; p = p + 1)
            clamp_y[p] <= p < count_left_y || p >= count_right_y;
        for (p = 0; p < GROUP; p = p + 1) begin
            clamp_c[p]         <= p < count_left_a || p >= count_right_a;
            clamp_c[GROUP + p] <= p < count_left_b || p >= count_right_b;
        end
    end

    // ------------------------------------------------------------------
    // stages 5 to 7: strips, groups and taps, one bit slice at a time
    // ------------------------------------------------------------------

    // A coarse rotator cuts each slice out of the window, and small shifters
    // finish lane 0's alignment and take the other lanes' offsets. Every
    // slice keeps its own copies of the selects.
    localparam LUMA_SLICE   = 1;
    localparam CHROMA_SLICE = 1;
    localparam MIDDLE_Y     = LUMA + 7;
    localparam MIDDLE_C     = GROUP + 8;

    wire [2:0] offset_y1 = lane_pipe[2][2:0];
    wire [2:0] offset_y2 = lane_pipe[2][5:3];
    wire       group_1   = lane_pipe[2][6];
    wire [2:0] use_cr    = lane_pipe[2][9:7];

    wire [40*8-1:0]  ring_luma;
    wire [20*16-1:0] ring_chroma;
    wire [191:0]     taps_y;
    wire [143:0]     taps_c;

    genvar g, j;
    generate
        for (b = 0; b < 20; b = b + 1) begin : g_ring
            assign ring_luma[16*b +: 16]   = {window[b][15:8], window[b][31:24]};
            assign ring_chroma[16*b +: 16] = {window[b][23:16], window[b][7:0]};
        end

        for (g = 0; g < 8 / LUMA_SLICE; g = g + 1) begin : g_luma
            localparam W = LUMA_SLICE;

            wire [40*W-1:0]       ring;
            wire [MIDDLE_Y*W-1:0] middle;
            wire [LUMA*W-1:0]     fine;
            wire [LUMA*W-1:0]     clamped;
            wire [8*W-1:0]        lane1;
            wire [8*W-1:0]        lane2;

            reg [2:0]        fine_shift;
            reg [5:0]        lane_shift;
            reg [LUMA*W-1:0] strip;
            reg [24*W-1:0]   taps;

            (* keep *)
            always @(posedge rclk) begin
                fine_shift <= s5_start_y[2:0];
                lane_shift <= {offset_y2, offset_y1};
            end

            for (j = 0; j < 40; j = j + 1) begin : g_in
                assign ring[W*j +: W] = ring_luma[8*j + W*g +: W];
            end

            scl_stripe_rot #(
                .ENTRIES(40), .WIDTH(W), .COUNT(MIDDLE_Y), .BITS(6), .LEVELS(3)
            ) coarse (
                .clk(rclk), .start(s4_start_y[5:3]), .ring(ring), .taps(middle)
            );

            scl_stripe_shift #(
                .WIDTH(W), .INPUTS(MIDDLE_Y), .COUNT(LUMA), .BITS(3)
            ) align (
                .amount(fine_shift), .entries(middle), .taps(fine)
            );

            for (j = 0; j < LUMA; j = j + 1) begin : g_clamp
                assign clamped[W*j +: W] = clamp_y[j] ? edge_y[W*g +: W] : fine[W*j +: W];
            end

            always @(posedge rclk)
                strip <= clamped;

            scl_stripe_shift #(
                .WIDTH(W), .INPUTS(15), .COUNT(8), .BITS(3)
            ) pick1 (
                .amount(lane_shift[2:0]), .entries(strip[16*W-1:W]), .taps(lane1)
            );

            scl_stripe_shift #(
                .WIDTH(W), .INPUTS(15), .COUNT(8), .BITS(3)
            ) pick2 (
                .amount(lane_shift[5:3]), .entries(strip[LUMA*W-1:2*W]), .taps(lane2)
            );

            always @(posedge rclk)
                taps <= {lane2, lane1, strip[8*W-1:0]};

            for (j = 0; j < 24; j = j + 1) begin : g_out
                assign taps_y[8*j + W*g +: W] = taps[W*j +: W];
            end
        end

        // A chroma slice holds the same bits of Cb (upper half) and Cr.
        for (g = 0; g < 8 / CHROMA_SLICE; g = g + 1) begin : g_chroma
            localparam W = CHROMA_SLICE;

            wire [20*2*W-1:0]       ring;
            wire [MIDDLE_C*2*W-1:0] middle;
            wire [GROUP*2*W-1:0]    group_a;
            wire [GROUP*2*W-1:0]    group_b;
            wire [2*GROUP*2*W-1:0]  clamped;
            wire [2*W-1:0]          edge_pair = {edge_c[8 + W*g +: W], edge_c[W*g +: W]};

            reg [1:0]              shift_a;
            reg [2:0]              shift_b;
            reg [3:0]              lane_select;
            reg [2*GROUP*2*W-1:0]  groups;
            reg [18*W-1:0]         taps;

            (* keep *)
            always @(posedge rclk) begin
                shift_a     <= s5_start_c[1:0];
                shift_b     <= {1'b0, s5_start_c[1:0]} + s5_spread - 3'd1;
                lane_select <= {use_cr, group_1};
            end

            for (j = 0; j < 20; j = j + 1) begin : g_in
                assign ring[2*W*j +: 2*W] = {ring_chroma[16*j + 8 + W*g +: W],
                                             ring_chroma[16*j + W*g +: W]};
            end

            scl_stripe_rot #(
                .ENTRIES(20), .WIDTH(2*W), .COUNT(MIDDLE_C), .BITS(5), .LEVELS(3)
            ) coarse (
                .clk(rclk), .start(s4_start_c[4:2]), .ring(ring), .taps(middle)
            );

            scl_stripe_shift #(
                .WIDTH(2*W), .INPUTS(GROUP + 3), .COUNT(GROUP), .BITS(2)
            ) align (
                .amount(shift_a), .entries(middle[(GROUP+3)*2*W-1:0]), .taps(group_a)
            );

            scl_stripe_shift #(
                .WIDTH(2*W), .INPUTS(MIDDLE_C - 1), .COUNT(GROUP), .BITS(3)
            ) pick (
                .amount(shift_b), .entries(middle[MIDDLE_C*2*W-1:2*W]), .taps(group_b)
            );

            for (j = 0; j < GROUP; j = j + 1) begin : g_clamp
                assign clamped[2*W*j +: 2*W] = clamp_c[j] ? edge_pair : group_a[2*W*j +: 2*W];
                assign clamped[2*W*(GROUP + j) +: 2*W] =
                    clamp_c[GROUP + j] ? edge_pair : group_b[2*W*j +: 2*W];
            end

            always @(posedge rclk)
                groups <= clamped;

            // lane 0 on group A, lane 1 on A or B, lane 2 on B
            for (j = 0; j < GROUP; j = j + 1) begin : g_lane
                wire [2*W-1:0] a_pair  = groups[2*W*j +: 2*W];
                wire [2*W-1:0] b_pair  = groups[2*W*(GROUP + j) +: 2*W];
                wire [2*W-1:0] pair_1  = lane_select[0] ? b_pair : a_pair;

                always @(posedge rclk) begin
                    taps[W*j +: W]            <= lane_select[1] ? a_pair[W-1:0] : a_pair[2*W-1:W];
                    taps[W*(GROUP + j) +: W]  <= lane_select[2] ? pair_1[W-1:0] : pair_1[2*W-1:W];
                    taps[W*(2*GROUP + j) +: W] <= lane_select[3] ? b_pair[W-1:0] : b_pair[2*W-1:W];
                end
            end

            for (j = 0; j < 18; j = j + 1) begin : g_out
                assign taps_c[8*j + W*g +: W] = taps[W*j +: W];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // longer latencies
    // ------------------------------------------------------------------

    generate
        if (STRIPE_LAT > 8) begin : g_delay
            reg [335:0] delay [0:STRIPE_LAT-9];
            integer d;
            always @(posedge rclk) begin
                delay[0] <= {taps_y, taps_c};
                for (d = 1; d <= STRIPE_LAT - 9; d = d + 1)
                    delay[d] <= delay[d-1];
            end
            assign {tp_y, tp_c} = delay[STRIPE_LAT-9];
        end else begin : g_direct
            assign tp_y = taps_y;
            assign tp_c = taps_c;
        end
    endgenerate

    // Lanes outside rq_lane may carry anything, so the lane mask is not used.
    // Lanes 1 and 2 need only the low bits of their positions.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  lane_unused     = rq_lane;
    wire [37:0] position_unused = {rq_xl[38:29], rq_xl[25:16], rq_xc[35:27], rq_xc[23:15]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
