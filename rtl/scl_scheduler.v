`default_nettype none

// Tile choice by earliest deadline among the renditions whose next band has
// arrived and whose band buffer has room for every row that band completes,
// with ties going to the lower index. Each stage carries the sequencer tag of
// its oldest input, and the sequencer refuses an answer whose tag has moved on.
module scl_scheduler (
  input  wire        clk,
  input  wire        rst,
  input  wire        frame_start,

  input  wire [11:0] rows_written,
  input  wire [11:0] fr_base,
  input  wire [3:0]  port_running,
  input  wire [43:0] played,
  input  wire [51:0] line_len,

  input  wire [3:0]  sq_active,
  input  wire [2:0]  sq_tag,
  input  wire [43:0] sq_band_row,
  input  wire [43:0] sq_band_rows,
  input  wire [43:0] sq_rows_done,

  output reg         sc_valid,
  output reg  [2:0]  sc_tag,
  output reg         sc_any,
  output reg  [1:0]  sc_rend,
  output reg  [5:0]  sc_rend_copy
);

  // rows arrived, negative difference taken as zero
  wire [11:0] arrived_diff = rows_written - fr_base;
  reg  [11:0] arrived;

  always @(posedge clk) begin
    if (rst)
      arrived <= 12'd0;
    else
      arrived <= arrived_diff[11] ? 12'd0 : arrived_diff;
  end

  // deadline keys
  // key holds done x line_len for the committed rows. next_key runs ahead to
  // the rows the coming band will have completed, so a commit switches the key
  // without a catch-up delay.
  reg  [23:0] key      [0:3];
  reg  [10:0] key_rows [0:3];
  reg  [23:0] next_key [0:3];
  reg  [10:0] next_rows[0:3];
  wire [23:0] key_now  [0:3];
  wire [3:0]  key_ready;
  reg  [23:0] key_held [0:3];
  reg  [11:0] occupancy_held [0:3];
  reg         ready_held;
  reg  [2:0]  tag_held;
  reg  [3:0]  eligible;
  reg  [5:0]  earlier;
  reg  [2:0]  stage_tag;
  reg         stage_ready;

  // The keys are cleared a cycle after the reset or frame start, from
  // registers of their own rather than a gate across the unit. The
  // sequencer spends that cycle idle or in its frame setup.
  reg clear_key, clear_next;

  (* keep *) always @(posedge clk) clear_key  <= rst || frame_start;
  (* keep *) always @(posedge clk) clear_next <= rst || frame_start;

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : rend
      wire [10:0] done      = sq_rows_done[11*r +: 11];
      wire [10:0] band_rows = sq_band_rows[11*r +: 11];
      wire [10:0] band_row  = sq_band_row[11*r +: 11];
      wire [12:0] len       = line_len[13*r +: 13];
      reg  [10:0] target;
      wire [3:0]  depth     = (r == 0) ? 4'd8 : (r == 1) ? 4'd6 : 4'd4;

      assign key_now[r]   = (key_rows[r] == done) ? key[r] : next_key[r];
      assign key_ready[r] = (key_rows[r] == done) || (next_rows[r] == done) || !sq_active[r];

      always @(posedge clk) begin
        if (clear_key) begin
          key[r]      <= 24'd0;
          key_rows[r] <= 11'd0;
        end else begin
          if (key_rows[r] != done) begin
            if (next_rows[r] == done) begin
              key[r]      <= next_key[r];
              key_rows[r] <= next_rows[r];
            end else begin
              key[r]      <= key[r] + {11'd0, len};
              key_rows[r] <= key_rows[r] + 11'd1;
            end
          end
        end
      end

      // The target row count is registered, so next_rows follows a commit a
      // cycle later. The count only rises within a frame, so next_rows never
      // passes it.
      always @(posedge clk)
        if (clear_next)
          target <= 11'd0;
        else
          target <= done + band_rows;

`ifndef SYNTHESIS
      reg target_armed;

      initial target_armed = 1'b0;

      always @(posedge clk) begin
        if (rst)
          target_armed <= 1'b1;
        if (target_armed && !rst && !clear_next && next_rows[r] > target)
          $fatal(1, "scheduler: next_rows %0d of rendition %0d passed its target %0d at %0t",
                 next_rows[r], r, target, $time);
      end
`endif

      always @(posedge clk) begin
        if (clear_next) begin
          next_key[r]  <= 24'd0;
          next_rows[r] <= 11'd0;
        end else if (next_rows[r] != target) begin
          next_key[r]  <= next_key[r] + {11'd0, len};
          next_rows[r] <= next_rows[r] + 11'd1;
        end
      end

      // buffer occupancy, negative taken as zero
      wire [11:0] occupancy = {1'b0, done} - {1'b0, played[11*r +: 11]};
      wire [11:0] need      = occupancy_held[r] + {1'b0, band_rows};

      always @(posedge clk) begin
        key_held[r]       <= key_now[r];
        occupancy_held[r] <= occupancy[11] ? 12'd0 : occupancy;
        if (rst)
          eligible[r] <= 1'b0;
        else
          eligible[r] <= sq_active[r] && port_running[r] &&
                         (arrived > {1'b0, band_row}) && (need <= {8'd0, depth});
      end
    end
  endgenerate

  // pairwise order, earlier[i] means the lower index of the pair goes first
  always @(posedge clk) begin
    if (rst) begin
      ready_held  <= 1'b0;
      tag_held    <= 3'd0;
      earlier     <= 6'd0;
      stage_tag   <= 3'd0;
      stage_ready <= 1'b0;
    end else begin
      ready_held  <= &key_ready;
      tag_held    <= sq_tag;
      earlier[0]  <= key_held[0] <= key_held[1];
      earlier[1]  <= key_held[0] <= key_held[2];
      earlier[2]  <= key_held[0] <= key_held[3];
      earlier[3]  <= key_held[1] <= key_held[2];
      earlier[4]  <= key_held[1] <= key_held[3];
      earlier[5]  <= key_held[2] <= key_held[3];
      stage_tag   <= tag_held;
      stage_ready <= ready_held;
    end
  end

  // winner
  wire win0 = eligible[0] && (!eligible[1] ||  earlier[0]) && (!eligible[2] ||  earlier[1]) && (!eligible[3] ||  earlier[2]);
  wire win1 = eligible[1] && (!eligible[0] || !earlier[0]) && (!eligible[2] ||  earlier[3]) && (!eligible[3] ||  earlier[4]);
  wire win2 = eligible[2] && (!eligible[0] || !earlier[1]) && (!eligible[1] || !earlier[3]) && (!eligible[3] ||  earlier[5]);

  wire [1:0] winner = win0 ? 2'd0 : win1 ? 2'd1 : win2 ? 2'd2 : 2'd3;

  always @(posedge clk) begin
    if (rst) begin
      sc_valid <= 1'b0;
      sc_tag   <= 3'd0;
      sc_any   <= 1'b0;
      sc_rend  <= 2'd0;
    end else begin
      sc_valid <= stage_ready && !frame_start;
      sc_tag   <= stage_tag;
      sc_any   <= |eligible;
      sc_rend  <= winner;
    end
  end

  // Three more copies of the pick, one for each group of the sequencer's
  // restore registers, which spread over several rows
  genvar c;
  generate
    for (c = 0; c < 3; c = c + 1) begin : g_rend_copy
      (* keep *)
      always @(posedge clk)
        if (rst)
          sc_rend_copy[2*c +: 2] <= 2'd0;
        else
          sc_rend_copy[2*c +: 2] <= winner;
    end
  endgenerate

endmodule

`default_nettype wire
