`default_nettype none

// Active crop window of one rendition, loaded with the rest of the set. A
// width of 0 selects the whole source row whatever X0 holds.
module scl_window_load (
    input  wire        clk,
    input  wire        rst,
    input  wire        pulse,
    input  wire        load,
    input  wire [10:0] shadow_x0,
    input  wire [10:0] shadow_width,
    input  wire [10:0] shadow_src_width,
    output reg  [10:0] win_x0,
    output reg  [10:0] win_width
);

    // bit 0 ignored
    wire [10:0] x0    = shadow_x0 & 11'h7fe;
    wire [10:0] width = shadow_width & 11'h7fe;

    // The zero test is registered on the pulse, a cycle ahead of the load.
    // Mapped together with the substitution it took about 700 LUTs, because
    // the mapper copied it into every bit.
    reg whole_row;

    always @(posedge clk)
        if (pulse)
            whole_row <= width == 11'd0;

    always @(posedge clk) begin
        if (rst) begin
            win_x0    <= 11'd0;
            win_width <= 11'd1920;
        end else if (load) begin
            win_x0    <= whole_row ? 11'd0 : x0;
            win_width <= whole_row ? shadow_src_width : width;
        end
    end

endmodule

`default_nettype wire
