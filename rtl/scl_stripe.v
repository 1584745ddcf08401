`default_nettype none

// Stripe ring and window. Ring word a sits in bank a mod 10 at a / 10, so ten
// consecutive words are read in one cycle. The window holds 20 words, entry
// a mod 20, and a bank's word always lands in one of its two entries. A fetch
// stream runs ahead of the requests and stops where it would overwrite a word
// that a pending request still needs. Taps are cut out of the window per lane
// and the clamped ones are replaced by the row's edge samples.
module scl_stripe #(
    parameter STRIPE_LAT = 6
) (
    input  wire         wclk,
    input  wire         wrst,
    input  wire         wr_en,
    input  wire [13:0]  wr_addr,
    input  wire [35:0]  wr_data,

    input  wire         rclk,
    input  wire         rrst,
    input  wire [10:0]  cfg_src_width,

    input  wire         rq_valid,
    input  wire         rq_head,
    input  wire [13:0]  rq_base,
    input  wire [2:0]   rq_lane,
    input  wire [38:0]  rq_xl,
    input  wire [35:0]  rq_xc,
    input  wire [2:0]   rq_cr,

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

    // The width changes only with the active set at a frame start, well
    // before the first request of the frame, so its derived limits are
    // registered to keep the subtractions off the request path.
    reg  [9:0]  last_word;
    reg  [11:0] last_pixel;

    always @(posedge rclk) begin
        last_word  <= cfg_src_width[10:1] - 10'd1;
        last_pixel <= {1'b0, cfg_src_width} - 12'd1;
    end

    reg         after_head;
    reg [1:0]   head_count;
    reg         s1_col;
    reg         s1_first;
    reg [38:0]  s1_xl;
    reg [35:0]  s1_xc;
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

            // Headers come in threes, and the first of each three carries the base.
            if (rq_valid && rq_head) begin
                head_count <= head_count == 2'd2 ? 2'd0 : head_count + 2'd1;
                if (head_count == 2'd0)
                    row_base <= rq_base;
            end else if (rq_valid) begin
                head_count <= 2'd0;
            end
        end
        s1_xl <= rq_xl;
        s1_xc <= rq_xc;
        s1_cr <= rq_cr;
    end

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
    reg [38:0]  s2_xl;
    reg [35:0]  s2_xc;
    reg [2:0]   s2_cr;
    reg [38:0]  s2_to_right_y;
    reg [35:0]  s2_to_right_c;

    integer l;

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
        s2_xl       <= s1_xl;
        s2_xc       <= s1_xc;
        s2_cr       <= s1_cr;
        for (l = 0; l < 3; l = l + 1) begin
            s2_to_right_y[13*l +: 13] <= {last_pixel[11], last_pixel} - s1_xl[13*l +: 13];
            s2_to_right_c[12*l +: 12] <= {2'b00, last_word} - s1_xc[12*l +: 12];
        end
    end

    wire [3:0] part_q;
    wire [3:0] low_r;

    scl_stripe_tenths low_tenths (.value(s2_part), .quotient(part_q), .remainder(low_r));

    wire [9:0] low_q = s2_three_a + {6'd0, part_q};

    // ------------------------------------------------------------------
    // fetch stream
    // ------------------------------------------------------------------

    // A fetch lands in the window two cycles after it is issued, and the taps
    // of request n are cut in cycle n + 5, so fetch t must keep every word
    // from the lowest word of request t - 3 on. That request is in stage 3.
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

    reg [9:0]  fill_en;
    reg [9:0]  fill_upper;
    integer    u;

    always @(posedge rclk) begin
        if (rrst)
            fill_en <= 10'd0;
        else
            fill_en <= fetch_en;
        for (u = 0; u < 10; u = u + 1)
            fill_upper[u] <= bank_raddr[u*10];
    end

    reg [31:0] window [0:19];
    integer    v;

    always @(posedge rclk) begin
        for (v = 0; v < 10; v = v + 1) begin
            if (fill_en[v] && !fill_upper[v])
                window[v] <= bank_rdata[v*32 +: 32];
            if (fill_en[v] && fill_upper[v])
                window[v+10] <= bank_rdata[v*32 +: 32];
        end
    end

    // Clamped taps take word 0 or the last word of the row. Whenever a tap
    // is clamped that word is in the window, at an entry fixed for the row.
    // The entries are kept one-hot so that the selection is a flat AND-OR.
    wire [4:0] left_entry  = {1'b0, base_r} + (base_q[0] ? 5'd10 : 5'd0);
    wire [4:0] right_entry = {1'b0, right_r_next} +
                             (base_q[0] ^ width_q[0] ^ right_carry ? 5'd10 : 5'd0);

    reg [19:0] left_hot;
    reg [19:0] right_hot;
    reg [23:0] left_edge;
    reg [23:0] right_edge;
    integer    h;

    always @(*) begin
        left_edge  = 24'd0;
        right_edge = 24'd0;
        for (h = 0; h < 20; h = h + 1) begin
            if (left_hot[h])
                left_edge = left_edge | {window[h][31:16], window[h][7:0]};
            if (right_hot[h])
                right_edge = right_edge | {window[h][15:8], window[h][23:16], window[h][7:0]};
        end
    end

    integer x;

    always @(posedge rclk)
        for (x = 0; x < 20; x = x + 1) begin
            left_hot[x]  <= left_entry == x[4:0];
            right_hot[x] <= right_entry == x[4:0];
        end

    // ------------------------------------------------------------------
    // stages 3 to 5: window entries, clamp flags and taps per lane
    // ------------------------------------------------------------------

    reg [4:0] s3_low_entry;

    always @(posedge rclk)
        s3_low_entry <= low_r + (low_q[0] ? 5'd10 : 5'd0);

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

    wire [319:0] ring_luma;
    wire [159:0] ring_cb;
    wire [159:0] ring_cr;

    generate
        for (b = 0; b < 20; b = b + 1) begin : g_ring
            assign ring_luma[16*b +: 16] = {window[b][15:8], window[b][31:24]};
            assign ring_cb[8*b +: 8]     = window[b][23:16];
            assign ring_cr[8*b +: 8]     = window[b][7:0];
        end
    endgenerate

    wire [191:0] taps_y;
    wire [143:0] taps_c;

    genvar g, j;
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_lane
            wire [12:0] xl         = s2_xl[13*g +: 13];
            wire [11:0] xc         = s2_xc[12*g +: 12];
            wire [12:0] to_right_y = s2_to_right_y[13*g +: 13];
            wire [11:0] to_right_c = s2_to_right_c[12*g +: 12];

            // offsets from the lowest word, seven bits are enough
            wire [6:0]  delta_y = xl[7:1] - s2_low;
            wire [6:0]  delta_c = xc[6:0] - s2_low;

            // Taps below left_count lie left of the row and taps from
            // right_first on lie right of it.
            wire [12:0] xl_inv = ~xl;
            wire [11:0] xc_inv = ~xc;
            wire [3:0]  left_count_y  = !xl[12] ? 4'd0 :
                                        xl_inv[12:3] != 10'd0 ? 4'd8 : {1'b0, xl_inv[2:0]} + 4'd1;
            wire [3:0]  left_count_c  = !xc[11] ? 4'd0 :
                                        xc_inv[11:3] != 9'd0 ? 4'd8 : {1'b0, xc_inv[2:0]} + 4'd1;
            wire [3:0]  right_first_y = to_right_y[12] ? 4'd0 :
                                        to_right_y[11:3] != 9'd0 ? 4'd8 :
                                        {1'b0, to_right_y[2:0]} + 4'd1;
            wire [3:0]  right_first_c = to_right_c[11] ? 4'd0 :
                                        to_right_c[10:3] != 8'd0 ? 4'd8 :
                                        {1'b0, to_right_c[2:0]} + 4'd1;

            wire [7:0] left_now_y;
            wire [7:0] right_now_y;
            wire [5:0] left_now_c;
            wire [5:0] right_now_c;

            for (j = 0; j < 8; j = j + 1) begin : g_flag_y
                assign left_now_y[j]  = j < left_count_y;
                assign right_now_y[j] = j >= right_first_y;
            end
            for (j = 0; j < 6; j = j + 1) begin : g_flag_c
                assign left_now_c[j]  = j < left_count_c;
                assign right_now_c[j] = j >= right_first_c;
            end

            reg [6:0]  s3_delta_y;
            reg [6:0]  s3_delta_c;
            reg [4:0]  s4_entry_y;
            reg [4:0]  s4_entry_c;
            reg [4:0]  s5_entry_y;
            reg [4:0]  s5_entry_c;
            reg [2:0]  parity;
            reg [2:0]  use_cr;
            reg [23:0] clamp_left_y;
            reg [23:0] clamp_right_y;
            reg [17:0] clamp_left_c;
            reg [17:0] clamp_right_c;

            always @(posedge rclk) begin
                s3_delta_y   <= delta_y;
                s3_delta_c   <= delta_c;
                s4_entry_y   <= ring_entry(s3_low_entry, s3_delta_y);
                s4_entry_c   <= ring_entry(s3_low_entry, s3_delta_c);
                s5_entry_y   <= s4_entry_y;
                s5_entry_c   <= s4_entry_c;
                parity       <= {parity[1:0], xl[0]};
                use_cr       <= {use_cr[1:0], s2_cr[g]};
                clamp_left_y  <= {clamp_left_y[15:0], left_now_y};
                clamp_right_y <= {clamp_right_y[15:0], right_now_y};
                clamp_left_c  <= {clamp_left_c[11:0], left_now_c};
                clamp_right_c <= {clamp_right_c[11:0], right_now_c};
            end

            // The odd pixel of the fifth word would be tap 8, which does not exist.
            /* verilator lint_off UNUSEDSIGNAL */
            wire [79:0]  pairs;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [47:0]  chroma;
            wire [159:0] ring_chroma = use_cr[2] ? ring_cr : ring_cb;

            scl_stripe_rot #(.WIDTH(16), .COUNT(5)) luma_rot (
                .ring(ring_luma), .start(s5_entry_y), .taps(pairs)
            );
            scl_stripe_rot #(.WIDTH(8), .COUNT(6)) chroma_rot (
                .ring(ring_chroma), .start(s5_entry_c), .taps(chroma)
            );

            wire [7:0] edge_left_c  = use_cr[2] ? left_edge[7:0]  : left_edge[15:8];
            wire [7:0] edge_right_c = use_cr[2] ? right_edge[7:0] : right_edge[15:8];

            for (j = 0; j < 8; j = j + 1) begin : g_luma
                wire [7:0] pixel = parity[2] ? pairs[8*(j + 1) +: 8] : pairs[8*j +: 8];
                reg  [7:0] tap;
                always @(posedge rclk)
                    tap <= clamp_left_y[16 + j]  ? left_edge[23:16]  :
                           clamp_right_y[16 + j] ? right_edge[23:16] : pixel;
                assign taps_y[(8*g + j)*8 +: 8] = tap;
            end
            for (j = 0; j < 6; j = j + 1) begin : g_chroma
                reg [7:0] tap;
                always @(posedge rclk)
                    tap <= clamp_left_c[12 + j]  ? edge_left_c  :
                           clamp_right_c[12 + j] ? edge_right_c : chroma[8*j +: 8];
                assign taps_c[(6*g + j)*8 +: 8] = tap;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // longer latencies
    // ------------------------------------------------------------------

    generate
        if (STRIPE_LAT > 6) begin : g_delay
            reg [335:0] delay [0:STRIPE_LAT-7];
            integer d;
            always @(posedge rclk) begin
                delay[0] <= {taps_y, taps_c};
                for (d = 1; d <= STRIPE_LAT - 7; d = d + 1)
                    delay[d] <= delay[d-1];
            end
            assign {tp_y, tp_c} = delay[STRIPE_LAT-7];
        end else begin : g_direct
            assign tp_y = taps_y;
            assign tp_c = taps_c;
        end
    endgenerate

    // Lanes outside rq_lane may carry anything, so the lane mask is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] lane_unused = rq_lane;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

`default_nettype wire
