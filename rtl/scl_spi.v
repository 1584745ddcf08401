// SPI slave, mode 0, oversampled by the register clock
//
// SCLK, chip select and MOSI are brought in through two-flop synchronizers and
// a rising SCLK edge is detected in the register domain, where MOSI is sampled
// and MISO is shifted. A transfer is a command byte, a 16-bit address and
// 4-byte data words with auto-increment. Reads add one turnaround byte so that
// the first word can be fetched, and every later word is fetched one word
// ahead. A reset or register soft reset in the middle of a transfer makes the
// receiver ignore the rest of it until chip select rises.
`default_nettype none

module scl_spi (
    input  wire        clk,
    input  wire        rst,
    input  wire        srst,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,

    output reg         bus_wr,
    output reg         bus_rd,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire [31:0] bus_rdata
);

    localparam CMD_WRITE = 8'h02;
    localparam CMD_READ  = 8'h03;

    localparam PH_CMD     = 3'd0;
    localparam PH_ADDR_HI = 3'd1;
    localparam PH_ADDR_LO = 3'd2;
    localparam PH_TURN    = 3'd3;
    localparam PH_DATA    = 3'd4;

    // pin synchronizers
    reg sclk_meta, sclk_sync, sclk_prev;
    reg sel_meta, sel_sync;
    reg mosi_meta, mosi_sync;

    always @(posedge clk) begin
        sclk_meta <= spi_sclk;
        sclk_sync <= sclk_meta;
        sclk_prev <= sclk_sync;
        sel_meta  <= ~spi_cs_n;
        sel_sync  <= sel_meta;
        mosi_meta <= spi_mosi;
        mosi_sync <= mosi_meta;
    end

    wire rise = sel_sync & sclk_sync & ~sclk_prev;

    // transfer state
    reg        skip;
    reg [2:0]  phase;
    reg        is_read;
    reg [2:0]  bit_index;
    reg [1:0]  word_byte;
    reg [6:0]  rx;
    reg [30:0] wshift;
    reg [15:0] addr;
    reg [31:0] tx;
    reg [1:0]  rd_delay;
    reg [31:0] rd_buffer;

    wire [7:0] rx_byte = {rx, mosi_sync};
    wire       byte_end = rise & (bit_index == 3'd7);

    // read data capture, two clocks after the request
    always @(posedge clk) begin
        rd_delay <= {rd_delay[0], bus_rd};
        if (rd_delay[1])
            rd_buffer <= bus_rdata;
    end

    always @(posedge clk) begin
        bus_wr <= 1'b0;
        bus_rd <= 1'b0;

        if (rst || srst || !sel_sync) begin
            skip      <= (rst || srst) & sel_sync;
            phase     <= PH_CMD;
            bit_index <= 3'd0;
            word_byte <= 2'd0;
            tx        <= 32'd0;
        end else if (rise && !skip) begin
            bit_index <= bit_index + 3'd1;
            rx        <= rx_byte[6:0];
            wshift    <= {wshift[29:0], mosi_sync};
            tx        <= {tx[30:0], 1'b0};

            if (byte_end) begin
                case (phase)
                    PH_CMD: begin
                        is_read <= (rx_byte == CMD_READ);
                        if (rx_byte == CMD_WRITE || rx_byte == CMD_READ)
                            phase <= PH_ADDR_HI;
                        else
                            skip <= 1'b1;
                    end

                    PH_ADDR_HI: begin
                        addr[15:8] <= rx_byte;
                        phase      <= PH_ADDR_LO;
                    end

                    PH_ADDR_LO: begin
                        word_byte <= 2'd0;
                        if (is_read) begin
                            bus_addr <= {addr[15:8], rx_byte};
                            bus_rd   <= 1'b1;
                            addr     <= {addr[15:8], rx_byte} + 16'd1;
                            phase    <= PH_TURN;
                        end else begin
                            addr     <= {addr[15:8], rx_byte};
                            phase    <= PH_DATA;
                        end
                    end

                    PH_TURN: begin
                        tx       <= rd_buffer;
                        bus_addr <= addr;
                        bus_rd   <= 1'b1;
                        addr     <= addr + 16'd1;
                        phase    <= PH_DATA;
                    end

                    default: begin
                        word_byte <= word_byte + 2'd1;
                        if (word_byte == 2'd3) begin
                            bus_addr <= addr;
                            addr     <= addr + 16'd1;
                            if (is_read) begin
                                tx     <= rd_buffer;
                                bus_rd <= 1'b1;
                            end else begin
                                bus_wdata <= {wshift, mosi_sync};
                                bus_wr    <= 1'b1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // MISO moves on the detected rising edge, 74 to 111 ns after it. The
    // falling edge would be seen only after the controller has sampled the
    // bit at 6.75 MHz.
    assign spi_miso    = tx[31];
    assign spi_miso_oe = ~spi_cs_n;

endmodule

`default_nettype wire
