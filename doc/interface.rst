Ladder scaler interface
=======================

The card connects to two video receivers, eight encoder chips and the card's
management controller. This document gives what is seen at the pins and over
SPI, with the timing budget of each external interface. The data formats and
the behaviour behind the registers are in the specification, the sites of the
pins in the pin and bank plan, and the PLL settings in the clock and reset
plan.

Pin groups
----------

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Direction
     - Standard
     - Bank
   * - Source 0: src0_clk, src0_data[15:0]
     - 17
     - in
     - LVCMOS33
     - 0
   * - Source 1: src1_clk, src1_data[15:0]
     - 17
     - in
     - LVCMOS33
     - 1
   * - Oscillator: osc_a (engine PLL), osc_b (pixel PLL)
     - 2
     - in
     - LVCMOS33
     - 0, 1
   * - Board reset: rst_n
     - 1
     - in
     - LVCMOS33
     - 0
   * - SPI: spi_sclk, spi_cs_n, spi_mosi, spi_miso, and irq_n
     - 5
     - in, out
     - LVCMOS33
     - 1
   * - Channel 0 ports 0 to 3: port_clk, port_data[15:0], port_lv, port_fs
     - 4 x 19
     - out
     - LVCMOS18
     - 6, 7
   * - Channel 1 ports 0 to 3 (top-level ports 4 to 7)
     - 4 x 19
     - out
     - LVCMOS18
     - 2, 3

Source bus
----------

The receiver drives one 16-bit word per source clock with embedded timing
codes, in the format of the specification. Each data bit is registered in its
I/O cell on the rising edge of the source clock, which enters on a PCLK pin and
reaches the I/O registers through the primary clock network. The receiver is
assumed to launch data on the falling edge, so that data is stable for at
least 2.0 ns before and after the rising edge at the FPGA pins (assumed, with
the board skew included).

Encoder ports
-------------

Every port carries 16 data bits, a pixel clock, line valid and frame sync.
Data, line valid and frame sync change on the rising edge of the internal
74.25 MHz pixel clock, from output registers in the I/O cells. The port clock
is the pixel clock forwarded through an ODDR and inverted, so the encoder
samples on the rising edge of port_clk, half a period (6.73 ns) after the data
change. The encoder is assumed to need 2.0 ns of setup and 1.0 ns of hold
(assumed).

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - port_fs
     - high for the first clock of line 0 of a frame
   * - port_lv
     - high for exactly width clocks of every active line, starting h_start clocks after the line start
   * - port_data[15:8]
     - Y
   * - port_data[7:0]
     - Cb on even columns, Cr on odd columns
   * - port_clk
     - 74.25 MHz, the pixel PLL output forwarded without a reset, so it toggles whenever the PLL output does, also before lock

Data is 0x1080 (black) whenever line valid is low. Only the pixel hard reset
(the board reset, or the pixel PLL losing lock) stops a port, with line valid
and frame sync low. A channel soft reset never cuts a line: the channel's
ports finish their lines, send black lines to the end of their frames and then
black frames until the channel re-locks.

SPI port
--------

