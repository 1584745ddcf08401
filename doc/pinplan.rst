Pin and bank plan
=================

The card uses 194 of the 259 I/O pins of the LFE5U-85F in the CABGA554
package. The receivers, the oscillator and the management controller work at
3.3 V and sit on the top edge in banks 0 and 1. The eight encoder ports work at
1.8 V and sit on the two sides next to it, channel 0 on the left (banks 7 and
6) and channel 1 on the right (banks 2 and 3). No bank mixes voltages. Banks 4
and 8 on the bottom edge are not used, and bank 8 carries the configuration
pins.

Every site was taken from the Trellis database of the device. The script
``constraints/make_lpf.py`` holds the placement rules below, writes
``constraints/scl.lpf`` and the pin table at the end of this page, and refuses
a plan that breaks a rule. The table gives every pin of scl_top with its site,
bank, direction, I/O standard, bank VCCIO, and the drive and slew of each
output. The clocks and resets that these pins carry are in the clock and reset
plan, and the timing of each interface in the interface specification.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - Pins
     - Used
     - VCCIO
     - Contents
   * - 0
     - top
     - 32
     - 19
     - 3.3 V
     - source 0, osc_a, rst_n
   * - 1
     - top
     - 40
     - 23
     - 3.3 V
     - source 1, osc_b, SPI, irq_n
   * - 7
     - left
     - 32
     - 32
     - 1.8 V
     - port 0, first 13 pins of port 1
   * - 6
     - left
     - 48
     - 44
     - 1.8 V
     - last 6 pins of port 1, ports 2 and 3
   * - 2
     - right
     - 32
     - 32
     - 1.8 V
     - port 4, first 13 pins of port 5
   * - 3
     - right
     - 48
     - 44
     - 1.8 V
     - last 6 pins of port 5, ports 6 and 7
   * - 4, 8
     - bottom
     - 14, 13
     - 0
     -
     - unused, configuration

A channel needs 4 x 19 = 76 pins, and its two side banks hold 80. The first
bank of each side holds 32 pins, which is one port and 13 pins of the next, so
port 1 on the left and port 5 on the right straddle the two banks of their
side. Both banks of a side run at 1.8 V, so the straddle costs nothing
electrically, and the split falls inside the port's upper data byte
(port_data[26] to [31] and [90] to [95] are in the second bank).

Clock and control pins
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Pin
     - Bank
     - Pin function
     - Reason
   * - src0_clk
     - A12
     - 0
     - PCLKT0_0
     - primary clock input, straight onto the global network
   * - src1_clk
     - D13
     - 1
     - PCLKT1_0
     - primary clock input, straight onto the global network
   * - osc_a
     - A2
     - 0
     - ULC_GPLL1T_IN
     - dedicated input of the upper-left PLL (engine)
   * - osc_b
     - A24
     - 1
     - URC_GPLL1T_IN
     - dedicated input of the upper-right PLL (pixel and register)
   * - rst_n
     - B4
     - 0
     -
     - next to the oscillator in the corner of bank 0

The LPF constrains the source clocks and the oscillator inputs at the top of
their tolerance, because timing that holds at the fastest clock holds over the
whole range, and nextpnr derives the engine, pixel and register clocks from
the oscillator constraint. The specification's clock section gives the
figures.

The board fans the 27 MHz oscillator out to A2 and A24. The PLLs are fixed to
the upper-left and upper-right sites in ``rtl/scl_top.v``, so both references
reach their PLL on the dedicated path from the pin. The place-and-route flow
checks that the reference nets use only those wires. The complement pins of
the clock inputs (A3, A13, D14 and A25) are left unconnected.

Source buses
------------

Each source bus starts on the pin next to its clock and runs away from it
along the edge, bit 0 first. Pins with a clock or PLL function are skipped on
the top edge, where there is room for it. Source 0 therefore runs from A11
(bit 0) to A5 (bit 15) in bank 0, and source 1 from B13 (bit 0) to D18 (bit 15)
in bank 1. The input registers sit in the I/O cells and are clocked by the
source clock on the global network, so the bus needs no fabric timing.

The SPI pins and irq_n sit at the far end of bank 1, walking back from the
oscillator pin: spi_sclk on B23, spi_cs_n on A23, spi_mosi on D22, spi_miso on
C22 and irq_n on E21. SPI is oversampled with the register clock, so these
pins have no clock function of their own.

