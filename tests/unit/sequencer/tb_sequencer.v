`default_nettype none
`timescale 1ns / 1ps

// Drives frames into scl_sequencer and logs its requests, commands and picks
// for check_sequencer.py. The case comes from case.vh, written by the runner.
module tb_sequencer;

  `include "case.vh"

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5 clk = ~clk;

  reg         frame_start = 1'b0;
  reg         fr_kept = 1'b0;
  reg         fr_locked = 1'b0;
  reg         fr_restart = 1'b0;
  reg  [11:0] rows_written = START_COUNT;
  reg  [11:0] fr_base = 12'd0;
  reg  [3:0]  port_running = 4'd0;
  reg  [10:0] played [0:3];
  wire [11:0] rows_needed;

  wire        rq_valid, rq_head;
  wire [13:0] rq_base;
  wire [10:0] rq_width;
  wire [2:0]  rq_lane, rq_cr;
  wire [38:0] rq_xl;
  wire [35:0] rq_xc;

  wire        ec_valid, ec_head, ec_commit, ec_bank, ec_load;
  wire [1:0]  ec_rend;
  wire [10:0] ec_col, ec_rows;
  wire [2:0]  ec_lane, ec_load_slot;
  wire [9:0]  ec_ctx, ec_row;
  wire [17:0] ec_hph_y, ec_hph_c, ec_vy_tap;
  wire [5:0]  ec_vy_valid, ec_vy_first, ec_vy_last, ec_load_phase;
  wire [3:0]  ec_vc_valid, ec_vc_first;
  wire [11:0] ec_vc_slot, ec_vc_tap;
  wire [31:0] st_busy, st_frame_cycles;
  wire [41:0] ec_lane_cmd;

  scl_sequencer dut (
    .clk (clk), .rst (rst),
    .frame_start ({4{frame_start}}), .fr_kept (fr_kept), .fr_locked (fr_locked), .fr_restart (fr_restart),
    .rows_written (rows_written), .fr_base (fr_base), .rows_needed (rows_needed),
    .port_running (port_running), .played ({played[3], played[2], played[1], played[0]}),
    .cfg_src_width (SRC_W), .cfg_src_height (SRC_H), .cfg_coef_bank (COEF_BANK),
    .cfg_out_width0 (OUT_W0), .cfg_out_width1 (OUT_W1), .cfg_out_width2 (OUT_W2), .cfg_out_width3 (OUT_W3),
    .cfg_out_height0 (OUT_H0), .cfg_out_height1 (OUT_H1), .cfg_out_height2 (OUT_H2), .cfg_out_height3 (OUT_H3),
    .cfg_h_step0 (H_STEP0), .cfg_h_step1 (H_STEP1), .cfg_h_step2 (H_STEP2), .cfg_h_step3 (H_STEP3),
    .cfg_h_init0 (H_INIT0), .cfg_h_init1 (H_INIT1), .cfg_h_init2 (H_INIT2), .cfg_h_init3 (H_INIT3),
    .cfg_v_step0 (V_STEP0), .cfg_v_step1 (V_STEP1), .cfg_v_step2 (V_STEP2), .cfg_v_step3 (V_STEP3),
    .cfg_v_init0 (V_INIT0), .cfg_v_init1 (V_INIT1), .cfg_v_init2 (V_INIT2), .cfg_v_init3 (V_INIT3),
    .cfg_line_len0 (LINE_LEN0), .cfg_line_len1 (LINE_LEN1), .cfg_line_len2 (LINE_LEN2), .cfg_line_len3 (LINE_LEN3),
    .cfg_win_x0 (WIN_X0), .cfg_win_width (WIN_WIDTH),
    .rq_valid (rq_valid), .rq_head (rq_head), .rq_base (rq_base), .rq_width (rq_width), .rq_lane (rq_lane),
    .rq_xl (rq_xl), .rq_xc (rq_xc), .rq_cr (rq_cr),
    .ec_valid (ec_valid), .ec_head (ec_head), .ec_commit (ec_commit), .ec_rend (ec_rend),
    .ec_bank (ec_bank), .ec_col (ec_col), .ec_lane (ec_lane), .ec_ctx (ec_ctx),
    .ec_hph_y (ec_hph_y), .ec_hph_c (ec_hph_c),
    .ec_vy_valid (ec_vy_valid), .ec_vy_first (ec_vy_first), .ec_vy_last (ec_vy_last), .ec_vy_tap (ec_vy_tap),
    .ec_vc_valid (ec_vc_valid), .ec_vc_first (ec_vc_first), .ec_vc_slot (ec_vc_slot), .ec_vc_tap (ec_vc_tap),
    .ec_row (ec_row), .ec_load (ec_load), .ec_load_slot (ec_load_slot), .ec_load_phase (ec_load_phase),
    .ec_rows (ec_rows), .ec_lane_cmd (ec_lane_cmd),
    .st_busy (st_busy), .st_frame_cycles (st_frame_cycles)
  );

  integer log;
  integer cycle = 0;
  integer frame;
  integer t;
  integer rend;
  integer frame_begin = 0;
  integer row_in_frame = 0;
  reg [11:0] last_written;
  reg [43:0] last_played;
  reg [3:0]  last_running;
  reg [11:0] last_needed;

  // source rows and ports
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && cycle - frame_begin >= ROW_DELAY && row_in_frame < SRC_H &&
        (cycle - frame_begin - ROW_DELAY) % ROW_CYCLES[frame*32 +: 32] == 0) begin
      rows_written <= rows_written + 12'd1;
      row_in_frame <= row_in_frame + 1;
    end
    for (rend = 0; rend < 4; rend = rend + 1)
      if (!rst && cycle - frame_begin >= PLAY_START &&
          cycle - frame_begin - PLAY_START >= played[rend] * PLAY_PERIOD[rend*32 +: 32] + PLAY_ACTIVE[rend*32 +: 32] &&
          played[rend] < OUT_H[rend*10 +: 10])
        played[rend] <= played[rend] + 11'd1;
  end

  // log
  always @(posedge clk) begin
    if (!rst && ^{rq_valid, rq_head, rq_base, rq_width, rq_lane, rq_xl, rq_xc, rq_cr, ec_valid, ec_head, ec_commit,
                 ec_rend, ec_bank, ec_col, ec_lane, ec_ctx, ec_hph_y, ec_hph_c, ec_vy_valid, ec_vy_first,
                 ec_vy_last, ec_vy_tap, ec_vc_valid, ec_vc_first, ec_vc_slot, ec_vc_tap, ec_row, ec_load,
                 ec_load_slot, ec_load_phase, ec_rows, rows_needed, st_busy, st_frame_cycles} === 1'bx)
      $fwrite(log, "U %0d\n", cycle);
    if (!rst && ec_lane_cmd !== {3{ec_head, ec_rend, ec_bank, ec_load, ec_load_slot, ec_load_phase}})
      $fwrite(log, "K %0d\n", cycle);
    if (!rst) begin
      if (rq_valid && !QUIET)
        $fwrite(log, "Q %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, rq_head, rq_base, rq_lane, rq_xl, rq_xc, rq_cr,
                rq_width);
      if ((ec_valid || ec_head) && !QUIET || ec_commit)
        $fwrite(log, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                cycle, ec_valid, ec_head, ec_commit, ec_rend, ec_bank, ec_col, ec_lane, ec_ctx,
                ec_hph_y, ec_hph_c, ec_vy_valid, ec_vy_first, ec_vy_last, ec_vy_tap,
                ec_vc_valid, ec_vc_first, ec_vc_slot, ec_vc_tap, ec_row, ec_load, ec_load_slot,
                ec_load_phase, ec_rows);
      if (dut.state == dut.ST_PICK && dut.pick_take)
        $fwrite(log, "P %0d %0d\n", cycle, dut.sc_rend);
      if (dut.state == dut.ST_END)
        $fwrite(log, "E %0d\n", cycle);
      if (rows_written != last_written)
        $fwrite(log, "W %0d %0d\n", cycle, rows_written);
      if ({played[3], played[2], played[1], played[0]} != last_played || port_running != last_running)
        $fwrite(log, "Y %0d %0d %0d %0d %0d %0d\n", cycle, port_running, played[0], played[1], played[2], played[3]);
      if (rows_needed != last_needed)
        $fwrite(log, "N %0d %0d\n", cycle, rows_needed);
    end
    last_written <= rows_written;
    last_played  <= {played[3], played[2], played[1], played[0]};
    last_running <= port_running;
    last_needed  <= rows_needed;
  end

  initial begin
    log = $fopen("seq.log", "w");
    for (rend = 0; rend < 4; rend = rend + 1)
      played[rend] = 11'd0;
    last_written = 12'hfff;
    last_played  = 44'd0;
    last_running = 4'd0;
    last_needed  = 12'hfff;
    frame = 0;
    // The command fields behind the valid bits have no reset and fill from
    // reset registers in nine cycles, so reset is held for ten.
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (20) @(posedge clk);

    for (frame = 0; frame < FRAMES; frame = frame + 1) begin
      // cfg and flags are set the cycle before the pulse
      fr_locked    <= FR_LOCKED[frame];
      fr_kept      <= FR_KEPT[frame];
      fr_restart   <= (frame == 0);
      port_running <= FR_RUNNING[frame*4 +: 4];
      fr_base      <= rows_written;
      @(posedge clk);
      frame_start  <= 1'b1;
      frame_begin  <= cycle;
      row_in_frame <= 0;
      for (rend = 0; rend < 4; rend = rend + 1)
        played[rend] <= 11'd0;
      $fwrite(log, "F %0d %0d %0d %0d %0d\n", cycle, FR_LOCKED[frame], FR_KEPT[frame], FR_RUNNING[frame*4 +: 4], rows_written);
      @(posedge clk);
      frame_start <= 1'b0;
      if (FR_DROP_AT[frame*32 +: 32] != 0) begin
        repeat (FR_DROP_AT[frame*32 +: 32]) @(posedge clk);
        port_running <= port_running & ~FR_DROP_MASK[frame*4 +: 4];
        for (t = FR_DROP_AT[frame*32 +: 32]; t < FRAME_CYCLES - 1; t = t + 1)
          @(posedge clk);
      end else begin
        repeat (FRAME_CYCLES - 1) @(posedge clk);
      end
      $fwrite(log, "S %0d %0d %0d %0d\n", cycle, dut.state, st_busy, st_frame_cycles);
    end

    // one more pulse publishes the last frame's counts
    @(posedge clk);
    frame_start <= 1'b1;
    $fwrite(log, "X %0d\n", cycle);
    @(posedge clk);
    frame_start <= 1'b0;
    repeat (3) @(posedge clk);
    $fwrite(log, "T %0d %0d %0d\n", cycle, st_busy, st_frame_cycles);
    $fclose(log);
    $finish;
  end

endmodule

`default_nettype wire
