`default_nettype none
`include "scl_regmap.vh"

// Both channels, the SPI register block and the loss-of-signal monitors,
// with clocks and hard resets from the board level. The channel resets
// combine the hard resets with the soft reset bits, so that a reset of one
// domain of a channel holds its source domain and makes the channel re-lock.
module scl_core (
    input  wire         clk_src0,
    input  wire         clk_src1,
    input  wire         clk_eng,
    input  wire         clk_pix,
    input  wire         clk_reg,
    input  wire         rst_src0,
    input  wire         rst_src1,
    input  wire         rst_eng,
    input  wire         rst_pix,
    input  wire         rst_reg,

    input  wire [15:0]  src0_data,
    input  wire [15:0]  src1_data,

    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         spi_miso_oe,
    output wire         irq_n,

    output wire [127:0] port_data,
    output wire [7:0]   port_lv,
    output wire [7:0]   port_fs
);

    // register bus
    wire        bus_wr;
    wire        bus_rd;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire [31:0] bus_rdata;
    wire [5:0]  soft_rst;
    wire        reg_soft_rst;

    scl_spi spi (
        .clk(clk_reg), .rst(rst_reg), .srst(reg_soft_rst),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata)
    );

    wire [`SCL_SET_W-1:0] shadow0;
    wire [`SCL_SET_W-1:0] shadow1;
    wire [1:0]   commit_req;
    wire [1:0]   commit_ack;
    wire [1:0]   commit_ack_seen_unused;
    wire [1:0]   st_locked;
    wire [1:0]   st_lost;
    wire [1:0]   st_clean;
    wire [1:0]   st_clock_active;
    wire [1:0]   st_armed;
    wire [287:0] counters0;
    wire [287:0] counters1;
    wire [4:0]   irq_src0;
    wire [4:0]   irq_src1;
    wire         cw0_valid;
    wire [11:0]  cw0_addr;
    wire [29:0]  cw0_data;
    wire         cw1_valid;
    wire [11:0]  cw1_addr;
    wire [29:0]  cw1_data;

    scl_regs regs (
        .clk(clk_reg), .rst(rst_reg),
        .bus_wr(bus_wr), .bus_rd(bus_rd), .bus_addr(bus_addr),
        .bus_wdata(bus_wdata), .bus_rdata(bus_rdata),
        .soft_rst(soft_rst), .reg_soft_rst(reg_soft_rst),
        .shadow0(shadow0), .shadow1(shadow1),
        .commit_req(commit_req), .commit_ack(commit_ack),
        .commit_ack_seen(commit_ack_seen_unused),
        .st_locked(st_locked), .st_lost(st_lost), .st_clean(st_clean),
        .st_clock_active(st_clock_active), .st_armed(st_armed),
        .counters0(counters0), .counters1(counters1),
        .irq_src0(irq_src0), .irq_src1(irq_src1), .irq_n(irq_n),
        .eng_clk(clk_eng), .eng_rst(rst_eng),
        .cw0_valid(cw0_valid), .cw0_addr(cw0_addr), .cw0_data(cw0_data),
        .cw1_valid(cw1_valid), .cw1_addr(cw1_addr), .cw1_data(cw1_data)
    );

    // The register soft reset clears the status copies and event receivers
    // along with the SPI receiver.
    wire rst_status = rst_reg | reg_soft_rst;

    // Channel resets, ORed once for each destination in the channel, each OR
    // from its own kept copies of the inputs, so that it is placed by its
    // domain and no asynchronous reset net runs across the die. Copy index
    // 3c + d serves channel c and destination d:
    //   0  source domain and pair FIFO: every reset of the channel
    //   1  engine domain: every reset but the source's own
    //   2  pixel domain: the lock-drop request from every reset but the
    //      pixel hard reset; the pixel domain is reset by that one alone
    // The source hard reset is released only by source clock edges, so it
    // must not hold the engine or pixel domain, or a receiver that sends no
    // clock would stop that channel's black frames.
    wire [2:0] src0_copy;
    wire [2:0] src1_copy;
    wire [5:0] eng_copy;
    wire [5:0] pix_copy;
    wire [5:0] cfg_copy;
    reg  [5:0] soft_copy;

    scl_reset_tree #(.COPIES(3), .SYNCHRONIZE(0)) src0_copies (.clk(clk_src0), .arst(rst_src0), .rst(src0_copy));
    scl_reset_tree #(.COPIES(3), .SYNCHRONIZE(0)) src1_copies (.clk(clk_src1), .arst(rst_src1), .rst(src1_copy));
    scl_reset_tree #(.COPIES(6), .SYNCHRONIZE(0)) eng_copies  (.clk(clk_eng),  .arst(rst_eng),  .rst(eng_copy));
    scl_reset_tree #(.COPIES(6), .SYNCHRONIZE(0)) pix_copies  (.clk(clk_pix),  .arst(rst_pix),  .rst(pix_copy));
    scl_reset_tree #(.COPIES(6), .SYNCHRONIZE(0)) cfg_copies  (.clk(clk_reg),  .arst(rst_reg),  .rst(cfg_copy));

    // soft resets: bit c source, bit 2 + c engine, bit 4 + c pixel of channel c
    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_soft
            localparam integer CH = k / 3;
            localparam integer TO = k % 3;

            (* keep *)
            always @(posedge clk_reg)
                soft_copy[k] <= (soft_rst[CH] && TO != 1) | soft_rst[2 + CH] | soft_rst[4 + CH];
        end
    endgenerate

    wire [5:0] src_copy = {src1_copy, src0_copy};
    wire [1:0] arst_src;
    wire [1:0] arst_src_hard;
    wire [1:0] arst_eng;
    wire [1:0] arst_pix;
    wire [1:0] arst_relock;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_channel_reset
            assign arst_src[k]      = src_copy[3*k] | eng_copy[3*k] | pix_copy[3*k] | soft_copy[3*k];
            assign arst_eng[k]      = eng_copy[3*k + 1] | pix_copy[3*k + 1] | soft_copy[3*k + 1];
            assign arst_relock[k]   = src_copy[3*k + 1] | eng_copy[3*k + 2] | soft_copy[3*k + 2];
            assign arst_pix[k]      = pix_copy[3*k + 2];
            assign arst_src_hard[k] = src_copy[3*k + 2];
        end
    endgenerate

    // channels
    wire [1:0]   activity;
    wire [255:0] st_late;
    wire [63:0]  st_overruns;
    wire [63:0]  st_busy;
    wire [63:0]  st_frame_cycles;
    wire [63:0]  st_timing_errors;
    wire [63:0]  st_frames;
    wire [1:0]   st_source_valid;
    wire [1:0]   st_engine_valid;
    wire [1:0]   irq_loss;
    wire [1:0]   irq_lock;
    wire [1:0]   irq_late;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : channel
            wire        clk_src  = (c == 0) ? clk_src0 : clk_src1;
            wire [15:0] src_data = (c == 0) ? src0_data : src1_data;
            wire [`SCL_SET_W-1:0] shadow = (c == 0) ? shadow0 : shadow1;
            wire        cw_valid = (c == 0) ? cw0_valid : cw1_valid;
            wire [11:0] cw_addr  = (c == 0) ? cw0_addr : cw1_addr;
            wire [29:0] cw_data  = (c == 0) ? cw0_data : cw1_data;
            wire        activity_sync;

            scl_channel channel (
                .clk_src(clk_src), .clk_eng(clk_eng), .clk_pix(clk_pix),
                .clk_reg(clk_reg), .arst_src(arst_src[c]), .arst_src_hard(arst_src_hard[c]),
                .arst_eng(arst_eng[c]), .arst_pix(arst_pix[c]), .arst_relock(arst_relock[c]),
                .arst_cfg(cfg_copy[3*c +: 3]), .rst_reg(rst_status),
                .src_data(src_data),
                .shadow(shadow), .commit_req(commit_req[c]), .ack_toggle(commit_ack[c]),
                .cw_valid(cw_valid), .cw_addr(cw_addr), .cw_data(cw_data),
                .activity(activity[c]),
                .port_data(port_data[64*c +: 64]), .port_lv(port_lv[4*c +: 4]),
                .port_fs(port_fs[4*c +: 4]),
                .st_late(st_late[128*c +: 128]), .st_overruns(st_overruns[32*c +: 32]),
                .st_busy(st_busy[32*c +: 32]), .st_frame_cycles(st_frame_cycles[32*c +: 32]),
                .st_timing_errors(st_timing_errors[32*c +: 32]),
                .st_frames(st_frames[32*c +: 32]),
                .st_source_valid(st_source_valid[c]), .st_engine_valid(st_engine_valid[c]),
                .st_locked(st_locked[c]), .st_lost(st_lost[c]),
                .st_clean(st_clean[c]), .st_armed(st_armed[c]),
                .irq_loss(irq_loss[c]), .irq_lock(irq_lock[c]), .irq_late(irq_late[c])
            );

            // loss-of-signal monitor
            scl_sync #(.W(1)) activity_meta (
                .clk(clk_reg), .rst(rst_reg), .d(activity[c]), .q(activity_sync)
            );

            scl_los los (
                .clk(clk_reg), .rst(rst_reg), .activity_sync(activity_sync),
                .clock_active(st_clock_active[c])
            );

            // Overrun and timing-error events are taken from changes of the
            // counter snapshots, which are already in the register domain.
            reg [31:0] overruns_seen;
            reg [31:0] errors_seen;
            reg        overruns_known;
            reg        errors_known;
            reg        overrun_event;
            reg        error_event;

            // A counter cleared by a channel reset steps backwards and is not
            // an event.
            wire [31:0] overrun_step = st_overruns[32*c +: 32] - overruns_seen;
            wire [31:0] error_step   = st_timing_errors[32*c +: 32] - errors_seen;

            // The register resets clear the snapshots, so the first copy after
            // one only sets the last-seen value. Otherwise a count that stands
            // above zero would raise its interrupt when it reappears.
            always @(posedge clk_reg) begin
                if (rst_status) begin
                    overruns_seen  <= 32'd0;
                    errors_seen    <= 32'd0;
                    overruns_known <= 1'b0;
                    errors_known   <= 1'b0;
                    overrun_event  <= 1'b0;
                    error_event    <= 1'b0;
                end else begin
                    overruns_seen  <= st_overruns[32*c +: 32];
                    errors_seen    <= st_timing_errors[32*c +: 32];
                    overruns_known <= st_engine_valid[c];
                    errors_known   <= st_source_valid[c];
                    overrun_event  <= overruns_known && overrun_step != 32'd0 && !overrun_step[31];
                    error_event    <= errors_known && error_step != 32'd0 && !error_step[31];
                end
            end

            wire [287:0] counters = {
                st_frames[32*c +: 32], st_timing_errors[32*c +: 32],
                st_frame_cycles[32*c +: 32], st_busy[32*c +: 32],
                st_overruns[32*c +: 32], st_late[128*c +: 128]
            };
            wire [4:0] irq_src = {error_event, overrun_event, irq_late[c],
                                  irq_lock[c], irq_loss[c]};

            if (c == 0) begin : bind0
                assign counters0 = counters;
                assign irq_src0  = irq_src;
            end else begin : bind1
                assign counters1 = counters;
                assign irq_src1  = irq_src;
            end
        end
    endgenerate

endmodule

`default_nettype wire
