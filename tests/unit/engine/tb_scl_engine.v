// Unit testbench of scl_engine against a reference model of the same arithmetic
`timescale 1ns / 1ps
`default_nettype none

module tb_scl_engine;

  localparam LATENCY = 14;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #5 clk = ~clk;

  // Stimulus
  reg          ec_valid, ec_head, ec_commit, ec_bank, ec_load;
  reg  [1:0]   ec_rend;
  reg  [10:0]  ec_col, ec_rows;
  reg  [2:0]   ec_lane, ec_load_slot;
  reg  [9:0]   ec_ctx, ec_row;
  reg  [17:0]  ec_hph_y, ec_hph_c, ec_vy_tap;
  reg  [5:0]   ec_vy_valid, ec_vy_first, ec_vy_last, ec_load_phase;
  reg  [3:0]   ec_vc_valid, ec_vc_first;
  reg  [11:0]  ec_vc_slot, ec_vc_tap;
  reg  [191:0] tp_y;
  reg  [143:0] tp_c;
  reg          cw_valid;
  reg  [11:0]  cw_addr;
  reg  [29:0]  cw_data;

  wire [2:0]   bo_valid;
  wire [1:0]   bo_rend;
  wire [9:0]   bo_row;
  wire [10:0]  bo_col;
  wire [47:0]  bo_data;
  wire         bo_commit;
  wire [10:0]  bo_rows;

  scl_engine dut (
    .clk(clk), .rst(rst),
    .ec_valid(ec_valid), .ec_head(ec_head), .ec_commit(ec_commit),
    .ec_rend(ec_rend), .ec_col(ec_col), .ec_lane(ec_lane),
    .ec_ctx(ec_ctx), .ec_hph_y(ec_hph_y), .ec_hph_c(ec_hph_c),
    .ec_vy_valid(ec_vy_valid), .ec_vy_first(ec_vy_first),
    .ec_vy_last(ec_vy_last), .ec_vy_tap(ec_vy_tap),
    .ec_vc_valid(ec_vc_valid), .ec_vc_first(ec_vc_first),
    .ec_vc_slot(ec_vc_slot), .ec_vc_tap(ec_vc_tap), .ec_row(ec_row),
    .ec_rows(ec_rows),
    .ec_lane_cmd({3{ec_head, ec_rend, ec_bank, ec_load, ec_load_slot, ec_load_phase}}),
    .tp_y(tp_y), .tp_c(tp_c),
    .cw_valid(cw_valid), .cw_addr(cw_addr), .cw_data(cw_data),
    .bo_valid(bo_valid), .bo_rend(bo_rend), .bo_row(bo_row), .bo_col(bo_col),
    .bo_data(bo_data), .bo_commit(bo_commit), .bo_rows(bo_rows)
  );

  // Planted model faults, selected by +plant=N to show that the checks fail
  integer plant;
  integer rng;

  // Model state
  reg [9:0]  table_y [0:4095];   // {bank, rend, phase, tap}, the values we intend to write
  reg [9:0]  table_c [0:4095];
  reg [9:0]  mem_y   [0:4095];   // what the engine memories hold
  reg [9:0]  mem_c   [0:4095];
  reg [5:0]  phase   [0:31];     // {rend, slot bank}
  reg [9:0]  vert_y  [0:255];    // {rend, slot bank, tap}
  reg [9:0]  vert_c  [0:255];
  integer    head_index = 0;
  reg [35:0] context [0:32767];  // {lane, slot bank, address}

  // Expected outputs by cycle
  reg [2:0]  exp_valid  [0:63];
  reg        exp_commit [0:63];
  reg [1:0]  exp_rend   [0:63];
  reg [9:0]  exp_row    [0:63];
  reg [10:0] exp_col    [0:63];
  reg [10:0] exp_rows   [0:63];
  reg [47:0] exp_data   [0:63];
  reg        exp_free   [0:63];

  // Writes to the bank in use in the engine cycle of a read of the same
  // word. The rendition's samples are unspecified from then to the end of
  // its frame, and every other output stays exact.
  reg        unspecified [0:3];
  reg        hit_now = 1'b0;
  integer    hit_rend = -1, hit_v = 0, hit_header = 0, hit_index = 0, hit_lane = 0, hit_word = 0;
  integer    hits = 0, hits_seen = 0, hit_edge = -1;
  reg [11:0] hit_addr  [0:7];
  integer    hit_reads [0:7];
  reg        count_reads = 1'b0;
  integer    collisions = 0, live_collisions = 0, stray_collisions = 0;
  integer    free_samples = 0, exact_beside_hit = 0;
  integer    garbage_seed = 99;

  integer edges = 0;
  integer passed = 0, failed = 0;
  integer samples_checked = 0, commits_checked = 0;
  integer samples_expected = 0, commits_expected = 0;
  integer wraps = 0, inner_samples = 0, chroma_on_last = 0;
  integer i, j, k;

  function integer signed10;
    input [9:0] v;
    signed10 = v[9] ? v - 1024 : v;
  endfunction

  function integer signed18;
    input integer v;
    reg [17:0] t;
    begin
      t = v[17:0];
      signed18 = t[17] ? t - 262144 : t;
    end
  endfunction

  function [7:0] round_clamp;
    input integer v;
    integer r;
    begin
      r = (v + (plant == 1 ? 127 : 128)) >>> 8;
      round_clamp = r < 0 ? 8'd0 : r > 255 ? 8'd255 : r[7:0];
    end
  endfunction

  // Reads of the rewritten words in the frame after their write
  task note_read;
    input [11:0] word;
    integer h;
    begin
      if (count_reads)
        for (h = 0; h < hits; h = h + 1)
          if (word == hit_addr[h])
            hit_reads[h] = hit_reads[h] + 1;
    end
  endtask

  // Reference of one command, applied in command order
  task model_step;
    integer l, s, q, k, sum, h_y, h_c, luma, chroma, wide, product;
    integer base_y, base_c, index, addr;
    reg [35:0] word;
    reg [7:0]  y_out, c_out;
    reg        touched;
    begin
      addr = (edges + LATENCY) % 64;
      exp_valid[addr]  = 3'd0;
      exp_commit[addr] = ec_commit;
      exp_rend[addr]   = ec_rend;
      exp_row[addr]    = ec_row;
      exp_col[addr]    = ec_col;
      exp_rows[addr]   = ec_rows;
      exp_data[addr]   = 48'd0;
      exp_free[addr]   = unspecified[ec_rend] && plant != 3;
      if (ec_commit)
        commits_expected = commits_expected + 1;

      // The first header of a group may load a row phase. The first two
      // headers then fetch the coefficients of slot banks 0 to 2 and 3 to 5.
      if (ec_head && ec_load && head_index == 0)
        phase[{ec_rend, ec_load_slot}] = ec_load_phase;
      if (ec_head && head_index < 2)
        for (s = 3*head_index; s < 3*head_index + 3; s = s + 1)
          for (k = 0; k < 8; k = k + 1) begin
            if (k < 5)
              note_read({ec_bank, ec_rend, phase[{ec_rend, s[2:0]}], k[2:0]});
            vert_y[{ec_rend, s[2:0], k[2:0]}] = mem_y[{ec_bank, ec_rend, phase[{ec_rend, s[2:0]}], k[2:0]}];
            if (k < 6)
              vert_c[{ec_rend, s[2:0], k[2:0]}] = mem_c[{ec_bank, ec_rend, phase[{ec_rend, s[2:0]}], k[2:0]}];
          end
      head_index = ec_head ? (head_index + 1) % 3 : 0;

      if (ec_valid)
        for (l = 0; l < 3; l = l + 1)
          if (ec_lane[l]) begin
            base_y = {ec_bank, ec_rend, ec_hph_y[6*l +: 6], 3'd0};
            base_c = {ec_bank, ec_rend, ec_hph_c[6*l +: 6], 3'd0};
            for (k = 0; k < 5; k = k + 1)
              note_read((k < 3 ? base_y : base_c) + k);
            sum = 0;
            for (k = 0; k < 8; k = k + 1)
              sum = sum + tp_y[(8*l + k)*8 +: 8] * signed10(mem_y[base_y + k]);
            h_y = round_clamp(sum);
            sum = 0;
            for (k = 0; k < 6; k = k + 1)
              sum = sum + tp_c[(6*l + k)*8 +: 8] * signed10(mem_c[base_c + k]);
            h_c = round_clamp(sum);

            for (s = 0; s < 6; s = s + 1) begin
              index = (l*8 + s)*1024 + ec_ctx;
              word = context[index];
              luma = signed18(word[35:18]);
              chroma = signed18(word[17:0]);
              touched = 1'b0;
              if (ec_vy_valid[s]) begin
                product = h_y * signed10(vert_y[{ec_rend, s[2:0], ec_vy_tap[3*s +: 3]}]);
                wide = ec_vy_first[s] ? product : luma + product;
                luma = signed18(wide);
                if (wide != luma)
                  wraps = wraps + 1;
                touched = 1'b1;
              end
              for (q = 0; q < 4; q = q + 1)
                if (ec_vc_valid[q] && (plant == 2 ? q : ec_vc_slot[3*q +: 3]) == s) begin
                  product = h_c * signed10(vert_c[{ec_rend, s[2:0], ec_vc_tap[3*q +: 3]}]);
                  wide = ec_vc_first[q] ? product : chroma + product;
                  chroma = signed18(wide);
                  if (wide != chroma)
                    wraps = wraps + 1;
                  touched = 1'b1;
                  if (ec_vy_last[s])
                    chroma_on_last = chroma_on_last + 1;
                end
              if (ec_vy_last[s]) begin
                if (!exp_free[addr] && (unspecified[0] || unspecified[1] || unspecified[2] || unspecified[3]))
                  exact_beside_hit = exact_beside_hit + 1;
                y_out = round_clamp(luma);
                c_out = round_clamp(chroma);
                exp_valid[addr][l] = 1'b1;
                exp_data[addr][16*l +: 16] = {y_out, c_out};
                samples_expected = samples_expected + 1;
                if (y_out != 0 && y_out != 255)
                  inner_samples = inner_samples + 1;
              end else if (touched)
                context[index] = {luma[17:0], chroma[17:0]};
            end
          end

      // A coefficient write lands after the reads of commands on the same cycle
      if (cw_valid && cw_addr[2:0] < 3'd5)
        for (k = 0; k < 3; k = k + 1)
          if (cw_addr[2:0] < 3'd3) begin
            if (3*cw_addr[2:0] + k < 8)
              mem_y[{cw_addr[11:3], 3'd0} + 3*cw_addr[2:0] + k] = cw_data[10*k +: 10];
          end else
            mem_c[{cw_addr[11:3], 3'd0} + 3*(cw_addr[2:0] - 3) + k] = cw_data[10*k +: 10];
    end
  endtask

  // Checker
  always @(posedge clk) begin
    edges <= edges + 1;
    #1;
    i = edges % 64;
    if (!rst) begin
      if (bo_valid !== exp_valid[i] || bo_commit !== exp_commit[i]) begin
        failed = failed + 1;
        if (failed < 20)
          $display("FAIL cycle %0d: bo_valid %b commit %b, expected %b %b",
                   edges, bo_valid, bo_commit, exp_valid[i], exp_commit[i]);
      end else if (bo_valid != 3'd0 || bo_commit) begin
        if (bo_rend !== exp_rend[i]
            || (bo_valid != 3'd0 && (bo_row !== exp_row[i] || bo_col !== exp_col[i]))
            || (bo_commit && bo_rows !== exp_rows[i])
            || (bo_valid[0] && !exp_free[i] && bo_data[15:0]  !== exp_data[i][15:0])
            || (bo_valid[1] && !exp_free[i] && bo_data[31:16] !== exp_data[i][31:16])
            || (bo_valid[2] && !exp_free[i] && bo_data[47:32] !== exp_data[i][47:32])) begin
          failed = failed + 1;
          if (failed < 20)
            $display("FAIL cycle %0d: rend %0d row %0d col %0d rows %0d data %h, expected %0d %0d %0d %0d %h",
                     edges, bo_rend, bo_row, bo_col, bo_rows, bo_data,
                     exp_rend[i], exp_row[i], exp_col[i], exp_rows[i], exp_data[i]);
        end else begin
          passed = passed + 1;
          samples_checked = samples_checked + bo_valid[0] + bo_valid[1] + bo_valid[2];
          if (exp_free[i])
            free_samples = free_samples + bo_valid[0] + bo_valid[1] + bo_valid[2];
          commits_checked = commits_checked + bo_commit;
        end
      end
    end
    exp_valid[i]  = 3'd0;
    exp_commit[i] = 1'b0;
    exp_free[i]   = 1'b0;
  end

  // A DP16KD read of the word written on the same edge has no defined value,
  // so the testbench puts a random word on the read data of every such
  // collision. A collision is live when a header or an active lane uses it.
`define COLLISION(l, ram) \
  always @(posedge clk) \
    if (dut.g_lane[l].u_lane.ram.wr_en \
        && dut.g_lane[l].u_lane.ram.wr_addr == dut.g_lane[l].u_lane.ram.rd_addr) begin \
      collisions = collisions + 1; \
      if (dut.head1 || dut.active1[l]) begin \
        live_collisions = live_collisions + 1; \
        if (edges != hit_edge) \
          stray_collisions = stray_collisions + 1; \
        else if (hit_lane == l) \
          hits_seen = hits_seen + 1; \
      end \
      #0.1 dut.g_lane[l].u_lane.ram.rd_data = {$random(garbage_seed)}; \
    end

  `COLLISION(0, u_luma0)
  `COLLISION(0, u_luma1)
  `COLLISION(0, u_luma2)
  `COLLISION(0, u_chroma0)
  `COLLISION(0, u_chroma1)
  `COLLISION(1, u_luma0)
  `COLLISION(1, u_luma1)
  `COLLISION(1, u_luma2)
  `COLLISION(1, u_chroma0)
  `COLLISION(1, u_chroma1)
  `COLLISION(2, u_luma0)
  `COLLISION(2, u_luma1)
  `COLLISION(2, u_luma2)
  `COLLISION(2, u_chroma0)
  `COLLISION(2, u_chroma1)

  // Coefficient writes wait in a queue and go out at most once every 8 cycles
  reg [11:0] cw_queue [0:4095];
  integer cw_head = 0, cw_tail = 0, cw_gap = 0;

  task queue_table;
    input bank;
    input [1:0] rend;
    integer p, w, t;
    begin
      for (p = 0; p < 64; p = p + 1)
        for (w = 0; w < 5; w = w + 1) begin
          cw_queue[cw_tail % 4096] = {bank, rend, p[5:0], w[2:0]};
          cw_tail = cw_tail + 1;
        end
    end
  endtask

  function [29:0] table_word;
    input [11:0] a;
    integer t, b;
    begin
      table_word = 30'd0;
      for (t = 0; t < 3; t = t + 1) begin
        b = 3*(a[2:0] < 3 ? a[2:0] : a[2:0] - 3) + t;
        if (a[2:0] < 3) begin
          if (b < 8)
            table_word[10*t +: 10] = table_y[{a[11:3], 3'd0} + b];
        end else
          table_word[10*t +: 10] = table_c[{a[11:3], 3'd0} + b];
      end
    end
  endfunction

  function [29:0] memory_word;
    input [11:0] a;
    integer t, b;
    begin
      memory_word = 30'd0;
      for (t = 0; t < 3; t = t + 1) begin
        b = 3*(a[2:0] < 3 ? a[2:0] : a[2:0] - 3) + t;
        if (a[2:0] < 3) begin
          if (b < 8)
            memory_word[10*t +: 10] = mem_y[{a[11:3], 3'd0} + b];
        end else
          memory_word[10*t +: 10] = mem_c[{a[11:3], 3'd0} + b];
      end
    end
  endfunction

  // New taps of one table word, smoothing ones so that the change shows in
  // unclamped samples
  task new_taps;
    input [11:0] a;
    integer t, b;
    begin
      while (table_word(a) == memory_word(a))
        for (t = 0; t < 3; t = t + 1) begin
          b = 3*(a[2:0] < 3 ? a[2:0] : a[2:0] - 3) + t;
          if (a[2:0] < 3) begin
            if (b < 8)
              table_y[{a[11:3], 3'd0} + b] = $random(rng) % 40;
          end else
            table_c[{a[11:3], 3'd0} + b] = $random(rng) % 40;
        end
    end
  endtask

  // Phase that lane l reads on this header
  function [5:0] header_phase;
    input integer l;
    reg [2:0] slot;
    begin
      slot = head_index == 1 ? l + 3 : l;
      header_phase = ec_load && head_index == 0 && ec_load_slot == slot ? ec_load_phase
                   : phase[{ec_rend, slot}];
    end
  endfunction

  // One engine cycle: the fields set by the caller go out, then return to idle
  task issue;
    reg [5:0] read_phase;
    begin
      cw_valid = 1'b0;
      if (hit_now) begin
        hit_now = 1'b0;
        if (ec_head)
          read_phase = header_phase(hit_lane);
        else
          read_phase = hit_word < 3 ? ec_hph_y[6*hit_lane +: 6] : ec_hph_c[6*hit_lane +: 6];
        hit_addr[hits] = {ec_bank, ec_rend, read_phase, hit_word[2:0]};
        hit_reads[hits] = 0;
        new_taps(hit_addr[hits]);
        cw_valid = 1'b1;
        cw_addr = hit_addr[hits];
        cw_data = table_word(cw_addr);
        unspecified[ec_rend] = 1'b1;
        hits = hits + 1;
        hit_edge = edges + 1;
      end else if (cw_head != cw_tail && cw_gap == 0) begin
        cw_valid = 1'b1;
        cw_addr  = cw_queue[cw_head % 4096];
        cw_data  = table_word(cw_addr);
        cw_head  = cw_head + 1;
        cw_gap   = 7 + ($random(rng) & 3);
      end else if (cw_gap > 0)
        cw_gap = cw_gap - 1;
      model_step;
      @(negedge clk);
      idle;
    end
  endtask

  task idle;
    begin
      ec_valid = 0; ec_head = 0; ec_commit = 0; ec_load = 0;
      ec_vy_valid = 0; ec_vy_first = 0; ec_vy_last = 0;
      ec_vc_valid = 0; ec_vc_first = 0;
      ec_lane = 0; cw_valid = 0;
      ec_hph_y = $random(rng); ec_hph_c = $random(rng);
      tp_y = {6{$random(rng)}}; tp_c = {5{$random(rng)}};
      ec_vy_tap = $random(rng); ec_vc_tap = $random(rng); ec_vc_slot = $random(rng);
      ec_load_slot = $random(rng); ec_load_phase = $random(rng);
      ec_row = $random(rng); ec_rows = $random(rng); ec_col = $random(rng); ec_ctx = $random(rng);
    end
  endtask

  // Random coefficient tables. A phase is either a smoothing filter near unity
  // gain or fully random, which breaks the coefficient rules on purpose.
  // Rendition 3 keeps to smoothing filters so that its outputs are rarely
  // clamped and a wrong coefficient shows.
  task make_tables;
    integer b, r, p, t, total, centre;
    begin
      for (b = 0; b < 2; b = b + 1)
        for (r = 0; r < 4; r = r + 1)
          for (p = 0; p < 64; p = p + 1) begin
            centre = r == 3 || ($random(rng) & 1);
            total = 0;
            for (t = 0; t < 8; t = t + 1) begin
              table_y[{b[0], r[1:0], p[5:0], t[2:0]}] = centre ? ($random(rng) % 24) : $random(rng);
              total = total + signed10(table_y[{b[0], r[1:0], p[5:0], t[2:0]}]);
            end
            if (centre)
              table_y[{b[0], r[1:0], p[5:0], 3'd3}] = table_y[{b[0], r[1:0], p[5:0], 3'd3}] + 256 - total;
            total = 0;
            for (t = 0; t < 6; t = t + 1) begin
              table_c[{b[0], r[1:0], p[5:0], t[2:0]}] = centre ? ($random(rng) % 24) : $random(rng);
              total = total + signed10(table_c[{b[0], r[1:0], p[5:0], t[2:0]}]);
            end
            if (centre)
              table_c[{b[0], r[1:0], p[5:0], 3'd2}] = table_c[{b[0], r[1:0], p[5:0], 3'd2}] + 256 - total;
          end
    end
  endtask

  // Renditions of the test: slot count, slot banks, step, size, base address
  integer rend_slots [0:3];
  integer rend_step  [0:3];
  integer rend_init  [0:3];
  integer rend_rows  [0:3];
  integer rend_width [0:3];
  integer rend_base  [0:3];
  integer rend_done  [0:3];
  integer slot_bank  [0:15];     // {rend, slot}

  function integer row_int;
    input integer rend, r;
    row_int = (rend_init[rend] + r*rend_step[rend]) >>> 16;
  endfunction

  function integer row_phase;
    input integer rend, r;
    row_phase = ((rend_init[rend] + r*rend_step[rend]) >> 10) & 63;
  endfunction

  // One tile row: three headers and the column commands of virtual row v
  task tile_row;
    input integer rend, v;
    input bank;
    integer r, tap, bank_index, q, first_q, c0, h, last_col;
    reg [5:0]  vy_valid, vy_first, vy_last;
    reg [17:0] vy_tap;
    reg [3:0]  vc_valid, vc_first;
    reg [11:0] vc_slot, vc_tap;
    reg [9:0]  row;
    reg        load, commit_here;
    reg [2:0]  load_slot;
    reg [5:0]  load_phase;
    begin
      vy_valid = 0; vy_first = 0; vy_last = 0; vy_tap = 0;
      vc_valid = 0; vc_first = 0; vc_slot = 0; vc_tap = 0;
      row = 0; load = 0; load_slot = 0; load_phase = 0;
      first_q = $random(rng) & 3;
      q = 0;
      for (r = 0; r < rend_rows[rend]; r = r + 1) begin
        bank_index = slot_bank[4*rend + r % rend_slots[rend]];
        tap = v - row_int(rend, r) + 3;
        if (tap >= 0 && tap < 8) begin
          vy_valid[bank_index] = 1'b1;
          vy_first[bank_index] = tap == 0;
          vy_last[bank_index] = tap == 7;
          vy_tap[3*bank_index +: 3] = tap;
          if (tap == 7)
            row = r;
          if (tap == 0) begin
            load = 1'b1;
            load_slot = bank_index;
            load_phase = row_phase(rend, r);
          end
        end
        tap = v - row_int(rend, r) + 2;
        if (tap >= 0 && tap < 6) begin
          k = (first_q + q) % 4;
          vc_valid[k] = 1'b1;
          vc_first[k] = tap == 0;
          vc_slot[3*k +: 3] = bank_index;
          vc_tap[3*k +: 3] = tap;
          q = q + 1;
        end
      end

      // Headers carry the vertical fields of their row, and the load comes
      // with the first one.
      for (h = 0; h < 3; h = h + 1) begin
        ec_head = 1'b1;
        ec_rend = rend;
        ec_bank = bank;
        ec_load = load && h == 0;
        ec_load_slot = load_slot;
        ec_load_phase = load_phase;
        ec_vy_valid = vy_valid; ec_vy_first = vy_first; ec_vy_last = vy_last;
        ec_vy_tap = vy_tap;
        ec_vc_valid = vc_valid; ec_vc_first = vc_first;
        ec_vc_slot = vc_slot; ec_vc_tap = vc_tap;
        hit_now = rend == hit_rend && v == hit_v && hit_header && h == hit_index;
        issue;
      end

      commit_here = 1'b0;
      if (vy_last != 0)
        rend_done[rend] = row + 1;
      for (c0 = 0; c0 < rend_width[rend]; c0 = c0 + 3) begin
        last_col = c0 + 3 >= rend_width[rend];
        ec_valid = 1'b1;
        ec_rend = rend;
        ec_bank = bank;
        ec_col = c0;
        ec_lane = rend_width[rend] - c0 >= 3 ? 3'b111 : rend_width[rend] - c0 == 2 ? 3'b011 : 3'b001;
        ec_ctx = rend_base[rend] + c0 / 3;
        ec_vy_valid = vy_valid; ec_vy_first = vy_first; ec_vy_last = vy_last;
        ec_vy_tap = vy_tap;
        ec_vc_valid = vc_valid; ec_vc_first = vc_first;
        ec_vc_slot = vc_slot; ec_vc_tap = vc_tap;
        ec_row = row;
        if (last_col && (v % 4 == 3) && ($random(rng) & 1)) begin
          ec_commit = 1'b1;
          ec_rows = rend_done[rend];
          commit_here = 1'b1;
        end
        hit_now = rend == hit_rend && v == hit_v && !hit_header && c0 == hit_index;
        if (hit_now && !ec_lane[hit_lane]) begin
          $display("FAIL: hit lane %0d is not active on column %0d", hit_lane, c0);
          failed = failed + 1;
        end
        issue;

        // A hit on the last column of a row goes straight on to the next
        // tile row, so that a read after it belongs to another rendition.
        if (($random(rng) & 15) == 0 && !(rend == hit_rend && v == hit_v && !hit_header))
          issue;
      end

      // Short rows are padded so that one column comes back after 12 cycles
      for (c0 = (rend_width[rend] + 2) / 3; c0 < 9; c0 = c0 + 1)
        issue;

      if (v % 4 == 3 && !commit_here) begin
        ec_commit = 1'b1;
        ec_rend = rend;
        ec_rows = rend_done[rend];
        issue;
      end
    end
  endtask

  // A frame of renditions 0, 2 and 3, interleaved row by row or one after the
  // other. Rendition 3 at step 4 reloads a slot bank on the source row after
  // its last tap, so the second order puts that load right behind the last
  // column that still needs the old coefficients.
  task frame;
    input bank;
    input interleave;
    integer v;
    begin
      for (v = 0; v < 4; v = v + 1)
        unspecified[v] = 1'b0;
      rend_done[0] = 0;
      rend_done[2] = 0;
      rend_done[3] = 0;
      for (v = -3; v <= 17; v = v + 1) begin
        if (v >= row_int(0, 0) - 3 && v <= row_int(0, rend_rows[0] - 1) + 4)
          tile_row(0, v, bank);
        if (interleave && v >= row_int(2, 0) - 3 && v <= row_int(2, rend_rows[2] - 1) + 4)
          tile_row(2, v, bank);
        if (interleave && v >= row_int(3, 0) - 3 && v <= row_int(3, rend_rows[3] - 1) + 4)
          tile_row(3, v, bank);
      end
      if (!interleave) begin
        for (v = -3; v <= 17; v = v + 1)
          if (v >= row_int(2, 0) - 3 && v <= row_int(2, rend_rows[2] - 1) + 4)
            tile_row(2, v, bank);
        for (v = -3; v <= 17; v = v + 1)
          if (v >= row_int(3, 0) - 3 && v <= row_int(3, rend_rows[3] - 1) + 4)
            tile_row(3, v, bank);
      end
    end
  endtask

  // Vertical fields of one luma and one chroma product on slot bank s
  task vertical_on_slot;
    input integer s, luma_tap, chroma_tap, q;
    input first, last;
    begin
      ec_rend = 2'd1;
      ec_bank = 1'b0;
      ec_vy_valid[s] = 1'b1;
      ec_vy_first[s] = first;
      ec_vy_last[s] = last;
      ec_vy_tap[3*s +: 3] = luma_tap;
      ec_vc_valid[q] = 1'b1;
      ec_vc_first[q] = first;
      ec_vc_slot[3*q +: 3] = s;
      ec_vc_tap[3*q +: 3] = chroma_tap;
    end
  endtask

  // Tile row of rendition 1 with one column on slot bank s. A row that
  // starts here loads phase 9 on the first header.
  task column_on_slot;
    input integer s, luma_tap, chroma_tap, q;
    input first, last;
    integer h;
    begin
      for (h = 0; h < 3; h = h + 1) begin
        ec_head = 1'b1;
        ec_load = first && h == 0;
        ec_load_slot = s;
        ec_load_phase = 6'd9;
        vertical_on_slot(s, luma_tap, chroma_tap, q, first, last);
        issue;
      end
      ec_valid = 1'b1;
      ec_col = 11'd3;
      ec_lane = 3'b111;
      ec_ctx = 10'd428;
      ec_row = 10'd77;
      vertical_on_slot(s, luma_tap, chroma_tap, q, first, last);
      issue;
      repeat (11) issue;
    end
  endtask

  task plan_hit;
    input integer rend, v, header, index, lane, word;
    begin
      hit_rend = rend;
      hit_v = v;
      hit_header = header;
      hit_index = index;
      hit_lane = lane;
      hit_word = word;
    end
  endtask

  // A frame with one write to the bank in use in the cycle of a read of the
  // same word, then the same frame again, exact with the new word
  task frame_with_hit;
    input interleave;
    integer first, h, unread;
    begin
      first = hits;
      frame(1'b0, interleave);
      repeat (LATENCY + 4) issue;
      hit_rend = -1;
      count_reads = 1'b1;
      frame(1'b0, interleave);
      repeat (LATENCY + 4) issue;
      count_reads = 1'b0;
      unread = 0;
      for (h = first; h < hits; h = h + 1) begin
        $display("write %0d to bank %0d rendition %0d phase %0d word %0d, read %0d times in the next frame",
                 h, hit_addr[h][11], hit_addr[h][10:9], hit_addr[h][8:3], hit_addr[h][2:0], hit_reads[h]);
        unread = unread + (hit_reads[h] == 0);
      end
      if (hits != first + 1 || unread) begin
        $display("FAIL: the planned write was not made or its word was not read in the next frame");
        failed = failed + 1;
      end
    end
  endtask

  initial begin
    for (i = 0; i < 4; i = i + 1)
      unspecified[i] = 1'b0;
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    if (!$value$plusargs("seed=%d", rng))
      rng = 1;
    for (i = 0; i < 64; i = i + 1) begin
      exp_valid[i] = 0;
      exp_commit[i] = 0;
    end
    idle;
    ec_rend = 0; ec_bank = 0;

    rend_slots[0] = 6; rend_step[0] = 98304;  rend_init[0] = 16384 + 5*1024;
    rend_rows[0] = 8;  rend_width[0] = 32;    rend_base[0] = 0;
    rend_slots[2] = 3; rend_step[2] = 196608; rend_init[2] = 65536 + 37*1024;
    rend_rows[2] = 5;  rend_width[2] = 19;    rend_base[2] = 747;
    for (i = 0; i < 6; i = i + 1)
      slot_bank[i] = i;
    rend_slots[3] = 2; rend_step[3] = 266240; rend_init[3] = 98304 + 3*1024;
    rend_rows[3] = 4;  rend_width[3] = 28;    rend_base[3] = 747;
    slot_bank[8] = 4; slot_bank[9] = 5; slot_bank[10] = 0;
    slot_bank[12] = 1; slot_bank[13] = 2;

    make_tables;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Bank 0 of every rendition first
    queue_table(1'b0, 2'd0);
    queue_table(1'b0, 2'd1);
    queue_table(1'b0, 2'd2);
    queue_table(1'b0, 2'd3);
    while (cw_head != cw_tail)
      issue;
    repeat (4) issue;

    // A frame on bank 0 while bank 1 is written
    queue_table(1'b1, 2'd0);
    queue_table(1'b1, 2'd2);
    queue_table(1'b1, 2'd3);
    frame(1'b0, 1'b1);
    $display("bank 1 writes during the bank 0 frame: %0d of 960", cw_head - 1280);
    while (cw_head != cw_tail)
      issue;
    repeat (4) issue;

    // The same frame on bank 1, with other phases
    rend_init[0] = 16384 + 11*1024;
    rend_init[2] = 65536 + 50*1024;
    rend_init[3] = 98304 + 60*1024;
    frame(1'b1, 1'b0);
    repeat (4) issue;

    // Chroma product on a completing row, slot bank 2, chroma channel 3
    column_on_slot(2, 0, 0, 1, 1'b1, 1'b0);
    column_on_slot(2, 5, 3, 0, 1'b0, 1'b0);
    column_on_slot(2, 7, 5, 3, 1'b0, 1'b1);
    repeat (LATENCY + 4) issue;

    // Writes to bank 0 while it is in use, each in the cycle of a read of
    // the word it writes: the last column of a 720p row with a 360p header
    // right behind it, a 270p header that loads a row phase, a second
    // header of a 360p row and a 360p column in mid-row.
    plan_hit(0, 5, 0, 30, 0, 0);
    frame_with_hit(1'b1);
    plan_hit(3, 6, 1, 0, 2, 3);
    frame_with_hit(1'b1);
    plan_hit(2, 4, 1, 1, 1, 4);
    frame_with_hit(1'b0);
    plan_hit(2, 7, 0, 9, 2, 2);
    frame_with_hit(1'b0);
    $display("writes in the cycle of a read of their word %0d, seen at the memories %0d, live collisions %0d of %0d, %0d of them unplanned",
             hits, hits_seen, live_collisions, collisions, stray_collisions);
    $display("unspecified samples %0d, exact samples of other renditions beside them %0d",
             free_samples, exact_beside_hit);
    if (hits_seen != hits || stray_collisions || free_samples == 0 || exact_beside_hit == 0) begin
      $display("FAIL: a write missed its read cycle, or a live collision was not planned");
      failed = failed + 1;
    end

    $display("samples %0d of %0d, commits %0d of %0d, wraps %0d, unclamped luma %0d, chroma on a last row %0d",
             samples_checked, samples_expected, commits_checked, commits_expected,
             wraps, inner_samples, chroma_on_last);
    if (samples_checked != samples_expected || commits_checked != commits_expected) begin
      $display("FAIL: not every expected output was seen");
      failed = failed + 1;
    end
    if (wraps == 0 || inner_samples == 0 || chroma_on_last != 3) begin
      $display("FAIL: the stimulus missed a case (wrap, unclamped sample or chroma on a last row)");
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
