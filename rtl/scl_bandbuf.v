`default_nettype none

// Band buffer of one port, written by the engine and read by the port.
// Samples are stored in pairs (even column in the upper half of a 32-bit word),
// one EBR per 512 words. Even pairs fill the address space from the bottom and
// odd pairs from the top, so the two pairs that one engine cycle completes always
// land in different EBRs and each EBR needs only one write a cycle. A lane-2
// sample on an even column waits in a gather register for its partner. A read
// returns RD_LAT clocks after its request. From 5 on, the request is first
// registered beside the EBRs (stage 0), so the port, which sits at its pins,
// reaches the band buffer from register to register.
module scl_bandbuf #(
    parameter DEPTH     = 8,
    parameter EBRS      = 10,
    parameter MAX_WIDTH = 1280,
    parameter RD_LAT    = 5
) (
    input  wire        wclk,
    input  wire        wrst,
    input  wire        wframe_start,
    input  wire [2:0]  wr_valid,
    input  wire [9:0]  wr_row,
    input  wire [10:0] wr_col,
    input  wire [47:0] wr_data,
    input  wire        wr_commit,
    input  wire [10:0] wr_rows,
    output reg  [10:0] written,

    input  wire        rclk,
    input  wire        rrst,
    input  wire        rd_en,
    input  wire [9:0]  rd_row,
    input  wire [10:0] rd_col,
    output wire [15:0] rd_data
);

    // Address space. The two pairs of one cycle lie at least ODD_BASE - 1
    // words apart, so ODD_BASE must exceed 512 to keep them in different EBRs.
    // The smallest of the four buffers gives 544.
    localparam HALF     = (MAX_WIDTH + 3) / 4;
    localparam SPAN     = DEPTH * HALF;
    localparam WORDS    = EBRS * 512;
    localparam ODD_BASE = WORDS - SPAN;
    localparam AW       = $clog2(WORDS);
    localparam BW       = (EBRS > 1) ? $clog2(EBRS) : 1;
    localparam SW       = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    // Row to slot. A modulo by 6 synthesizes into a divider of about 17 ns,
    // so for six slots we combine the remainder by 2 with the remainder by 3,
    // which is the sum of the base-4 digits taken modulo 3.
    function [SW-1:0] row_to_slot;
        input [9:0] row;
        reg   [3:0] digit_sum;
        reg   [1:0] by_three;
        // The top bit of of_six is unused where a buffer has four slots.
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [2:0] of_six;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            digit_sum = {2'b00, row[1:0]} + {2'b00, row[3:2]} + {2'b00, row[5:4]}
                      + {2'b00, row[7:6]} + {2'b00, row[9:8]};
            case (digit_sum)
                4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: by_three = 2'd0;
                4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       by_three = 2'd1;
                default:                              by_three = 2'd2;
            endcase
            case ({row[0], by_three})
                3'b000:  of_six = 3'd0;
                3'b101:  of_six = 3'd1;
                3'b010:  of_six = 3'd2;
                3'b100:  of_six = 3'd3;
                3'b001:  of_six = 3'd4;
                default: of_six = 3'd5;
            endcase
            // The other depths are powers of two.
            row_to_slot = (DEPTH == 6) ? of_six[SW-1:0] : row[SW-1:0];
        end
    endfunction

    // Constant table, so no multiplier is inferred
    /* verilator lint_off UNUSEDSIGNAL */
    function [AW-1:0] slot_base;
        input [SW-1:0] slot;
        integer   i;
        reg [31:0] base;
        begin
            slot_base = {AW{1'b0}};
            for (i = 0; i < DEPTH; i = i + 1) begin
                base = i * HALF;
                if (slot == i[SW-1:0])
                    slot_base = base[AW-1:0];
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Write stage 1: slot, pair split and gather
    reg  [SW-1:0] w1_slot;
    reg           w1_even_we, w1_odd_we;
    reg  [8:0]    w1_even_off, w1_odd_off;
    reg  [31:0]   w1_even_data, w1_odd_data;
    reg  [15:0]   held;
    reg           w1_commit, w1_clear;
    reg  [10:0]   w1_rows;

    wire [15:0] lane0 = wr_data[15:0];
    wire [15:0] lane1 = wr_data[31:16];
    wire [15:0] lane2 = wr_data[47:32];
    wire [9:0]  first_pair = wr_col[10:1];
    wire [8:0]  second_off = first_pair[9:1] + {8'd0, first_pair[0]};
    wire        odd_col = wr_col[0];
    wire        first_we = odd_col ? wr_valid[0] : (wr_valid[0] | wr_valid[1]);
    wire [31:0] first_data = odd_col ? {held, lane0} : {lane0, lane1};
    wire        second_we = odd_col & (wr_valid[1] | wr_valid[2]);
    wire [31:0] second_data = {lane1, lane2};

    // Only the low SW bits of a remainder can be set
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SW-1:0] row_slot = row_to_slot(wr_row);
    /* verilator lint_on UNUSEDSIGNAL */

    // The gather relies on the engine writing the columns of a row in
    // ascending order from a multiple of 6, as every tile row does.
    always @(posedge wclk) begin
        if (!odd_col && wr_valid[2])
            held <= lane2;

        w1_slot <= row_slot;
        if (first_pair[0]) begin
            w1_odd_we    <= first_we;
            w1_odd_off   <= first_pair[9:1];
            w1_odd_data  <= first_data;
            w1_even_we   <= second_we;
            w1_even_off  <= second_off;
            w1_even_data <= second_data;
        end else begin
            w1_even_we   <= first_we;
            w1_even_off  <= first_pair[9:1];
            w1_even_data <= first_data;
            w1_odd_we    <= second_we;
            w1_odd_off   <= second_off;
            w1_odd_data  <= second_data;
        end

        w1_commit <= wr_commit;
        w1_clear  <= wframe_start;
        w1_rows   <= wr_rows;

        if (wrst) begin
            w1_even_we <= 1'b0;
            w1_odd_we  <= 1'b0;
            w1_commit  <= 1'b0;
            w1_clear   <= 1'b0;
        end
    end

    // Write stage 2: linear addresses
    reg           w2_even_we, w2_odd_we;
    reg  [AW-1:0] w2_even_addr, w2_odd_addr;
    reg  [31:0]   w2_even_data, w2_odd_data;
    reg           w2_commit, w2_clear;
    reg  [10:0]   w2_rows;

    always @(posedge wclk) begin
        w2_even_we   <= w1_even_we;
        w2_odd_we    <= w1_odd_we;
        w2_even_addr <= slot_base(w1_slot) + {{(AW-9){1'b0}}, w1_even_off};
        w2_odd_addr  <= ODD_BASE[AW-1:0] + slot_base(w1_slot) + {{(AW-9){1'b0}}, w1_odd_off};
        w2_even_data <= w1_even_data;
        w2_odd_data  <= w1_odd_data;
        w2_commit    <= w1_commit;
        w2_clear     <= w1_clear;
        w2_rows      <= w1_rows;

        if (wrst) begin
            w2_even_we <= 1'b0;
            w2_odd_we  <= 1'b0;
            w2_commit  <= 1'b0;
            w2_clear   <= 1'b0;
        end
    end

    // Written count follows the last write into the array
    always @(posedge wclk) begin
        if (wrst || w2_clear)
            written <= 11'd0;
        else if (w2_commit)
            written <= w2_rows;
    end

    // Read stage 0: the request from the port, registered beside the EBRs.
    // It has no enable, so no enable net runs back across the die to the
    // port. Its reset also keeps synthesis from merging r0_row with the
    // port's own row register, which holds the same value, and so from
    // leaving the row of the request at the port.
    reg        r0_en;
    reg [9:0]  r0_row;
    reg [10:0] r0_col;

    generate
        if (RD_LAT > 4) begin : request
            always @(posedge rclk) begin
                if (rrst) begin
                    r0_en  <= 1'b0;
                    r0_row <= 10'd0;
                    r0_col <= 11'd0;
                end else begin
                    r0_en  <= rd_en;
                    r0_row <= rd_row;
                    r0_col <= rd_col;
                end
            end
        end else begin : no_request
            always @* begin
                r0_en  = rd_en;
                r0_row = rd_row;
                r0_col = rd_col;
            end
        end
    endgenerate

    // Read stage 1: slot and pair
    reg  [SW-1:0] r1_slot;
    reg  [8:0]    r1_off;
    reg           r1_odd, r1_half, r1_en;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [SW-1:0] read_slot = row_to_slot(r0_row);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge rclk) begin
        r1_en <= r0_en & ~rrst;
        if (r0_en) begin
            r1_slot <= read_slot;
            r1_off  <= r0_col[10:2];
            r1_odd  <= r0_col[1];
            r1_half <= r0_col[0];
        end
    end

    // Read stage 2: EBR address
    wire [AW-1:0] read_addr = (r1_odd ? ODD_BASE[AW-1:0] : {AW{1'b0}})
                            + slot_base(r1_slot) + {{(AW-9){1'b0}}, r1_off};

    reg [BW-1:0] r2_block, r3_block;
    reg          r2_half, r2_en, r3_en;

    always @(posedge rclk) begin
        r2_en <= r1_en & ~rrst;
        r3_en <= r2_en & ~rrst;
        if (r1_en) begin
            r2_block <= read_addr[AW-1:9];
            r2_half  <= r1_half;
        end
        if (r2_en)
            r3_block <= r2_block;
    end

    // EBR array
    wire [16*EBRS-1:0] block_sample;

    genvar b;
    generate
        for (b = 0; b < EBRS; b = b + 1) begin : block
            // Most blocks hold only one parity, so their write mux folds away
            localparam HAS_EVEN = b * 512 < SPAN;
            localparam HAS_ODD  = (b + 1) * 512 > ODD_BASE;

            reg  [31:0] mem [0:511];
            reg  [31:0] q;
            reg  [15:0] sample;
            wire        even_hit = HAS_EVEN && w2_even_we && w2_even_addr[AW-1:9] == b;
            wire        odd_hit  = HAS_ODD && w2_odd_we && w2_odd_addr[AW-1:9] == b;
            wire [8:0]  waddr    = odd_hit ? w2_odd_addr[8:0] : w2_even_addr[8:0];
            wire [31:0] wdata    = odd_hit ? w2_odd_data : w2_even_data;

            always @(posedge wclk)
                if (even_hit || odd_hit)
                    mem[waddr] <= wdata;

            always @(posedge rclk)
                if (r1_en)
                    q <= mem[read_addr[8:0]];

            // Half select right behind the EBR, whose clock-to-out is long
            always @(posedge rclk)
                if (r2_en)
                    sample <= r2_half ? q[15:0] : q[31:16];

            assign block_sample[16*b +: 16] = sample;
        end
    endgenerate

    // Read stage 4: block select
    reg [15:0] r4_data;

    always @(posedge rclk)
        if (r3_en)
            r4_data <= block_sample[16*r3_block +: 16];

    // Optional output stages beyond stage 0. The latency is never below 4.
    generate
        if (RD_LAT > 5) begin : extra
            reg [15:0] pipe [0:RD_LAT-6];
            integer i;
            always @(posedge rclk) begin
                pipe[0] <= r4_data;
                for (i = 1; i <= RD_LAT - 6; i = i + 1)
                    pipe[i] <= pipe[i-1];
            end
            assign rd_data = pipe[RD_LAT-6];
        end else begin : direct
            assign rd_data = r4_data;
        end
    endgenerate

endmodule

`default_nettype wire
