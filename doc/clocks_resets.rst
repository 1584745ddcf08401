Clock and reset plan
====================

The card has five clocks from three kinds of source. Each receiver brings its
own source clock on a PCLK pin, and the 27 MHz oscillator feeds two PLLs on
their dedicated input pins. The upper-left PLL makes the 90 MHz engine clock
for both channels, and the upper-right PLL makes the 74.25 MHz pixel clock of
all eight ports and the 27 MHz register clock. Every clock reaches its loads on
a primary clock network, through one of five DCCA buffers. The crossings
between the domains are made safe in the RTL, by the methods of the
specification's crossing list.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Nominal
     - Tolerance
     - Constraint
     - Loads
   * - src0_clk
     - pin A12 (PCLKT0_0)
     - 148.5 MHz
     - 100 ppm
     - 148.515 MHz
     - channel 0 source domain, its 16 input registers
   * - src1_clk
     - pin D13 (PCLKT1_0)
     - 148.5 MHz
     - 100 ppm
     - 148.515 MHz
     - channel 1 source domain, its 16 input registers
   * - osc_a
     - pin A2 (ULC_GPLL1T_IN)
     - 27 MHz
     - 50 ppm (assumed)
     - 27.00135 MHz
     - engine PLL reference only
   * - osc_b
     - pin A24 (URC_GPLL1T_IN)
     - 27 MHz
     - 50 ppm (assumed)
     - 27.00135 MHz
     - pixel PLL reference only
   * - clk_eng
     - engine PLL, CLKOP
     - 90 MHz
     - 50 ppm
     - 90.0045 MHz, derived
     - engine domains of both channels
   * - clk_pix
     - pixel PLL, CLKOP
     - 74.25 MHz
     - 50 ppm
     - 74.2537 MHz, derived
     - pixel domains of both channels, every port output register and ODDR
   * - clk_reg
     - pixel PLL, CLKOS
     - 27 MHz
     - 50 ppm
     - 27.00135 MHz, derived
     - register block, SPI receiver, loss-of-signal monitors
   * - port_clk[7:0]
     - ODDR of each port, from clk_pix
     - 74.25 MHz
     - 50 ppm
     - none, an output
     - the encoders

The LPF constrains each input clock at the top of its tolerance, and nextpnr
derives the PLL outputs from the EHXPLLL parameters, so every domain is timed
at its fastest. Both receivers and the oscillator drift independently, so the
two source clocks are unrelated to each other and to the PLL clocks. The port
clocks are not constrained, because they leave the chip and their timing is
the encoder port budget of the interface specification.

The oscillator reaches each PLL on its dedicated path from the pin (0.25 ns in
the release design, ``make pnr`` at 26ad279, seed 3), and
``flow/check_top.py --routed`` fails a run whose reference touches a fabric
wire. A source clock reaches its global buffer 0.25 ns after its pin in the
same run. nextpnr has no delays for the primary network beyond that, so the
insertion delay to the source input registers comes from the data sheet, as
the source bus budget shows.

Each source clock is also watched from the register domain. Capture divides
it by 16 while the channel is out of reset, the register clock samples the
result through a two-flop synchronizer, and the loss-of-signal monitor clears
STATUS bit "source clock active" after 64 register clocks (2.4 us) without a
change.

PLLs
----

Both PLLs are placed on fixed sites by a BEL attribute in rtl/scl_top.v, so
that their references arrive on the dedicated pins. Neither has its reset,
standby or dynamic phase inputs in use, and each feeds back from CLKOP through
the fabric (0.70 ns routed), so the PLLs don't cancel the insertion delay of
their global networks. No interface needs that, because the port clocks are
forwarded from the same network as their data.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Engine PLL
     - Pixel PLL
   * - Site
     - X1/Y4/EHXPLL_UL
     - X125/Y4/EHXPLL_UR
   * - Reference
     - osc_a
     - osc_b
   * - CLKI_DIV
     - 3
     - 4
   * - CLKFB_DIV
     - 10
     - 11
   * - FEEDBK_PATH
     - CLKOP
     - CLKOP
   * - CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE
     - 6, 5, 0
     - 8, 7, 0
   * - CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE
     - not used
     - 22, 21, 0
   * - PFD, nominal and at the constraint
     - 9.000, 9.00045 MHz
     - 6.750, 6.75034 MHz
   * - VCO, nominal and at the constraint
     - 540.0, 540.027 MHz
     - 594.0, 594.030 MHz
   * - CLKOP
     - 90.0, 90.0045 MHz
     - 74.25, 74.2537 MHz
   * - CLKOS
     -
     - 27.0, 27.00135 MHz
   * - LOCK
     - holds the engine domains in reset
     - holds the pixel and register domains in reset