The controller is the SPI master, mode 0 (SCLK idle low, MOSI sampled on the
rising edge), most significant bit first. The card oversamples SCLK, chip
select and MOSI with the 27 MHz register clock through two-flop synchronizers
and acts on each rising SCLK edge two to three register clocks after the edge.
MISO therefore changes 83 to 121 ns after the rising edge on which the
controller sampled the previous bit, which is after the falling edge at the
full rate of 6.75 MHz (assumed limit of the controller's setting). The
controller samples it on the next rising edge. spi_miso is high impedance
while spi_cs_n is high.

A transfer is framed by spi_cs_n low. The first byte is the command, 0x02 for
a write and 0x03 for a read, and the next two bytes are the register address,
high byte first.

* A write then sends 4-byte data words. Each complete word is written to the
  address, and the address then increments. A written word takes effect about
  0.2 us after its last rising SCLK edge. Bytes of an incomplete last word
  are discarded.
* A read sends one turnaround byte, whose MISO bits are zero, and then reads
  4-byte words from the address, which increments after each word. Each word
  is fetched from the register block one word ahead of the one being sent.

In both, the address wraps from 0xFFFF to 0x0000.

Any other command byte makes the card ignore the rest of the transfer.
irq_n is low while any enabled interrupt status bit is set. It is driven high
and low (not open drain).

Pin timing
----------

Each budget below works out the timing at the FPGA pins at speed grade 8,
with figures from three places. Pin-referenced device figures are those of the
ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics
(the general I/O pin parameters for the dedicated primary clock input) and
section sysCLOCK PLL Timing. The data sheet's own tables could not be read
when these budgets were written. Its PLL input, output and VCO ranges agree
with several secondary copies of the sysCLOCK PLL Timing table. The pin
figures (tSU, tH, tSU_DEL and tH_DEL) still come from an unchecked summary of
the tables, and the PLL input jitter and duty-cycle limits, the PLL output
duty cycle and the primary clock skew were found in no source. All of them
must be checked against the data sheet itself before sign-off. Cell delays of
the I/O buffers and I/O registers come from the Project Trellis timing
database for speed grade 8 (IOLOGIC in the IREG, OREG and ODDRX1F modes, PIO
per I/O type, given as minimum to maximum). Routed delays come from the
release 1.3 design (``make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"``
at eee50ae, seed 5, the first seed of that release to route), read with
``flow/io_delays.py`` as in runs/io_timing.md. nextpnr gives zero for every
route from a global buffer to its loads and for the pad buffers, so it gives
no clock insertion delay and no skew between I/O cells. The external figures are marked (assumed) and must be confirmed against the
parts on the board.

Source bus budget
~~~~~~~~~~~~~~~~~

The source clock is constrained at 148.515 MHz (6.733 ns), the top of its
tolerance. With the receiver launching on the falling edge, the window is
centred on the rising edge, and the input register must fit inside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup, ns
     - Hold, ns
     - From
   * - Data valid at the pins before and after the rising edge
     - 2.0
     - 2.0
     - receiver and board (assumed)
   * - I/O register requirement at the pins, primary clock without PLL (tSU, tH)
     - 0.0
     - 2.7
     - data sheet (summary, unchecked)
   * - Margin without the input delay
     - +2.0
     - **-0.7**
     -
   * - I/O register requirement with the input data delay (tSU_DEL, tH_DEL)
     - 1.2
     - 0.0
     - data sheet (summary, unchecked)
   * - Margin as built, with the input delay
     - +0.8
     - +2.0
     -

Without an input delay the budget misses hold by 0.7 ns. The hold requirement comes from the clock
insertion delay, which the pin figures include. nextpnr gives 0.25 ns from the
PCLK pin to the global buffer and nothing for the primary network, so the
routed design can't give the insertion delay. The data path from the pin to
the I/O register is 0.92 to 0.97 ns of LVCMOS33 input buffer and 0.10 ns of
routing through the input delay, and the I/O register needs 0.317 ns of setup
and 0.258 ns of hold (database). The data sheet's 2.7 ns hold therefore means
that the source clock reaches the I/O registers up to 3.5 ns after its pin. The data sheet gives its
pin figures for a reference I/O standard, and its sysIO timing adder for
LVCMOS33 inputs was not at hand. An input adder takes its value from the setup
margin and adds it to the hold margin.

Each of the 32 source data inputs therefore has a DELAYG with DEL_MODE
"SCLK_ZEROHOLD" between its pin and its IFS1P3DX, which moves the window to
the tSU_DEL and tH_DEL figures and leaves 0.8 ns of setup margin. We take
those data sheet figures to describe this fixed zero-hold setting. nextpnr
packs each delay with its register into the pin's I/O logic and writes a
delay of 59 taps for the mode (runs/io_timing.md), and flow/check_top.py
requires all 32 pairs in I/O cells.

Encoder port budget
~~~~~~~~~~~~~~~~~~~

The pixel clock is derived from the oscillator constrained at 27.00135 MHz, so
it runs at up to 74.2537 MHz (13.467 ns). Data leaves the output register on
the rising edge and port_clk rises half a period later, on the falling edge of
the pixel clock, so the encoder sees a centred window. Both launches use the
same clock net, and every delay is added in the direction that shrinks the
margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup, ns
     - Hold, ns
     - From
   * - Half a pixel clock period
     - +6.734
     - +6.734
     - PLL output at the constraint
   * - PLL output duty-cycle error, 5% of the period
     - -0.673
     - -0.673
     - allowance (assumed, data sheet figure not found)
   * - port_clk launch: ODDR 0.739 to 0.743, route 0.100, LVCMOS18 buffer 1.441 to 1.734
     - +2.280
     - -2.577
     - database, routed design
   * - Data launch: output register 1.018, route 0.100, LVCMOS18 buffer 1.441 to 1.734
     - -2.852
     - +2.559
     - database, routed design
   * - Board mismatch between port_clk and its data
     - -0.100
     - -0.100
     - board (assumed)
   * - Encoder setup and hold at 74.25 MHz
     - -2.000
     - -1.000
     - encoder (assumed)
   * - Margin before the clock skew
     - +3.388
     - +4.942
     -
   * - Pixel clock skew between the ODDR of port_clk and the output registers of its port
     - open
     - open
     - data sheet primary clock skew, figure not found

The budget closes except for the clock skew. nextpnr gives zero for the skew
of the pixel clock between the I/O cells of one port, and the data sheet's
primary clock skew was found in no source that could be read, so the row
stays open. Skew in one direction costs setup and in the other costs hold, so
the skew must stay below 3.39 ns, the smaller of the two margins. Ports 1 and
5 straddle two banks of their side, which share the same primary clock, so
for them the data sheet's skew across banks applies if it gives one. The
buffer delays of the database don't depend on drive or slew, and the outputs keep slow slew and the drive of the LVCMOS18
base type (pin and bank plan), so the slower edge at the encoder belongs to
the board allowance.

SPI budget
~~~~~~~~~~

The register clock is at its slowest at 27 MHz less 50 ppm (37.04 ns), which
is the worst case for the receiver. The controller is assumed to run SCLK at
up to 6.75 MHz (148.15 ns) with a duty cycle of 45 to 55%, to change MOSI at
most 10 ns after the falling edge, and to need 10 ns of MISO setup and 5 ns of
hold (all assumed). The SCLK and MOSI pins reach their first synchronizer
flops 3.18 and 3.96 ns after the pins (input buffer 0.97 ns, routes 2.21 and
2.99 ns), so MOSI arrives 0.78 ns after SCLK.

.. list-table::
   :header-rows: 1

   * - Requirement on the controller
     - Limit
     - Assumed controller
     - Margin
   * - SCLK high and low time, one register period and 3 ns of aperture and pin skew
     - 40 ns
     - 66.7 ns
     - 26.7 ns
   * - MOSI held after the rising SCLK edge, one register period less the pin skew, and aperture
     - 38 ns
     - 66.7 ns
     - 28.7 ns
   * - MOSI valid before the rising SCLK edge, pin skew and aperture
     - 3 ns
     - 56.7 ns
     - 53.7 ns
   * - spi_cs_n low before the first rising SCLK edge
     - 10 ns
     - half an SCLK period, 74 ns
     - 64 ns
   * - spi_cs_n held low after the last rising SCLK edge
     - 40 ns
     - 66.7 ns
     - 26.7 ns
   * - spi_cs_n high between transfers, one register period and aperture
     - 40 ns
     - 150 ns
     - 110 ns

MISO moves on the register clock edge that acts on a rising SCLK edge. That
edge comes exactly two register clocks after the first synchronizer flop sees
SCLK high, and the flop sees it up to one register clock after it arrives.

.. list-table::
   :header-rows: 1

   * - MISO path
     - Latest, ns
     - Earliest, ns
   * - SCLK pin to its first synchronizer flop
     - 3.18
     - 3.18
   * - Synchronizer and edge detect, three or two register clocks
     - 111.12
     - 74.08
   * - MISO register clock to output 0.40, route 4.14, LVCMOS33 buffer 1.82 to 2.19
     - 6.73
     - 6.36
   * - MISO change after the rising SCLK edge
     - 121.03
     - 83.62
   * - Controller samples on the next rising edge, 148.15 ns, less its 10 ns setup
     - 138.15
     -
   * - Margin
     - +17.12
     - +78.62 over the 5 ns hold

The MISO margin sets the rate. With these figures SCLK could go up to
7.6 MHz, and 6.75 MHz is four register clocks per bit. A read needs the
turnaround byte because the register block returns a word three register
clocks (111 ns) after the receiver has acted on the last address bit, while
the first data bit would have to be on MISO before the controller's next
rising edge. The turnaround byte gives it 8 SCLK periods (1,185 ns), a margin
of 1,074 ns. spi_miso is driven 4.4 ns at most after spi_cs_n falls (input
buffer 0.97 ns, route 0.87 ns, output enable 2.54 ns) and released as fast
after it rises. irq_n changes 4.13 ns after its register's clock edge (clock
to output and route) plus its output buffer, and nothing samples it against a
clock.

