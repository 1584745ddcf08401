`default_nettype none

// Start distribution, lock and black-frame flywheel of one channel. While
// locked, every source event that finds its ports in vertical blanking starts
// them and reloads the flywheel. An expiry one 720p line after the nominal
// period, an unlocked event or a locked event that finds a port inside its
// frame means the source is lost. While unlocked the flywheel runs black frames
// with alternating kept parity, and a clean source moves us to a hold state
// where the ports finish their frames and wait armed for the first locked kept
// event.
module scl_flywheel (
    input  wire        clk,
    input  wire        rst,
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
    output wire [3:0]  port_force_black,
    output reg         pix_lost,
    output reg         pix_armed,
    output reg         pix_idle,
    output reg         running,
    output reg         commit_apply,
    output reg         ack_toggle,
    output reg         irq_loss,
    output reg         irq_lock
);

    reg        locked;
    reg        holding;
    reg        alive;
    reg        kick;
    reg        parity;
    reg        all_black;
    reg [21:0] elapsed;

    reg        stage_valid;
    reg        stage_kept;
    reg        stage_black;
    reg        commit_wait;

    wire all_armed = &port_armed;

    // The loss limit is two clocks short of period plus line because a lost
    // channel starts its black frame through the kick, one clock later than a
    // real start, so the black start lands exactly period plus line after it.
    //
    // Both limits are registered, and in the commit_apply clock they are
    // taken from the shadow set, which the channel's active set loads at the
    // same edge. Taken from the active set alone they would lag it by a clock
    // after every commit, and a commit applied while holding or with a short
    // period would then meet the old limit. The configuration reset also
    // changes the set, but it is asserted together with our own reset, which
    // lasts five clocks or more, so the clock in which the limits lag it lies
    // inside our reset.
    reg  [21:0] loss_limit;
    reg  [21:0] free_limit;
    wire [20:0] period_next = commit_apply ? shadow_frame_period : cfg_frame_period;
    wire [12:0] line_next   = commit_apply ? shadow_line_len0 : cfg_line_len0;

    always @(posedge clk) begin
        loss_limit <= {1'b0, period_next} + {9'd0, line_next} - 22'd2;
        free_limit <= {1'b0, period_next} - 22'd1;
    end

    wire loss_due = elapsed == loss_limit;
    wire free_due = elapsed == free_limit;

    // A locked event that finds a port inside its frame would start ports 1
    // to 3 on a frame that port 0 misses, so it is a loss. Capture already
    // drops its lock at a frame start that finds a port inside its frame, so
    // this backs up that check.
    wire in_step = ev_kept ? all_armed : port_armed[0];

    wire take = ev && ev_locked && ((locked && in_step) || (holding && ev_kept && pix_armed));

    // Hold only once every port has had a black frame since the lock went. A
    // lock drop after a kept frame starts port 0 alone, and a source that is
    // clean again within the next period would leave ports 1 to 3 with no
    // frame at all until the re-lock.
    wire hold_now = src_clean && alive && all_black;

    // An unlocked source takes a commit at any frame, so its event can reach
    // us while black frames run or while the ports hold. The set is applied
    // at the next frame boundary, never inside a port frame.
    wire black_start = !take && !locked && !holding && !hold_now
                       && (kick ? all_armed : free_due);
    wire hold_apply  = !take && holding && all_armed;
    wire late_apply  = (commit_wait || (ev && ev_commit && !take))
                       && (black_start || hold_apply);

    // Lock state
    always @(posedge clk) begin
        stage_valid  <= 1'b0;
        commit_apply <= 1'b0;
        irq_lock     <= 1'b0;
        irq_loss     <= 1'b0;
        elapsed      <= elapsed + 22'd1;

        if (ev)
            alive <= 1'b1;
        if (src_clean)
            pix_lost <= 1'b0;

        if (ev && ev_commit && !take)
            commit_wait <= 1'b1;
        if (late_apply) begin
            commit_wait  <= 1'b0;
            commit_apply <= 1'b1;
            ack_toggle   <= !ack_toggle;
        end

        if (take) begin
            locked      <= 1'b1;
            holding     <= 1'b0;
            irq_lock    <= !locked;
            stage_valid <= 1'b1;
            stage_kept  <= ev_kept;
            stage_black <= 1'b0;
            parity      <= ev_kept;
            elapsed     <= 22'd0;
            if (ev_commit || commit_wait) begin
                commit_wait  <= 1'b0;
                commit_apply <= 1'b1;
                ack_toggle   <= !ack_toggle;
            end
        end else if (locked) begin
            if (ev || loss_due) begin
                locked    <= 1'b0;
                kick      <= 1'b1;
                all_black <= 1'b0;
                irq_loss  <= 1'b1;

                // After an expiry or a locked event the source domain still
                // holds its lock, so raise lost to make it let go. An early
                // start has let go already, and lost empties the pair FIFO.
                if (!ev || ev_locked || ev_early)
                    pix_lost <= 1'b1;
            end
        end else if (holding) begin
            if (ev && src_clean) begin
                elapsed <= 22'd0;
            end else if (loss_due) begin
                holding   <= 1'b0;
                kick      <= 1'b1;
                alive     <= 1'b0;
                all_black <= 1'b0;
            end
        end else begin
            // A locked event that we cannot take means that the source locked
            // on a stale armed flag. Raise lost so that it lets go again.
            if (ev && ev_locked)
                pix_lost <= 1'b1;

            if (hold_now) begin
                holding <= 1'b1;
                kick    <= 1'b0;
                elapsed <= 22'd0;
            end else if (kick ? all_armed : free_due) begin
                kick        <= 1'b0;
                stage_valid <= 1'b1;
                stage_kept  <= !parity;
                stage_black <= 1'b1;
                parity      <= !parity;
                elapsed     <= 22'd0;
                if (!parity)
                    all_black <= 1'b1;
            end
        end

        if (rst) begin
            locked       <= 1'b0;
            holding      <= 1'b0;
            alive        <= 1'b1;
            kick         <= 1'b1;
            parity       <= 1'b0;
            all_black    <= 1'b0;
            elapsed      <= 22'd0;
            pix_lost     <= 1'b0;
            ack_toggle   <= 1'b0;
            commit_wait  <= 1'b0;
            stage_valid  <= 1'b0;
            commit_apply <= 1'b0;
            irq_lock     <= 1'b0;
            irq_loss     <= 1'b0;
        end
    end

    // Port starts, one clock behind the commit
    wire [3:0] stage_mask = stage_kept ? 4'b1111 : 4'b0001;

    always @(posedge clk) begin
        if (rst) begin
            port_start <= 4'b0000;
            port_black <= 4'b0000;
        end else begin
            port_start <= stage_valid ? stage_mask : 4'b0000;
            port_black <= (stage_valid && stage_black) ? stage_mask : 4'b0000;
        end
    end

    assign port_force_black = {4{!locked}};

    // Levels to the source and engine
    always @(posedge clk) begin
        if (rst) begin
            pix_armed <= 1'b0;
            pix_idle  <= 1'b0;
            running   <= 1'b0;
        end else begin
            pix_armed <= holding && all_armed;
            pix_idle  <= all_armed;
            running   <= locked || pix_armed;
        end
    end

endmodule

`default_nettype wire
