// Polyphase engine of one channel. Each column command filters three lanes
// horizontally, multiplies the results by the vertical coefficients of the
// rows that the source row touches and adds the products into the context
// store, and a row whose last luma tap arrives goes to the band buffer
// instead. We keep only the phase of every in-flight row, and the headers of
// each tile row read the coefficient memories at those phases, so that every
// slot bank holds one luma and one chroma coefficient for the row. Every
// command takes 14 cycles from the ports to bo_*, and the context words are
// read 9 and written 12 cycles after the command.
`default_nettype none

module scl_engine (
  input  wire         clk,
  input  wire         rst,

  input  wire         ec_valid,
  input  wire         ec_head,
  input  wire         ec_commit,
  input  wire [1:0]   ec_rend,
  input  wire [10:0]  ec_col,
  input  wire [2:0]   ec_lane,
  input  wire [9:0]   ec_ctx,
  input  wire [17:0]  ec_hph_y,
  input  wire [17:0]  ec_hph_c,
  input  wire [5:0]   ec_vy_valid,
  input  wire [5:0]   ec_vy_first,
  input  wire [5:0]   ec_vy_last,
  input  wire [17:0]  ec_vy_tap,
  input  wire [3:0]   ec_vc_valid,
  input  wire [3:0]   ec_vc_first,
  input  wire [11:0]  ec_vc_slot,
  input  wire [11:0]  ec_vc_tap,
  input  wire [9:0]   ec_row,
  input  wire [10:0]  ec_rows,
  input  wire [41:0]  ec_lane_cmd,

  input  wire [191:0] tp_y,
  input  wire [143:0] tp_c,

  input  wire         cw_valid,
  input  wire [11:0]  cw_addr,
  input  wire [29:0]  cw_data,

  output reg  [2:0]   bo_valid,
  output reg  [1:0]   bo_rend,
  output reg  [9:0]   bo_row,
  output reg  [10:0]  bo_col,
  output wire [47:0]  bo_data,
  output reg          bo_commit,
  output reg  [10:0]  bo_rows,

  output reg  [11:0]  bw_valid,
  output reg  [39:0]  bw_row,
  output reg  [43:0]  bw_col,
  output wire [191:0] bw_data,
  output reg  [3:0]   bw_commit,
  output reg  [43:0]  bw_rows
);

  genvar l, s, q;

  // Input registers, stage 1
  reg         head1, commit1;
  reg [1:0]   head_index1;
  reg [2:0]   active1;
  reg [1:0]   rend1;
  reg [10:0]  col1;
  reg [9:0]   ctx1;
  reg [5:0]   vy_valid1, vy_first1, vy_last1;
  reg [17:0]  vy_tap1;
  reg [3:0]   vc_valid1, vc_first1;
  reg [11:0]  vc_slot1, vc_tap1;
  reg [9:0]   row1;
  reg [10:0]  rows1;
  reg [191:0] tp_y1;
  reg [143:0] tp_c1;

  // Headers come in groups of three, and head_index counts within a group.
  always @(posedge clk) begin
    if (rst) begin
      head1       <= 1'b0;
      head_index1 <= 2'd0;
      commit1     <= 1'b0;
      active1     <= 3'd0;
    end else begin
      head1       <= ec_head;
      head_index1 <= (ec_head && head1 && head_index1 != 2'd2) ? head_index1 + 2'd1 : 2'd0;
      commit1     <= ec_commit;
      active1     <= ec_valid ? ec_lane : 3'd0;
    end
    rend1       <= ec_rend;
    col1        <= ec_col;
    ctx1        <= ec_ctx;
    vy_valid1   <= ec_vy_valid;
    vy_first1   <= ec_vy_first;
    vy_last1    <= ec_vy_last;
    vy_tap1     <= ec_vy_tap;
    vc_valid1   <= ec_vc_valid;
    vc_first1   <= ec_vc_first;
    vc_slot1    <= ec_vc_slot;
    vc_tap1     <= ec_vc_tap;
    row1        <= ec_row;
    rows1       <= ec_rows;
    tp_y1       <= tp_y;
    tp_c1       <= tp_c;
  end

  // Chroma products sorted by slot bank
  wire [5:0]  chroma_valid1, chroma_first1;
  wire [17:0] chroma_tap1;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_chroma_slot
      wire [3:0] hit;
      for (q = 0; q < 4; q = q + 1) begin : g_product
        assign hit[q] = vc_valid1[q] && vc_slot1[3*q +: 3] == s;
      end
      assign chroma_valid1[s]      = |hit;
      assign chroma_first1[s]      = |(hit & vc_first1);
      assign chroma_tap1[3*s +: 3] = ({3{hit[0]}} & vc_tap1[2:0]) | ({3{hit[1]}} & vc_tap1[5:3])
                                   | ({3{hit[2]}} & vc_tap1[8:6]) | ({3{hit[3]}} & vc_tap1[11:9]);
    end
  endgenerate

  // Command pipeline, stage k of a field at [(k - 2) * width +: width]
  reg         head2;
  reg [1:0]   head_index2;
  reg [11:0]  commit_line;
  reg [29:0]  active_line;
  reg [23:0]  rend_line;
  reg [131:0] col_line;
  reg [119:0] row_line;
  reg [131:0] rows_line;
  reg [69:0]  ctx_line;
  reg [35:0]  vy_tap_line, chroma_tap_line;
  reg [53:0]  chroma_valid_line, chroma_first_line;
  reg [53:0]  vy_valid_line, vy_first_line, vy_last_line;

  always @(posedge clk) begin
    if (rst) begin
      head2       <= 1'b0;
      commit_line <= 12'd0;
      active_line <= 30'd0;
    end else begin
      head2       <= head1;
      commit_line <= {commit_line[10:0], commit1};
      active_line <= {active_line[26:0], active1};
    end
    head_index2       <= head_index1;
    rend_line         <= {rend_line[21:0], rend1};
    col_line          <= {col_line[120:0], col1};
    row_line          <= {row_line[109:0], row1};
    rows_line         <= {rows_line[120:0], rows1};
    ctx_line          <= {ctx_line[59:0], ctx1};
    vy_tap_line       <= {vy_tap_line[17:0], vy_tap1};
    chroma_tap_line   <= {chroma_tap_line[17:0], chroma_tap1};
    chroma_valid_line <= {chroma_valid_line[47:0], chroma_valid1};
    chroma_first_line <= {chroma_first_line[47:0], chroma_first1};
    vy_valid_line     <= {vy_valid_line[47:0], vy_valid1};
    vy_first_line     <= {vy_first_line[47:0], vy_first1};
    vy_last_line      <= {vy_last_line[47:0], vy_last1};
  end

  wire [17:0] vy_tap3        = vy_tap_line[35:18];
  wire [17:0] chroma_tap3    = chroma_tap_line[35:18];
  wire [3:0]  chroma_valid4  = chroma_valid_line[15:12];
  wire [1:0]  chroma_valid9  = chroma_valid_line[43:42];
  wire [9:0]  ctx8           = ctx_line[69:60];
  wire [2:0]  active11       = active_line[29:27];

  // Coefficient addresses, registered at stage 1 for every RAM so that no
  // logic sits between the engine and a lane's RAMs. On the first two
  // headers of a group lane l reads the row phase of slot bank l, then of
  // slot bank l + 3, and columns read their own phases. The phase memory is
  // read with the command at the ports. Only the first header of a group
  // carries a load, and its own read takes the new phase directly, as does a
  // read one command behind it, because the memory takes a load at stage 1.
  // Each lane works from its own copy of the command's header, rendition,
  // bank and load fields and of their stage 1 registers, so that all of
  // this logic sits in the lane's rows.
  wire [80:0]  luma_addr;
  wire [53:0]  chroma_addr;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_addr
      wire       own_head  = ec_lane_cmd[14*l + 13];
      wire [1:0] own_rend  = ec_lane_cmd[14*l + 11 +: 2];
      wire       own_bank  = ec_lane_cmd[14*l + 10];
      wire       own_load  = ec_lane_cmd[14*l + 9];
      wire [2:0] own_slot  = ec_lane_cmd[14*l + 6 +: 3];
      wire [5:0] own_phase = ec_lane_cmd[14*l +: 6];

      reg        head_copy, load_copy;
      reg  [1:0] index_copy, rend_copy;
      reg  [2:0] slot_copy;
      reg  [5:0] phase_copy;

      (* keep *)
      always @(posedge clk) begin
        if (rst) begin
          head_copy  <= 1'b0;
          index_copy <= 2'd0;
          load_copy  <= 1'b0;
        end else begin
          head_copy  <= own_head;
          index_copy <= (own_head && head_copy && index_copy != 2'd2) ? index_copy + 2'd1 : 2'd0;
          load_copy  <= own_head && own_load;
        end
        rend_copy  <= own_rend;
        slot_copy  <= own_slot;
        phase_copy <= own_phase;
      end

      reg  [5:0] phase [0:7];
      wire       high0    = own_head && head_copy && index_copy == 2'd0;
      wire [2:0] slot     = high0 ? l + 3 : l;
      wire       own      = own_head && own_load && own_slot == slot;
      wire       previous = load_copy && slot_copy == slot && rend_copy == own_rend;
      wire [5:0] head     = own ? own_phase : previous ? phase_copy : phase[{own_rend, high0}];
      wire [8:0] luma     = {own_bank, own_rend, own_head ? head : ec_hph_y[6*l +: 6]};
      wire [8:0] chroma   = {own_bank, own_rend, own_head ? head : ec_hph_c[6*l +: 6]};
      reg  [8:0] luma1 [0:2];
      reg  [8:0] chroma1 [0:1];

      always @(posedge clk)
        if (load_copy && (slot_copy == l || slot_copy == l + 3))
          phase[{rend_copy, slot_copy != l}] <= phase_copy;

      for (q = 0; q < 3; q = q + 1) begin : g_luma
        (* keep *)
        always @(posedge clk)
          luma1[q] <= luma;

        assign luma_addr[9*(3*l + q) +: 9] = luma1[q];
      end

      for (q = 0; q < 2; q = q + 1) begin : g_chroma
        (* keep *)
        always @(posedge clk)
          chroma1[q] <= chroma;

        assign chroma_addr[9*(2*l + q) +: 9] = chroma1[q];
      end
    end
  endgenerate

  // Header flags of each lane, kept apart in synthesis, with a stage 2 copy
  // for each coefficient RAM. The lane captures its header read at stage 2,
  // and the taps of its two slot banks are picked and written at stage 3.
  wire [14:0] lane_head2;
  wire [2:0]  lane_head3;
  wire [5:0]  lane_index3;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_lane_head
      reg [4:0] head2_copy;
      reg       head3_copy;
      reg [1:0] index3_copy;

      for (q = 0; q < 5; q = q + 1) begin : g_memory
        (* keep *)
        always @(posedge clk)
          if (rst)
            head2_copy[q] <= 1'b0;
          else
            head2_copy[q] <= head1;
      end

      (* keep *)
      always @(posedge clk)
        if (rst)
          head3_copy <= 1'b0;
        else
          head3_copy <= head2;

      (* keep *)
      always @(posedge clk)
        index3_copy <= head_index2;

      assign lane_head2[5*l +: 5]  = head2_copy;
      assign lane_head3[l]         = head3_copy;
      assign lane_index3[2*l +: 2] = index3_copy;
    end
  endgenerate

  // Vertical coefficients of the tile row, one luma and one chroma tap per
  // slot bank. Headers write them at stage 3 and columns read them at stage 4,
  // so the last column of a row still sees its own coefficients.
  wire [239:0] lane_coef_y;
  wire [179:0] lane_coef_c;
  wire [29:0]  head_pick_y, head_pick_c;
  wire [59:0]  row_coef_y, row_coef_c;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_head_pick
      wire        high   = lane_index3[2*l];
      wire [2:0]  tap_y  = high ? vy_tap3[3*l + 9 +: 3] : vy_tap3[3*l +: 3];
      wire [2:0]  tap_c  = high ? chroma_tap3[3*l + 9 +: 3] : chroma_tap3[3*l +: 3];
      wire [79:0] taps_y = lane_coef_y[80*l +: 80];
      wire [59:0] taps_c = lane_coef_c[60*l +: 60];
      assign head_pick_y[10*l +: 10] = taps_y[10*tap_y +: 10];
      assign head_pick_c[10*l +: 10] = tap_c > 3'd5 ? 10'd0 : taps_c[10*tap_c +: 10];
    end

    for (s = 0; s < 6; s = s + 1) begin : g_row_coef
      reg [9:0] coef_y, coef_c;

      always @(posedge clk)
        if (lane_head3[s%3] && lane_index3[2*(s%3) +: 2] == (s < 3 ? 2'd0 : 2'd1)) begin
          coef_y <= head_pick_y[10*(s%3) +: 10];
          coef_c <= head_pick_c[10*(s%3) +: 10];
        end

      assign row_coef_y[10*s +: 10] = coef_y;
      assign row_coef_c[10*s +: 10] = coef_c;
    end
  endgenerate

  // Chroma product n serves slot bank n, and slot banks 4 and 5 take product
  // 2 or 3 while slot bank 0 or 1 is busy. The chroma rows of a source row sit
  // in consecutive slots, which puts at most two of them on one parity of
  // slot bank, so no two rows meet on one product.
  wire [9:0] row_c0 = row_coef_c[0 +: 10],  row_c1 = row_coef_c[10 +: 10];
  wire [9:0] row_c2 = row_coef_c[20 +: 10], row_c3 = row_coef_c[30 +: 10];
  wire [9:0] row_c4 = row_coef_c[40 +: 10], row_c5 = row_coef_c[50 +: 10];

  reg [59:0] coef_y5, coef_y6, coef_y7, coef_y8;
  reg [39:0] coef_c5, coef_c6, coef_c7, coef_c8;

  always @(posedge clk) begin
    coef_y5 <= row_coef_y;
    coef_c5 <= {chroma_valid4[3] ? row_c3 : row_c5, chroma_valid4[2] ? row_c2 : row_c4,
                chroma_valid4[1] ? row_c1 : row_c5, chroma_valid4[0] ? row_c0 : row_c4};
    coef_y6 <= coef_y5;
    coef_y7 <= coef_y6;
    coef_y8 <= coef_y7;
    coef_c6 <= coef_c5;
    coef_c7 <= coef_c6;
    coef_c8 <= coef_c7;
  end

  // Lanes. Every lane takes its own copy of the coefficient write, of the
  // stage 10 chroma routing and of the stage 11 slot bank flags, because
  // the lanes' RAMs and multipliers sit in different rows.
  wire [191:0] lane_sample;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_lane
      reg        cw_valid1;
      reg [11:0] cw_addr1;
      reg [29:0] cw_data1;
      reg [1:0]  shared10;
      reg [5:0]  vy_valid11, vy_first11, vy_last11, chroma_valid11, chroma_first11;

      (* keep *)
      always @(posedge clk)
        if (rst)
          cw_valid1 <= 1'b0;
        else
          cw_valid1 <= cw_valid;

      (* keep *)
      always @(posedge clk) begin
        cw_addr1 <= cw_addr;
        cw_data1 <= cw_data;
      end

      (* keep *)
      always @(posedge clk)
        shared10 <= chroma_valid9;

      (* keep *)
      always @(posedge clk) begin
        vy_valid11     <= vy_valid_line[53:48];
        vy_first11     <= vy_first_line[53:48];
        vy_last11      <= vy_last_line[53:48];
        chroma_valid11 <= chroma_valid_line[53:48];
        chroma_first11 <= chroma_first_line[53:48];
      end

      // Bit 4s + n sends product n to slot bank s
      wire [23:0] route10 = {shared10[1], 1'b0, !shared10[1], 1'b0,
                             1'b0, shared10[0], 1'b0, !shared10[0],
                             16'b1000_0100_0010_0001};

      scl_engine_lane u_lane (
        .clk         (clk),
        .cw_valid    (cw_valid1),
        .cw_addr     (cw_addr1),
        .cw_data     (cw_data1),
        .luma_addr   (luma_addr[27*l +: 27]),
        .chroma_addr (chroma_addr[18*l +: 18]),
        .taps_y      (tp_y1[64*l +: 64]),
        .taps_c      (tp_c1[48*l +: 48]),
        .load        (lane_head2[5*l +: 5]),
        .coef_y      (lane_coef_y[80*l +: 80]),
        .coef_c      (lane_coef_c[60*l +: 60]),
        .ctx_addr    (ctx8),
        .vy_coef     (coef_y8),
        .vc_coef     (coef_c8),
        .vc_route    (route10),
        .active      (active11[l]),
        .vy_valid    (vy_valid11),
        .vy_first    (vy_first11),
        .vc_valid    (chroma_valid11),
        .vc_first    (chroma_first11),
        .last        (vy_last11),
        .sample      (lane_sample[64*l +: 64])
      );
    end
  endgenerate

  // Band buffer outputs, stage 14
  reg [2:0] done12, done13;
  reg       last11;

  always @(posedge clk)
    last11 <= |vy_last_line[53:48];

  always @(posedge clk) begin
    if (rst) begin
      done12    <= 3'd0;
      done13    <= 3'd0;
      bo_valid  <= 3'd0;
      bo_commit <= 1'b0;
    end else begin
      done12    <= active11 & {3{last11}};
      done13    <= done12;
      bo_valid  <= done13;
      bo_commit <= commit_line[11];
    end
    bo_rend <= rend_line[23:22];
    bo_row  <= row_line[119:110];
    bo_col  <= col_line[131:121];
    bo_rows <= rows_line[131:121];
  end

  assign bo_data = {lane_sample[128 +: 16], lane_sample[64 +: 16], lane_sample[0 +: 16]};

  // The same outputs once for each band buffer, with the rendition decoded
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_port
      wire mine = rend_line[23:22] == q;

      (* keep *)
      always @(posedge clk)
        if (rst) begin
          bw_valid[3*q +: 3] <= 3'd0;
          bw_commit[q]       <= 1'b0;
        end else begin
          bw_valid[3*q +: 3] <= mine ? done13 : 3'd0;
          bw_commit[q]       <= mine && commit_line[11];
        end

      (* keep *)
      always @(posedge clk) begin
        bw_row[10*q +: 10]  <= row_line[119:110];
        bw_col[11*q +: 11]  <= col_line[131:121];
        bw_rows[11*q +: 11] <= rows_line[131:121];
      end

      assign bw_data[48*q +: 48] = {lane_sample[128 + 16*q +: 16], lane_sample[64 + 16*q +: 16],
                                    lane_sample[16*q +: 16]};
    end
  endgenerate

endmodule

`default_nettype wire