Oscillator and reset budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 27 MHz oscillator (assumed within 50 ppm) is fanned out on the board to A2
and A24, the dedicated inputs of the engine and pixel PLLs, and reaches each
PLL in 0.25 ns of dedicated routing without fabric. The PLL dividers and their
frequency ranges are in the clock and reset plan.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - State
   * - Oscillator frequency at the constraint
     - 27.00135 MHz
     - PLL input 8 to 400 MHz (data sheet, sysCLOCK PLL Timing, as given by secondary copies of the table)
     - met
   * - PLL phase detector frequency at the constraint
     - 27.00135 MHz (both PLLs, reference undivided)
     - 10 to 400 MHz in the secondary copies of sysCLOCK PLL Timing, 3.125 MHz minimum in the Project Trellis calculator
     - met under either reading
   * - Oscillator duty cycle
     - 45 to 55% (assumed)
     - PLL input high and low time (data sheet, sysCLOCK PLL Timing, figure not found)
     - open
   * - Oscillator period jitter
     - 100 ps peak to peak (assumed)
     - PLL input jitter (data sheet, sysCLOCK PLL Timing, figure not found)
     - open
   * - rst_n low time from the supervisor
     - at least 1 us, monotonic edges, no glitches (assumed)
     - 0.567 ns minimum reset pulse of a flip-flop (database)
     - met under the assumption
   * - rst_n glitch filtering
     - none in the design
     - a glitch that the supervisor lets through resets part or all of the chip
     - open
   * - Reset assertion
     - asynchronous, 3.33 to 10.80 ns from the pin to the synchronizers (routed, the worst of nextpnr's asynchronous paths into each domain)
     - none, every domain is released by its own synchronizer
     - met
   * - Reset release
     - two to three cycles of each domain's own clock, 13.5 to 111 ns after rst_n rises
     - each source domain only while its source clock runs
     - met

The duty-cycle and jitter rows need the data sheet's PLL input figures and
the oscillator part. The secondary sources disagree on the lowest phase
detector frequency. Those that look like extracts of the PLL table give
10 MHz, while the Project Trellis calculator allows 3.125 MHz. Both PLLs take
the oscillator undivided and close their loops through a 27 MHz secondary
output, so their phase detectors run at 27 MHz and the row is met under
either reading, without waiting for the data sheet. The dividers are in the
clock and reset plan.

rst_n has hysteresis, which nextpnr enables on every 3.3 V input, but no
filter, so every low pulse that reaches the flip-flops asserts the resets it
reaches. If the supervisor can't promise clean edges, we suggest a filter in
rtl/scl_top.v that passes rst_n to the domain synchronizers only after it has
been low for four register clocks. The register clock runs from the pixel PLL,
which rst_n does not reset, and before lock the PLL's own lock signal already
holds every PLL domain in reset.

Register map
------------

Registers are 32 bits. Unlisted addresses read as zero and ignore writes.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
     - Meaning
   * - 0x0000
     - ID
     - 31:0
     - 0x5C1A0001
     - RO
     - design identifier
   * - 0x0001
     - CONTROL
     - 5:0
     - 0
     - RW
     - soft resets held while set: bit 0 source 0, 1 source 1, 2 engine channel 0, 3 engine channel 1, 4 pixel channel 0, 5 pixel channel 1
   * -
     -
     - 8
     - 0
     - WO
     - register soft reset, a pulse; reads 0
   * - 0x0002
     - COMMIT
     - 1:0
     - 0
     - WO
     - bit n requests a commit of channel n; reads 0
   * - 0x0003
     - STATUS
     - 15:0
     - 0
     - RO
     - per channel n in bits 8n+6 to 8n: 0 locked, also set while every port holds armed for the lock, 1 lost, 2 source clean (src_clean: unlocked and the last frame clean, so 0 while locked), 3 source clock active, 4 commit pending, 5 all ports armed, 6 set error (Set check)
   * - 0x0004
     - IRQ_STATUS
     - 15:0
     - 0
     - W1C
     - per channel n in bits 8n+7 to 8n: 0 loss, 1 lock, 2 late band, 3 overrun, 4 timing error, 5 write dropped, 6 commit ignored, 7 commit done
   * - 0x0005
     - IRQ_ENABLE
     - 15:0
     - 0
     - RW
     - enable for each IRQ_STATUS bit

A soft reset bit asserts the reset about 0.2 us after the last rising SCLK
edge of the CONTROL word, and each domain of the channel leaves reset on its
own clock a few cycles after the bit is cleared. The register soft reset
clears the SPI receiver, IRQ_STATUS and the register side's copies of the
status. It leaves CONTROL, IRQ_ENABLE, the shadow sets, the set error bits
and every commit in progress as they are, and it raises no interrupt itself.
The register hard reset comes from rst_n and from the pixel PLL's lock, and
returns every register to its reset value.

Channel registers
~~~~~~~~~~~~~~~~~

Channel n uses addresses 0x0100 + 0x100 x n. These registers are the shadow
set. They take effect at the start of the first kept frame after a commit, in
every domain of the channel on the same frame. Reads return the shadow value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - SRC_SIZE
     - 10:0, 26:16
     - 1920, 1080
     - active source width (even, 22 to 1920) and height (multiple of 4)
   * - 0x01
     - START_DELAY
     - 7:0
     - 16
     - D, source lines from the first active line to the start event, legal 12 to 18
   * - 0x02
     - FRAME_PERIOD
     - 20:0
     - 1,237,500
     - nominal source frame in pixel clocks, for the flywheel
   * - 0x03
     - COEF_BANK
     - 3:0
     - 0
     - bit R selects the coefficient bank of rendition R
   * - 0x04
     - FRAME_LINES
     - 10:0
     - 1125
     - source lines per frame, active and blanking, read only by the set check
   * - 0x10 + 0x10 R
     - OUT_SIZE
     - 10:0, 25:16
     - 1280, 720 for R = 0
     - output width (even) and height of rendition R, width at most 1280, 960, 640 and 480 for R = 0 to 3
   * - 0x11 + 0x10 R
     - H_STEP
     - 31:0
     - 98304 for R = 0
     - horizontal step, 16.16
   * - 0x12 + 0x10 R
     - H_INIT
     - 31:0
     - 16384 for R = 0
     - horizontal position of column 0, signed 16.16
   * - 0x13 + 0x10 R
     - V_STEP
     - 31:0
     - 98304 for R = 0
     - vertical step, 16.16
   * - 0x14 + 0x10 R
     - V_INIT
     - 31:0
     - 16384 for R = 0
     - vertical position of row 0, signed 16.16
   * - 0x15 + 0x10 R
     - LINE_LEN
     - 12:0
     - 1650 for R = 0
     - port line length in pixel clocks
   * - 0x16 + 0x10 R
     - H_START
     - 12:0
     - 0
     - line valid start from the line start, in pixel clocks
   * - 0x17 + 0x10 R
     - WINDOW
     - 10:0, 26:16
     - 0, 0
     - crop window of rendition R, first source column X0 and width W (W = 0 is the whole source width)

The reset values of the rendition registers are the full-size defaults.
FRAME_LINES is held by a pending commit and read back like the other channel
registers, but it is not copied to the channel, which never needs it.

WINDOW selects the source columns X0 to X0 + W - 1 of rendition R. A legal
window has X0 and W even, W at least 22 and X0 + W no greater than the source
width. W = 0 selects the whole source width whatever X0 holds, and is the
reset value, so a channel that never writes WINDOW behaves as one without the
register. The channel ignores bit 0 of both fields, and reads return the
value written. H_INIT is a position inside the window, and OUT_SIZE, the
steps, LINE_LEN and H_START keep their meaning, so a 4:3 cut of a 1920x1080
source on rendition 0 is X0 = 240, W = 1440 with OUT_SIZE 960 x 720, H_STEP
98304 and H_INIT 16384. The window is written into the shadow
set and committed with the other registers.

An illegal window (narrower than 22 pixels, or ending past the source width)
is a controller error, like an illegal step. That rendition may then send
wrong samples on its port, but every port of the channel keeps its line and
frame timing, sends no malformed line and no extra or missing line, the
channel's counters stay bounded, the other channel is not disturbed, and the
next commit of a legal set brings the rendition back to the model's output
from the frame on which it takes effect.

.. list-table::
   :header-rows: 1

   * - R
     - OUT_SIZE
     - H_STEP, V_STEP
     - H_INIT, V_INIT
     - LINE_LEN
   * - 0
     - 1280 x 720
     - 98304
     - 16384
     - 1650
   * - 1
     - 960 x 540
     - 131072
     - 32768
     - 2200
   * - 2
     - 640 x 360
     - 196608
     - 65536
     - 3300
   * - 3
     - 480 x 270
     - 262144
     - 98304
     - 4400

Set check
~~~~~~~~~

Every commit starts a check of the set that it takes. The register side reads
the held shadow set in the 152 register clocks after the COMMIT word and
flags the set if some rendition has either of these controller errors:

- an illegal window, that is, with bit 0 of X0 and W ignored, W not 0 and
  either W < 22 or X0 + W greater than the source width,
- a port frame (OUT_HEIGHT x LINE_LEN pixel clocks) longer than the bound in
  the specification's section Port timing, which takes FRAME_PERIOD,
  FRAME_LINES and START_DELAY from the same set.

STATUS bit 8n+6 (set error) takes the verdict in the register clock in which
commit done is raised, so it always describes the set that channel n is
running. The register hard reset clears it, and the reset set passes the
check. A flagged set is committed and applied like any other. For example,
the full-size defaults pass, and the same set with LINE_LEN 1700 on rendition
0 is flagged, because its 720 rows outlast the bound at D = 16. The sets of
the short test frames (192x108 active, 128 lines, FRAME_PERIOD 25,600) write
FRAME_LINES = 128.

A rendition with an illegal window behaves as given under WINDOW. A port frame
that is too long affects the whole channel. The first frame start that finds
the port still in its frame is a loss, so the channel raises the loss
interrupt, sends black frames, re-locks by the start-up procedure a few frames
later and loses the lock again at the next frame start. Its ports are black
most of the time. They never send a malformed line, the channel's counters
stay bounded, and the other channel is not disturbed. A commit is taken while
the channel is unlocked, so the next commit of a legal set brings the channel
back through the start-up procedure.

Channel status
~~~~~~~~~~~~~~

Status counters are 32-bit, count up from zero after a reset that clears their
domain, and wrap. The specification's reset table gives the resets that clear
each domain, and only the pixel hard reset clears LATE0 to LATE3. Each comes
to the register block as a coherent snapshot of its domain, refreshed at least
every 0.2 us, so a word never mixes two values. A read word is taken from the
snapshot one SPI word ahead of the word being sent, so at 6.75 MHz it is at
most about 5 us old when its first bit leaves.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Meaning
   * - 0x80 to 0x83
     - LATE0 to LATE3
     - pixel
     - lines of port R sent black because their row was missing (late bands), except those of a frame that a loss cut, by the rule at the end of the specification's section Flywheel and black frames
   * - 0x84
     - OVERRUNS
     - engine
     - rows written over a row still needed in the stripe ring
   * - 0x85
     - BUSY
     - engine
     - engine busy cycles of the last complete frame
   * - 0x86
     - FRAME_CYCLES
     - engine
     - engine cycles of the last complete frame
   * - 0x87
     - TIMING_ERRORS
     - source
     - timing codes with bad protection bits and lines of the wrong length. An active line ends at the next valid EAV or SAV, so a line whose code is broken or missing counts once as a line of the wrong length. A missing code counts nothing itself.
   * - 0x88
     - FRAMES
     - source
     - source frames with a first active line

Coefficient memory
~~~~~~~~~~~~~~~~~~

Coefficients are written at 0x8000 + 0x1000 x S + 0x800 x B + 0x200 x R +
8 x P + W, where S selects the channel (0, 1, or 2 for both), B the bank, R the
rendition, P the phase and W the word. Words 0 to 2 hold luma taps 0 to 2, 3 to
5 and 6 to 7, and words 3 and 4 hold chroma taps 0 to 2 and 3 to 5. Tap 3W'
is in bits 9:0, the next in bits 19:10 and the next in bits 29:20, where W' is
the word's index within its table. The coefficient memory is write-only and
reads as zero.

A coefficient word reaches the engine's memory through a handshake crossing
about 0.2 us after its last bit. The normal way to change a filter is to write
the bank that COEF_BANK does not select and switch COEF_BANK with a commit.

Concurrent requests
-------------------

Wherever two requests can meet on one register, memory or counter, the outcome
is given below. Requests that the table does not list act in the order in
which the SPI port receives them.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to a channel register while its commit is pending
     - Dropped, and flags write dropped. The shadow value and its read-back stay. Writes to the other channel are taken.
   * - Commit while one is pending for the channel
     - Ignored, and flags commit ignored. A COMMIT that names both channels is taken for the one with no commit pending.
   * - Commit or channel register write in the register clock in which the pending commit completes
     - Still treated as pending, so it is ignored or dropped and flagged in the same clock as commit done. A controller that waits for commit done or for STATUS pending to clear never meets this.
   * - Commit while the source is lost
     - Stays pending. It is taken at the first frame the source sends and applied by the ports at their next frame boundary.
   * - Write to a channel register while the source is lost
     - Stored in the shadow set as usual.
   * - Commit pending across a soft reset of a domain of its channel, a loss of lock of the engine PLL, or the register soft reset
     - Stays pending and is taken at the first frame after the channel's domains leave reset. The register hard reset (rst_n or the pixel PLL) clears it with the shadow set.
   * - Coefficient write to the bank that the engine is using
     - Written within about 0.2 us. Until the next frame of that rendition its output samples are not specified, because rows in flight keep their vertical coefficients, columns read the memory as they go, and a word read in the engine clock in which it is written has no defined value. Samples of that rendition that left the engine before the write, every sample of the other renditions and the timing of every port are not affected. From the next frame on the outputs are bit-exact with the new coefficients.
   * - Coefficient write while the engine domain of its channel is in reset (its engine or pixel soft reset, or the engine PLL out of lock)
     - Lost without a flag. The controller must write the coefficients again after the reset. A source reset alone does not reset the engine, so writes during it are taken.
   * - Acknowledge of a commit before its set check has ended
     - Set error keeps its previous value until the check ends, at most 152 register clocks after the COMMIT word, and then shows the new verdict.
   * - Coefficient word 5 to 7 or channel select 3 to 7
     - Ignored.
   * - Status read while a counter updates
     - Returns the previous or the new snapshot, never a mix.
   * - Two counters read in one burst
     - Each word comes from its own snapshot, fetched one SPI word time apart, so a pair such as BUSY and FRAME_CYCLES can belong to two frames. Read the pair twice and use it when both reads agree.
   * - Status read while the domain's clock has stopped
     - Returns the last value before the clock stopped, or zero after a register reset until the clock runs again.
   * - STATUS read while a reset of the channel is held
     - Source clock active reads 0 once the reset has lasted 2.4 us, because capture's activity divider is held in reset.
   * - Counters during and after a reset of their channel
     - A counter restarts from zero after a reset that clears its domain, as the specification's reset table gives: TIMING_ERRORS and FRAMES after any reset of the channel, OVERRUNS, BUSY and FRAME_CYCLES after its engine or pixel soft reset, and LATE0 to LATE3 only after the pixel hard reset.
   * - Two interrupt events in one register clock
     - All their bits are set.
   * - A write of 1 to an IRQ_STATUS bit in the register clock in which its event happens again
     - The bit stays set.
   * - Late lines and a loss or channel reset in the same frame
     - LATE0 to LATE3 take the late lines of a frame, and the late-band interrupt is raised, at the channel's next locked start event, about one source frame after the frame started. A loss or a channel reset before that event drops them, as the specification's section Flywheel and black frames gives.
   * - IRQ_ENABLE written while an enabled status bit is set
     - irq_n follows one register clock later.
   * - Soft reset bits and commit in the same write burst
     - Taken in address order.
   * - Register soft reset in a write burst
     - The burst ends with the word that sets the bit. Later words are dropped, and MISO sends zeros until spi_cs_n rises.
   * - Channel soft reset while an SPI access to that channel's registers is in flight
     - The access is served, because the registers live in the register domain. Its status words read the counts as they restart.
   * - Access while the register domain is in reset
     - The whole transfer is ignored until spi_cs_n rises, so reads return zero and writes are dropped.
   * - Access in the first register clock after reset
     - Served normally. The receiver judges spi_cs_n after its two-flop synchronizer, in the same register clock as the reset. A transfer whose spi_cs_n falls after rst_n rises is served. One whose spi_cs_n falls up to one register clock before may be served or ignored, always as a whole.
