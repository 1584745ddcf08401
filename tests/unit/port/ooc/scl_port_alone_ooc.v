`default_nettype none

// Out-of-context timing wrapper: one port without its band buffer, whose read
// request and data are wrapper registers
module scl_port_alone_ooc (
    input  wire        clk_eng,
    input  wire        clk_pix,
    input  wire        rst_eng,
    input  wire        rst_pix,
    input  wire        wframe_start,
    input  wire [2:0]  wr_valid,
    input  wire [9:0]  wr_row,
    input  wire [10:0] wr_col,
    input  wire [47:0] wr_data,
    input  wire        wr_commit,
    input  wire [10:0] wr_rows,
    input  wire [10:0] cfg_width,
    input  wire [9:0]  cfg_height,
    input  wire [12:0] cfg_line_len,
    input  wire [12:0] cfg_h_start,
    input  wire        start,
    input  wire        start_black,
    input  wire        force_black,
    input  wire        late_confirm,
    output reg  [15:0] data,
    output reg         lv,
    output reg         fs,
    output reg  [10:0] played,
    output reg         armed,
    output reg         late_pulse,
    output reg  [31:0] st_late
);

    // Engine-side launch registers
    reg        e_frame_start, e_commit;
    reg [2:0]  e_valid;
    reg [9:0]  e_row;
    reg [10:0] e_col, e_rows;
    reg [47:0] e_data;

    always @(posedge clk_eng) begin
        e_frame_start <= wframe_start;
        e_valid       <= wr_valid;
        e_row         <= wr_row;
        e_col         <= wr_col;
        e_data        <= wr_data;
        e_commit      <= wr_commit;
        e_rows        <= wr_rows;
    end

    // Pixel-side launch registers
    reg [10:0] p_width;
    reg [9:0]  p_height;
    reg [12:0] p_line_len, p_h_start;
    reg        p_start, p_black, p_force, p_confirm;

    always @(posedge clk_pix) begin
        p_width    <= cfg_width;
        p_height   <= cfg_height;
        p_line_len <= cfg_line_len;
        p_h_start  <= cfg_h_start;
        p_start    <= start;
        p_black    <= start_black;
        p_force    <= force_black;
        p_confirm  <= late_confirm;
    end

    wire [10:0] written;
    wire        rd_en;
    wire [9:0]  rd_row;
    wire [10:0] rd_col;
    wire [15:0] rd_data;

    // Band buffer stand-in
    reg        q_en;
    reg [9:0]  q_row;
    reg [10:0] q_col;
    reg [15:0] q_data;

    always @(posedge clk_pix) begin
        q_en   <= rd_en;
        q_row  <= rd_row;
        q_col  <= rd_col;
        q_data <= q_en ? {q_row[4:0], q_col} : 16'h1080;
    end

    assign rd_data = q_data;
    assign written = e_rows;

    // Stand-in for the Gray synchronizer of the written count
    reg [10:0] written_meta, written_sync;
    always @(posedge clk_pix) begin
        written_meta <= written;
        written_sync <= written_meta;
    end

    wire [15:0] port_data;
    wire        port_lv, port_fs, port_armed, port_late;
    wire [10:0] port_played;
    wire [31:0] port_st_late;

    scl_port port (
        .clk(clk_pix), .rst(rst_pix),
        .cfg_width(p_width), .cfg_height(p_height), .cfg_line_len(p_line_len), .cfg_h_start(p_h_start),
        .start(p_start), .start_black(p_black), .force_black(p_force),
        .late_confirm(p_confirm),
        .written(written_sync), .rd_en(rd_en), .rd_row(rd_row), .rd_col(rd_col), .rd_data(rd_data),
        .data(port_data), .lv(port_lv), .fs(port_fs),
        .played(port_played), .armed(port_armed), .late_pulse(port_late), .st_late(port_st_late)
    );

    // Capture registers
    always @(posedge clk_pix) begin
        data       <= port_data;
        lv         <= port_lv;
        fs         <= port_fs;
        played     <= port_played;
        armed      <= port_armed;
        late_pulse <= port_late;
        st_late    <= port_st_late;
    end

endmodule

`default_nettype wire
