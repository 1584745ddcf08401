`default_nettype none

// Frame-locked timing of one encoder port. A start begins a frame of height
// lines of line_len clocks, and each line reads its row from the band buffer if
// the row was present at the line start, or sends black and holds a late line
// until the channel's next real start counts it (a lost lock drops it). The
// line and window state runs one clock ahead of the samples (the *_ahead
// registers), so the read request leaves from registers and every compare is
// taken a clock before its flag is used. Line valid, frame sync and the row
// bookkeeping follow the band buffer read latency.
module scl_port #(
    parameter RD_LAT = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [10:0] cfg_width,
    input  wire [9:0]  cfg_height,
    input  wire [12:0] cfg_line_len,
    input  wire [12:0] cfg_h_start,

    input  wire        start,
    input  wire        start_black,
    input  wire        force_black,
    input  wire        late_confirm,

    input  wire [10:0] written,
    output wire        rd_en,
    output wire [9:0]  rd_row,
    output wire [10:0] rd_col,
    input  wire [15:0] rd_data,

    output reg  [15:0] data,
    output reg         lv,
    output reg         fs,

    output reg  [10:0] played,
    output wire        armed,
    output reg         late_pulse,
    output reg  [31:0] st_late
);

    localparam [15:0] BLACK = 16'h1080;

    // Compare values, a clock behind the active set
    reg [12:0] start_less_one;
    reg [12:0] len_less_two;
    reg [9:0]  height_less_two;
    reg [10:0] width_less_two;

    always @(posedge clk) begin
        start_less_one  <= cfg_h_start - 13'd1;
        len_less_two    <= cfg_line_len - 13'd2;
        height_less_two <= cfg_height - 10'd2;
        width_less_two  <= cfg_width - 11'd2;
    end

    // The channel loads a new set in the clock of the start, so the first two
    // clocks of a frame compare the set itself, against constants. The set
    // never changes inside a frame, so the registered values serve after that.
    wire start_zero = cfg_h_start == 13'd0;
    wire start_one  = cfg_h_start == 13'd1;
    wire len_one    = cfg_line_len == 13'd1;
    wire len_two    = cfg_line_len == 13'd2;
    wire height_one = cfg_height == 10'd1;
    wire height_two = cfg_height == 10'd2;
    wire width_one  = cfg_width == 11'd1;
    wire width_two  = cfg_width == 11'd2;

    // State of the next clock, as the last clock left it
    reg        busy_ahead;
    reg [12:0] count_ahead;
    reg [9:0]  row_ahead;
    reg        end_ahead;
    reg        last_row_ahead;
    reg        open_ahead;
    reg        window_ahead;
    reg [10:0] col_ahead;
    reg        last_col_ahead;

    // State of this clock
    reg        busy;
    reg        frame_black;
    reg [12:0] hcount;
    reg [9:0]  row;
    reg        last_row;
    reg        window_open;
    reg        in_window;
    reg        last_col;

    // A start counts only while the port is idle, so it is folded into the
    // next clock's state here and nowhere else.
    wire take = !busy && start;

    wire        busy_next     = take || busy_ahead;
    wire [12:0] count_next    = take ? 13'd0 : count_ahead;
    wire [9:0]  row_next      = take ? 10'd0 : row_ahead;
    wire        end_next      = take ? len_one : end_ahead;
    wire        last_row_next = take ? height_one : last_row_ahead;
    wire        open_next     = open_ahead || (take && start_zero && !window_ahead);
    wire        last_col_next = (open_ahead || window_ahead) ? last_col_ahead : width_one;

    // Two clocks on
    wire window_after = (open_next || window_ahead) && !last_col_next;
    wire hit_after    = busy_next && (end_next ? !last_row_next && start_zero
                                               : busy ? count_ahead == start_less_one : start_one);
    wire open_after   = hit_after && !window_after;

    always @(posedge clk) begin
        busy_ahead     <= busy_next && !(end_next && last_row_next);
        count_ahead    <= (busy_next && end_next) ? 13'd0 : count_next + {12'd0, busy_next};
        row_ahead      <= row_next + {9'd0, busy_next && end_next};
        end_ahead      <= busy_next && (end_next ? !last_row_next && len_one
                                                 : busy ? count_ahead == len_less_two : len_two);
        last_row_ahead <= !(busy_next && end_next) ? last_row_next
                          : busy ? row_ahead == height_less_two : height_two;
        open_ahead     <= open_after;
        window_ahead   <= window_after;
        col_ahead      <= window_after ? col_ahead + 11'd1 : 11'd0;
        last_col_ahead <= open_after ? width_one
                          : window_ahead ? col_ahead == width_less_two : width_two;

        busy        <= busy_next;
        hcount      <= count_next;
        row         <= row_next;
        last_row    <= last_row_next;
        window_open <= open_next;
        in_window   <= window_ahead;
        last_col    <= last_col_next;
        if (take)
            frame_black <= start_black;

        if (rst) begin
            busy_ahead   <= 1'b0;
            end_ahead    <= 1'b0;
            open_ahead   <= 1'b0;
            window_ahead <= 1'b0;
            col_ahead    <= 11'd0;
            busy         <= 1'b0;
            window_open  <= 1'b0;
            in_window    <= 1'b0;
        end
    end

    assign armed = !busy;

    // Read request for the next clock. A start requests row 0, column 0 even
    // when the window opens later, because with h_start 0 the first sample
    // follows the start at once. Every sample is requested, black lines too,
    // since the line decision depends on written and force_black in the clock
    // of the line start, and the output stage drops the data of a black line.
    assign rd_en  = open_ahead || window_ahead || take;
    assign rd_row = row_next;
    assign rd_col = col_ahead;

    // Line decision, taken once at the line start
    reg  line_real_q;
    wire line_start   = busy && hcount == 13'd0;
    wire row_present  = written > {1'b0, row};
    wire black_now    = frame_black || force_black;
    wire line_real    = line_start ? (!black_now && row_present) : line_real_q;
    wire line_late    = line_start && !black_now && !row_present;

    always @(posedge clk)
        if (line_start)
            line_real_q <= !black_now && row_present;

    // Late lines held until confirmed
    reg [10:0] late_held;

    always @(posedge clk) begin
        if (rst) begin
            late_held  <= 11'd0;
            late_pulse <= 1'b0;
            st_late    <= 32'd0;
        end else begin
            late_pulse <= late_confirm && late_held != 11'd0;
            if (late_confirm)
                st_late <= st_late + {21'd0, late_held};

            if (late_confirm || force_black)
                late_held <= {10'd0, line_late};
            else if (line_late)
                late_held <= late_held + 11'd1;
        end
    end

    // Samples of this clock
    wire sample      = window_open || in_window;
    wire last_sample = sample && last_col;

    // Align with the band buffer read
    reg [RD_LAT-1:0]    sample_d, real_d, fs_d, done_d, final_d;
    reg [10*RD_LAT-1:0] row_d;

    always @(posedge clk) begin
        sample_d <= {sample_d[RD_LAT-2:0], sample};
        real_d   <= {real_d[RD_LAT-2:0], line_real};
        fs_d     <= {fs_d[RD_LAT-2:0], line_start && row == 10'd0};
        done_d   <= {done_d[RD_LAT-2:0], last_sample};
        final_d  <= {final_d[RD_LAT-2:0], last_row};
        row_d    <= {row_d[10*RD_LAT-11:0], row};

        if (rst) begin
            sample_d <= {RD_LAT{1'b0}};
            fs_d     <= {RD_LAT{1'b0}};
            done_d   <= {RD_LAT{1'b0}};
        end
    end

    // Output registers
    wire out_sample = sample_d[RD_LAT-1];

    always @(posedge clk) begin
        if (rst) begin
            lv   <= 1'b0;
            fs   <= 1'b0;
            data <= BLACK;
        end else begin
            lv   <= out_sample;
            fs   <= fs_d[RD_LAT-1];
            data <= (out_sample && real_d[RD_LAT-1]) ? rd_data : BLACK;
        end
    end

    // Rows played, counted once the last sample of a line is out of the buffer
    always @(posedge clk) begin
        if (rst)
            played <= 11'd0;
        else if (done_d[RD_LAT-1])
            played <= final_d[RD_LAT-1] ? 11'd0 : {1'b0, row_d[10*RD_LAT-1 -: 10]} + 11'd1;
    end

endmodule

`default_nettype wire
