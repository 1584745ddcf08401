// Register file behind the SPI slave
//
// We keep the global registers, the two channel shadow sets and the commit
// handshake here. A commit flips the channel's request toggle, and until the
// acknowledge toggle from the pixel domain matches it the shadow set is frozen.
// Coefficient writes are not held by the commit and go straight to the engine
// domain through one handshake crossing per channel. Each commit also starts a
// serial check of the held set (crop windows and port frame lengths), whose
// verdict STATUS shows from the acknowledge on.
`default_nettype none

`include "scl_regmap.vh"

module scl_regs (
    input  wire          clk,
    // The register reset also enters the engine domain through an
    // asynchronous-assert reset synchronizer.
    /* verilator lint_off SYNCASYNCNET */
    input  wire          rst,
    /* verilator lint_on SYNCASYNCNET */

    // SPI bus
    input  wire          bus_wr,
    input  wire          bus_rd,
    input  wire [15:0]   bus_addr,
    input  wire [31:0]   bus_wdata,
    output reg  [31:0]   bus_rdata,

    // soft resets
    output wire [5:0]    soft_rst,
    output reg           reg_soft_rst,

    // shadow sets and commit
    output reg  [`SCL_SET_W-1:0]  shadow0,
    output reg  [`SCL_SET_W-1:0]  shadow1,
    output reg  [1:0]    commit_req,
    input  wire [1:0]    commit_ack,
    output reg  [1:0]    commit_ack_seen,

    // status levels, counters and interrupt sources
    input  wire [1:0]    st_locked,
    input  wire [1:0]    st_lost,
    input  wire [1:0]    st_clean,
    input  wire [1:0]    st_clock_active,
    input  wire [1:0]    st_armed,
    input  wire [287:0]  counters0,
    input  wire [287:0]  counters1,
    input  wire [4:0]    irq_src0,
    input  wire [4:0]    irq_src1,
    output reg           irq_n,

    // coefficient writes, engine domain
    input  wire          eng_clk,
    input  wire          eng_rst,
    output wire          cw0_valid,
    output wire [11:0]   cw0_addr,
    output wire [29:0]   cw0_data,
    output wire          cw1_valid,
    output wire [11:0]   cw1_addr,
    output wire [29:0]   cw1_data
);

    localparam [31:0] DESIGN_ID = 32'h5C1A0001;
    localparam [10:0] FRAME_LINES_RESET = 11'd1125;

    // full-size defaults
    function [`SCL_SET_W-1:0] default_set;
        input [10:0] src_width;
        input [10:0] src_height;
        integer r;
        reg [31:0] step;
        begin
            default_set = {`SCL_SET_W{1'b0}};
            default_set[`SCL_SRC_WIDTH]    = src_width;
            default_set[`SCL_SRC_HEIGHT]   = src_height;
            default_set[`SCL_START_DELAY]  = 8'd16;
            default_set[`SCL_FRAME_PERIOD] = 21'd1237500;
            for (r = 0; r < 4; r = r + 1) begin
                case (r)
                    0: begin
                        default_set[`SCL_OUT_WIDTH(r)]  = 11'd1280;
                        default_set[`SCL_OUT_HEIGHT(r)] = 10'd720;
                        default_set[`SCL_LINE_LEN(r)]   = 13'd1650;
                    end
                    1: begin
                        default_set[`SCL_OUT_WIDTH(r)]  = 11'd960;
                        default_set[`SCL_OUT_HEIGHT(r)] = 10'd540;
                        default_set[`SCL_LINE_LEN(r)]   = 13'd2200;
                    end
                    2: begin
                        default_set[`SCL_OUT_WIDTH(r)]  = 11'd640;
                        default_set[`SCL_OUT_HEIGHT(r)] = 10'd360;
                        default_set[`SCL_LINE_LEN(r)]   = 13'd3300;
                    end
                    default: begin
                        default_set[`SCL_OUT_WIDTH(r)]  = 11'd480;
                        default_set[`SCL_OUT_HEIGHT(r)] = 10'd270;
                        default_set[`SCL_LINE_LEN(r)]   = 13'd4400;
                    end
                endcase

                // step = source size * 65536 / output size, init = (step - 65536) / 2
                step = ({21'd0, src_width} << 16) / {21'd0, default_set[`SCL_OUT_WIDTH(r)]};
                default_set[`SCL_H_STEP(r)] = step;
                default_set[`SCL_H_INIT(r)] = (step - 32'd65536) >> 1;
                step = ({21'd0, src_height} << 16) / {22'd0, default_set[`SCL_OUT_HEIGHT(r)]};
                default_set[`SCL_V_STEP(r)] = step;
                default_set[`SCL_V_INIT(r)] = (step - 32'd65536) >> 1;
            end
        end
    endfunction

    localparam [`SCL_SET_W-1:0] DEFAULT_SET = default_set(11'd1920, 11'd1080);

    // shadow register read
    function [31:0] set_read;
        input [`SCL_SET_W-1:0] set;
        input [7:0]   offset;
        integer r;
        begin
            set_read = 32'd0;
            case (offset)
                8'h00: set_read = {5'd0, set[`SCL_SRC_HEIGHT], 5'd0, set[`SCL_SRC_WIDTH]};
                8'h01: set_read = {24'd0, set[`SCL_START_DELAY]};
                8'h02: set_read = {11'd0, set[`SCL_FRAME_PERIOD]};
                8'h03: set_read = {28'd0, set[`SCL_COEF_BANK]};
                default: ;
            endcase
            for (r = 0; r < 4; r = r + 1)
                if (offset[7:4] == r[3:0] + 4'd1)
                    case (offset[3:0])
                        4'h0: set_read = {6'd0, set[`SCL_OUT_HEIGHT(r)], 5'd0, set[`SCL_OUT_WIDTH(r)]};
                        4'h1: set_read = set[`SCL_H_STEP(r)];
                        4'h2: set_read = set[`SCL_H_INIT(r)];
                        4'h3: set_read = set[`SCL_V_STEP(r)];
                        4'h4: set_read = set[`SCL_V_INIT(r)];
                        4'h5: set_read = {19'd0, set[`SCL_LINE_LEN(r)]};
                        4'h6: set_read = {19'd0, set[`SCL_H_START(r)]};
                        4'h7: set_read = {5'd0, set[`SCL_WIN_WIDTH(r)], 5'd0, set[`SCL_WIN_X0(r)]};
                        default: ;
                    endcase
        end
    endfunction

    // implemented bits of a shadow register
    function [31:0] field_mask;
        input [7:0] offset;
        begin
            case (offset)
                8'h00:   field_mask = 32'h07FF07FF;
                8'h01:   field_mask = 32'h000000FF;
                8'h02:   field_mask = 32'h001FFFFF;
                8'h03:   field_mask = 32'h0000000F;
                8'h04:   field_mask = 32'h000007FF;
                default: case (offset[3:0])
                    4'h0:    field_mask = 32'h03FF07FF;
                    4'h5:    field_mask = 32'h00001FFF;
                    4'h6:    field_mask = 32'h00001FFF;
                    4'h7:    field_mask = 32'h07FF07FF;
                    default: field_mask = 32'hFFFFFFFF;
                endcase
            endcase
        end
    endfunction

    // channel register write
    function [`SCL_SET_W-1:0] channel_write;
        input [`SCL_SET_W-1:0] set;
        input [7:0]   offset;
        input [31:0]  data;
        integer r;
        begin
            channel_write = set;
            case (offset)
                8'h00: begin
                    channel_write[`SCL_SRC_WIDTH]  = data[10:0];
                    channel_write[`SCL_SRC_HEIGHT] = data[26:16];
                end
                8'h01: channel_write[`SCL_START_DELAY]  = data[7:0];
                8'h02: channel_write[`SCL_FRAME_PERIOD] = data[20:0];
                8'h03: channel_write[`SCL_COEF_BANK]    = data[3:0];
                default: ;
            endcase
            for (r = 0; r < 4; r = r + 1)
                if (offset[7:4] == r[3:0] + 4'd1)
                    case (offset[3:0])
                        4'h0: begin
                            channel_write[`SCL_OUT_WIDTH(r)]  = data[10:0];
                            channel_write[`SCL_OUT_HEIGHT(r)] = data[25:16];
                        end
                        4'h1: channel_write[`SCL_H_STEP(r)]   = data;
                        4'h2: channel_write[`SCL_H_INIT(r)]   = data;
                        4'h3: channel_write[`SCL_V_STEP(r)]   = data;
                        4'h4: channel_write[`SCL_V_INIT(r)]   = data;
                        4'h5: channel_write[`SCL_LINE_LEN(r)] = data[12:0];
                        4'h6: channel_write[`SCL_H_START(r)]  = data[12:0];
                        4'h7: begin
                            channel_write[`SCL_WIN_X0(r)]    = data[10:0];
                            channel_write[`SCL_WIN_WIDTH(r)] = data[26:16];
                        end
                        default: ;
                    endcase
        end
    endfunction

    // address decode
    wire       global_hit = bus_addr[15:8] == 8'h00;
    wire [1:0] channel_hit = {bus_addr[15:8] == 8'h02, bus_addr[15:8] == 8'h01};
    wire [7:0] offset = bus_addr[7:0];
    wire       shadow_offset = offset <= 8'h04 ||
                               (offset[7:4] >= 4'h1 && offset[7:4] <= 4'h4 && offset[3:0] <= 4'h7);

    wire       coef_hit = bus_addr[15] && bus_addr[14:12] <= 3'd2 && bus_addr[2:0] <= 3'd4;
    wire [1:0] coef_mask = bus_addr[14:12] == 3'd0 ? 2'b01 :
                           bus_addr[14:12] == 3'd1 ? 2'b10 : 2'b11;

    reg  [5:0]  control;
    reg  [15:0] irq_status;
    reg  [15:0] irq_enable;

    wire [1:0]  pending = commit_req ^ commit_ack_seen;
    reg  [1:0]  set_error;
    wire [15:0] status  = {1'b0, set_error[1], st_armed[1], pending[1], st_clock_active[1],
                           st_clean[1], st_lost[1], st_locked[1],
                           1'b0, set_error[0], st_armed[0], pending[0], st_clock_active[0],
                           st_clean[0], st_lost[0], st_locked[0]};

    assign soft_rst = control;

    // acknowledge toggles from the pixel domain
    wire [1:0] ack_level;

    scl_sync #(
        .W (2)
    ) ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (commit_ack),
        .q   (ack_level)
    );

    // commit, dropped writes and ignored commits
    wire       write_ok     = bus_wr & ~rst;
    wire [1:0] shadow_write = {2{write_ok & shadow_offset}} & channel_hit;
    wire       commit_write = write_ok & global_hit & (offset == 8'h02);
    wire [1:0] commit_ask   = {2{commit_write}} & bus_wdata[1:0];
    wire [1:0] write_drop   = shadow_write & pending;
    wire [1:0] commit_drop  = commit_ask & pending;
    wire [1:0] commit_done  = pending & ~(ack_level ^ commit_req);

    // Reset copies for the shadow sets and the mirror flags. They leave reset
    // one clock after rst. An SPI access needs at least 24 bits of command and
    // address, 96 clocks, before it can reach a shadow register or a mirror
    // flag, so the later release is never seen.
    wire [10:0] set_rst;

    scl_reset_tree #(
        .COPIES      (11),
        .SYNCHRONIZE (0)
    ) set_reset (
        .clk  (clk),
        .arst (rst),
        .rst  (set_rst)
    );

    // Reads of the shadow sets come from a mirror in block RAM, because a
    // flop read mux over both sets costs about 3,000 LUTs. A mirror word is
    // used only once it has been written since the hard reset, and until
    // then the read returns the default.
    reg [31:0] mirror [0:255];
    reg [31:0] mirror_q;
    reg [127:0] mirror_written;
    wire [7:0] mirror_addr = {bus_addr[8], bus_addr[6:0]};
    wire       mirror_write = |(shadow_write & ~pending);

    always @(posedge clk) begin
        if (mirror_write)
            mirror[mirror_addr] <= bus_wdata & field_mask(offset);
        if (bus_rd)
            mirror_q <= mirror[mirror_addr];
    end

    always @(posedge clk) begin
        if (set_rst[10])
            mirror_written <= 128'd0;
        else if (mirror_write)
            mirror_written[{bus_addr[8], bus_addr[6:4], bus_addr[2:0]}] <= 1'b1;
    end

    // read port, two stages
    reg        read_q;
    reg        from_mirror;
    reg [31:0] read_word;

    always @(posedge clk) begin
        read_q      <= bus_rd & ~rst;
        from_mirror <= 1'b0;
        read_word   <= 32'd0;

        if (global_hit)
            case (offset)
                8'h00: read_word <= DESIGN_ID;
                8'h01: read_word <= {26'd0, control};
                8'h03: read_word <= {16'd0, status};
                8'h04: read_word <= {16'd0, irq_status};
                8'h05: read_word <= {16'd0, irq_enable};
                default: ;
            endcase

        if (|channel_hit && shadow_offset) begin
            if (mirror_written[{bus_addr[8], bus_addr[6:4], bus_addr[2:0]}])
                from_mirror <= 1'b1;
            else if (offset == 8'h04)
                read_word <= {21'd0, FRAME_LINES_RESET};
            else
                read_word <= set_read(DEFAULT_SET, offset);
        end

        if (|channel_hit && offset >= 8'h80 && offset <= 8'h88)
            read_word <= channel_hit[0] ? counters0[offset[3:0] * 32 +: 32]
                                        : counters1[offset[3:0] * 32 +: 32];
    end

    always @(posedge clk) begin
        if (rst)
            bus_rdata <= 32'd0;
        else if (read_q)
            bus_rdata <= from_mirror ? mirror_q : read_word;
    end

    // shadow sets, reset by group: channel fields, then one group a rendition
    wire [`SCL_SET_W-1:0] written0 = channel_write(shadow0, offset, bus_wdata);
    wire [`SCL_SET_W-1:0] written1 = channel_write(shadow1, offset, bus_wdata);

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : group
            localparam LOW   = (g == 0) ? 0 : 55 + 197 * (g - 1);
            localparam WIDTH = (g == 0) ? 55 : 197;

            always @(posedge clk) begin
                if (set_rst[g])
                    shadow0[LOW +: WIDTH] <= DEFAULT_SET[LOW +: WIDTH];
                else if (shadow_write[0] && !pending[0])
                    shadow0[LOW +: WIDTH] <= written0[LOW +: WIDTH];
            end

            always @(posedge clk) begin
                if (set_rst[5 + g])
                    shadow1[LOW +: WIDTH] <= DEFAULT_SET[LOW +: WIDTH];
                else if (shadow_write[1] && !pending[1])
                    shadow1[LOW +: WIDTH] <= written1[LOW +: WIDTH];
            end
        end
    endgenerate

    // frame lines, kept beside the packed sets because only the check reads them
    reg [10:0] frame_lines0;
    reg [10:0] frame_lines1;
    wire       frame_lines_write = offset == 8'h04;

    always @(posedge clk) begin
        if (set_rst[0])
            frame_lines0 <= FRAME_LINES_RESET;
        else if (shadow_write[0] && !pending[0] && frame_lines_write)
            frame_lines0 <= bus_wdata[10:0];
    end

    always @(posedge clk) begin
        if (set_rst[5])
            frame_lines1 <= FRAME_LINES_RESET;
        else if (shadow_write[1] && !pending[1] && frame_lines_write)
            frame_lines1 <= bus_wdata[10:0];
    end

    // Set check. For every rendition R the port frame must end a line
    // before the next frame start can come at the +100/-50 ppm corner:
    //   OUT_HEIGHT x LINE_LEN x FRAME_LINES x 100000
    //     <= FRAME_PERIOD x (FRAME_LINES - START_DELAY - 1) x 99985
    // Both sides go through one shift-and-add multiplier, one multiplier bit
    // a clock, and the check ends at most 152 clocks after the commit. The
    // shadow set holds still that long even if the acknowledge comes first,
    // because a channel register write after a commit needs a new SPI
    // transfer of 56 bits, about 200 clocks even at 7.6 MHz SCLK.
    wire [1:0] check_start = commit_ask & ~pending;

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : check
            localparam [2:0] STEP_PERIOD = 3'd0;
            localparam [2:0] STEP_DRIFT  = 3'd1;
            localparam [2:0] STEP_SCALE  = 3'd2;
            localparam [2:0] STEP_NEXT   = 3'd3;
            localparam [2:0] STEP_LENGTH = 3'd4;
            localparam [2:0] STEP_HEIGHT = 3'd5;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [`SCL_SET_W-1:0] set = (n == 0) ? shadow0 : shadow1;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [10:0] lines = (n == 0) ? frame_lines0 : frame_lines1;
            wire [11:0] margin_lines = {1'b0, lines} - {4'd0, set[`SCL_START_DELAY]} - 12'd1;

            reg        busy;
            reg        owed;
            reg        error;
            reg [2:0]  step;
            reg [1:0]  rend;
            reg [50:0] acc;
            reg [50:0] mcand;
            reg [16:0] mplier;
            reg [48:0] bound;
            reg [27:0] scale;

            // fields of the rendition under check
            reg [9:0]  height;
            reg [12:0] line_len;
            /* verilator lint_off UNUSEDSIGNAL */
            reg [10:0] x0;
            reg [10:0] width;
            /* verilator lint_on UNUSEDSIGNAL */

            always @* begin
                case (rend)
                    2'd0: begin
                        height   = set[`SCL_OUT_HEIGHT(0)];
                        line_len = set[`SCL_LINE_LEN(0)];
                        x0       = set[`SCL_WIN_X0(0)];
                        width    = set[`SCL_WIN_WIDTH(0)];
                    end
                    2'd1: begin
                        height   = set[`SCL_OUT_HEIGHT(1)];
                        line_len = set[`SCL_LINE_LEN(1)];
                        x0       = set[`SCL_WIN_X0(1)];
                        width    = set[`SCL_WIN_WIDTH(1)];
                    end
                    2'd2: begin
                        height   = set[`SCL_OUT_HEIGHT(2)];
                        line_len = set[`SCL_LINE_LEN(2)];
                        x0       = set[`SCL_WIN_X0(2)];
                        width    = set[`SCL_WIN_WIDTH(2)];
                    end
                    default: begin
                        height   = set[`SCL_OUT_HEIGHT(3)];
                        line_len = set[`SCL_LINE_LEN(3)];
                        x0       = set[`SCL_WIN_X0(3)];
                        width    = set[`SCL_WIN_WIDTH(3)];
                    end
                endcase
            end

            // window rule, bit 0 of X0 and W ignored
            wire [10:0] window_x0    = {x0[10:1], 1'b0};
            wire [10:0] window_width = {width[10:1], 1'b0};
            wire [11:0] window_end   = {1'b0, window_x0} + {1'b0, window_width};
            wire        window_bad   = window_width != 11'd0 &&
                                       (window_width < 11'd22 ||
                                        window_end > {1'b0, set[`SCL_SRC_WIDTH]});

            // shift and add
            wire [50:0] sum  = acc + (mplier[0] ? mcand : 51'd0);
            wire        idle = mplier == 17'd0;
            wire        over = acc > {2'b00, bound};

            always @(posedge clk) begin
                if (rst) begin
                    busy <= 1'b0;
                end else if (check_start[n]) begin
                    busy   <= 1'b1;
                    error  <= margin_lines[11];
                    step   <= STEP_PERIOD;
                    rend   <= 2'd0;
                    acc    <= 51'd0;
                    mcand  <= {30'd0, set[`SCL_FRAME_PERIOD]};
                    mplier <= {6'd0, margin_lines[10:0]};
                end else if (busy && !idle) begin
                    acc    <= sum;
                    mcand  <= mcand << 1;
                    mplier <= mplier >> 1;
                end else if (busy) begin
                    case (step)
                        STEP_PERIOD: begin
                            step   <= STEP_DRIFT;
                            mcand  <= acc;
                            mplier <= 17'd99985;
                            acc    <= 51'd0;
                        end
                        STEP_DRIFT: begin
                            bound  <= acc[48:0];
                            step   <= STEP_SCALE;
                            mcand  <= {40'd0, lines};
                            mplier <= 17'd100000;
                            acc    <= 51'd0;
                        end
                        STEP_SCALE: begin
                            scale <= acc[27:0];
                            step  <= STEP_NEXT;
                        end
                        STEP_NEXT: begin
                            step   <= STEP_LENGTH;
                            mcand  <= {23'd0, scale};
                            mplier <= {4'd0, line_len};
                            acc    <= 51'd0;
                        end
                        STEP_LENGTH: begin
                            step   <= STEP_HEIGHT;
                            mcand  <= acc;
                            mplier <= {7'd0, height};
                            acc    <= 51'd0;
                        end
                        default: begin
                            error <= error | over | window_bad;
                            rend  <= rend + 2'd1;
                            step  <= STEP_NEXT;
                            busy  <= rend != 2'd3;
                        end
                    endcase
                end
            end

            // verdict at the acknowledge, or at the end of the check if that comes later
            always @(posedge clk) begin
                if (rst) begin
                    owed         <= 1'b0;
                    set_error[n] <= 1'b0;
                end else if ((commit_done[n] || owed) && busy) begin
                    owed <= 1'b1;
                end else if (commit_done[n] || owed) begin
                    owed         <= 1'b0;
                    set_error[n] <= error;
                end
            end

`ifndef SYNTHESIS
            always @(posedge clk)
                if (!rst && busy && (check_start[n] || (shadow_write[n] && !pending[n])))
                    $fatal(1, "set check of channel %0d: set changed while checking at %0t",
                           n, $time);
`endif
        end
    endgenerate

    // commit toggles
    always @(posedge clk) begin
        if (rst) begin
            commit_req      <= 2'b00;
            commit_ack_seen <= 2'b00;
        end else begin
            commit_req      <= commit_req ^ (commit_ask & ~pending);
            commit_ack_seen <= commit_ack_seen ^ commit_done;
        end
    end

    // control and soft resets
    always @(posedge clk) begin
        reg_soft_rst <= 1'b0;
        if (rst) begin
            control    <= 6'd0;
            irq_enable <= 16'd0;
        end else if (write_ok && global_hit) begin
            if (offset == 8'h01) begin
                control      <= bus_wdata[5:0];
                reg_soft_rst <= bus_wdata[8];
            end
            if (offset == 8'h05)
                irq_enable <= bus_wdata[15:0];
        end
    end

    // interrupt status
    wire [15:0] irq_events = {commit_done[1], commit_drop[1], write_drop[1], irq_src1,
                              commit_done[0], commit_drop[0], write_drop[0], irq_src0};
    wire [15:0] irq_clear  = {16{write_ok & global_hit & (offset == 8'h04)}} & bus_wdata[15:0];

    always @(posedge clk) begin
        if (rst || reg_soft_rst) begin
            irq_status <= 16'd0;
            irq_n      <= 1'b1;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_n      <= ~|(irq_status & irq_enable);
        end
    end

    // coefficient writes
    wire [1:0] coef_write = {2{write_ok & coef_hit}} & coef_mask;

    // The engine side of the coefficient crossings is also held in reset by
    // the register reset, because a request toggle cleared by that reset
    // would otherwise arrive as a new word. The engine reset alone needs no
    // partner, since the engine side drops whatever arrives while it is in
    // reset and still acknowledges it.
    wire reg_rst_in_eng;

    scl_reset_sync reg_rst_sync (
        .clk  (eng_clk),
        .arst (rst),
        .rst  (reg_rst_in_eng)
    );

    wire        coef_dst_rst = eng_rst | reg_rst_in_eng;
    wire [1:0]  cw_valid;
    wire [83:0] cw_word;

    // One word waits per channel. The crossing returns ready within about
    // six register clocks, far inside the 128 clocks between SPI words.
    generate
        for (n = 0; n < 2; n = n + 1) begin : coef
            reg        hold_valid;
            reg [41:0] hold_word;
            wire       ready;

            always @(posedge clk) begin
                if (rst) begin
                    hold_valid <= 1'b0;
                end else if (coef_write[n]) begin
                    hold_valid <= 1'b1;
                    hold_word  <= {bus_addr[11:0], bus_wdata[29:0]};
                end else if (ready) begin
                    hold_valid <= 1'b0;
                end
            end

            scl_handshake #(
                .W (42)
            ) crossing (
                .src_clk   (clk),
                .src_rst   (rst),
                .src_valid (hold_valid),
                .src_data  (hold_word),
                .src_ready (ready),
                .dst_clk   (eng_clk),
                .dst_rst   (coef_dst_rst),
                .dst_valid (cw_valid[n]),
                .dst_data  (cw_word[42*n +: 42])
            );
        end
    endgenerate

    assign cw0_valid = cw_valid[0];
    assign cw0_addr  = cw_word[41:30];
    assign cw0_data  = cw_word[29:0];
    assign cw1_valid = cw_valid[1];
    assign cw1_addr  = cw_word[83:72];
    assign cw1_data  = cw_word[71:42];

endmodule

`default_nettype wire
