// Toggle synchronizer with one pulse per change
`default_nettype none

module scl_toggle_sync (
    input  wire clk,
    input  wire rst,
    input  wire t_in,
    output reg  pulse,
    output wire level
);

    // The two synchronizer flops keep running in reset and the last-seen
    // flop follows them, so a toggle that stands at 1 when the reset is
    // released does not fire a pulse.
    reg t_meta;
    reg t_sync;
    reg t_seen;

    always @(posedge clk) begin
        t_meta <= t_in;
        t_sync <= t_meta;
    end

    always @(posedge clk) begin
        t_seen <= t_sync;
        if (rst)
            pulse <= 1'b0;
        else
            pulse <= t_sync ^ t_seen;
    end

    assign level = t_seen;

endmodule

`default_nettype wire
