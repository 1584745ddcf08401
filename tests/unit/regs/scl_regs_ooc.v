// Out-of-context harness for scl_spi and scl_regs
`default_nettype none

`include "scl_regmap.vh"

module scl_regs_ooc (
    input  wire       clk,
    input  wire       rst,
    input  wire       eng_clk,
    input  wire       eng_rst,
    input  wire       spi_sclk,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       spi_miso_oe,
    output wire       irq_n,
    input  wire       scan_in,
    input  wire [1:0] commit_ack,
    input  wire [9:0] st_in,
    input  wire [9:0] irq_in,
    output reg  [7:0] shadow_sum,
    output reg  [5:0] misc_sum,
    output reg  [3:0] cw_sum
);

    wire        bus_wr, bus_rd, reg_soft_rst;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata, bus_rdata;

    // counters from a scan chain, so that they come from flops as in the design
    reg  [575:0] counters;
    always @(posedge clk)
        counters <= {counters[574:0], scan_in};

    scl_spi spi (
        .clk (clk), .rst (rst), .srst (reg_soft_rst),
        .spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi),
        .spi_miso (spi_miso), .spi_miso_oe (spi_miso_oe),
        .bus_wr (bus_wr), .bus_rd (bus_rd), .bus_addr (bus_addr),
        .bus_wdata (bus_wdata), .bus_rdata (bus_rdata)
    );

    wire [5:0]   soft_rst;
    wire [`SCL_SET_W-1:0] shadow0, shadow1;
    wire [1:0]   commit_req, commit_ack_seen;
    wire         cw0_valid, cw1_valid;
    wire [11:0]  cw0_addr, cw1_addr;
    wire [29:0]  cw0_data, cw1_data;

    scl_regs regs (
        .clk (clk), .rst (rst),
        .bus_wr (bus_wr), .bus_rd (bus_rd), .bus_addr (bus_addr),
        .bus_wdata (bus_wdata), .bus_rdata (bus_rdata),
        .soft_rst (soft_rst), .reg_soft_rst (reg_soft_rst),
        .shadow0 (shadow0), .shadow1 (shadow1),
        .commit_req (commit_req), .commit_ack (commit_ack), .commit_ack_seen (commit_ack_seen),
        .st_locked (st_in[1:0]), .st_lost (st_in[3:2]), .st_clean (st_in[5:4]),
        .st_clock_active (st_in[7:6]), .st_armed (st_in[9:8]),
        .counters0 (counters[287:0]), .counters1 (counters[575:288]),
        .irq_src0 (irq_in[4:0]), .irq_src1 (irq_in[9:5]), .irq_n (irq_n),
        .eng_clk (eng_clk), .eng_rst (eng_rst),
        .cw0_valid (cw0_valid), .cw0_addr (cw0_addr), .cw0_data (cw0_data),
        .cw1_valid (cw1_valid), .cw1_addr (cw1_addr), .cw1_data (cw1_data)
    );

    // fold the wide outputs onto a few pins
    integer i;
    reg [7:0] fold;
    always @(posedge clk) begin
        fold = 8'd0;
        for (i = 0; i < 2 * `SCL_SET_W; i = i + 1)
            fold[i % 8] = fold[i % 8] ^ (i < `SCL_SET_W ? shadow0[i] : shadow1[i - `SCL_SET_W]);
        shadow_sum <= fold;
        misc_sum   <= soft_rst ^ {commit_req, commit_ack_seen, 2'b00};
    end

    always @(posedge eng_clk)
        cw_sum <= {cw0_valid ^ ^cw0_addr, ^cw0_data, cw1_valid ^ ^cw1_addr, ^cw1_data};

endmodule

`default_nettype wire
