// Reset synchronizer, asynchronous assert and synchronous release
`default_nettype none

module scl_reset_sync (
    input  wire clk,
    input  wire arst,
    output wire rst
);

    reg rst_meta;

    // A domain's synchronized reset also asserts other domains' resets
    // through their own synchronizers, so the same net is used both ways.
    /* verilator lint_off SYNCASYNCNET */
    reg rst_sync;
    /* verilator lint_on SYNCASYNCNET */

    always @(posedge clk or posedge arst) begin
        if (arst) begin
            rst_meta <= 1'b1;
            rst_sync <= 1'b1;
        end else begin
            rst_meta <= 1'b0;
            rst_sync <= rst_meta;
        end
    end

    assign rst = rst_sync;

endmodule

`default_nettype wire