Free 3.3 V pins remain in both top banks (A4, D5, C5, E6, D6, C6, B6 in bank
0, and E19 to D21 in bank 1), together with the unused clock pins.

Encoder ports
-------------

A port takes 19 consecutive pins along the die edge in this order:
port_data bits 0 to 7, port_lv, port_clk, port_fs, then bits 8 to 15. The
forwarded clock is therefore in the middle of its own data, at most nine pins
from any bit. The ports fill each side from the top corner down, ports 0 to 3
on the left and 4 to 7 on the right. For example port 5 takes H21 (bit 0) to
N22 (bit 9) in bank 2 and H24 to J26 (bits 10 to 15) in bank 3, with
port_clk[5] on K23.

The side banks have only four spare pins each, so most special pins are used
as ordinary outputs:

* The upper PLL inputs in the side banks (C2 and C1, C25 and C26) carry port
  data. Those PLLs already take their reference on A2 and A24.
* PCLK and GR_PCLK pins carry data, line valid, frame sync or a port clock.
  The design takes no clock in on the sides.
* The VREF pins (H5, N2, H22, N25) carry data. LVCMOS18 needs no reference
  voltage, so these banks cannot take a referenced input standard later.
* The DQS groups are not used, because the design has no DDR memory port.

The four spare pins of each side are the last row of the lower bank (V3, W1,
W2, W3 on the left and V24, W26, W25, W24 on the right). They include the
lower PLL inputs (W2, W3, W25, W24), which stay free for a later board.

All 144 port data, line valid and frame sync outputs are registered in the I/O
cells on the pixel clock, and every port clock comes from an ODDR in its own
I/O cell. The pixel clock reaches all of them on the global network.

Drive and slew
--------------

The LPF sets no DRIVE or SLEWRATE, and every output keeps slow slew. The two
3.3 V outputs (spi_miso and irq_n) get 8 mA, which is the drive that their
LVCMOS33 base type carries. The 1.8 V port outputs keep the drive of the
LVCMOS18 base type, because nextpnr writes DRIVE only on 3.3 V pins and
ignores it elsewhere with a warning (runs/io_timing.md). SLEWRATE can be set
on any pin. Slow slew is what we want on the 76 port outputs of each side,
which all switch on the same pixel clock edge, and the encoder port budget
closes with it. Inputs have hysteresis, which nextpnr turns on for every 3.3 V
input. The generator holds these settings for the table, so a change to them
goes into the generator and, if the LPF is to set them, into its IOBUF lines
as well.

Floorplan
---------

Each channel is held on the side of the die where its pins are, channel 0 on
the left and channel 1 on the right. ``flow/floorplan.py`` gives nextpnr two
regions, columns 0 to 63 and 58 to 125 over the full height, and constrains
every cell of a channel to its own region. Inside it, each channel's source
domain (capture, the pair FIFO, the source-side resets and synchronizers and
the source copy of the active set) is held in a band along the top edge over
its own pins, columns 12 to 66 for source 0 and 68 to 104 for source 1, rows 0
to 22, so that its 148.5 MHz paths stay short. The band is about twice as
tall as its logic needs. Every flip-flop of a logic tile shares one clock and one
LSR signal, so the many small control sets of the source domain each take
whole tiles, and with rows 0 to 12 the placers could not legalise the band
(runs/pnr_closure.md). The band buffers and ports, the
status crossings, the reset synchronizers and copies, and the clean and event
synchronizers of a channel are left free, because their pins and loads place
them well enough and a region would only pull them away from the centre. The
register block, the SPI receiver and the top-level shell are free too.

Block RAMs and multipliers are held in rows as well, because the static
placer spreads them over the whole side and leaves the logic between them
far from both. Each lane of an engine has its 24 multipliers and 17 block
RAMs (six context slots of two EBR and five coefficient memories) in one DSP
row and one EBR row of its side: lane 0 in rows 10 and 22, lane 1 in 34 and
46, lane 2 in 58 and 70. Only the RAMs and multipliers are constrained, and
the lane's logic follows them. Holding the lanes' logic in the same bands
stalled the strict legaliser, which honours a region only by a random
search around each cell's unconstrained position. The band buffers and the
stripe ring take the other EBR sites of the side, and the placer puts the
stripe ring in rows 22 and 46 and the band buffers in rows 70 and 82. Holding
each port's band buffer next to its pins instead pushed the stripe ring to
the bottom rows, and routing diverged on every seed (runs/margin_closure.md).
Holding each port's logic beside its pins (columns 1 to 14 over its pin rows)
raised the placer's pixel estimate on the netlist of bd22209 but pulled band
buffer RAMs up into the lane rows and stalled router2's overuse at 2,100 to
4,200 wires on every seed tried, so the port logic stays free. Its read
request now reaches the band buffer through a register stage beside the RAMs
(specification, Band buffer reads), so the distance costs no logic level
(runs/routability_closure.md).

