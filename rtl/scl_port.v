`default_nettype none

// Frame-locked timing of one encoder port. A start begins a frame of height
// lines of line_len clocks, and each line reads its row from the band buffer if
// the row was present at the line start, or sends black and holds a late line.
// Held late lines are counted when the channel's next real start shows that the
// source was still there, and dropped when the lock goes. Line valid, frame
// sync and the row bookkeeping follow the band buffer read latency, so the
// outputs carry the buffer data on the right clock.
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

    // Line and frame counters
    reg        busy;
    reg        frame_black;
    reg [12:0] hcount;
    reg [9:0]  row;

    wire line_start = busy && hcount == 13'd0;
    wire line_end   = busy && hcount == cfg_line_len - 13'd1;
    wire last_row   = row == cfg_height - 10'd1;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (!busy) begin
            if (start) begin
                busy        <= 1'b1;
                frame_black <= start_black;
                hcount      <= 13'd0;
                row         <= 10'd0;
            end
        end else if (line_end) begin
            hcount <= 13'd0;
            row    <= row + 10'd1;
            if (last_row)
                busy <= 1'b0;
        end else begin
            hcount <= hcount + 13'd1;
        end
    end

    assign armed = !busy;

    // Line decision, taken once at the line start
    reg  line_real_q;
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

    // Active window
    reg         in_window;
    reg  [10:0] col_q;
    wire        window_open = busy && !in_window && hcount == cfg_h_start;
    wire        sample      = window_open || in_window;
    wire [10:0] col         = window_open ? 11'd0 : col_q;
    wire        last_sample = sample && col == cfg_width - 11'd1;

    always @(posedge clk) begin
        if (rst) begin
            in_window <= 1'b0;
        end else begin
            in_window <= sample && !last_sample;
            col_q     <= col + 11'd1;
        end
    end

    assign rd_en  = sample && line_real;
    assign rd_row = row;
    assign rd_col = col;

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
