// Source clock activity monitor, one channel
`default_nettype none

module scl_los (
    input  wire clk,
    input  wire rst,
    input  wire activity_sync,
    output reg  clock_active
);

    // A running source gives an edge every 3 register clocks or so, so 64
    // clocks without one means that its clock has stopped.
    reg       activity_prev;
    reg [5:0] quiet;

    always @(posedge clk) begin
        activity_prev <= activity_sync;
        if (rst) begin
            quiet        <= 6'd63;
            clock_active <= 1'b0;
        end else if (activity_sync != activity_prev) begin
            quiet        <= 6'd0;
            clock_active <= 1'b1;
        end else if (quiet != 6'd63) begin
            quiet        <= quiet + 6'd1;
        end else begin
            clock_active <= 1'b0;
        end
    end

endmodule

`default_nettype wire
