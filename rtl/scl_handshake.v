// Bundled-data crossing with req/ack toggles, one word in flight
`default_nettype none

module scl_handshake #(
    parameter W = 8
) (
    input  wire         src_clk,
    input  wire         src_rst,
    input  wire         src_valid,
    input  wire [W-1:0] src_data,
    output wire         src_ready,
    input  wire         dst_clk,
    input  wire         dst_rst,
    output reg          dst_valid,
    output reg  [W-1:0] dst_data
);

    // source side
    reg         req;
    reg [W-1:0] data_hold;
    reg         ack;
    reg         ack_meta;
    reg         ack_sync;

    always @(posedge src_clk) begin
        ack_meta <= ack;
        ack_sync <= ack_meta;
    end

    assign src_ready = ~src_rst & (req == ack_sync);

    always @(posedge src_clk) begin
        if (src_rst) begin
            req       <= 1'b0;
            data_hold <= {W{1'b0}};
        end else if (src_valid && src_ready) begin
            req       <= ~req;
            data_hold <= src_data;
        end
    end

    // destination side
    reg req_meta;
    reg req_sync;

    always @(posedge dst_clk) begin
        req_meta <= req;
        req_sync <= req_meta;
    end

    // In reset the acknowledge follows the request without delivering, so
    // a word in flight is dropped rather than delivered after the release.
    always @(posedge dst_clk) begin
        dst_valid <= 1'b0;
        if (dst_rst) begin
            ack      <= req_sync;
            dst_data <= {W{1'b0}};
        end else if (req_sync != ack) begin
            ack       <= req_sync;
            dst_valid <= 1'b1;
            dst_data  <= data_hold;
        end
    end

endmodule

`default_nettype wire