A LUT that drives a flip-flop's DI is packed into that flip-flop's slice, so
``flow/floorplan.py`` gives it the flip-flop's region whatever its own name.
Synthesis names a LUT after one of its loads, and a commit LUT named after
channel 1's source copy fed channel 0's, which gave the pair no legal site
between the two source bands and stalled the strict legaliser on every seed.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Multiplier sites
     - EBR sites
     - Holds
   * - left
     - 0 to 63
     - 84 (28 in each of rows 10, 34 and 58)
     - 108 (27 in each of rows 22, 46, 70 and 82)
     - channel 0, next to source 0 (columns 15 to 65 of the top edge) and its ports on the left edge
   * - right
     - 58 to 125
     - 84
     - 112
     - channel 1, next to source 1 (columns 71 to 101) and its ports on the right edge
   * - source0, source1
     - 12 to 66, 68 to 104, rows 0 to 22
     - those of row 10 in the band
     - those of row 22 in the band
     - each channel's source domain over its source pins
   * - left_lane0 to left_lane2, right_lane0 to right_lane2
     - those of the side, rows 0 to 28, 24 to 52 and 48 to 76
     - 28 in row 10, 34 or 58
     - 27 or 28 in row 22, 46 or 70
     - the multipliers and block RAMs of lane 0, 1 or 2 of the side's engine

An engine needs 72 multipliers, which is exactly the 24 sites a side has in
each DSP row outside the overlap. The six shared columns (58 to 63) add the 12
sites of columns 58, 59, 62 and 63 as spares that either engine can take. A
channel needs 92 EBR of the 108 or 112 in its region: 51 in its lanes, 21
in its band buffers and 20 in its stripe ring.

In the release run (``make pnr`` at 26ad279, seed 3, picture
runs/release_1.0_seed3.png) each side settles the same way. Capture sits in
the top rows under its source pins, next to the ring writer. The stripe ring
and its reader fill the outer columns of the upper three quarters, the engine
the outer part from row 16 down with its multipliers in all three DSP rows of
its side, and the sequencer spreads over most of its side between them. The
band buffers and port timing lie towards the centre line in the middle and
lower rows, and the output registers are in the I/O cells of the side banks.
The SPI receiver, the status crossings and the flywheels settle near the
centre line in the upper third, and the register block's shadow sets spread
over both sides next to the channels that read them.

The architecture first split the multipliers by DSP row, channel 0 above and
channel 1 below, because the right half alone has no spare multiplier site.
Both source buses are on the top edge, so that split put source 1 capture 60
to 80 rows away from its ring and left both channels competing for the middle
rows. One channel a side cut the placed wirelength by about a quarter and
routed on three seeds of four on the netlist of fc4e70d, against one of two
before (runs/pnr_core.md).

With the source bands, the pair FIFO and the reworked stripe reader, every
seed of the netlist of 9d33450 routed and both source clocks met with 15% to
23% to spare on the routed seeds of 8531fee. A region for each sequencer
stalled the static placer's strict legalisation and was not kept
(runs/pnr_closure.md, with the placement of the committed seed 3 in
runs/pnr_closure_seed3.png). The placement picture of the release run is
runs/release_1.0_seed3.png.

Checks
------

``constraints/make_lpf.py`` exits with an error, and writes nothing, when

* a top-level port of ``scl_top`` has no pin, or a pin names no port,
* two ports share a pin,
* a pin is not in the CABGA554 package or lies in bank 8,
* a bank would hold both 3.3 V and 1.8 V standards,
* a source clock or oscillator input is off its dedicated pin, or
* a channel 0 port leaves the left side or a channel 1 port the right.

The flow tests also check that the pin table lists every top-level port of
scl_top exactly once, with its direction and VCCIO, and drive and slew on
outputs only.

``make lpf`` rewrites both files after a change to the rules, and
``make lpf-check`` regenerates them in memory and fails if the committed copies
differ. The ``--move PORT=PIN`` option tries a change on top of the plan,
which the flow tests use to show each rule failing.

Pins
----

.. include:: pinplan_table.inc
