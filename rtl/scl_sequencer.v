`default_nettype none

// Steps the engine through tiles. At each frame start we derive every
// rendition's band range and split column, then the scheduler picks one tile at
// a time. A tile restores the band-start vertical state of its rendition, runs
// its virtual rows and, if it is the right tile, commits the advanced state.
// The datapath command follows each stripe request STRIPE_LAT cycles later, and
// the vertical tap decode is done on the way. The frame start comes in four
// copies (control, band state, scheduler, counts), because one net to every
// enable of the unit spans its whole side of the die.
module scl_sequencer (
  input  wire        clk,
  input  wire        rst,

  input  wire [3:0]  frame_start,
  input  wire        fr_kept,
  input  wire        fr_locked,
  input  wire        fr_restart,
  input  wire [11:0] rows_written,
  input  wire [11:0] fr_base,
  output reg  [11:0] rows_needed,
  input  wire [3:0]  port_running,
  input  wire [43:0] played,

  input  wire [10:0] cfg_src_width,
  input  wire [10:0] cfg_src_height,
  input  wire [3:0]  cfg_coef_bank,
  input  wire [10:0] cfg_out_width0,
  input  wire [10:0] cfg_out_width1,
  input  wire [10:0] cfg_out_width2,
  input  wire [10:0] cfg_out_width3,
  input  wire [9:0]  cfg_out_height0,
  input  wire [9:0]  cfg_out_height1,
  input  wire [9:0]  cfg_out_height2,
  input  wire [9:0]  cfg_out_height3,
  input  wire [31:0] cfg_h_step0,
  input  wire [31:0] cfg_h_step1,
  input  wire [31:0] cfg_h_step2,
  input  wire [31:0] cfg_h_step3,
  input  wire [31:0] cfg_h_init0,
  input  wire [31:0] cfg_h_init1,
  input  wire [31:0] cfg_h_init2,
  input  wire [31:0] cfg_h_init3,
  input  wire [31:0] cfg_v_step0,
  input  wire [31:0] cfg_v_step1,
  input  wire [31:0] cfg_v_step2,
  input  wire [31:0] cfg_v_step3,
  input  wire [31:0] cfg_v_init0,
  input  wire [31:0] cfg_v_init1,
  input  wire [31:0] cfg_v_init2,
  input  wire [31:0] cfg_v_init3,
  input  wire [12:0] cfg_line_len0,
  input  wire [12:0] cfg_line_len1,
  input  wire [12:0] cfg_line_len2,
  input  wire [12:0] cfg_line_len3,
  input  wire [43:0] cfg_win_x0,
  input  wire [43:0] cfg_win_width,

  output reg         rq_valid,
  output reg         rq_head,
  output reg  [13:0] rq_base,
  output reg  [2:0]  rq_lane,
  output reg  [38:0] rq_xl,
  output reg  [35:0] rq_xc,
  output reg  [2:0]  rq_cr,
  output reg  [10:0] rq_width,

  output wire        ec_valid,
  output wire        ec_head,
  output wire        ec_commit,
  output wire [1:0]  ec_rend,
  output wire        ec_bank,
  output wire [10:0] ec_col,
  output wire [2:0]  ec_lane,
  output wire [9:0]  ec_ctx,
  output wire [17:0] ec_hph_y,
  output wire [17:0] ec_hph_c,
  output wire [5:0]  ec_vy_valid,
  output wire [5:0]  ec_vy_first,
  output wire [5:0]  ec_vy_last,
  output wire [17:0] ec_vy_tap,
  output wire [3:0]  ec_vc_valid,
  output wire [3:0]  ec_vc_first,
  output wire [11:0] ec_vc_slot,
  output wire [11:0] ec_vc_tap,
  output wire [9:0]  ec_row,
  output wire        ec_load,
  output wire [2:0]  ec_load_slot,
  output wire [5:0]  ec_load_phase,
  output wire [10:0] ec_rows,
  output reg  [41:0] ec_lane_cmd,

  output reg  [31:0] st_busy,
  output reg  [31:0] st_frame_cycles
);

  // Every locked frame is set up from scratch at its start, so the restart
  // mark needs no action of its own.
  wire unused_restart = fr_restart;

  // The reset is taken through one register a group of flops, because a
  // single copy reached every flop of the unit across seven RAM and
  // multiplier rows. The unit therefore leaves reset a cycle after the other
  // engine units, which is before a frame start can reach it.
  reg       rst_control, rst_main, rst_pipe, rst_count, rst_sched;
  reg [3:0] rst_band;

  (* keep *) always @(posedge clk) rst_control <= rst;
  (* keep *) always @(posedge clk) rst_main    <= rst;
  (* keep *) always @(posedge clk) rst_pipe    <= rst;
  (* keep *) always @(posedge clk) rst_count   <= rst;
  (* keep *) always @(posedge clk) rst_sched   <= rst;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : g_band_reset
      (* keep *) always @(posedge clk) rst_band[c] <= rst;
    end
  endgenerate

  wire start_ctrl  = frame_start[0];
  wire start_band  = frame_start[1];
  wire start_sched = frame_start[2];
  wire start_count = frame_start[3];

  localparam [3:0] ST_IDLE   = 4'd0,
                   ST_LOAD0  = 4'd1,
                   ST_LOAD1  = 4'd2,
                   ST_CALC   = 4'd3,
                   ST_SIZE   = 4'd4,
                   ST_BAND   = 4'd5,
                   ST_SPAN   = 4'd6,
                   ST_STORE  = 4'd7,
                   ST_PICK   = 4'd8,
                   ST_REST0  = 4'd9,
                   ST_REST1  = 4'd10,
                   ST_HEAD   = 4'd11,
                   ST_COL    = 4'd12,
                   ST_END    = 4'd13,
                   ST_RELOAD = 4'd14;

  // rendition tables
  function [2:0] slot_count(input [1:0] rend);
    case (rend)
      2'd0:    slot_count = 3'd6;
      2'd1:    slot_count = 3'd4;
      2'd2:    slot_count = 3'd3;
      default: slot_count = 3'd2;
    endcase
  endfunction

  function [9:0] ctx_base(input [1:0] rend);
    case (rend)
      2'd0:    ctx_base = 10'd0;
      2'd1:    ctx_base = 10'd427;
      default: ctx_base = 10'd747;
    endcase
  endfunction

  function [2:0] slot_bank(input [1:0] rend, input [2:0] slot);
    case (rend)
      2'd0, 2'd1: slot_bank = slot;
      2'd2:       slot_bank = (slot == 3'd0) ? 3'd4 : (slot == 3'd1) ? 3'd5 : 3'd0;
      default:    slot_bank = (slot == 3'd0) ? 3'd1 : 3'd2;
    endcase
  endfunction

  wire [10:0] out_width  [0:3];
  wire [9:0]  out_height [0:3];
  wire [31:0] h_step     [0:3];
  wire [31:0] h_init     [0:3];
  wire [31:0] v_step     [0:3];
  wire [31:0] v_init     [0:3];
  wire [10:0] win_x0     [0:3];
  wire [10:0] win_width  [0:3];

  assign out_width[0]  = cfg_out_width0;
  assign out_width[1]  = cfg_out_width1;
  assign out_width[2]  = cfg_out_width2;
  assign out_width[3]  = cfg_out_width3;
  assign out_height[0] = cfg_out_height0;
  assign out_height[1] = cfg_out_height1;
  assign out_height[2] = cfg_out_height2;
  assign out_height[3] = cfg_out_height3;
  assign h_step[0]     = cfg_h_step0;
  assign h_step[1]     = cfg_h_step1;
  assign h_step[2]     = cfg_h_step2;
  assign h_step[3]     = cfg_h_step3;
  assign h_init[0]     = cfg_h_init0;
  assign h_init[1]     = cfg_h_init1;
  assign h_init[2]     = cfg_h_init2;
  assign h_init[3]     = cfg_h_init3;
  assign v_step[0]     = cfg_v_step0;
  assign v_step[1]     = cfg_v_step1;
  assign v_step[2]     = cfg_v_step2;
  assign v_step[3]     = cfg_v_step3;
  assign v_init[0]     = cfg_v_init0;
  assign v_init[1]     = cfg_v_init1;
  assign v_init[2]     = cfg_v_init2;
  assign v_init[3]     = cfg_v_init3;
  assign win_x0[0]     = cfg_win_x0[10:0];
  assign win_x0[1]     = cfg_win_x0[21:11];
  assign win_x0[2]     = cfg_win_x0[32:22];
  assign win_x0[3]     = cfg_win_x0[43:33];
  assign win_width[0]  = cfg_win_width[10:0];
  assign win_width[1]  = cfg_win_width[21:11];
  assign win_width[2]  = cfg_win_width[32:22];
  assign win_width[3]  = cfg_win_width[43:33];

  wire [10:0] src_last  = cfg_src_height - 11'd1;
  wire [9:0]  half_width = cfg_src_width[10:1];
  wire        unused_width = cfg_src_width[0];

  reg [3:0] state;
  reg [3:0] state_next;

  // per-rendition state, band-start copy
  reg [8:0]  band_index  [0:3];
  reg [8:0]  band_final  [0:3];
  reg [15:0] row_high    [0:3];
  reg [15:0] start_row   [0:3];
  reg [13:0] start_base  [0:3];
  reg [10:0] rows_done   [0:3];
  reg [2:0]  start_slot  [0:3];
  reg [31:0] start_pos   [0:3];
  reg [10:0] band_row    [0:3];
  reg [10:0] band_rows   [0:3];
  reg [10:0] split_col   [0:3];
  reg [9:0]  split_ctx   [0:3];
  reg [31:0] right_hpos  [0:3];
  reg [31:0] v_step3     [0:3];
  reg [31:0] v_step5     [0:3];
  reg [31:0] h_step3     [0:3];
  reg [3:0]  right_side;
  reg [5:0]  reload_mask [0:3];
  reg [3:0]  active;
  reg [3:0]  run_mask;
  reg [2:0]  tag;

  // frame setup
  reg [1:0]  init_rend;
  reg [3:0]  init_count;
  reg [10:0] init_width;
  reg [9:0]  init_height;
  reg [31:0] init_hstep;
  reg [31:0] init_vstep;
  reg [31:0] init_vinit;
  reg [9:0]  init_x0;
  reg [11:0] div_num;
  reg [3:0]  div_rem;
  reg [8:0]  div_quot;
  reg [31:0] mul_acc;
  reg [31:0] mul_part;
  reg [9:0]  mul_bits;
  reg [13:0] ring_acc;
  reg [10:0] ring_bits;
  reg [15:0] init_low;
  reg [15:0] init_high;
  reg [8:0]  init_final;
  reg [10:0] init_row;

  wire [15:0] vinit_row = init_vinit[31:16] - 16'd3;
  wire [10:0] first_src = vinit_row[15] ? 11'd0 :
                          (vinit_row > {5'd0, src_last}) ? src_last : vinit_row[10:0];
  wire [4:0]  div_try   = {div_rem, div_num[11]};
  wire [14:0] ring_next = {ring_acc, 1'b0} + (ring_bits[10] ? {5'd0, half_width} : 15'd0);
  wire [13:0] ring_crop = ring_acc + {4'd0, init_x0};
  reg  [15:0] init_top;
  reg  [15:0] init_up;
  wire [15:0] init_span = $signed(init_top - init_low) >>> 2;

  // tile working state
  reg [1:0]  rend;
  reg        side;
  reg        bank;
  reg [9:0]  height;
  reg [2:0]  slots;
  reg [31:0] vstep;
  reg [31:0] vstep3;
  reg [31:0] vstep5;
  reg [31:0] hstep;
  reg [31:0] hstep3;
  reg [31:0] tile_hpos   [0:3];
  reg [10:0] tile_col;
  reg [10:0] tile_end;
  reg [11:0] tile_width;
  reg [9:0]  tile_ctx;
  reg [15:0] row_end;
  reg [15:0] vrow;
  reg [13:0] base;
  reg [10:0] row_low;
  reg [2:0]  slot_low;
  reg [31:0] pos         [0:5];
  reg [31:0] hpos        [0:3];
  reg [10:0] col;
  reg [11:0] remaining;
  reg        col_more;
  reg [9:0]  ctx;
  reg [1:0]  head_count;
  reg [5:0]  reload_bits;
  reg [3:0]  col_count;

  // vertical decode results
  reg [15:0] dec_diff  [0:5];
  reg [5:0]  dec_ok;
  reg [2:0]  dec_bank  [0:5];
  reg [5:0]  dec_phase [0:5];
  reg [9:0]  dec_row;
  reg [3:0]  slot_sum  [0:5];

  reg  row_completes;
  reg  reload_hit;
  reg  [2:0] reload_slot;
  reg  [3:0]  band_progress;
  reg  [2:0]  start_held;
  reg         start_found;

  // row starting on this virtual row and the band row whose slot it takes
  reg  [2:0] start_index;
  reg        start_hit;
  reg  [2:0] reload_index;
  integer    n;

  always @* begin
    start_index = 3'd0;
    start_hit   = 1'b0;
    for (n = 0; n < 6; n = n + 1)
      if (dec_ok[n] && dec_diff[n] == 16'hfffd) begin
        start_index = n[2:0];
        start_hit   = 1'b1;
      end
    reload_index = 3'd0;
    for (n = 5; n >= 0; n = n - 1)
      if (reload_bits[n])
        reload_index = n[2:0];
  end

  // These are ready three cycles into a tile row and used at its end.
  wire [4:0] reload_offset = {1'b0, band_progress} + {2'd0, start_held} - {2'd0, slots};

  always @(posedge clk) begin
    row_completes <= dec_ok[0] && (dec_diff[0] == 16'd4);
    start_held    <= start_index;
    start_found   <= start_hit;
    reload_hit    <= start_found && !reload_offset[4] && reload_offset < 5'd6;
    reload_slot   <= reload_offset[2:0];
  end

  // scheduler link
  wire        sc_valid;
  wire [2:0]  sc_tag;
  wire        sc_any;
  wire [1:0]  sc_rend;
  wire [5:0]  sc_rend_copy;
  wire        pick_fresh = sc_valid && (sc_tag == tag);
  wire        pick_take  = pick_fresh && sc_any && active[sc_rend];

  wire [43:0] sq_band_row  = {band_row[3], band_row[2], band_row[1], band_row[0]};
  wire [43:0] sq_band_rows = {band_rows[3], band_rows[2], band_rows[1], band_rows[0]};
  wire [43:0] sq_rows_done = {rows_done[3], rows_done[2], rows_done[1], rows_done[0]};

  scl_scheduler scheduler (
    .clk          (clk),
    .rst          (rst_sched),
    .frame_start  (start_sched),
    .rows_written (rows_written),
    .fr_base      (fr_base),
    .port_running (port_running),
    .played       (played),
    .line_len     ({cfg_line_len3, cfg_line_len2, cfg_line_len1, cfg_line_len0}),
    .sq_active    (active),
    .sq_tag       (tag),
    .sq_band_row  (sq_band_row),
    .sq_band_rows (sq_band_rows),
    .sq_rows_done (sq_rows_done),
    .sc_valid     (sc_valid),
    .sc_tag       (sc_tag),
    .sc_any       (sc_any),
    .sc_rend      (sc_rend),
    .sc_rend_copy (sc_rend_copy)
  );

  // rows the next band completes
  // The flags are registered from the state before the last row's advance,
  // so the row completing at the end of the tile shifts them by one.
  reg  [8:0]  band_cur;
  reg         next_final;
  reg         band_last;
  reg         commit_now;
  reg         row_ending;
  reg  [10:0] next_row;
  wire [15:0] next_up = row_end + 16'd4;
  reg  [10:0] rows_left;
  reg  [5:0]  next_below;
  reg  [5:0]  rows_valid;
  reg         last_row;
  reg         base_step;
  reg  [13:0] base_next;
  reg  [10:0] next_count;
  integer     k;

  always @(posedge clk) begin
    for (k = 0; k < 6; k = k + 1) begin
      next_below[k] <= $signed(pos[k][31:16]) <= $signed(row_end);
      rows_valid[k] <= rows_left > k[10:0];
    end
    last_row  <= (vrow == row_end);
    base_step <= !vrow[15] && vrow < {5'd0, src_last};
    base_next <= (base + {4'd0, half_width} >= 14'd10240) ? base + {4'd0, half_width} - 14'd10240
                                                          : base + {4'd0, half_width};
  end

  wire [5:0] next_flags = row_completes ? {1'b0, next_below[5:1] & rows_valid[5:1]} : next_below & rows_valid;

  always @* begin
    if (&next_flags)
      next_count = 11'd6;
    else if (&next_flags[4:0])
      next_count = 11'd5;
    else if (&next_flags[3:0])
      next_count = 11'd4;
    else if (&next_flags[2:0])
      next_count = 11'd3;
    else if (&next_flags[1:0])
      next_count = 11'd2;
    else
      next_count = {10'd0, next_flags[0]};
  end

  // at most one row left to reload, without the index decode
  reg     reload_single;
  reg     reload_seen;
  integer r;

  always @* begin
    reload_single = 1'b1;
    reload_seen   = 1'b0;
    for (r = 0; r < 6; r = r + 1) begin
      if (reload_seen && reload_bits[r])
        reload_single = 1'b0;
      reload_seen = reload_seen | reload_bits[r];
    end
  end

  wire reload_none = reload_bits == 6'd0;

  // next state
  always @* begin
    state_next = state;
    if (rst_control)
      state_next = ST_IDLE;
    else if (start_ctrl)
      state_next = ST_LOAD0;
    else
      case (state)
        ST_IDLE:   ;
        ST_LOAD0:  state_next = ST_LOAD1;
        ST_LOAD1:  state_next = ST_CALC;
        ST_CALC:   if (init_count == 4'd11) state_next = ST_SIZE;
        ST_SIZE:   state_next = ST_BAND;
        ST_BAND:   state_next = ST_SPAN;
        ST_SPAN:   state_next = ST_STORE;
        ST_STORE:  state_next = (init_rend == 2'd3) ? ST_PICK : ST_LOAD0;
        ST_PICK:   if (active == 4'd0) state_next = ST_IDLE;
                   else if (pick_take) state_next = ST_REST0;
        ST_REST0:  state_next = ST_REST1;
        ST_REST1:  state_next = side ? ST_RELOAD : ST_HEAD;
        ST_RELOAD: if (reload_none || (head_count == 2'd2 && reload_single))
                     state_next = ST_HEAD;
        ST_HEAD:   if (head_count == 2'd2) state_next = ST_COL;
        ST_COL:    if (row_ending) state_next = last_row ? ST_END : ST_HEAD;
        ST_END:    state_next = ST_PICK;
        default:   state_next = ST_IDLE;
      endcase
  end

  // The vertical and horizontal position registers, the setup arithmetic and
  // the restore selection take their own copies of the state, and the frame
  // setup its own copies of the rendition it reads, so that no single bit
  // drives every mux of the unit. Each copy is kept, because synthesis would
  // merge identical registers.
  reg [3:0] state_vert, state_horz, state_setup, state_select;
  reg [1:0] rend_vert, rend_horz;
  reg [1:0] init_size, init_vert;
  wire      rend_load = !rst_control && !start_ctrl && state == ST_PICK && active != 4'd0 && pick_take;
  wire      init_next = !rst_control && !start_band && state == ST_STORE;

  (* keep *) always @(posedge clk) state      <= state_next;
  (* keep *) always @(posedge clk) state_vert <= state_next;
  (* keep *) always @(posedge clk) state_horz <= state_next;
  (* keep *) always @(posedge clk) state_setup <= state_next;
  (* keep *) always @(posedge clk) state_select <= state_next;

  (* keep *)
  always @(posedge clk)
    if (rst_control)
      rend <= 2'd0;
    else if (rend_load)
      rend <= sc_rend;

  // one-hot rendition for the per-rendition flag and slot writes
  reg [3:0] rend_hot;
  integer   h;

  (* keep *)
  always @(posedge clk)
    if (rst_control)
      rend_hot <= 4'd1;
    else if (rend_load)
      rend_hot <= 4'd1 << sc_rend;

  (* keep *)
  always @(posedge clk)
    if (rst_control)
      rend_vert <= 2'd0;
    else if (rend_load)
      rend_vert <= sc_rend;

  (* keep *)
  always @(posedge clk)
    if (rst_control)
      rend_horz <= 2'd0;
    else if (rend_load)
      rend_horz <= sc_rend;

  (* keep *)
  always @(posedge clk)
    if (!rst_control && start_band)
      init_rend <= 2'd0;
    else if (init_next)
      init_rend <= init_rend + 2'd1;

  (* keep *)
  always @(posedge clk)
    if (!rst_control && start_band)
      init_size <= 2'd0;
    else if (init_next)
      init_size <= init_size + 2'd1;

  (* keep *)
  always @(posedge clk)
    if (!rst_control && start_band)
      init_vert <= 2'd0;
    else if (init_next)
      init_vert <= init_vert + 2'd1;

  // Vertical steps and positions of the in-flight rows. These and the
  // horizontal positions are loaded again by every tile, so they take no
  // reset or frame-start gate.
  always @(posedge clk)
    case (state_vert)
      ST_REST0: begin
        height <= out_height[rend_vert];
        vstep  <= v_step[rend_vert];
        vstep3 <= v_step3[rend_vert];
        vstep5 <= v_step5[rend_vert];
        pos[0] <= start_pos[rend_vert];
      end
      ST_REST1: begin
        pos[1] <= pos[0] + vstep;
        pos[2] <= pos[0] + {vstep[30:0], 1'b0};
        pos[3] <= pos[0] + vstep3;
        pos[4] <= pos[0] + {vstep[29:0], 2'b00};
        pos[5] <= pos[0] + vstep5;
      end
      ST_COL:
        if (row_ending && row_completes) begin
          pos[0] <= pos[1];
          pos[1] <= pos[2];
          pos[2] <= pos[3];
          pos[3] <= pos[4];
          pos[4] <= pos[5];
          pos[5] <= pos[5] + vstep;
        end
      default: ;
    endcase

  // window width of the tile, sent with its headers
  always @(posedge clk)
    if (rst_pipe)
      rq_width <= 11'd0;
    else if (state_horz == ST_REST0)
      rq_width <= win_width[rend_horz];

  // horizontal steps and positions of the tile start and of the three lanes
  always @(posedge clk)
    case (state_horz)
      ST_REST0: begin
        hstep        <= h_step[rend_horz];
        hstep3       <= h_step3[rend_horz];
        tile_hpos[1] <= right_side[rend_horz] ? right_hpos[rend_horz] : h_init[rend_horz];
      end
      ST_REST1: begin
        tile_hpos[0] <= tile_hpos[1] - hstep;
        tile_hpos[2] <= tile_hpos[1] + hstep;
        tile_hpos[3] <= tile_hpos[1] + {hstep[30:0], 1'b0};
      end
      ST_HEAD: begin
        hpos[0] <= tile_hpos[0];
        hpos[1] <= tile_hpos[1];
        hpos[2] <= tile_hpos[2];
        hpos[3] <= tile_hpos[3];
      end
      ST_COL:
        if (col_more) begin
          hpos[0] <= hpos[0] + hstep3;
          hpos[1] <= hpos[1] + hstep3;
          hpos[2] <= hpos[2] + hstep3;
          hpos[3] <= hpos[3] + hstep3;
        end
      default: ;
    endcase

  // Restore selection. While the pick is pending, the band-start state of the
  // rendition that the scheduler offers is registered, so the restore reads
  // flops instead of a rendition mux. Nothing writes these arrays in ST_PICK,
  // and the cycle that takes the pick also loads rend from sc_rend.
  reg        sel_right;
  reg        sel_bank;
  reg [10:0] sel_split_col;
  reg [10:0] sel_width;
  reg [9:0]  sel_split_ctx;
  reg [8:0]  sel_index;
  reg [8:0]  sel_final;
  reg [15:0] sel_high;
  reg [15:0] sel_row;
  reg [13:0] sel_base;
  reg [10:0] sel_done;
  reg [2:0]  sel_slot;
  reg [5:0]  sel_reload;

  wire [1:0] offer_tile = sc_rend_copy[1:0];
  wire [1:0] offer_band = sc_rend_copy[3:2];
  wire [1:0] offer_base = sc_rend_copy[5:4];

  always @(posedge clk)
    if (state_select == ST_PICK) begin
      sel_right     <= right_side[offer_tile];
      sel_bank      <= cfg_coef_bank[offer_tile];
      sel_split_col <= split_col[offer_tile];
      sel_width     <= out_width[offer_tile];
      sel_split_ctx <= split_ctx[offer_tile];
      sel_index     <= band_index[offer_band];
      sel_final     <= band_final[offer_band];
      sel_high      <= row_high[offer_band];
      sel_row       <= start_row[offer_band];
      sel_base      <= start_base[offer_base];
      sel_done      <= rows_done[offer_base];
      sel_slot      <= start_slot[offer_base];
      sel_reload    <= reload_mask[offer_base];
    end

  // Frame setup arithmetic, one rendition at a time. A frame start restarts
  // the setup, which loads every one of these registers again before use, so
  // they take their enables from the state alone.
  always @(posedge clk)
    case (state_setup)
      ST_LOAD0: begin
        init_width  <= out_width[init_size];
        init_height <= out_height[init_size];
        init_hstep  <= h_step[init_size];
        init_vstep  <= v_step[init_vert];
        init_vinit  <= v_init[init_vert];
        init_x0     <= win_x0[init_size][10:1];
      end

      ST_LOAD1: begin
        div_num    <= {1'b0, init_width} + 12'd11;
        div_rem    <= 4'd0;
        div_quot   <= 9'd0;
        mul_acc    <= init_vinit;
        mul_part   <= init_vstep;
        mul_bits   <= init_height - 10'd1;
        ring_acc   <= 14'd0;
        ring_bits  <= first_src;
        init_low   <= vinit_row;
        init_count <= 4'd0;
      end

      // split by 12, (height - 1) x v_step and the ring base of the first row
      ST_CALC: begin
        div_num  <= {div_num[10:0], 1'b0};
        div_rem  <= (div_try >= 5'd12) ? div_try[3:0] - 4'd12 : div_try[3:0];
        div_quot <= {div_quot[7:0], div_try >= 5'd12};

        if (mul_bits[0])
          mul_acc <= mul_acc + mul_part;
        mul_part <= {mul_part[30:0], 1'b0};
        mul_bits <= {1'b0, mul_bits[9:1]};

        // ring_next is below 2 x 10240 + 1024, and bit 14 is dropped
        if (init_count < 4'd11) begin
          ring_bits <= {ring_bits[9:0], 1'b0};
          if (ring_next >= 15'd20480)
            ring_acc <= ring_next[13:0] - 14'd4096;
          else if (ring_next >= 15'd10240)
            ring_acc <= ring_next[13:0] - 14'd10240;
          else
            ring_acc <= ring_next[13:0];
        end

        init_count <= init_count + 4'd1;
      end

      // the crop window moves the first row's base by X0 / 2 words
      ST_SIZE: begin
        ring_acc                 <= (ring_crop >= 14'd10240) ? ring_crop - 14'd10240 : ring_crop;
        init_high                <= mul_acc[31:16] + 16'd4;
        split_col[init_rend]     <= {div_quot[8:0], 2'b00} + {1'b0, div_quot[8:0], 1'b0};
        split_ctx[init_rend]     <= ctx_base(init_rend) + {div_quot[8:0], 1'b0};
        v_step3[init_rend]       <= init_vstep + {init_vstep[30:0], 1'b0};
        v_step5[init_rend]       <= init_vstep + {init_vstep[29:0], 2'b00};
        h_step3[init_rend]       <= init_hstep + {init_hstep[30:0], 1'b0};
      end

      // bands count from the first virtual row, the last one holds the
      // bottom source row or the last virtual row
      ST_BAND: begin
        init_top <= ($signed(init_high) < $signed({5'd0, src_last})) ? init_high : {5'd0, src_last};
        init_up  <= init_low + 16'd3;
      end

      ST_SPAN: begin
        init_final <= init_span[15] ? 9'd0 : (init_span[14:9] != 6'd0) ? 9'h1ff : init_span[8:0];
        init_row   <= init_up[15] ? 11'd0 : ($signed(init_up) > $signed({5'd0, src_last})) ? src_last : init_up[10:0];
      end
      default: ;
    endcase

  // Band state that the scheduler reads, per rendition. The band commit
  // enable and row count are registered at the end of the tile's last row,
  // one cycle ahead of the commit, and the frame setup's store of each
  // rendition is decoded one cycle ahead into a one-hot flag.
  reg [3:0]  commit_hit;
  reg [10:0] commit_rows;
  reg [3:0]  store_hot;

  always @(posedge clk)
    store_hot <= (!rst_control && !start_ctrl && state_setup == ST_SPAN) ? 4'd1 << init_rend : 4'd0;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : band
      wire store = store_hot[b];

      always @(posedge clk) begin
        if (rst_band[b] || start_band) begin
          rows_done[b] <= 11'd0;
          band_rows[b] <= 11'd0;
        end else if (store) begin
          rows_done[b] <= 11'd0;
          // Row 0 takes its last tap at vlo + 7, so the first band completes
          // rows only when it is also the last.
          band_rows[b] <= (init_final == 9'd0) ? {1'b0, init_height} : 11'd0;
        end else if (commit_hit[b]) begin
          rows_done[b] <= row_low;
          band_rows[b] <= commit_rows;
        end
      end

      always @(posedge clk) begin
        if (rst_band[b]) begin
          band_row[b]   <= 11'd0;
          band_index[b] <= 9'd0;
        end else if (!start_band && store) begin
          band_row[b]   <= init_row;
          band_index[b] <= 9'd0;
          start_row[b]  <= init_low;
        end else if (!start_band && commit_hit[b]) begin
          band_row[b]   <= next_row;
          band_index[b] <= band_cur + 9'd1;
          start_row[b]  <= vrow;
        end
      end
    end
  endgenerate

  // command bundle before the vertical fields
  localparam CMD_W  = 88;
  localparam VER_W  = 88;
  localparam PIPE_W = CMD_W - 11 + VER_W;

  reg         cmd_valid;
  reg         cmd_head;
  reg         cmd_first;
  reg         cmd_commit;
  reg  [1:0]  cmd_rend;
  reg         cmd_bank;
  reg  [10:0] cmd_col;
  reg  [2:0]  cmd_lane;
  reg  [9:0]  cmd_ctx;
  reg  [17:0] cmd_hph_y;
  reg  [17:0] cmd_hph_c;
  reg  [10:0] cmd_rows;
  reg         cmd_reload;
  reg  [2:0]  cmd_reload_slot;
  reg  [5:0]  cmd_reload_phase;

  // chroma position of each lane, the even column of its pair
  wire [17:0] chroma_pos0 = col[0] ? hpos[0][28:11] : hpos[1][28:11];
  wire [17:0] chroma_pos1 = col[0] ? hpos[2][28:11] : hpos[1][28:11];
  wire [17:0] chroma_pos2 = col[0] ? hpos[2][28:11] : hpos[3][28:11];

  always @(posedge clk) begin
    rq_valid   <= 1'b0;
    rq_head    <= 1'b0;
    cmd_valid  <= 1'b0;
    cmd_head   <= 1'b0;
    cmd_first  <= 1'b0;
    cmd_commit <= 1'b0;
    cmd_reload <= 1'b0;
    commit_now <= 1'b0;
    commit_hit <= 4'd0;
    cmd_rend   <= rend;
    cmd_bank   <= bank;

    if (rst_main) begin
      rq_base    <= 14'd0;
      rq_lane    <= 3'd0;
      rq_xl      <= 39'd0;
      rq_xc      <= 36'd0;
      rq_cr      <= 3'd0;
      cmd_col    <= 11'd0;
      cmd_lane   <= 3'd0;
      cmd_ctx    <= 10'd0;
      cmd_hph_y  <= 18'd0;
      cmd_hph_c  <= 18'd0;
      cmd_rows   <= 11'd0;
      cmd_reload_slot  <= 3'd0;
      cmd_reload_phase <= 6'd0;
      side       <= 1'b0;
      bank       <= 1'b0;
      active     <= 4'd0;
      run_mask   <= 4'd0;
      right_side <= 4'd0;
      tag        <= 3'd0;
    end else if (start_ctrl) begin
      active     <= 4'd0;
      right_side <= 4'd0;
      run_mask   <= {4{fr_locked}} & {{3{fr_kept}}, 1'b1} & port_running;
      tag        <= tag + 3'd1;
    end else begin
      active <= active & port_running;

      case (state)
        ST_IDLE: ;

        ST_STORE: begin
          band_final[init_rend] <= init_final;
          row_high[init_rend]   <= init_high;
          start_base[init_rend] <= ring_acc;
          start_slot[init_rend] <= 3'd0;
          start_pos[init_rend]  <= init_vinit;
          active[init_rend]     <= run_mask[init_rend] & port_running[init_rend];
          tag                   <= tag + 3'd1;
        end

        // restore the band-start state and the tile start position
        ST_REST0: begin
          side     <= sel_right;
          bank     <= sel_bank;
          slots    <= slot_count(rend);
          tile_col <= sel_right ? sel_split_col : 11'd0;
          tile_end <= (sel_right || sel_split_col > sel_width) ? sel_width : sel_split_col;
          tile_ctx <= sel_right ? sel_split_ctx : ctx_base(rend);
          row_end  <= (sel_index == sel_final) ? sel_high : sel_row + 16'd3;
          band_cur <= sel_index;
          next_final <= (sel_index + 9'd1 == sel_final);
          vrow     <= sel_row;
          base     <= sel_base;
          row_low  <= sel_done;
          slot_low <= sel_slot;
          reload_bits <= sel_right ? sel_reload : 6'd0;
          band_progress <= 4'd0;
          for (h = 0; h < 4; h = h + 1)
            if (rend_hot[h] && !sel_right)
              reload_mask[h] <= 6'd0;
        end

        ST_REST1: begin
          tile_width   <= {1'b0, tile_end} - {1'b0, tile_col};
          rows_left    <= {1'b0, height} - row_low;
          band_last    <= (band_cur == sel_final);
          next_row     <= next_up[15] ? 11'd0 : ($signed(next_up) > $signed({5'd0, src_last})) ? src_last : next_up[10:0];
          head_count   <= 2'd0;
        end

        // The left tile may have loaded a new row into the slot bank of a row
        // that completes later in this band, so the right tile first reloads
        // that row's coefficients in header groups of its own.
        ST_RELOAD: begin
          if (reload_bits != 6'd0) begin
            rq_valid         <= 1'b1;
            rq_head          <= 1'b1;
            rq_base          <= base;
            rq_lane          <= 3'd0;
            cmd_head         <= 1'b1;
            cmd_first        <= (head_count == 2'd0);
            cmd_reload       <= 1'b1;
            cmd_reload_slot  <= slot_bank(rend, slot_sum[reload_index][2:0]);
            cmd_reload_phase <= pos[reload_index][15:10];
            head_count       <= head_count + 2'd1;
            if (head_count == 2'd2) begin
              head_count  <= 2'd0;
              reload_bits <= reload_bits & ~(6'd1 << reload_index);
            end
          end
        end

        // tile row header
        ST_HEAD: begin
          rq_valid   <= 1'b1;
          rq_head    <= 1'b1;
          rq_base    <= base;
          rq_lane    <= 3'd0;
          cmd_head   <= 1'b1;
          cmd_first  <= (head_count == 2'd0);
          col        <= tile_col;
          remaining  <= tile_width;
          col_more   <= !tile_width[11] && tile_width != 12'd0;
          ctx        <= tile_ctx;
          col_count  <= 4'd0;
          row_ending <= 1'b0;
          head_count <= head_count + 2'd1;
        end

        // column cycles, padded to 9 so that one context address is revisited
        // no sooner than 12 cycles later
        // col_more is remaining > 0, kept in a flop for the wide enables
        ST_COL: begin
          if (col_more) begin
            col_more  <= remaining > 12'd3;
            rq_valid  <= 1'b1;
            rq_lane   <= {remaining > 12'd2, remaining > 12'd1, 1'b1};
            rq_xl     <= {hpos[3][28:16] - 13'd3, hpos[2][28:16] - 13'd3, hpos[1][28:16] - 13'd3};
            rq_xc     <= {chroma_pos2[17:6] - 12'd2, chroma_pos1[17:6] - 12'd2, chroma_pos0[17:6] - 12'd2};
            rq_cr     <= {col[0], ~col[0], col[0]};
            cmd_valid <= 1'b1;
            cmd_col   <= col;
            cmd_lane  <= {remaining > 12'd2, remaining > 12'd1, 1'b1};
            cmd_ctx   <= ctx;
            cmd_hph_y <= {hpos[3][15:10], hpos[2][15:10], hpos[1][15:10]};
            cmd_hph_c <= {chroma_pos2[5:0], chroma_pos1[5:0], chroma_pos0[5:0]};
            col       <= col + 11'd3;
            ctx       <= ctx + 10'd1;
            remaining <= remaining - 12'd3;
          end
          if (col_count != 4'd8)
            col_count <= col_count + 4'd1;

          // row_ending is predicted a cycle ahead, for remaining <= 3 and a
          // count of 8 on this cycle
          row_ending <= ($signed(remaining) <= 12'sd6) && col_count >= 4'd7;

          if (row_ending) begin
            row_ending <= 1'b0;
            // next virtual row
            vrow       <= vrow + 16'd1;
            head_count <= 2'd0;
            commit_now     <= last_row && side;
            commit_hit     <= (last_row && side) ? 4'd1 << rend : 4'd0;
            commit_rows    <= next_final ? rows_left - {10'd0, row_completes} : next_count;
            if (base_step)
              base <= base_next;
            if (!side && reload_hit)
              for (h = 0; h < 4; h = h + 1)
                if (rend_hot[h])
                  reload_mask[h][reload_slot] <= 1'b1;
            if (row_completes) begin
              row_low  <= row_low + 11'd1;
              band_progress <= band_progress + 4'd1;
              rows_left     <= rows_left - 11'd1;
              slot_low <= (slot_low + 3'd1 == slots) ? 3'd0 : slot_low + 3'd1;
            end
          end
        end

        // tile end, a right tile commits the band below
        ST_END: begin
          if (!side) begin
            right_side       <= right_side | rend_hot;
            right_hpos[rend] <= hpos[1];
          end
        end

        default: ;
      endcase

      // band commit, enabled from a register to keep the wide write fast
      if (commit_now) begin
        cmd_commit        <= 1'b1;
        cmd_rows          <= row_low;
        right_side        <= right_side & ~rend_hot;
        start_base[rend]  <= base;
        start_pos[rend]   <= pos[0];
        for (h = 0; h < 4; h = h + 1)
          if (rend_hot[h])
            start_slot[h] <= slot_low;
        if (band_last)
          active <= active & port_running & ~rend_hot;
        tag <= tag + 3'd1;
      end
    end
  end

  // vertical decode, stage A
  integer    j;

  always @* begin
    for (j = 0; j < 6; j = j + 1) begin
      slot_sum[j] = {1'b0, slot_low} + j[3:0];
      if (slot_sum[j] >= {1'b0, slots})
        slot_sum[j] = slot_sum[j] - {1'b0, slots};
    end
  end

  genvar d;
  generate
    for (d = 0; d < 6; d = d + 1) begin : decode
      always @(posedge clk) begin
        dec_diff[d]  <= vrow - pos[d][31:16];
        dec_ok[d]    <= (d < slots) && (rows_left > d);
        dec_bank[d]  <= slot_bank(rend, slot_sum[d][2:0]);
        dec_phase[d] <= pos[d][15:10];
      end
    end
  endgenerate

  always @(posedge clk)
    dec_row <= row_low[9:0];

  // vertical decode, stage B: range compares of the 16-bit differences
  reg [5:0] near_luma;
  reg [5:0] near_chroma;
  reg [5:0] starts;
  reg [2:0] tap_y    [0:5];
  reg [2:0] tap_c    [0:5];
  reg [2:0] near_bank  [0:5];
  reg [5:0] near_phase [0:5];
  reg       lowest_last;
  reg [9:0] near_row;

  generate
    for (d = 0; d < 6; d = d + 1) begin : compare
      always @(posedge clk) begin
        near_luma[d]   <= dec_ok[d] && $signed(dec_diff[d]) >= -16'sd3 &&
                          $signed(dec_diff[d]) <= 16'sd4;
        near_chroma[d] <= dec_ok[d] && $signed(dec_diff[d]) >= -16'sd2 &&
                          $signed(dec_diff[d]) <= 16'sd3;
        starts[d]      <= dec_ok[d] && dec_diff[d] == 16'hfffd;
        tap_y[d]       <= dec_diff[d][2:0] + 3'd3;
        tap_c[d]       <= dec_diff[d][2:0] + 3'd2;
        near_bank[d]   <= dec_bank[d];
        near_phase[d]  <= dec_phase[d];
      end
    end
  endgenerate

  always @(posedge clk) begin
    lowest_last <= dec_diff[0] == 16'd4;
    near_row    <= dec_row;
  end

  // vertical decode, stage C
  reg [5:0]  luma_hit   [0:5];
  reg [5:0]  chroma_hit;
  reg [5:0]  vy_valid;
  reg [5:0]  vy_first;
  reg [5:0]  vy_last;
  reg [17:0] vy_tap;
  reg [3:0]  vc_valid;
  reg [3:0]  vc_first;
  reg [11:0] vc_slot;
  reg [11:0] vc_tap;
  reg        load;
  reg [2:0]  load_slot;
  reg [5:0]  load_phase;
  reg [2:0]  tap;
  integer    s;
  integer    q;
  integer    m;

  always @* begin
    vy_valid   = 6'd0;
    vy_first   = 6'd0;
    vy_last    = 6'd0;
    vy_tap     = 18'd0;
    vc_valid   = 4'd0;
    vc_first   = 4'd0;
    vc_slot    = 12'd0;
    vc_tap     = 12'd0;
    load       = 1'b0;
    load_slot  = 3'd0;
    load_phase = 6'd0;
    tap        = 3'd0;

    for (m = 0; m < 6; m = m + 1) begin
      chroma_hit[m] = near_chroma[m];
      for (s = 0; s < 6; s = s + 1)
        luma_hit[s][m] = near_luma[m] && near_bank[m] == s[2:0];
    end

    // at most one in-flight row sits in a slot bank
    for (s = 0; s < 6; s = s + 1)
      for (m = 0; m < 6; m = m + 1)
        if (luma_hit[s][m]) begin
          tap         = tap_y[m];
          vy_valid[s] = 1'b1;
          vy_first[s] = (tap == 3'd0);
          vy_last[s]  = (tap == 3'd7);
          vy_tap[3*s +: 3] = tap;
        end

    // Chroma rows are a run of the in-flight rows that starts at the lowest
    // one, or at the next one when the lowest takes its last luma tap.
    for (q = 0; q < 4; q = q + 1) begin
      m = lowest_last ? q + 1 : q;
      if (chroma_hit[m]) begin
        tap                = tap_c[m];
        vc_valid[q]        = 1'b1;
        vc_first[q]        = (tap == 3'd0);
        vc_slot[3*q +: 3]  = near_bank[m];
        vc_tap[3*q +: 3]   = tap;
      end
    end

    for (m = 0; m < 6; m = m + 1)
      if (starts[m]) begin
        load       = 1'b1;
        load_slot  = near_bank[m];
        load_phase = near_phase[m];
      end
  end

  reg [VER_W-1:0] ver_bundle;

  always @(posedge clk)
    ver_bundle <= {vy_valid, vy_first, vy_last, vy_tap, vc_valid, vc_first, vc_slot, vc_tap,
                   near_row, load, load_slot, load_phase};

  // command delay, STRIPE_LAT = 8 cycles after the request, two of them
  // spent waiting for the vertical decode
  reg [CMD_W-1:0]       cmd_early;
  reg [CMD_W-1:0]       cmd_delay;
  reg [PIPE_W-1:0]      cmd_pipe [0:5];

  // vertical fields only ride on header and column commands, the load only on
  // the first header
  wire             cmd_some   = cmd_delay[CMD_W-1] | cmd_delay[CMD_W-2];
  wire             cmd_reload_delay = cmd_delay[9];
  wire [VER_W-1:0] ver_masked =
    !cmd_some        ? {VER_W{1'b0}} :
    cmd_reload_delay ? {ver_bundle[VER_W-1:10], cmd_delay[CMD_W-3], cmd_delay[8:0]} :
                       (ver_bundle & ~({{(VER_W-10){1'b0}}, ~cmd_delay[CMD_W-3], 9'd0}));

  // The first stage is reset whole, and after it only the valid, header,
  // first and commit bits. The other fields are used only under those bits,
  // and while reset is held they fill from the first stage. Filling them from
  // the command registers instead would take a cycle longer than reset is
  // held, because the unit takes its reset a cycle late. The reset of column
  // bit 0 in the first stage also keeps synthesis from merging the stripe
  // reader's pipeline of the lane parity into this one.
  always @(posedge clk) begin
    cmd_early   <= {cmd_valid, cmd_head, cmd_first, cmd_commit, cmd_rend, cmd_bank, cmd_col,
                    cmd_lane, cmd_ctx, cmd_hph_y, cmd_hph_c, cmd_rows, cmd_reload, cmd_reload_slot,
                    cmd_reload_phase};
    cmd_delay   <= cmd_early;
    cmd_pipe[0] <= {cmd_delay[CMD_W-1 -: 2], cmd_delay[CMD_W-4:10], ver_masked};
    cmd_pipe[1] <= cmd_pipe[0];
    cmd_pipe[2] <= cmd_pipe[1];
    cmd_pipe[3] <= cmd_pipe[2];
    cmd_pipe[4] <= cmd_pipe[3];
    cmd_pipe[5] <= cmd_pipe[4];
    if (rst_pipe) begin
      cmd_early                  <= {CMD_W{1'b0}};
      cmd_delay[CMD_W-1 -: 4]    <= 4'd0;
      cmd_pipe[0][PIPE_W-1 -: 3] <= 3'd0;
      cmd_pipe[1][PIPE_W-1 -: 3] <= 3'd0;
      cmd_pipe[2][PIPE_W-1 -: 3] <= 3'd0;
      cmd_pipe[3][PIPE_W-1 -: 3] <= 3'd0;
      cmd_pipe[4][PIPE_W-1 -: 3] <= 3'd0;
      cmd_pipe[5][PIPE_W-1 -: 3] <= 3'd0;
    end
  end

  assign {ec_valid, ec_head, ec_commit, ec_rend, ec_bank, ec_col, ec_lane, ec_ctx,
          ec_hph_y, ec_hph_c, ec_rows,
          ec_vy_valid, ec_vy_first, ec_vy_last, ec_vy_tap, ec_vc_valid, ec_vc_first, ec_vc_slot,
          ec_vc_tap, ec_row, ec_load, ec_load_slot, ec_load_phase} = cmd_pipe[5];

  // Coefficient address fields (header, rendition, bank and phase load), one
  // copy for each lane, because the lanes' phase memories and address
  // registers sit in three RAM and DSP rows. The copies are kept apart in
  // synthesis, and the header bit is reset as in the command pipe.
  genvar l;

  generate
    for (l = 0; l < 3; l = l + 1) begin : g_lane_cmd
      (* keep *)
      always @(posedge clk) begin
        ec_lane_cmd[14*l +: 14] <= {cmd_pipe[4][PIPE_W-2], cmd_pipe[4][PIPE_W-4 -: 3], cmd_pipe[4][9:0]};
        if (rst_pipe)
          ec_lane_cmd[14*l + 13] <= 1'b0;
      end
    end
  endgenerate

  // oldest needed source row
  reg  [10:0] need_pair [0:1];
  reg  [10:0] need_row;
  reg  [1:0]  need_any;
  wire [10:0] need_rend [0:3];
  wire       in_setup = (state >= ST_LOAD0) && (state <= ST_STORE);

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : need
      assign need_rend[g] = !active[g]             ? 11'h7ff :
                            start_row[g][15]       ? 11'd0 :
                            start_row[g][15:11] != 5'd0 ? 11'h7ff : start_row[g][10:0];
    end
  endgenerate

  always @(posedge clk) begin
    need_pair[0] <= (need_rend[0] < need_rend[1]) ? need_rend[0] : need_rend[1];
    need_pair[1] <= (need_rend[2] < need_rend[3]) ? need_rend[2] : need_rend[3];
    need_row     <= (need_pair[0] < need_pair[1]) ? need_pair[0] : need_pair[1];
    if (rst_count) begin
      need_any    <= 2'b00;
      rows_needed <= 12'd0;
    end else begin
      need_any     <= {need_any[0], |active};
      if (in_setup)
        rows_needed <= fr_base;
      else if (need_any[1])
        rows_needed <= fr_base + {1'b0, need_row};
      else
        rows_needed <= rows_written;
    end
  end

  // busy and frame cycle counts
  reg [31:0] cycle_count;
  reg [31:0] busy_count;
  reg        frame_seen;
  wire       busy_now = (state >= ST_REST0) ||
                        ((state == ST_PICK) && active != 4'd0 && !(pick_fresh && !sc_any));

  always @(posedge clk) begin
    if (rst_count) begin
      cycle_count     <= 32'd0;
      busy_count      <= 32'd0;
      frame_seen      <= 1'b0;
      st_busy         <= 32'd0;
      st_frame_cycles <= 32'd0;
    end else if (start_count) begin
      if (frame_seen) begin
        st_busy         <= busy_count;
        st_frame_cycles <= cycle_count;
      end
      frame_seen  <= 1'b1;
      cycle_count <= 32'd1;
      busy_count  <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (busy_now)
        busy_count <= busy_count + 32'd1;
    end
  end

endmodule

`default_nettype wire