The output frequency is the PFD frequency times CLKFB_DIV, because the
feedback comes from CLKOP, and the VCO runs at the output times CLKOP_DIV. The
phase settings are the customary ones (CPHASE one less than the divider,
FPHASE 0). Nothing in the design depends on the phase of a PLL output, since
every crossing between the PLL clocks is made safe in the RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Device range
     - Engine PLL
     - Pixel PLL
     - From
   * - Input
     - 8 to 400 MHz
     - 27.00135 MHz
     - 27.00135 MHz
     - data sheet, sysCLOCK PLL Timing
   * - PFD
     - 3.125 to 400 MHz
     - 9.00045 MHz
     - 6.75034 MHz
     - limits of the Project Trellis PLL calculator
   * - VCO
     - 400 to 800 MHz
     - 540.027 MHz
     - 594.030 MHz
     - data sheet, sysCLOCK PLL Timing
   * - Outputs
     - 3.125 to 400 MHz
     - 90.0045 MHz
     - 74.2537 and 27.00135 MHz
     - data sheet, sysCLOCK PLL Timing

Every figure is inside its range, the closest being the pixel PLL's PFD at
twice its minimum. Secondary copies of the data sheet's sysCLOCK PLL Timing
table give 10 MHz as the lowest PFD frequency instead, which both PLLs
undercut. The data sheet itself could not be read to settle it, so the PFD
row is open in the oscillator budget of the interface specification, as are
the input jitter and duty-cycle limits. The PLL settings are those of
release 1.0 and were not changed.

Resets
------

Every reset is asserted asynchronously and released on the clock of the logic
it holds, through two flops. The board reset rst_n and the PLL lock signals
make one hard reset per domain in rtl/scl_top.v. scl_core then forms a reset
for each domain of each channel from the hard resets and the soft reset bits
of CONTROL, so that a reset of any one domain holds the whole channel. The
register hard reset also resets the configuration logic of both channels, and
the register soft reset clears only the register side's status.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Synchronizer
     - Clears
   * - rst_src0, rst_src1
     - rst_n low
     - scl_reset_sync on the source clock
     - the channel reset of its channel
   * - rst_eng
     - rst_n low or engine PLL not locked
     - scl_reset_sync on clk_eng
     - the channel resets of both channels, the engine side of the coefficient crossings
   * - rst_pix
     - rst_n low or pixel PLL not locked
     - scl_reset_sync on clk_pix
     - the channel resets of both channels
   * - rst_port[7:0]
     - rst_n low or pixel PLL not locked
     - scl_reset_tree on clk_pix, one kept copy a port
     - the output registers of the port (data preset to black, line valid and frame sync cleared)
   * - rst_reg
     - rst_n low or pixel PLL not locked
     - scl_reset_sync on clk_reg
     - the register block, SPI receiver and loss-of-signal monitors, and the configuration reset of both channels
   * - Channel reset, one a domain
     - the channel's source, engine and pixel hard resets and its CONTROL bits, ORed once a domain from copies of each input
     - scl_reset_tree in the source domain (3 kept copies) and the engine domain (10), scl_reset_sync in the pixel domain
     - every unit of the channel in that domain, its counters and its crossing ends
   * - Configuration reset of a channel
     - rst_reg
     - one synchronizer a domain (21 kept copies in the engine domain)
     - the active register sets, the commit request and acknowledge synchronizers, the acknowledge and event toggles
   * - Status reset
     - rst_reg or the register soft reset pulse (CONTROL bit 8)
     - none, it is in the register domain
     - the SPI receiver's transfer, IRQ_STATUS, the register side of the status snapshots and event receivers

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain of a channel is handled as a re-lock of that channel,
and the other channel is never touched by it. The rows below are those of the
specification's reset table, extended by the PLL lock signals, which act
through the hard resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in its own domain
     - Effect seen elsewhere
   * - Source, one channel (CONTROL bit c, or the source hard reset)
     - capture, lock state and both ends of the pair FIFO cleared; the start toggle, the kept parity and the commit state kept
     - the pixel domain drops its lock, the ports end their frames in black lines and the flywheel sends black frames until the channel re-locks; the engine waits for the next frame start; the other channel is untouched
   * - Engine, one channel (CONTROL bit 2 + c)
     - ring writer, sequencer, scheduler, datapath pipeline and band-buffer write counts cleared
     - the source domain and the pair FIFO are reset with it, and the pixel domain drops its lock as above
   * - Pixel soft reset, one channel (CONTROL bit 4 + c)
     - the flywheel drops its lock as above; ports, their late counts and the band-buffer read counts are not reset
     - the source and engine domains and the pair FIFO are reset with it
   * - Engine PLL out of lock
     - both channels' engine domains, as the engine reset of each
     - both channels re-lock
   * - Pixel PLL out of lock
     - both channels' pixel domains, every port output register and the register domain
     - both channels re-lock, and every register returns to its reset value
   * - Register soft reset (CONTROL bit 8)
     - SPI receiver, interrupt and status copies cleared
     - none, the active sets, the shadow sets and the commit toggles stay
   * - Board reset
     - every domain
     - start-up

No source-domain reset reaches the pixel domain, because the source hard
reset is released only by edges of the receiver's clock. With a receiver that
sends no clock after a board reset, that channel's ports send black frames
from the flywheel. Every other reset of a channel raises a lock-drop request
into the pixel domain instead of resetting it, so a port never cuts a line.
