`default_nettype none

// Out-of-context timing wrapper: the flywheel of one channel
module scl_flywheel_ooc (
    input  wire        clk_pix,
    input  wire        rst_pix,
    input  wire [20:0] cfg_frame_period,
    input  wire [12:0] cfg_line_len0,
    input  wire [20:0] shadow_frame_period,
    input  wire [12:0] shadow_line_len0,
    input  wire        ev,
    input  wire        ev_kept,
    input  wire        ev_locked,
    input  wire        ev_commit,
    input  wire        ev_early,
    input  wire        src_clean,
    input  wire [3:0]  port_armed,
    output reg  [3:0]  port_start,
    output reg  [3:0]  port_black,
    output reg  [3:0]  port_force_black,
    output reg         pix_lost,
    output reg         pix_armed,
    output reg         pix_idle,
    output reg         running,
    output reg         commit_apply,
    output reg         ack_toggle,
    output reg         irq_loss,
    output reg         irq_lock
);

    // Launch registers
    reg [20:0] p_period, p_shadow_period;
    reg [12:0] p_line, p_shadow_line;
    reg        p_ev, p_kept, p_locked, p_commit, p_early, p_clean;
    reg [3:0]  p_armed;

    always @(posedge clk_pix) begin
        p_period        <= cfg_frame_period;
        p_line          <= cfg_line_len0;
        p_shadow_period <= shadow_frame_period;
        p_shadow_line   <= shadow_line_len0;
        p_ev            <= ev;
        p_kept          <= ev_kept;
        p_locked        <= ev_locked;
        p_commit        <= ev_commit;
        p_early         <= ev_early;
        p_clean         <= src_clean;
        p_armed         <= port_armed;
    end

    wire [3:0] start, black, force_black;
    wire       lost, armed, idle, run, apply, ack, loss, lock;

    scl_flywheel flywheel (
        .clk(clk_pix), .rst(rst_pix), .cfg_frame_period(p_period), .cfg_line_len0(p_line),
        .shadow_frame_period(p_shadow_period), .shadow_line_len0(p_shadow_line),
        .ev(p_ev), .ev_kept(p_kept), .ev_locked(p_locked), .ev_commit(p_commit), .ev_early(p_early),
        .src_clean(p_clean), .port_armed(p_armed), .port_start(start), .port_black(black),
        .port_force_black(force_black), .pix_lost(lost), .pix_armed(armed), .pix_idle(idle),
        .running(run), .commit_apply(apply), .ack_toggle(ack), .irq_loss(loss), .irq_lock(lock)
    );

    // Capture registers
    always @(posedge clk_pix) begin
        port_start       <= start;
        port_black       <= black;
        port_force_black <= force_black;
        pix_lost         <= lost;
        pix_armed        <= armed;
        pix_idle         <= idle;
        running          <= run;
        commit_apply     <= apply;
        ack_toggle       <= ack;
        irq_loss         <= loss;
        irq_lock         <= lock;
    end

endmodule

`default_nettype wire
