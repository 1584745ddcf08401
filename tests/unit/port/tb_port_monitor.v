`timescale 1ns/1ps
`default_nettype none

// Encoder port checker: line timing after every frame sync, black outside
// line valid, and each line either all black or all pattern data
module tb_port_monitor (
    input  wire        clk,
    input  wire        rst,
    input  wire [10:0] width,
    input  wire [9:0]  height,
    input  wire [12:0] line_len,
    input  wire [12:0] h_start,
    input  wire        lv,
    input  wire        fs,
    input  wire [15:0] data,
    output integer     frames,
    output integer     completed,
    output integer     errors,
    output reg         in_frame
);
    localparam [15:0] BLACK = 16'h1080;

    // 0 black, 1 pattern, 2 mixed or wrong
    reg [1:0] line_class [0:1023];
    integer t, k, h, col;
    reg expect_lv;
    reg [15:0] expect_data;

    initial begin
        frames = 0;
        completed = 0;
        errors = 0;
        in_frame = 0;
        t = 0;
    end

    function [15:0] pattern(input integer row, input integer column);
        pattern = {1'b1, row[6:0], column[7:0]};
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            in_frame = 0;
        end else begin
            if (fs) begin
                if (in_frame) begin
                    errors = errors + 1;
                    $display("%m: frame sync at line %0d, frame truncated (t=%0t)", t / line_len, $time);
                end
                in_frame = 1;
                t = 0;
                frames = frames + 1;
            end else if (in_frame) begin
                t = t + 1;
            end

            k = t / line_len;
            h = t % line_len;
            col = h - h_start;
            expect_lv = in_frame && k < height && h >= h_start && col < width;
            if (lv !== expect_lv) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("%m: lv %b expected %b at line %0d clock %0d (t=%0t)", lv, expect_lv, k, h, $time);
            end
            if (!lv && data !== BLACK) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("%m: data %h while lv low (t=%0t)", data, $time);
            end
            if (lv && expect_lv) begin
                expect_data = pattern(k, col);
                if (col == 0)
                    line_class[k] = (data === BLACK) ? 2'd0 : (data === expect_data) ? 2'd1 : 2'd2;
                else if ((line_class[k] == 2'd0 && data !== BLACK) ||
                         (line_class[k] == 2'd1 && data !== expect_data))
                    line_class[k] = 2'd2;
            end
            if (in_frame && t == height * line_len - 1) begin
                in_frame = 0;
                completed = completed + 1;
            end
        end
    end
endmodule

// Band buffer stand-in: pattern data after the read latency
module tb_read_model #(
    parameter RD_LAT = 3
) (
    input  wire        clk,
    input  wire        rd_en,
    input  wire [9:0]  rd_row,
    input  wire [10:0] rd_col,
    output wire [15:0] rd_data
);
    reg [15:0] pipe [0:RD_LAT-1];
    integer i;
    always @(posedge clk) begin
        pipe[0] <= rd_en ? {1'b1, rd_row[6:0], rd_col[7:0]} : 16'hxxxx;
        for (i = 1; i < RD_LAT; i = i + 1)
            pipe[i] <= pipe[i-1];
    end
    assign rd_data = pipe[RD_LAT-1];
endmodule

`default_nettype wire
