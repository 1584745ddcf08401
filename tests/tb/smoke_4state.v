`timescale 1ps / 1ps
`default_nettype none

// Four-state smoke run of scl_core: control outputs known after reset
module smoke_4state;

    reg clk_src0 = 1'b0, clk_src1 = 1'b0, clk_eng = 1'b0, clk_pix = 1'b0, clk_reg = 1'b0;
    reg rst_src0 = 1'b1, rst_src1 = 1'b1, rst_eng = 1'b1, rst_pix = 1'b1, rst_reg = 1'b1;
    reg [15:0] src0_data = 16'h1080, src1_data = 16'h1080;
    reg spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;

    wire spi_miso, spi_miso_oe, irq_n;
    wire [127:0] port_data;
    wire [7:0] port_lv, port_fs;

    scl_core dut (
        .clk_src0(clk_src0), .clk_src1(clk_src1), .clk_eng(clk_eng), .clk_pix(clk_pix), .clk_reg(clk_reg),
        .rst_src0(rst_src0), .rst_src1(rst_src1), .rst_eng(rst_eng), .rst_pix(rst_pix), .rst_reg(rst_reg),
        .src0_data(src0_data), .src1_data(src1_data),
        .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe), .irq_n(irq_n),
        .port_data(port_data), .port_lv(port_lv), .port_fs(port_fs)
    );

    // Half periods in ps, the sources slightly apart
    always #3367 clk_src0 = !clk_src0;
    always #3368 clk_src1 = !clk_src1;
    always #5556 clk_eng = !clk_eng;
    always #6734 clk_pix = !clk_pix;
    always #18519 clk_reg = !clk_reg;

    // Source words: EAV and SAV codes every 400 words, so the capture sees traffic
    integer word_index = 0;
    always @(negedge clk_src0) begin
        word_index = (word_index + 1) % 400;
        case (word_index)
            0: src0_data <= 16'hffff;
            1, 2: src0_data <= 16'h0000;
            3: src0_data <= 16'h9d9d;
            200: src0_data <= 16'hffff;
            201, 202: src0_data <= 16'h0000;
            203: src0_data <= 16'h8080;
            default: src0_data <= 16'h1080 + word_index[7:0];
        endcase
        src1_data <= src0_data;
    end

    // Resets released on their own clocks
    initial begin
        repeat (8) @(posedge clk_src0);
        @(negedge clk_src0) rst_src0 = 1'b0;
    end
    initial begin
        repeat (8) @(posedge clk_src1);
        @(negedge clk_src1) rst_src1 = 1'b0;
    end
    initial begin
        repeat (8) @(posedge clk_eng);
        @(negedge clk_eng) rst_eng = 1'b0;
    end
    initial begin
        repeat (8) @(posedge clk_pix);
        @(negedge clk_pix) rst_pix = 1'b0;
    end
    initial begin
        repeat (8) @(posedge clk_reg);
        @(negedge clk_reg) rst_reg = 1'b0;
    end

    // One SPI read of ID after reset, so MISO and its enable move
    task spi_byte(input [7:0] value, output [7:0] received);
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                spi_mosi = value[i];
                #74075 spi_sclk = 1'b1;
                received[i] = spi_miso;
                #74075 spi_sclk = 1'b0;
            end
        end
    endtask

    reg [7:0] rx;
    reg [31:0] id_word;
    integer b;
    initial begin
        #3000000;
        spi_cs_n = 1'b0;
        spi_byte(8'h03, rx);
        spi_byte(8'h00, rx);
        spi_byte(8'h00, rx);
        spi_byte(8'h00, rx);
        for (b = 0; b < 4; b = b + 1) begin
            spi_byte(8'h00, rx);
            id_word = {id_word[23:0], rx};
        end
        #74075 spi_cs_n = 1'b1;
    end

    // Check every pixel and register clock from 1 us on
    integer checked = 0;
    integer unknown = 0;
    reg checking = 1'b0;
    initial #1000000 checking = 1'b1;

    always @(posedge clk_pix) if (checking) begin
        checked = checked + 1;
        if (^port_lv === 1'bx || ^port_fs === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 5) $display("unknown port control at %0t ps: lv %b fs %b", $time, port_lv, port_fs);
        end
    end

    always @(posedge clk_reg) if (checking) begin
        checked = checked + 1;
        if (^{spi_miso_oe, irq_n} === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 5) $display("unknown SPI control at %0t ps: miso_oe %b irq_n %b", $time, spi_miso_oe,
                                       irq_n);
        end
    end

    initial begin
        #20000000;
        $display("ID read 0x%08h", id_word);
        if (id_word !== 32'h5c1a0001) unknown = unknown + 1;
        $display("%0d control samples, %0d unknown", checked, unknown);
        if (unknown != 0 || checked == 0) begin
            $display("0 passed, 1 failed");
            $fatal(1, "unknown control outputs after reset");
        end
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
