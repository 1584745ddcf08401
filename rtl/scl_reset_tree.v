`default_nettype none

// Reset synchronizer with one registered copy per load group
module scl_reset_tree #(
    parameter COPIES      = 4,
    parameter SYNCHRONIZE = 1
) (
    input  wire              clk,
    input  wire              arst,
    output wire [COPIES-1:0] rst
);

    wire rst_sync;

    generate
        if (SYNCHRONIZE) begin : g_sync
            scl_reset_sync sync (.clk(clk), .arst(arst), .rst(rst_sync));
        end else begin : g_direct
            assign rst_sync = arst;
        end
    endgenerate

    // Each copy drives one unit, so no reset net spans the channel. The keep
    // attribute sits on the process because synthesis merges identical flops
    // and only a kept cell, not a kept wire, stops it.
    genvar c;
    generate
        for (c = 0; c < COPIES; c = c + 1) begin : g_copy
            reg copy;

            (* keep *)
            always @(posedge clk or posedge arst) begin
                if (arst)
                    copy <= 1'b1;
                else
                    copy <= rst_sync;
            end

            assign rst[c] = copy;
        end
    endgenerate

endmodule

`default_nettype wire
