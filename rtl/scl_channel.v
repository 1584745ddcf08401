`default_nettype none
`include "scl_regmap.vh"

// One channel: capture and the pair FIFO's write side on the source clock,
// ring writer, stripe ring, sequencer, engine and band-buffer writes on the
// engine clock, flywheel and four ports on the pixel clock. Every crossing
// between them is made here, and each domain keeps its own active copy of the
// register set, loaded on the frame that carries the commit.
module scl_channel (
    input  wire         clk_src,
    input  wire         clk_eng,
    input  wire         clk_pix,
    input  wire         clk_reg,
    input  wire         arst_src,
    input  wire         arst_src_hard,
    input  wire         arst_eng,
    input  wire         arst_pix,
    input  wire         arst_relock,
    input  wire [2:0]   arst_cfg,
    input  wire         rst_reg,

    input  wire [15:0]  src_data,

    input  wire [`SCL_SET_W-1:0] shadow,
    input  wire         commit_req,
    output wire         ack_toggle,

    input  wire         cw_valid,
    input  wire [11:0]  cw_addr,
    input  wire [29:0]  cw_data,

    output wire         activity,

    output wire [63:0]  port_data,
    output wire [3:0]   port_lv,
    output wire [3:0]   port_fs,

    output wire [127:0] st_late,
    output wire [31:0]  st_overruns,
    output wire [31:0]  st_busy,
    output wire [31:0]  st_frame_cycles,
    output wire [31:0]  st_timing_errors,
    output wire [31:0]  st_frames,
    output wire         st_source_valid,
    output wire         st_engine_valid,
    output wire         st_locked,
    output wire         st_lost,
    output wire         st_clean,
    output wire         st_armed,
    output wire         irq_loss,
    output wire         irq_lock,
    output wire         irq_late
);

    // Resets, one copy per unit in the source and engine domains. The pixel
    // domain takes only its own hard reset, so that its ports keep their line
    // timing through every other reset of the channel.
    wire [2:0]  rst_src;
    wire [9:0]  rst_eng;
    wire        rst_pix;
    wire        cfg_rst_src;
    wire [20:0] cfg_rst_eng;
    wire        cfg_rst_pix;

    scl_reset_tree #(.COPIES(3)) reset_src (.clk(clk_src), .arst(arst_src), .rst(rst_src));
    scl_reset_tree #(.COPIES(10)) reset_eng (.clk(clk_eng), .arst(arst_eng), .rst(rst_eng));
    scl_reset_sync reset_pix (.clk(clk_pix), .arst(arst_pix), .rst(rst_pix));
    scl_reset_sync cfg_reset_src (.clk(clk_src), .arst(arst_cfg[0]), .rst(cfg_rst_src));
    scl_reset_tree #(.COPIES(21)) cfg_reset_eng (.clk(clk_eng), .arst(arst_cfg[1]), .rst(cfg_rst_eng));
    scl_reset_sync cfg_reset_pix (.clk(clk_pix), .arst(arst_cfg[2]), .rst(cfg_rst_pix));

    // ------------------------------------------------------------------
    // source domain
    // ------------------------------------------------------------------

    wire        entry_valid;
    wire [33:0] entry;
    wire        ev_toggle;
    wire        ev_kept;
    wire        ev_locked;
    wire        ev_commit;
    wire        ev_early;
    wire        src_clean;
    wire        pix_lost;
    wire        pix_armed;
    wire        pix_idle;
    wire        pix_lost_src;
    wire        pix_armed_src;
    wire        pix_idle_src;
    wire        commit_req_src;
    wire        commit_take;
    wire [31:0] src_timing_errors;
    wire [31:0] src_frames;

    scl_sync #(.W(3)) src_levels (
        .clk(clk_src), .rst(rst_src[1]),
        .d({pix_lost, pix_armed, pix_idle}),
        .q({pix_lost_src, pix_armed_src, pix_idle_src})
    );

    // The request is synchronized outside the channel reset, because capture
    // keeps its taken level through that reset. A cleared copy would make the
    // last commit look pending and apply it again.
    scl_sync #(.W(1)) src_commit (
        .clk(clk_src), .rst(cfg_rst_src),
        .d(commit_req), .q(commit_req_src)
    );

    // source active set
    reg [10:0] src_width_s;
    reg [10:0] src_height_s;
    reg [7:0]  start_delay_s;

    always @(posedge clk_src) begin
        if (cfg_rst_src) begin
            src_width_s   <= 11'd1920;
            src_height_s  <= 11'd1080;
            start_delay_s <= 8'd16;
        end else if (commit_take) begin
            src_width_s   <= shadow[`SCL_SRC_WIDTH];
            src_height_s  <= shadow[`SCL_SRC_HEIGHT];
            start_delay_s <= shadow[`SCL_START_DELAY];
        end
    end

    // The pair FIFO is emptied on every reset of the channel and while the
    // pixel domain reports the source lost. Both ends take the same level,
    // each through a synchronizer on its own clock, and the read end is held
    // for as long as the write end.
    wire fifo_wrst;
    wire fifo_rrst;

    scl_reset_sync fifo_reset_src (.clk(clk_src), .arst(arst_src || pix_lost), .rst(fifo_wrst));
    scl_reset_sync fifo_reset_eng (.clk(clk_eng), .arst(fifo_wrst), .rst(fifo_rrst));

    scl_capture capture (
        .clk(clk_src), .rst(rst_src[0]), .hard_rst(arst_src_hard), .cfg_rst(cfg_rst_src),
        .din(src_data),
        .cfg_src_width(src_width_s), .cfg_src_height(src_height_s),
        .cfg_start_delay(start_delay_s),
        .stream_rst(fifo_wrst), .entry_valid(entry_valid), .entry(entry),
        .ev_toggle(ev_toggle), .ev_kept(ev_kept), .ev_locked(ev_locked),
        .ev_commit(ev_commit), .ev_early(ev_early),
        .src_clean(src_clean), .pix_lost(pix_lost_src), .pix_armed(pix_armed_src),
        .pix_idle(pix_idle_src),
        .commit_req(commit_req_src), .commit_take(commit_take),
        .st_timing_errors(src_timing_errors), .st_frames(src_frames),
        .activity(activity)
    );

    wire        stream_valid;
    wire [33:0] stream_entry;

    scl_pair_fifo pair_fifo (
        .wclk(clk_src), .wrst(fifo_wrst), .wr_en(entry_valid), .wr_data(entry),
        .rclk(clk_eng), .rrst(fifo_rrst), .rd_valid(stream_valid), .rd_data(stream_entry)
    );

    // ------------------------------------------------------------------
    // engine domain
    // ------------------------------------------------------------------

    wire        fr_pulse;
    wire        fr_kept;
    wire        fr_locked;
    wire        fr_restart;
    wire        fr_commit;
    wire        fr_load;
    wire [11:0] fr_base;
    reg         fr_pulse_late;
    reg  [3:0]  frame_start;
    reg  [3:0]  frame_start_buf;
    reg         fr_kept_e;
    reg         fr_locked_e;
    reg         fr_restart_e;
    reg [11:0]  fr_base_e;
    wire [11:0] rows_written;
    wire [11:0] rows_needed;
    wire [43:0] played_eng;
    wire        running;
    wire        running_eng;
    reg  [3:0]  running_copy;
    wire        ring_en;
    wire [13:0] ring_addr;
    wire [35:0] ring_data;
    wire [31:0] eng_overruns;

    scl_sync #(.W(1)) running_sync (
        .clk(clk_eng), .rst(rst_eng[0]), .d(running), .q(running_eng)
    );

    // One running flag a rendition for the sequencer and scheduler, whose
    // loads of it sit in two rows. The flag is a level from the pixel domain,
    // so the extra cycle does not matter.
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_running
            (* keep *)
            always @(posedge clk_eng)
                if (rst_eng[2])
                    running_copy[g] <= 1'b0;
                else
                    running_copy[g] <= running_eng;
        end
    endgenerate

    // engine active set
    reg [10:0]  src_width_e;
    reg [10:0]  src_height_e;
    reg [3:0]   coef_bank_e;
    reg [43:0]  out_width_e;
    reg [39:0]  out_height_e;
    reg [127:0] h_step_e;
    reg [127:0] h_init_e;
    reg [127:0] v_step_e;
    reg [127:0] v_init_e;
    reg [51:0]  line_len_e;
    wire [43:0] win_x0_e;
    wire [43:0] win_width_e;

    // The set is loaded in 21 groups, each with its own reset and load
    // enable copy: five a rendition (sizes, horizontal, vertical, line length,
    // window), whose loads sit in different rows, and one for the source size
    // and coefficient bank. Loading a cycle after the pulse keeps the enables
    // registered.
    reg [20:0] load_e;

    generate
        for (g = 0; g < 21; g = g + 1) begin : g_load
            (* keep *)
            always @(posedge clk_eng)
                load_e[g] <= fr_pulse && fr_commit;
        end
    endgenerate

    always @(posedge clk_eng) begin
        if (cfg_rst_eng[20]) begin
            src_width_e  <= 11'd1920;
            src_height_e <= 11'd1080;
            coef_bank_e  <= 4'd0;
        end else if (load_e[20]) begin
            src_width_e  <= shadow[`SCL_SRC_WIDTH];
            src_height_e <= shadow[`SCL_SRC_HEIGHT];
            coef_bank_e  <= shadow[`SCL_COEF_BANK];
        end
    end

    localparam [43:0]  OUT_WIDTH_RESET  = {11'd480, 11'd640, 11'd960, 11'd1280};
    localparam [39:0]  OUT_HEIGHT_RESET = {10'd270, 10'd360, 10'd540, 10'd720};
    localparam [127:0] STEP_RESET       = {32'd262144, 32'd196608, 32'd131072, 32'd98304};
    localparam [127:0] INIT_RESET       = {32'd98304, 32'd65536, 32'd32768, 32'd16384};
    localparam [51:0]  LINE_LEN_RESET   = {13'd4400, 13'd3300, 13'd2200, 13'd1650};

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_rendition_set
            scl_window_load window_load (
                .clk(clk_eng), .rst(cfg_rst_eng[5*g + 4]), .pulse(fr_load), .load(load_e[5*g + 4]),
                .shadow_x0(shadow[`SCL_WIN_X0(g)]), .shadow_width(shadow[`SCL_WIN_WIDTH(g)]),
                .shadow_src_width(shadow[`SCL_SRC_WIDTH]),
                .win_x0(win_x0_e[11*g +: 11]), .win_width(win_width_e[11*g +: 11])
            );

            always @(posedge clk_eng) begin
                if (cfg_rst_eng[5*g]) begin
                    out_width_e[11*g +: 11]  <= OUT_WIDTH_RESET[11*g +: 11];
                    out_height_e[10*g +: 10] <= OUT_HEIGHT_RESET[10*g +: 10];
                end else if (load_e[5*g]) begin
                    out_width_e[11*g +: 11]  <= shadow[`SCL_OUT_WIDTH(g)];
                    out_height_e[10*g +: 10] <= shadow[`SCL_OUT_HEIGHT(g)];
                end
            end

            always @(posedge clk_eng) begin
                if (cfg_rst_eng[5*g + 1]) begin
                    h_step_e[32*g +: 32] <= STEP_RESET[32*g +: 32];
                    h_init_e[32*g +: 32] <= INIT_RESET[32*g +: 32];
                end else if (load_e[5*g + 1]) begin
                    h_step_e[32*g +: 32] <= shadow[`SCL_H_STEP(g)];
                    h_init_e[32*g +: 32] <= shadow[`SCL_H_INIT(g)];
                end
            end

            always @(posedge clk_eng) begin
                if (cfg_rst_eng[5*g + 2]) begin
                    v_step_e[32*g +: 32] <= STEP_RESET[32*g +: 32];
                    v_init_e[32*g +: 32] <= INIT_RESET[32*g +: 32];
                end else if (load_e[5*g + 2]) begin
                    v_step_e[32*g +: 32] <= shadow[`SCL_V_STEP(g)];
                    v_init_e[32*g +: 32] <= shadow[`SCL_V_INIT(g)];
                end
            end

            always @(posedge clk_eng) begin
                if (cfg_rst_eng[5*g + 3])
                    line_len_e[13*g +: 13] <= LINE_LEN_RESET[13*g +: 13];
                else if (load_e[5*g + 3])
                    line_len_e[13*g +: 13] <= shadow[`SCL_LINE_LEN(g)];
            end
        end
    endgenerate

    // ring writer, the engine end of the capture stream
    scl_ring_writer ring_writer (
        .clk(clk_eng), .rst(rst_eng[8]), .flush(fifo_rrst), .cfg_src_width(src_width_e),
        .entry_valid(stream_valid), .entry(stream_entry),
        .wr_en(ring_en), .wr_addr(ring_addr), .wr_data(ring_data),
        .rows_written(rows_written), .rows_needed(rows_needed),
        .fr_pulse(fr_pulse), .fr_kept(fr_kept), .fr_locked(fr_locked),
        .fr_restart(fr_restart), .fr_commit(fr_commit), .fr_load(fr_load), .fr_base(fr_base),
        .st_overruns(eng_overruns)
    );

    // Frame start is delayed to the cycle in which the loaded set appears, so
    // the sequencer already sees the new set on its pulse.
    always @(posedge clk_eng) begin
        if (rst_eng[0]) begin
            fr_pulse_late <= 1'b0;
            fr_kept_e     <= 1'b0;
            fr_locked_e   <= 1'b0;
            fr_restart_e  <= 1'b0;
            fr_base_e     <= 12'd0;
        end else begin
            fr_pulse_late <= fr_pulse;
            if (fr_pulse) begin
                fr_kept_e    <= fr_kept;
                fr_locked_e  <= fr_locked;
                fr_restart_e <= fr_restart;
                fr_base_e    <= fr_base;
            end
        end
    end

    // frame start copies, four for the sequencer and one for each port
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_sequencer_start
            (* keep *)
            always @(posedge clk_eng) begin
                if (rst_eng[2])
                    frame_start[g] <= 1'b0;
                else
                    frame_start[g] <= fr_pulse_late;
            end
        end
    endgenerate

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_frame_start
            (* keep *)
            always @(posedge clk_eng) begin
                if (rst_eng[4 + g])
                    frame_start_buf[g] <= 1'b0;
                else
                    frame_start_buf[g] <= fr_pulse_late;
            end
        end
    endgenerate

    // stripe ring and window
    wire        rq_valid;
    wire        rq_head;
    wire [13:0] rq_base;
    wire [2:0]  rq_lane;
    wire [38:0] rq_xl;
    wire [35:0] rq_xc;
    wire [2:0]  rq_cr;
    wire [10:0] rq_width;
    wire [191:0] tp_y;
    wire [143:0] tp_c;

    scl_stripe stripe (
        .wclk(clk_eng), .wrst(rst_eng[9]), .wr_en(ring_en), .wr_addr(ring_addr),
        .wr_data(ring_data),
        .rclk(clk_eng), .rrst(rst_eng[1]),
        .rq_valid(rq_valid), .rq_head(rq_head), .rq_base(rq_base),
        .rq_lane(rq_lane), .rq_xl(rq_xl), .rq_xc(rq_xc), .rq_cr(rq_cr),
        .rq_width(rq_width), .tp_y(tp_y), .tp_c(tp_c)
    );

    // sequencer and scheduler
    wire        ec_valid;
    wire        ec_head;
    wire        ec_commit;
    wire [1:0]  ec_rend;
    wire        ec_bank_unused;
    wire [10:0] ec_col;
    wire [2:0]  ec_lane;
    wire [9:0]  ec_ctx;
    wire [17:0] ec_hph_y;
    wire [17:0] ec_hph_c;
    wire [5:0]  ec_vy_valid;
    wire [5:0]  ec_vy_first;
    wire [5:0]  ec_vy_last;
    wire [17:0] ec_vy_tap;
    wire [3:0]  ec_vc_valid;
    wire [3:0]  ec_vc_first;
    wire [11:0] ec_vc_slot;
    wire [11:0] ec_vc_tap;
    wire [9:0]  ec_row;
    wire        ec_load_unused;
    wire [2:0]  ec_load_slot_unused;
    wire [5:0]  ec_load_phase_unused;
    wire [10:0] ec_rows;
    wire [41:0] ec_lane_cmd;
    wire [31:0] eng_busy;
    wire [31:0] eng_frame_cycles;

    scl_sequencer sequencer (
        .clk(clk_eng), .rst(rst_eng[2]),
        .frame_start(frame_start), .fr_kept(fr_kept_e), .fr_locked(fr_locked_e),
        .fr_restart(fr_restart_e),
        .rows_written(rows_written), .fr_base(fr_base_e),
        .rows_needed(rows_needed),
        .port_running(running_copy), .played(played_eng),
        .cfg_src_width(src_width_e), .cfg_src_height(src_height_e),
        .cfg_coef_bank(coef_bank_e),
        .cfg_out_width0(out_width_e[10:0]),    .cfg_out_width1(out_width_e[21:11]),
        .cfg_out_width2(out_width_e[32:22]),   .cfg_out_width3(out_width_e[43:33]),
        .cfg_out_height0(out_height_e[9:0]),   .cfg_out_height1(out_height_e[19:10]),
        .cfg_out_height2(out_height_e[29:20]), .cfg_out_height3(out_height_e[39:30]),
        .cfg_h_step0(h_step_e[31:0]),    .cfg_h_step1(h_step_e[63:32]),
        .cfg_h_step2(h_step_e[95:64]),   .cfg_h_step3(h_step_e[127:96]),
        .cfg_h_init0(h_init_e[31:0]),    .cfg_h_init1(h_init_e[63:32]),
        .cfg_h_init2(h_init_e[95:64]),   .cfg_h_init3(h_init_e[127:96]),
        .cfg_v_step0(v_step_e[31:0]),    .cfg_v_step1(v_step_e[63:32]),
        .cfg_v_step2(v_step_e[95:64]),   .cfg_v_step3(v_step_e[127:96]),
        .cfg_v_init0(v_init_e[31:0]),    .cfg_v_init1(v_init_e[63:32]),
        .cfg_v_init2(v_init_e[95:64]),   .cfg_v_init3(v_init_e[127:96]),
        .cfg_line_len0(line_len_e[12:0]),  .cfg_line_len1(line_len_e[25:13]),
        .cfg_line_len2(line_len_e[38:26]), .cfg_line_len3(line_len_e[51:39]),
        .cfg_win_x0(win_x0_e), .cfg_win_width(win_width_e),
        .rq_valid(rq_valid), .rq_head(rq_head), .rq_base(rq_base),
        .rq_lane(rq_lane), .rq_xl(rq_xl), .rq_xc(rq_xc), .rq_cr(rq_cr),
        .rq_width(rq_width),
        .ec_valid(ec_valid), .ec_head(ec_head), .ec_commit(ec_commit),
        .ec_rend(ec_rend), .ec_bank(ec_bank_unused), .ec_col(ec_col), .ec_lane(ec_lane),
        .ec_ctx(ec_ctx), .ec_hph_y(ec_hph_y), .ec_hph_c(ec_hph_c),
        .ec_vy_valid(ec_vy_valid), .ec_vy_first(ec_vy_first),
        .ec_vy_last(ec_vy_last), .ec_vy_tap(ec_vy_tap),
        .ec_vc_valid(ec_vc_valid), .ec_vc_first(ec_vc_first),
        .ec_vc_slot(ec_vc_slot), .ec_vc_tap(ec_vc_tap), .ec_row(ec_row),
        .ec_load(ec_load_unused), .ec_load_slot(ec_load_slot_unused),
        .ec_load_phase(ec_load_phase_unused), .ec_rows(ec_rows), .ec_lane_cmd(ec_lane_cmd),
        .st_busy(eng_busy), .st_frame_cycles(eng_frame_cycles)
    );

    // engine datapath, with band buffer writes in one copy a port
    wire [2:0]   bo_valid_unused;
    wire [1:0]   bo_rend_unused;
    wire [9:0]   bo_row_unused;
    wire [10:0]  bo_col_unused;
    wire [47:0]  bo_data_unused;
    wire         bo_commit_unused;
    wire [10:0]  bo_rows_unused;
    wire [11:0]  bw_valid;
    wire [39:0]  bw_row;
    wire [43:0]  bw_col;
    wire [191:0] bw_data;
    wire [3:0]   bw_commit;
    wire [43:0]  bw_rows;

    scl_engine engine (
        .clk(clk_eng), .rst(rst_eng[3]),
        .ec_valid(ec_valid), .ec_head(ec_head), .ec_commit(ec_commit),
        .ec_rend(ec_rend), .ec_col(ec_col), .ec_lane(ec_lane),
        .ec_ctx(ec_ctx), .ec_hph_y(ec_hph_y), .ec_hph_c(ec_hph_c),
        .ec_vy_valid(ec_vy_valid), .ec_vy_first(ec_vy_first),
        .ec_vy_last(ec_vy_last), .ec_vy_tap(ec_vy_tap),
        .ec_vc_valid(ec_vc_valid), .ec_vc_first(ec_vc_first),
        .ec_vc_slot(ec_vc_slot), .ec_vc_tap(ec_vc_tap), .ec_row(ec_row),
        .ec_rows(ec_rows), .ec_lane_cmd(ec_lane_cmd),
        .tp_y(tp_y), .tp_c(tp_c),
        .cw_valid(cw_valid), .cw_addr(cw_addr), .cw_data(cw_data),
        .bo_valid(bo_valid_unused), .bo_rend(bo_rend_unused), .bo_row(bo_row_unused),
        .bo_col(bo_col_unused), .bo_data(bo_data_unused), .bo_commit(bo_commit_unused),
        .bo_rows(bo_rows_unused),
        .bw_valid(bw_valid), .bw_row(bw_row), .bw_col(bw_col), .bw_data(bw_data),
        .bw_commit(bw_commit), .bw_rows(bw_rows)
    );

    // ------------------------------------------------------------------
    // pixel domain
    // ------------------------------------------------------------------

    wire        ev_pulse;
    wire        ev_level_unused;
    wire        src_clean_pix;
    wire [3:0]  port_armed;
    wire [3:0]  port_start;
    wire [3:0]  port_black;
    wire [3:0]  port_force_black;
    wire        commit_apply;
    wire        fly_irq_loss;
    wire        fly_irq_lock;
    wire        fly_ack_unused;

    scl_toggle_sync event_sync (
        .clk(clk_pix), .rst(rst_pix), .t_in(ev_toggle),
        .pulse(ev_pulse), .level(ev_level_unused)
    );

    // A reset of another domain of the channel reaches us as a request to
    // drop the lock, never as a reset, so the ports keep their line timing
    // and the flywheel goes on with black frames while the reset is held. The
    // request's rising edge goes to the flywheel as a start event without the
    // locked flag, which it treats as a loss, and the source counts as not
    // clean until the request ends.
    reg relock_meta;
    reg relock_sync;
    reg relock_seen;

    always @(posedge clk_pix) begin
        relock_meta <= arst_relock;
        relock_sync <= relock_meta;
        relock_seen <= relock_sync;
    end

    wire relock_drop = relock_sync && !relock_seen;

    scl_sync #(.W(1)) clean_sync (
        .clk(clk_pix), .rst(rst_pix), .d(src_clean), .q(src_clean_pix)
    );

    // pixel active set
    reg [20:0] frame_period_p;
    reg [43:0] out_width_p;
    reg [39:0] out_height_p;
    reg [51:0] line_len_p;
    reg [51:0] h_start_p;

    integer q;

    always @(posedge clk_pix) begin
        if (cfg_rst_pix) begin
            frame_period_p <= 21'd1237500;
            out_width_p    <= {11'd480, 11'd640, 11'd960, 11'd1280};
            out_height_p   <= {10'd270, 10'd360, 10'd540, 10'd720};
            line_len_p     <= {13'd4400, 13'd3300, 13'd2200, 13'd1650};
            h_start_p      <= 52'd0;
        end else if (commit_apply) begin
            frame_period_p <= shadow[`SCL_FRAME_PERIOD];
            for (q = 0; q < 4; q = q + 1) begin
                out_width_p[11*q +: 11]  <= shadow[`SCL_OUT_WIDTH(q)];
                out_height_p[10*q +: 10] <= shadow[`SCL_OUT_HEIGHT(q)];
                line_len_p[13*q +: 13]   <= shadow[`SCL_LINE_LEN(q)];
                h_start_p[13*q +: 13]    <= shadow[`SCL_H_START(q)];
            end
        end
    end

    scl_flywheel flywheel (
        .clk(clk_pix), .rst(rst_pix),
        .cfg_frame_period(frame_period_p), .cfg_line_len0(line_len_p[12:0]),
        .shadow_frame_period(shadow[`SCL_FRAME_PERIOD]), .shadow_line_len0(shadow[`SCL_LINE_LEN(0)]),
        .ev(ev_pulse || relock_drop), .ev_kept(ev_kept),
        .ev_locked(ev_locked && !relock_drop), .ev_commit(ev_commit && ev_pulse),
        .ev_early(ev_early && ev_pulse),
        .src_clean(src_clean_pix && !relock_sync),
        .port_armed(port_armed),
        .port_start(port_start), .port_black(port_black),
        .port_force_black(port_force_black),
        .pix_lost(pix_lost), .pix_armed(pix_armed), .pix_idle(pix_idle), .running(running),
        .commit_apply(commit_apply), .ack_toggle(fly_ack_unused),
        .irq_loss(fly_irq_loss), .irq_lock(fly_irq_lock)
    );

    // A real start of port 0 comes from a locked event, which shows that the
    // source was there through the frame before it. Every port counts the
    // late lines of that frame then, and a loss before it drops them.
    reg late_confirm;

    always @(posedge clk_pix) begin
        if (rst_pix)
            late_confirm <= 1'b0;
        else
            late_confirm <= port_start[0] && !port_black[0];
    end

    // band buffers and ports
    wire [43:0]  written_eng;
    wire [43:0]  written_pix;
    wire [43:0]  played_pix;
    wire [127:0] late_count;
    wire [3:0]   late_pulse;

    localparam integer RD_LAT = 4;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port_slice
            localparam integer DEPTH = (p == 0) ? 8 : (p == 1) ? 6 : 4;
            localparam integer EBRS  = (p == 0) ? 10 : (p == 1) ? 6 : (p == 2) ? 3 : 2;
            localparam integer MAXW  = (p == 0) ? 1280 : (p == 1) ? 960 : (p == 2) ? 640 : 480;

            wire        rd_en;
            wire [9:0]  rd_row;
            wire [10:0] rd_col;
            wire [15:0] rd_data;
            wire        written_valid_unused;
            wire        played_valid_unused;

            // The port requests a read a clock ahead of its sample
            scl_bandbuf #(.DEPTH(DEPTH), .EBRS(EBRS), .MAX_WIDTH(MAXW), .RD_LAT(RD_LAT + 1)) bandbuf (
                .wclk(clk_eng), .wrst(rst_eng[4 + p]), .wframe_start(frame_start_buf[p]),
                .wr_valid(bw_valid[3*p +: 3]), .wr_row(bw_row[10*p +: 10]),
                .wr_col(bw_col[11*p +: 11]), .wr_data(bw_data[48*p +: 48]),
                .wr_commit(bw_commit[p]), .wr_rows(bw_rows[11*p +: 11]),
                .written(written_eng[11*p +: 11]),
                .rclk(clk_pix), .rrst(rst_pix), .rd_en(rd_en), .rd_row(rd_row),
                .rd_col(rd_col), .rd_data(rd_data)
            );

            // Band counts jump by several rows at a band commit and are
            // cleared at frame boundaries, so they cross as snapshots.
            scl_snapshot #(.W(11)) written_sync (
                .src_clk(clk_eng), .src_rst(rst_eng[4 + p]), .src_data(written_eng[11*p +: 11]),
                .dst_clk(clk_pix), .dst_rst(rst_pix), .dst_data(written_pix[11*p +: 11]),
                .dst_valid(written_valid_unused)
            );

            scl_snapshot #(.W(11)) played_sync (
                .src_clk(clk_pix), .src_rst(rst_pix), .src_data(played_pix[11*p +: 11]),
                .dst_clk(clk_eng), .dst_rst(rst_eng[4 + p]), .dst_data(played_eng[11*p +: 11]),
                .dst_valid(played_valid_unused)
            );

            scl_port #(.RD_LAT(RD_LAT)) port (
                .clk(clk_pix), .rst(rst_pix),
                .cfg_width(out_width_p[11*p +: 11]), .cfg_height(out_height_p[10*p +: 10]),
                .cfg_line_len(line_len_p[13*p +: 13]), .cfg_h_start(h_start_p[13*p +: 13]),
                .start(port_start[p]), .start_black(port_black[p]),
                .force_black(port_force_black[p]), .late_confirm(late_confirm),
                .written(written_pix[11*p +: 11]),
                .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col), .rd_data(rd_data),
                .data(port_data[16*p +: 16]), .lv(port_lv[p]), .fs(port_fs[p]),
                .played(played_pix[11*p +: 11]), .armed(port_armed[p]),
                .late_pulse(late_pulse[p]), .st_late(late_count[32*p +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // status and events to the register domain
    // ------------------------------------------------------------------

    scl_snapshot #(.W(64)) source_status (
        .src_clk(clk_src), .src_rst(rst_src[2]),
        .src_data({src_timing_errors, src_frames}),
        .dst_clk(clk_reg), .dst_rst(rst_reg),
        .dst_data({st_timing_errors, st_frames}), .dst_valid(st_source_valid)
    );

    scl_snapshot #(.W(96)) engine_status (
        .src_clk(clk_eng), .src_rst(rst_eng[0]),
        .src_data({eng_overruns, eng_busy, eng_frame_cycles}),
        .dst_clk(clk_reg), .dst_rst(rst_reg),
        .dst_data({st_overruns, st_busy, st_frame_cycles}), .dst_valid(st_engine_valid)
    );

    wire late_valid_unused;

    scl_snapshot #(.W(128)) pixel_status (
        .src_clk(clk_pix), .src_rst(rst_pix), .src_data(late_count),
        .dst_clk(clk_reg), .dst_rst(rst_reg), .dst_data(st_late),
        .dst_valid(late_valid_unused)
    );

    scl_sync #(.W(4)) status_sync (
        .clk(clk_reg), .rst(rst_reg),
        .d({running, pix_lost, src_clean, pix_armed}),
        .q({st_locked, st_lost, st_clean, st_armed})
    );

    // Event pulses and the commit acknowledge cross as toggles. Their senders
    // are cleared only with the register hard reset, together with the
    // receivers, so a channel reset never fires a phantom event or ack.
    reg loss_toggle;
    reg lock_toggle;
    reg late_toggle;
    reg ack_flip;
    wire loss_level_unused;
    wire lock_level_unused;
    wire late_level_unused;

    assign ack_toggle = ack_flip;

    always @(posedge clk_pix) begin
        if (cfg_rst_pix)
            ack_flip <= 1'b0;
        else if (commit_apply)
            ack_flip <= ~ack_flip;
    end

    always @(posedge clk_pix) begin
        if (cfg_rst_pix) begin
            loss_toggle <= 1'b0;
            lock_toggle <= 1'b0;
            late_toggle <= 1'b0;
        end else begin
            if (fly_irq_loss)
                loss_toggle <= ~loss_toggle;
            if (fly_irq_lock)
                lock_toggle <= ~lock_toggle;
            if (|late_pulse)
                late_toggle <= ~late_toggle;
        end
    end

    scl_toggle_sync loss_sync (.clk(clk_reg), .rst(rst_reg), .t_in(loss_toggle),
                               .pulse(irq_loss), .level(loss_level_unused));
    scl_toggle_sync lock_sync (.clk(clk_reg), .rst(rst_reg), .t_in(lock_toggle),
                               .pulse(irq_lock), .level(lock_level_unused));
    scl_toggle_sync late_sync (.clk(clk_reg), .rst(rst_reg), .t_in(late_toggle),
                               .pulse(irq_late), .level(late_level_unused));

endmodule

`default_nettype wire
