`default_nettype none

// Board-facing shell of the scaler. Two PLLs make the engine clock from osc_a and
// the pixel and register clocks from osc_b, each domain gets its own reset
// synchronizer, and every source input and port output is registered in its I/O
// cell. The port clocks are the pixel clock forwarded through an ODDR and
// inverted, so the encoders sample mid-way between data changes.
module scl_top (
  input  wire         osc_a,
  input  wire         osc_b,
  input  wire         rst_n,
  input  wire         src0_clk,
  input  wire [15:0]  src0_data,
  input  wire         src1_clk,
  input  wire [15:0]  src1_data,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq_n,
  output wire [7:0]   port_clk,
  output wire [127:0] port_data,
  output wire [7:0]   port_lv,
  output wire [7:0]   port_fs
);

  localparam [15:0] BLACK = 16'h1080;

  wire clk_eng;
  wire clk_pix;
  wire clk_reg;
  wire lock_eng;
  wire lock_pix;

  // Both PLLs run their phase detectors at the full 27 MHz (CLKI_DIV 1). With
  // CLKOP feedback that would need a feedback ratio of 3.33 or 2.75, so each
  // loop closes through CLKOS divided down to 27 MHz, and CLKFB_DIV stays 1.
  // The four loop attributes are the charge-pump and filter values that the
  // Project Trellis calculator writes, which we take as given.

  // Engine PLL, VCO 27 x 20 = 540 MHz, clk_eng 540 / 6 = 90 MHz. Its CLKOS has
  // no other load, so the loop closes inside the PLL (INT_OS) and leaves no
  // feedback net to route or constrain.
  wire eng_feedback;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (20),
    .CLKOS_CPHASE     (19),
    .CLKOS_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("INT_OS"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) pll_engine (
    .CLKI         (osc_a),
    .CLKFB        (eng_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_eng),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKOS        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .CLKINTFB     (eng_feedback),
    .LOCK         (lock_eng)
  );

  // Pixel PLL, VCO 27 x 22 = 594 MHz, clk_pix 594 / 8 = 74.25 MHz, and the
  // feedback output is the register clock
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (7),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (22),
    .CLKOS_CPHASE     (21),
    .CLKOS_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOS"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED")
  ) pll_pixel (
    .CLKI         (osc_b),
    .CLKFB        (clk_reg),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_pix),
    .CLKOS        (clk_reg),
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKINTFB     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .LOCK         (lock_pix)
  );

  // Domain resets
  wire rst_src0;
  wire rst_src1;
  wire rst_eng;
  wire rst_pix;
  wire rst_reg;

  // The source clocks come from the receivers, so only the board reset holds them.
  scl_reset_sync reset_src0 (.clk(src0_clk), .arst(!rst_n),             .rst(rst_src0));
  scl_reset_sync reset_src1 (.clk(src1_clk), .arst(!rst_n),             .rst(rst_src1));
  scl_reset_sync reset_eng  (.clk(clk_eng),  .arst(!rst_n || !lock_eng), .rst(rst_eng));
  scl_reset_sync reset_pix  (.clk(clk_pix),  .arst(!rst_n || !lock_pix), .rst(rst_pix));
  scl_reset_sync reset_reg  (.clk(clk_reg),  .arst(!rst_n || !lock_pix), .rst(rst_reg));

  // One copy of the pixel reset a port, so that no reset net runs along both
  // sides of the die to the output registers.
  wire [7:0] rst_port;

  scl_reset_tree #(.COPIES(8)) reset_port (
    .clk(clk_pix), .arst(!rst_n || !lock_pix), .rst(rst_port)
  );

  // Source input registers. The input delay in zero-hold mode moves the
  // register's window into the receiver's, because without it the clock
  // insertion delay of the primary clock network leaves a hold requirement of
  // 2.7 ns against the 2.0 ns that the receiver is assumed to hold its data.
  wire [15:0] src0_reg;
  wire [15:0] src1_reg;
  wire [15:0] src0_delayed;
  wire [15:0] src1_delayed;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : source_in
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) src0_delay (.A(src0_data[bit_index]), .Z(src0_delayed[bit_index]));
      DELAYG #(.DEL_MODE("SCLK_ZEROHOLD")) src1_delay (.A(src1_data[bit_index]), .Z(src1_delayed[bit_index]));

      IFS1P3DX #(.GSR("DISABLED")) src0_ff (
        .D(src0_delayed[bit_index]), .SP(1'b1), .SCLK(src0_clk), .CD(1'b0), .Q(src0_reg[bit_index])
      );
      IFS1P3DX #(.GSR("DISABLED")) src1_ff (
        .D(src1_delayed[bit_index]), .SP(1'b1), .SCLK(src1_clk), .CD(1'b0), .Q(src1_reg[bit_index])
      );
    end
  endgenerate

  // Core
  wire         miso;
  wire         miso_oe;
  wire [127:0] core_data;
  wire [7:0]   core_lv;
  wire [7:0]   core_fs;

  scl_core core (
    .clk_src0    (src0_clk),
    .clk_src1    (src1_clk),
    .clk_eng     (clk_eng),
    .clk_pix     (clk_pix),
    .clk_reg     (clk_reg),
    .rst_src0    (rst_src0),
    .rst_src1    (rst_src1),
    .rst_eng     (rst_eng),
    .rst_pix     (rst_pix),
    .rst_reg     (rst_reg),
    .src0_data   (src0_reg),
    .src1_data   (src1_reg),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (miso),
    .spi_miso_oe (miso_oe),
    .irq_n       (irq_n),
    .port_data   (core_data),
    .port_lv     (core_lv),
    .port_fs     (core_fs)
  );

  OBZ miso_buffer (.I(miso), .T(!miso_oe), .O(spi_miso));

  // Port output registers and forwarded clocks. The data registers preset to
  // black and line valid and frame sync clear while the pixel domain is in reset,
  // so the pins are quiet before the core has seen its first clock.
  genvar port_index;
  generate
    for (port_index = 0; port_index < 8; port_index = port_index + 1) begin : port_out
      ODDRX1F #(.GSR("DISABLED")) clock_ddr (
        .D0(1'b0), .D1(1'b1), .SCLK(clk_pix), .RST(1'b0), .Q(port_clk[port_index])
      );

      OFS1P3DX #(.GSR("DISABLED")) lv_ff (
        .D(core_lv[port_index]), .SP(1'b1), .SCLK(clk_pix), .CD(rst_port[port_index]), .Q(port_lv[port_index])
      );

      OFS1P3DX #(.GSR("DISABLED")) fs_ff (
        .D(core_fs[port_index]), .SP(1'b1), .SCLK(clk_pix), .CD(rst_port[port_index]), .Q(port_fs[port_index])
      );

      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : data_out
        if (BLACK[bit_index]) begin : preset
          OFS1P3BX #(.GSR("DISABLED")) data_ff (
            .D(core_data[16 * port_index + bit_index]), .SP(1'b1), .SCLK(clk_pix), .PD(rst_port[port_index]),
            .Q(port_data[16 * port_index + bit_index])
          );
        end else begin : clear
          OFS1P3DX #(.GSR("DISABLED")) data_ff (
            .D(core_data[16 * port_index + bit_index]), .SP(1'b1), .SCLK(clk_pix), .CD(rst_port[port_index]),
            .Q(port_data[16 * port_index + bit_index])
          );
        end
      end
    end
  endgenerate

endmodule

`default_nettype wire
