// Coherent copy of a source-domain value, refreshed continuously
`default_nettype none

module scl_snapshot #(
    parameter W = 32
) (
    input  wire         src_clk,
    input  wire         src_rst,
    input  wire [W-1:0] src_data,
    input  wire         dst_clk,
    input  wire         dst_rst,
    output reg  [W-1:0] dst_data,
    output reg          dst_valid
);

    // destination request
    reg         req;
    reg         primed;
    reg         ack;
    reg         ack_meta;
    reg         ack_sync;
    reg [W-1:0] data_hold;

    always @(posedge dst_clk) begin
        ack_meta <= ack;
        ack_sync <= ack_meta;
    end

    // The first acknowledge after a reset may belong to an older request,
    // so its copy is skipped. dst_valid rises with the first copy after the
    // reset, so that a user can tell the cleared value from a copied zero.
    always @(posedge dst_clk) begin
        if (dst_rst) begin
            req       <= 1'b0;
            primed    <= 1'b0;
            dst_data  <= {W{1'b0}};
            dst_valid <= 1'b0;
        end else if (ack_sync == req) begin
            if (primed) begin
                dst_data  <= data_hold;
                dst_valid <= 1'b1;
            end
            primed <= 1'b1;
            req    <= ~req;
        end
    end

    // source capture
    reg req_meta;
    reg req_sync;

    always @(posedge src_clk) begin
        req_meta <= req;
        req_sync <= req_meta;
    end

    // The copy changes only on a new request, while the destination waits,
    // so a source reset shows up as zero without tearing a copy in flight.
    always @(posedge src_clk) begin
        ack <= req_sync;
        if (req_sync != ack)
            data_hold <= src_rst ? {W{1'b0}} : src_data;
    end

endmodule

`default_nettype wire
