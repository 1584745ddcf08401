// Polyphase engine of one channel. Each column command filters three lanes
// horizontally, multiplies the results by the vertical coefficients of the
// rows that the source row touches and adds the products into the context
// store, and a row whose last luma tap arrives goes to the band buffer
// instead. Vertical coefficients live in registers per rendition and slot
// bank, loaded from the coefficient memory on header cycles. Every command
// takes 14 cycles from the ports to bo_*, and the context words are read
// 9 and written 12 cycles after the command.
`default_nettype none

module scl_engine (
  input  wire         clk,
  input  wire         rst,

  input  wire         ec_valid,
  input  wire         ec_head,
  input  wire         ec_commit,
  input  wire [1:0]   ec_rend,
  input  wire         ec_bank,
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
  input  wire         ec_load,
  input  wire [2:0]   ec_load_slot,
  input  wire [5:0]   ec_load_phase,
  input  wire [10:0]  ec_rows,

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
  output reg  [10:0]  bo_rows
);

  genvar l, s, q;

  // Input registers, stage 1
  reg         load1, commit1;
  reg [2:0]   active1;
  reg [1:0]   rend1;
  reg         bank1;
  reg [10:0]  col1;
  reg [9:0]   ctx1;
  reg [17:0]  hph_y1, hph_c1;
  reg [5:0]   vy_valid1, vy_first1, vy_last1;
  reg [17:0]  vy_tap1;
  reg [3:0]   vc_valid1, vc_first1;
  reg [11:0]  vc_slot1, vc_tap1;
  reg [9:0]   row1;
  reg [2:0]   load_slot1;
  reg [5:0]   load_phase1;
  reg [10:0]  rows1;
  reg [191:0] tp_y1;
  reg [143:0] tp_c1;
  reg         cw_valid1;
  reg [11:0]  cw_addr1;
  reg [29:0]  cw_data1;

  always @(posedge clk) begin
    if (rst) begin
      load1     <= 1'b0;
      commit1   <= 1'b0;
      active1   <= 3'd0;
      cw_valid1 <= 1'b0;
    end else begin
      load1     <= ec_head && ec_load;
      commit1   <= ec_commit;
      active1   <= ec_valid ? ec_lane : 3'd0;
      cw_valid1 <= cw_valid;
    end
    rend1       <= ec_rend;
    bank1       <= ec_bank;
    col1        <= ec_col;
    ctx1        <= ec_ctx;
    hph_y1      <= ec_hph_y;
    hph_c1      <= ec_hph_c;
    vy_valid1   <= ec_vy_valid;
    vy_first1   <= ec_vy_first;
    vy_last1    <= ec_vy_last;
    vy_tap1     <= ec_vy_tap;
    vc_valid1   <= ec_vc_valid;
    vc_first1   <= ec_vc_first;
    vc_slot1    <= ec_vc_slot;
    vc_tap1     <= ec_vc_tap;
    row1        <= ec_row;
    load_slot1  <= ec_load_slot;
    load_phase1 <= ec_load_phase;
    rows1       <= ec_rows;
    tp_y1       <= tp_y;
    tp_c1       <= tp_c;
    cw_addr1    <= cw_addr;
    cw_data1    <= cw_data;
  end

  // Command pipeline, stage k of a field at [(k - 2) * width +: width]
  reg [1:0]   load_line;
  reg [11:0]  commit_line;
  reg [29:0]  active_line;
  reg [5:0]   load_slot_line;
  reg [23:0]  rend_line;
  reg [131:0] col_line;
  reg [119:0] row_line;
  reg [131:0] rows_line;
  reg [69:0]  ctx_line;
  reg [53:0]  vy_tap_line;
  reg [59:0]  vc_tap_line;
  reg [95:0]  vc_slot_line;
  reg [31:0]  vc_valid_line, vc_first_line;
  reg [59:0]  vy_valid_line, vy_first_line, vy_last_line;

  always @(posedge clk) begin
    if (rst) begin
      load_line   <= 2'd0;
      commit_line <= 12'd0;
      active_line <= 30'd0;
    end else begin
      load_line   <= {load_line[0], load1};
      commit_line <= {commit_line[10:0], commit1};
      active_line <= {active_line[26:0], active1};
    end
    load_slot_line <= {load_slot_line[2:0], load_slot1};
    rend_line      <= {rend_line[21:0], rend1};
    col_line       <= {col_line[120:0], col1};
    row_line       <= {row_line[109:0], row1};
    rows_line      <= {rows_line[120:0], rows1};
    ctx_line       <= {ctx_line[59:0], ctx1};
    vy_tap_line    <= {vy_tap_line[35:0], vy_tap1};
    vc_tap_line    <= {vc_tap_line[47:0], vc_tap1};
    vc_slot_line   <= {vc_slot_line[83:0], vc_slot1};
    vc_valid_line  <= {vc_valid_line[27:0], vc_valid1};
    vc_first_line  <= {vc_first_line[27:0], vc_first1};
    vy_valid_line  <= {vy_valid_line[53:0], vy_valid1};
    vy_first_line  <= {vy_first_line[53:0], vy_first1};
    vy_last_line   <= {vy_last_line[53:0], vy_last1};
  end

  wire        load3      = load_line[1];
  wire [2:0]  load_slot3 = load_slot_line[5:3];
  wire [1:0]  rend3      = rend_line[3:2];
  wire [1:0]  rend4      = rend_line[5:4];
  wire [17:0] vy_tap4    = vy_tap_line[53:36];
  wire [11:0] vc_slot5   = vc_slot_line[47:36];
  wire [11:0] vc_tap6    = vc_tap_line[59:48];
  wire [11:0] vc_slot9   = vc_slot_line[95:84];
  wire [3:0]  vc_valid9  = vc_valid_line[31:28];
  wire [3:0]  vc_first9  = vc_first_line[31:28];
  wire [9:0]  ctx8       = ctx_line[69:60];
  wire [2:0]  active11   = active_line[29:27];
  wire [5:0]  vy_valid11 = vy_valid_line[59:54];
  wire [5:0]  vy_first11 = vy_first_line[59:54];
  wire [5:0]  vy_last11  = vy_last_line[59:54];

  // Coefficient addresses, lane 0 also serves the vertical loads
  wire [26:0] luma_addr, chroma_addr;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_addr
      wire [5:0] phase_y = (l == 0 && load1) ? load_phase1 : hph_y1[6*l +: 6];
      wire [5:0] phase_c = (l == 0 && load1) ? load_phase1 : hph_c1[6*l +: 6];
      assign luma_addr[9*l +: 9]   = {bank1, rend1, phase_y};
      assign chroma_addr[9*l +: 9] = {bank1, rend1, phase_c};
    end
  endgenerate

  // Vertical coefficient registers per slot bank and rendition. A load is
  // written at stage 3 of its header and the store is read at stage 4 of a
  // column, so the column just before the header still sees the old row's
  // coefficients and a column right after the third header sees the new ones.
  wire [79:0]  load_y;
  wire [59:0]  load_c;
  wire [59:0]  pick_y5;
  wire [359:0] rend_c5;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_vcoef
      reg [79:0] store_y [0:3];
      reg [59:0] store_c [0:3];
      reg [9:0]  pick_y;
      reg [59:0] pick_c;
      wire [79:0] taps_y = store_y[rend4];

      always @(posedge clk) begin
        if (load3 && load_slot3 == s) begin
          store_y[rend3] <= load_y;
          store_c[rend3] <= load_c;
        end
        pick_y <= taps_y[10*vy_tap4[3*s +: 3] +: 10];
        pick_c <= store_c[rend4];
      end

      assign pick_y5[10*s +: 10] = pick_y;
      assign rend_c5[60*s +: 60] = pick_c;
    end
  endgenerate

  // Chroma coefficients per product
  wire [39:0] pick_c7;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_vc_pick
      wire [2:0] slot = vc_slot5[3*q +: 3];
      wire [2:0] tap  = vc_tap6[3*q +: 3];
      reg  [59:0] row_taps;
      reg  [9:0]  pick;

      always @(posedge clk) begin
        row_taps <= slot > 3'd5 ? 60'd0 : rend_c5[60*slot +: 60];
        pick     <= tap > 3'd5 ? 10'd0 : row_taps[10*tap +: 10];
      end

      assign pick_c7[10*q +: 10] = pick;
    end
  endgenerate

  reg [59:0] coef_y6, coef_y7, coef_y8;
  reg [39:0] coef_c8;

  always @(posedge clk) begin
    coef_y6 <= pick_y5;
    coef_y7 <= coef_y6;
    coef_y8 <= coef_y7;
    coef_c8 <= pick_c7;
  end

  // Chroma product routing, stages 10 and 11
  reg [23:0] route10, route_first10;
  reg [5:0]  vc_valid11, vc_first11;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_route
      for (q = 0; q < 4; q = q + 1) begin : g_product
        always @(posedge clk) begin
          route10[4*s + q]       <= vc_valid9[q] && vc_slot9[3*q +: 3] == s;
          route_first10[4*s + q] <= vc_valid9[q] && vc_slot9[3*q +: 3] == s && vc_first9[q];
        end
      end
      always @(posedge clk) begin
        vc_valid11[s] <= |route10[4*s +: 4];
        vc_first11[s] <= |route_first10[4*s +: 4];
      end
    end
  endgenerate

  // Lanes
  // Only lane 0 feeds the vertical loads. The coefficient outputs of
  // lanes 1 and 2 stay open and synthesis removes their registers.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [239:0] lane_coef_y;
  wire [179:0] lane_coef_c;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_lane
      scl_engine_lane u_lane (
        .clk         (clk),
        .cw_valid    (cw_valid1),
        .cw_addr     (cw_addr1),
        .cw_data     (cw_data1),
        .luma_addr   (luma_addr[9*l +: 9]),
        .chroma_addr (chroma_addr[9*l +: 9]),
        .taps_y      (tp_y1[64*l +: 64]),
        .taps_c      (tp_c1[48*l +: 48]),
        .load        (load_line[0]),
        .coef_y      (lane_coef_y[80*l +: 80]),
        .coef_c      (lane_coef_c[60*l +: 60]),
        .ctx_addr    (ctx8),
        .vy_coef     (coef_y8),
        .vc_coef     (coef_c8),
        .vc_route    (route10),
        .active      (active11[l]),
        .vy_valid    (vy_valid11),
        .vy_first    (vy_first11),
        .vc_valid    (vc_valid11),
        .vc_first    (vc_first11),
        .last        (vy_last11),
        .sample      (bo_data[16*l +: 16])
      );
    end
  endgenerate

  assign load_y = lane_coef_y[79:0];
  assign load_c = lane_coef_c[59:0];

  // Band buffer outputs, stage 14
  reg [2:0] done12, done13;

  always @(posedge clk) begin
    if (rst) begin
      done12    <= 3'd0;
      done13    <= 3'd0;
      bo_valid  <= 3'd0;
      bo_commit <= 1'b0;
    end else begin
      done12    <= active11 & {3{|vy_last11}};
      done13    <= done12;
      bo_valid  <= done13;
      bo_commit <= commit_line[11];
    end
    bo_rend <= rend_line[23:22];
    bo_row  <= row_line[119:110];
    bo_col  <= col_line[131:121];
    bo_rows <= rows_line[131:121];
  end

endmodule

`default_nettype wire
