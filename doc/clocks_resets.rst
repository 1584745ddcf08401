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
change, and sets it again within 0.3 us of the clock's return or of the
release of the channel's reset.

PLLs
----

Both PLLs are placed on fixed sites by a BEL attribute in rtl/scl_top.v, so
that their references arrive on the dedicated pins. Neither has its reset,
standby or dynamic phase inputs in use. Each takes the oscillator undivided,
so its phase detector compares at 27 MHz, and closes its loop through its
secondary output CLKOS divided down to 27 MHz. Feedback from CLKOP would need
CLKFB_DIV to be 10/3 for the engine and 11/4 for the pixel clock with the
reference undivided, which is why the loop goes through CLKOS.

The engine PLL's CLKOS has no other use, so its loop closes inside the PLL
(FEEDBK_PATH INT_OS, CLKFB from CLKINTFB). Its feedback takes one dedicated
arc in the PLL tile (0.15 ns) and no fabric route, and leaves no extra clock
net for nextpnr to constrain. The pixel PLL's CLKOS is the register clock
clk_reg, which reaches CLKFB through the fabric ahead of its global buffer
(0.70 ns). Both figures are from the routed design of ``make pnr-run SEED=1``
at c04c072, read with ``flow/io_delays.py``. Neither PLL cancels the insertion
delay of its global network. No interface needs that, because the port clocks
are forwarded from the same network as their data, and no crossing depends on
the phase of a PLL output.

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
   * - CLKI_DIV, CLKFB_DIV
     - 1, 1
     - 1, 1
   * - FEEDBK_PATH
     - INT_OS
     - CLKOS, through the clk_reg net
   * - CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE
     - 6, 5, 0
     - 8, 7, 0
   * - CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE
     - 20, 19, 0
     - 22, 21, 0
   * - PFD, nominal and at the constraint
     - 27.0, 27.00135 MHz
     - 27.0, 27.00135 MHz
   * - VCO, nominal and at the constraint
     - 540.0, 540.027 MHz
     - 594.0, 594.030 MHz
   * - CLKOP
     - 90.0, 90.0045 MHz (clk_eng)
     - 74.25, 74.2537 MHz (clk_pix)
   * - CLKOS
     - 27.0, 27.00135 MHz, feedback only
     - 27.0, 27.00135 MHz (clk_reg and feedback)
   * - Loop settings (assumed)
     - ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2
     - the same
   * - LOCK
     - holds the engine domains in reset
     - holds the pixel and register domains in reset

The feedback divider output runs at the phase detector frequency, so with
feedback from CLKOS the frequencies are::

   f_PFD   = f_osc / CLKI_DIV
   f_VCO   = f_PFD x CLKFB_DIV x CLKOS_DIV
   f_CLKOP = f_VCO / CLKOP_DIV
   f_CLKOS = f_VCO / CLKOS_DIV

For example, at the oscillator constraint of 27.00135 MHz the engine PLL's
VCO runs at 27.00135 x 20 = 540.027 MHz and clk_eng at 540.027 / 6 =
90.0045 MHz. nextpnr derives its output constraints by the same formula, with
the CLKOS divider for both CLKOS and INT_OS feedback, so clk_eng, clk_pix and
clk_reg are timed at 90.0045, 74.2537 and 27.00135 MHz as before, and no other
net gets a derived clock. The phase settings are the customary ones (CPHASE
one less than the divider, FPHASE 0).

The data sheet gives no charge-pump or loop filter settings that we could
read. We use the four values that the Project Trellis calculator (ecppll)
writes for every configuration, whatever its frequencies, and treat them as
assumed. Release 1.1 set none of them, and nextpnr then writes zero in all four
words, charge-pump current included. ``flow/check_pll.py`` reads the dividers,
phases, enables, feedback path and these four words back from the routed
configuration in ``make pnr-run`` and fails on any difference from this table.
External feedback from CLKOP and from CLKOS share one encoding in the
configuration, so the check also reads the CLKFB arc of each PLL tile and the
driver of the CLKFB net in the routed design.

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
     - 10 to 400 MHz (secondary copies of the data sheet), 3.125 to 400 MHz (Project Trellis calculator)
     - 27.00135 MHz
     - 27.00135 MHz
     - data sheet, sysCLOCK PLL Timing, and the calculator's limits
   * - VCO
     - 400 to 800 MHz
     - 540.027 MHz
     - 594.030 MHz
     - data sheet, sysCLOCK PLL Timing
   * - Outputs
     - 3.125 to 400 MHz
     - 90.0045 and 27.00135 MHz
     - 74.2537 and 27.00135 MHz
     - data sheet, sysCLOCK PLL Timing

Every figure is inside its range. Secondary copies of the data sheet's
sysCLOCK PLL Timing table give 10 MHz as the lowest PFD frequency, while the
Project Trellis calculator allows 3.125 MHz. Both phase detectors run at
27 MHz, 2.7 times the higher of the two minimums, so the design meets either
reading and the data sheet no longer has to settle it. The closest figures to
a limit are now the two VCOs, 35% above the minimum (engine) and 26% below the
maximum (pixel).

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
