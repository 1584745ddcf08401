// Two-flop level synchronizer
`default_nettype none

module scl_sync #(
    parameter W = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [W-1:0] d,
    output wire [W-1:0] q
);

    reg [W-1:0] d_meta;
    reg [W-1:0] d_sync;

    always @(posedge clk) begin
        if (rst) begin
            d_meta <= {W{1'b0}};
            d_sync <= {W{1'b0}};
        end else begin
            d_meta <= d;
            d_sync <= d_meta;
        end
    end

    assign q = d_sync;

endmodule

`default_nettype wire
