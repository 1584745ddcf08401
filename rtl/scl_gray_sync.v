// Gray-coded count crossing
`default_nettype none

module scl_gray_sync #(
    parameter W = 8
) (
    input  wire         src_clk,
    input  wire         src_rst,
    input  wire [W-1:0] bin_in,
    input  wire         dst_clk,
    input  wire         dst_rst,
    output reg  [W-1:0] bin_out
);

    // source side
    reg [W-1:0] gray_src;

    always @(posedge src_clk) begin
        if (src_rst)
            gray_src <= {W{1'b0}};
        else
            gray_src <= bin_in ^ (bin_in >> 1);
    end

    // destination side
    reg [W-1:0] gray_meta;
    reg [W-1:0] gray_sync;
    reg [W-1:0] bin_next;
    integer i;

    always @(*) begin
        bin_next[W-1] = gray_sync[W-1];
        for (i = W - 2; i >= 0; i = i - 1)
            bin_next[i] = bin_next[i+1] ^ gray_sync[i];
    end

    always @(posedge dst_clk) begin
        if (dst_rst) begin
            gray_meta <= {W{1'b0}};
            gray_sync <= {W{1'b0}};
            bin_out   <= {W{1'b0}};
        end else begin
            gray_meta <= gray_src;
            gray_sync <= gray_meta;
            bin_out   <= bin_next;
        end
    end

endmodule

`default_nettype wire
