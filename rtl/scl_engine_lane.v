// One lane of the polyphase engine: horizontal filter, vertical products
// and the lane's six context slot banks. Stage numbers count engine cycles
// from the command at the engine ports. The context words are read in
// stage 9 and written back in stage 12.
`default_nettype none

module scl_engine_lane (
  input  wire        clk,

  input  wire        cw_valid,
  input  wire [11:0] cw_addr,
  input  wire [29:0] cw_data,

  input  wire [26:0] luma_addr,
  input  wire [17:0] chroma_addr,
  input  wire [63:0] taps_y,
  input  wire [47:0] taps_c,
  input  wire [4:0]  load,
  output reg  [79:0] coef_y,
  output reg  [59:0] coef_c,

  input  wire [9:0]  ctx_addr,
  input  wire [59:0] vy_coef,
  input  wire [39:0] vc_coef,
  input  wire [23:0] vc_route,
  input  wire        active,
  input  wire [5:0]  vy_valid,
  input  wire [5:0]  vy_first,
  input  wire [5:0]  vc_valid,
  input  wire [5:0]  vc_first,
  input  wire [5:0]  last,
  output reg  [63:0] sample
);

  genvar k, s;

  function [7:0] round_clamp;
    input signed [21:0] sum;
    reg signed [21:0] rounded;
    begin
      rounded = (sum + 22'sd128) >>> 8;
      if (rounded < 0)
        round_clamp = 8'd0;
      else if (rounded > 22'sd255)
        round_clamp = 8'd255;
      else
        round_clamp = rounded[7:0];
    end
  endfunction

  // Coefficient memories
  wire       cw_luma0   = cw_valid && cw_addr[2:0] == 3'd0;
  wire       cw_luma1   = cw_valid && cw_addr[2:0] == 3'd1;
  wire       cw_luma2   = cw_valid && cw_addr[2:0] == 3'd2;
  wire       cw_chroma0 = cw_valid && cw_addr[2:0] == 3'd3;
  wire       cw_chroma1 = cw_valid && cw_addr[2:0] == 3'd4;
  wire [8:0] cw_index   = cw_addr[11:3];

  wire [29:0] luma0_q, luma1_q, chroma0_q, chroma1_q;
  wire [19:0] luma2_q;

  scl_engine_ram #(.ADDR_BITS(9), .DATA_BITS(30)) u_luma0 (
    .clk(clk), .wr_en(cw_luma0), .wr_addr(cw_index), .wr_data(cw_data),
    .rd_addr(luma_addr[8:0]), .rd_data(luma0_q));
  scl_engine_ram #(.ADDR_BITS(9), .DATA_BITS(30)) u_luma1 (
    .clk(clk), .wr_en(cw_luma1), .wr_addr(cw_index), .wr_data(cw_data),
    .rd_addr(luma_addr[17:9]), .rd_data(luma1_q));
  scl_engine_ram #(.ADDR_BITS(9), .DATA_BITS(20)) u_luma2 (
    .clk(clk), .wr_en(cw_luma2), .wr_addr(cw_index), .wr_data(cw_data[19:0]),
    .rd_addr(luma_addr[26:18]), .rd_data(luma2_q));
  scl_engine_ram #(.ADDR_BITS(9), .DATA_BITS(30)) u_chroma0 (
    .clk(clk), .wr_en(cw_chroma0), .wr_addr(cw_index), .wr_data(cw_data),
    .rd_addr(chroma_addr[8:0]), .rd_data(chroma0_q));
  scl_engine_ram #(.ADDR_BITS(9), .DATA_BITS(30)) u_chroma1 (
    .clk(clk), .wr_en(cw_chroma1), .wr_addr(cw_index), .wr_data(cw_data),
    .rd_addr(chroma_addr[17:9]), .rd_data(chroma1_q));

  // Taps wait for the memories
  reg [63:0] taps_y2, taps_y3;
  reg [47:0] taps_c2, taps_c3;

  always @(posedge clk) begin
    taps_y2 <= taps_y;
    taps_y3 <= taps_y2;
    taps_c2 <= taps_c;
    taps_c3 <= taps_c2;
  end

  // Coefficients, stage 3. The multipliers get their own registers with a
  // single load each, so that they can sit next to the multipliers. The copy
  // for the vertical coefficients only takes header reads.
  reg [79:0] mul_coef_y;
  reg [59:0] mul_coef_c;

  (* keep *) always @(posedge clk) mul_coef_y <= {luma2_q, luma1_q, luma0_q};
  (* keep *) always @(posedge clk) mul_coef_c <= {chroma1_q, chroma0_q};

  // One load flag a memory, so each enable stays next to its RAM
  always @(posedge clk) begin
    if (load[0])
      coef_y[29:0] <= luma0_q;
    if (load[1])
      coef_y[59:30] <= luma1_q;
    if (load[2])
      coef_y[79:60] <= luma2_q;
    if (load[3])
      coef_c[29:0] <= chroma0_q;
    if (load[4])
      coef_c[59:30] <= chroma1_q;
  end

  // Horizontal products, stage 4
  wire [159:0] prod_y;
  wire [119:0] prod_c;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_hmul_y
      wire signed [17:0] a = {10'd0, taps_y3[8*k +: 8]};
      wire signed [17:0] b = {{8{mul_coef_y[10*k + 9]}}, mul_coef_y[10*k +: 10]};
      reg  signed [17:0] p;
      always @(posedge clk)
        p <= a * b;
      assign prod_y[20*k +: 20] = {{2{p[17]}}, p};
    end
    for (k = 0; k < 6; k = k + 1) begin : g_hmul_c
      wire signed [17:0] a = {10'd0, taps_c3[8*k +: 8]};
      wire signed [17:0] b = {{8{mul_coef_c[10*k + 9]}}, mul_coef_c[10*k +: 10]};
      reg  signed [17:0] p;
      always @(posedge clk)
        p <= a * b;
      assign prod_c[20*k +: 20] = {{2{p[17]}}, p};
    end
  endgenerate

  // Adder trees, stages 5 to 7
  wire signed [19:0] y0 = prod_y[0 +: 20],   y1 = prod_y[20 +: 20];
  wire signed [19:0] y2 = prod_y[40 +: 20],  y3 = prod_y[60 +: 20];
  wire signed [19:0] y4 = prod_y[80 +: 20],  y5 = prod_y[100 +: 20];
  wire signed [19:0] y6 = prod_y[120 +: 20], y7 = prod_y[140 +: 20];
  wire signed [19:0] c0 = prod_c[0 +: 20],   c1 = prod_c[20 +: 20];
  wire signed [19:0] c2 = prod_c[40 +: 20],  c3 = prod_c[60 +: 20];
  wire signed [19:0] c4 = prod_c[80 +: 20],  c5 = prod_c[100 +: 20];

  reg signed [19:0] pair_y0, pair_y1, pair_y2, pair_y3, pair_c0, pair_c1, pair_c2;
  reg signed [19:0] quad_y0, quad_y1, quad_c0, quad_c1;
  reg signed [20:0] sum_y, sum_c;

  always @(posedge clk) begin
    pair_y0 <= y0 + y1;
    pair_y1 <= y2 + y3;
    pair_y2 <= y4 + y5;
    pair_y3 <= y6 + y7;
    pair_c0 <= c0 + c1;
    pair_c1 <= c2 + c3;
    pair_c2 <= c4 + c5;

    quad_y0 <= pair_y0 + pair_y1;
    quad_y1 <= pair_y2 + pair_y3;
    quad_c0 <= pair_c0 + pair_c1;
    quad_c1 <= pair_c2;

    sum_y <= quad_y0 + quad_y1;
    sum_c <= quad_c0 + quad_c1;
  end

  // Horizontal results, stage 8
  reg [7:0] h_y, h_c;

  always @(posedge clk) begin
    h_y <= round_clamp({sum_y[20], sum_y});
    h_c <= round_clamp({sum_c[20], sum_c});
  end

  // Vertical operands, stage 9. Every multiplier gets its own copy of h and
  // of its coefficient, kept apart in synthesis so that the copies can be
  // placed next to the multipliers.
  reg [59:0] vy_coef9;
  reg [39:0] vc_coef9;

  (* keep *) always @(posedge clk) vy_coef9 <= vy_coef;
  (* keep *) always @(posedge clk) vc_coef9 <= vc_coef;

  // Vertical products, stage 10
  wire [107:0] prod_vy;
  wire [71:0]  prod_vc;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_vmul_y
      reg  [7:0]         h;
      wire signed [17:0] a = {10'd0, h};
      wire signed [17:0] b = {{8{vy_coef9[10*s + 9]}}, vy_coef9[10*s +: 10]};
      reg  signed [17:0] p;
      (* keep *) always @(posedge clk) h <= h_y;
      always @(posedge clk)
        p <= a * b;
      assign prod_vy[18*s +: 18] = p;
    end
    for (k = 0; k < 4; k = k + 1) begin : g_vmul_c
      reg  [7:0]         h;
      wire signed [17:0] a = {10'd0, h};
      wire signed [17:0] b = {{8{vc_coef9[10*k + 9]}}, vc_coef9[10*k +: 10]};
      reg  signed [17:0] p;
      (* keep *) always @(posedge clk) h <= h_c;
      always @(posedge clk)
        p <= a * b;
      assign prod_vc[18*k +: 18] = p;
    end
  endgenerate

  // Context address, stages 9 to 12. Each slot bank takes its own copy of
  // the read and write address, because one register fed all 36 context
  // RAMs of the channel across four RAM rows.
  reg [9:0] write_addr9, write_addr10, write_addr11;

  always @(posedge clk) begin
    write_addr9  <= ctx_addr;
    write_addr10 <= write_addr9;
    write_addr11 <= write_addr10;
  end

  // Slot banks
  wire [215:0] done_word;

  generate
    for (s = 0; s < 6; s = s + 1) begin : g_slot
      wire [35:0] ram_q;
      reg  [35:0] old11;
      reg  [17:0] prod_y11, prod_c11;
      reg  [35:0] word12;
      reg         write12, last12;
      reg  [9:0]  addr9, addr12;

      (* keep *) always @(posedge clk) addr9  <= ctx_addr;
      (* keep *) always @(posedge clk) addr12 <= write_addr11;

      // Chroma product to slot bank
      always @(posedge clk) begin
        old11    <= ram_q;
        prod_y11 <= prod_vy[18*s +: 18];
        prod_c11 <= ({18{vc_route[4*s + 0]}} & prod_vc[0 +: 18])
                  | ({18{vc_route[4*s + 1]}} & prod_vc[18 +: 18])
                  | ({18{vc_route[4*s + 2]}} & prod_vc[36 +: 18])
                  | ({18{vc_route[4*s + 3]}} & prod_vc[54 +: 18]);
      end

      // Accumulate, 18-bit wrap
      wire [17:0] sum_luma   = old11[35:18] + prod_y11;
      wire [17:0] sum_chroma = old11[17:0] + prod_c11;
      wire [17:0] new_luma   = !vy_valid[s] ? old11[35:18] :
                               vy_first[s] ? prod_y11 : sum_luma;
      wire [17:0] new_chroma = !vc_valid[s] ? old11[17:0] :
                               vc_first[s] ? prod_c11 : sum_chroma;

      always @(posedge clk) begin
        word12  <= {new_luma, new_chroma};
        write12 <= active && (vy_valid[s] || vc_valid[s]) && !last[s];
        last12  <= last[s];
      end

      assign done_word[36*s +: 36] = {36{last12}} & word12;

      scl_engine_ram #(.ADDR_BITS(10), .DATA_BITS(36)) u_ctx (
        .clk(clk), .wr_en(write12), .wr_addr(addr12), .wr_data(word12),
        .rd_addr(addr9), .rd_data(ram_q));
    end
  endgenerate

  // Completed sample, stages 13 and 14. The sample register has a copy for
  // each band buffer, whose RAMs sit in different rows.
  reg [35:0] done13;

  always @(posedge clk)
    done13 <= done_word[0 +: 36]   | done_word[36 +: 36]  | done_word[72 +: 36]
            | done_word[108 +: 36] | done_word[144 +: 36] | done_word[180 +: 36];

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_sample
      (* keep *)
      always @(posedge clk)
        sample[16*k +: 16] <= {round_clamp({{4{done13[35]}}, done13[35:18]}),
                               round_clamp({{4{done13[17]}}, done13[17:0]})};
    end
  endgenerate

endmodule

`default_nettype wire
