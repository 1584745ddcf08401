Ladder scaler specification
===========================

The card takes two 1920x1080 sources at 60 frames and gives each of them four
renditions, every one on its own encoder port. Each channel has one separable
polyphase engine at 90 MHz that is shared by its four renditions tile by tile.
The engine filters a source row horizontally and then adds that row's vertical
contributions into partial sums held in a context store, so every source row
is read once per rendition and vertical overlap is never re-read. Completed
output rows go into a band buffer per port, and each port plays its rows out
with frame-locked timing on a 74.25 MHz pixel clock shared by all eight ports.

This document is the reference for the RTL, the bit-exact model and the
testbench. The pins, the SPI protocol and the register map are in the
interface specification.

Renditions
----------

Every channel has the same four renditions. The index is used everywhere
(registers, context store, ports).

.. list-table::
   :header-rows: 1

   * - Rendition
     - Output
     - Frame rate
     - Ratio
     - In-flight rows (luma slots)
     - Band buffer
   * - 0
     - 1280x720
     - 60, every source frame
     - 1.5
     - 6
     - 8 rows, 10 EBR
   * - 1
     - 960x540
     - 30, kept frames
     - 2
     - 4
     - 6 rows, 6 EBR
   * - 2
     - 640x360
     - 30, kept frames
     - 3
     - 3
     - 4 rows, 3 EBR
   * - 3
     - 480x270
     - 30, kept frames
     - 4
     - 2
     - 4 rows, 2 EBR

A kept frame is every second source frame. All four renditions take the same
kept frames so that the 30-frame ports start together with the 60-frame port.
On the other frames only rendition 0 runs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
   * - Source 0 and 1
     - 148.5 MHz, +-100 ppm
     - receiver clock on a PCLK pin, may stop
   * - Engine (both channels)
     - 90 MHz
     - upper-left PLL from the 27 MHz oscillator on A2, 27 x 20 / 6, VCO 540 MHz
   * - Pixel (all eight ports)
     - 74.25 MHz
     - upper-right PLL from the oscillator on A24, 27 x 22 / 8, VCO 594 MHz
   * - Register
     - 27 MHz
     - secondary output of the pixel PLL, 594 / 22

The oscillator is assumed to be within +-50 ppm.

Every clock is timed at the top of its tolerance, because a clock that runs
slower only gives its paths more time. The LPF constrains each source clock to
148.515 MHz (+100 ppm) and the oscillator inputs to 27.00135 MHz (+50 ppm), and
nextpnr derives the PLL outputs from the oscillator constraint: 90.0045 MHz for
the engine, 74.2537 MHz for the pixel clock and 27.00135 MHz for the register
clock. The bound of a clock crossing is one period of its destination clock at
these frequencies, for example 11.11 ns for the engine and 6.733 ns for a
source.

Main sizes
----------

A source line is 2200 source clocks, 14.815 us, which is 1333.3 engine cycles
or 1100 pixel clocks. A frame is 1125 lines, 16.667 ms, 1,500,000 engine
cycles or 1,237,500 pixel clocks.

On a kept frame one lane producing one output column a cycle would need
1080 x (1280 + 960 + 640 + 480) = 3,628,800 cycles, 242% of the frame. Three
lanes need 1,209,600 cycles (80.6%). Each lane works on one output column per
cycle, and the three lanes of a cycle take three adjacent columns of one output
row. Each tile row costs a window refill of 3 cycles and each tile switch a
context restore of 8 cycles. A source row carries 8 tile rows (4 renditions,
2 tiles), about 2 tile switches and 2 cycles of lane rounding, 42 cycles in
all, so a kept frame is 83.7% busy before the edge rows. The replicated edge
rows (below) add 6,192 column cycles, which brings a kept frame to about 84.1%.
The schedule model gives the figure that counts.

Multipliers
~~~~~~~~~~~

Every product uses one 18x18 multiplier. Per lane the horizontal filter needs
8 luma and 6 chroma products. The vertical filter is transposed, so it needs one
product for each in-flight output row that the current source row touches: at
the 720p ratio at most ceil(8 / 1.5) = 6 for luma and ceil(6 / 1.5) = 4 for
chroma. That is 3 x (14 + 10) = 72 multipliers per engine and 144 of the
device's 156.

The customer table lists 112 multipliers for both engines, 56 per engine. A
kept frame needs 1080 x 3360 x 14 = 50.8 million horizontal and
1,843,200 x 14 = 25.8 million vertical multiply-accumulates when every output
pixel of the four renditions is counted (1280 x 720 + 960 x 540 + 640 x 360 +
480 x 270 = 1,843,200), 76.6 million in all. Fifty-six multipliers at 90 MHz
give 84.0 million per 16.667 ms frame, so even perfect use would leave only
8.8% idle, below the required 15%. The 90 MHz clock, the 15% idle and the full
rates are the external figures, so we keep them and use 72 multipliers per
engine.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - EBR per channel
     - Organization
   * - Stripe ring
     - 20
     - 10 banks of 1024 words x 36 bits, 2 pixels a word, 10,240 words, 10.67 rows of 1920
   * - Context store
     - 36
     - 18 slot banks (6 slots x 3 lanes) of 1024 words x 36 bits
   * - Coefficients
     - 15
     - 5 per lane, 512 words x 30 bits each
   * - Band buffers
     - 21
     - 10, 6, 3 and 2 for renditions 0 to 3

With 2 EBR for the register side the design uses 186 of the 208 EBR.

Source format
-------------

The source bus carries one pixel per source clock. Bits 15:8 hold luma (Y) and
bits 7:0 hold chroma, Cb on even pixels and Cr on odd pixels of the active line,
so pixel pair k carries Y(2k), Cb(k), Y(2k+1) and Cr(k), and Cb(k) and Cr(k) are
co-sited with Y(2k). Samples are 8 bits. Pixel 0 of the active line is the word
that follows SAV.

Timing reference codes are four words, 0xFFFF, 0x0000, 0x0000 and XY repeated
in both bytes. XY is 1 F V H P3 P2 P1 P0 with H = 1 for EAV and 0 for SAV, F = 0
(progressive), V = 1 in vertical blanking and the protection bits P3 = V xor H,
P2 = F xor H, P1 = F xor V, P0 = F xor V xor H. Only the upper byte is decoded.
A code whose protection bits disagree is counted as a timing error and ignored.

A line is EAV, horizontal blanking, SAV and the active samples. At full size a
line is 2200 words with 1920 active, and a frame is 1125 lines with 1080 active
lines (V = 0) after 41 blanking lines (V = 1). The capture unit needs only the
active size from its registers. The first active line of a frame is the first
line whose SAV has V = 0 after a line whose SAV had V = 1.

A frame is clean when it has exactly the registered number of active lines,
every active line has exactly the registered number of samples between SAV and
EAV, and no timing error was seen. Active lines beyond the registered height
make the frame not clean and are not captured. The lock stays.

Filter arithmetic
-----------------

All arithmetic is integer. The model and the RTL compute the same values in
the same widths, so every output sample is bit-exact.

Coefficients
~~~~~~~~~~~~

Each rendition has two coefficient banks. A bank holds 64 phases of 8 luma taps
and 64 phases of 6 chroma taps, 10-bit signed (-512 to 511). The same table is
used horizontally and vertically. Unity gain is 256, and a legal phase has taps
that sum to exactly 256 with absolute values that sum to at most 511. The
hardware does not check these rules. Luma tap k of phase p is the weight of
the sample at offset k - 3 - p / 64 from the sample position, chroma tap k the
weight at offset k - 2 - p / 64.

Positions
~~~~~~~~~

Positions are 32-bit signed 16.16 numbers in source samples. For output column
c and output row r of a rendition::

    hpos(c) = h_init + c * h_step
    vpos(r) = v_init + r * v_step

The integer part is pos >> 16 (arithmetic shift, so -0.25 gives -1) and the
phase is bits 15:10 of pos. The default registers centre the output grid on the
source grid, with step = round(source size * 65536 / output size) and
init = (step - 65536) / 2.

Legal steps keep every in-flight row in its slots and bound the window:

.. list-table::
   :header-rows: 1

   * - Rendition
     - h_step
     - v_step
   * - 0
     - 65536 to 278528
     - 98304 to 278528
   * - 1
     - 65536 to 278528
     - 131072 to 278528
   * - 2
     - 65536 to 278528
     - 174763 to 278528
   * - 3
     - 65536 to 278528
     - 262144 to 278528

The v_step floor is max(8 / slots, 6 / 4) x 65536 rounded up, so at most
`slots` output rows take luma from one source row and at most four take
chroma. The init registers must keep the windows near the source: vlo (below)
no lower than -4 and vhi no higher than height + 3. A band that completes more
rows than its band buffer holds never becomes eligible, and these limits keep
the last band within the buffer.

Horizontal filter
~~~~~~~~~~~~~~~~~

For output column c with integer part i and phase p of hpos(c), the luma taps
are the source samples at x = i - 3 + k for k = 0 to 7. Chroma is computed on
the chroma grid. For the pair m = c >> 1, cpos = hpos(2m) >>> 1 (arithmetic),
j = cpos >> 16 and q = bits 15:10 of cpos. The chroma taps are the chroma
samples at j - 2 + k for k = 0 to 5 with chroma coefficients of phase q. An even
output column carries Cb and an odd column carries Cr, both computed at
cpos(m), so an odd column's chroma position is that of the column before it.

Indices are clamped to the row (0 to width - 1 for luma, 0 to width / 2 - 1 for
chroma), which replicates the edge samples at the left and right borders.

The sum of the eight luma or six chroma products fits 21 signed bits for any
coefficients (8 x 255 x 512 < 2^20), and the horizontal result is::

    h = clamp((sum + 128) >> 8, 0, 255)

Crop window
~~~~~~~~~~~

Each rendition can take its picture from a horizontal window of the source,
the columns X0 to X0 + W - 1 (WINDOW register in the interface
specification). A rendition with a window is exactly the rendition of the
cropped picture: the source row is cut to the window first, and the
horizontal filter above then runs on a row of width W, with hpos counted from
column X0 and the clamp at 0 and W - 1 for luma and at 0 and W / 2 - 1 for
chroma. Taps that fall outside the window therefore take the window's edge
sample, not the source's neighbouring sample. Because X0 and W are even, the
window starts and ends on a Cb and Cr pair, so chroma is cut on the same
pairs as luma. W = 0 is the whole row (X0 = 0, W = width), which is the
reset value, so the short test frames and every set written before the
register existed give exactly the same output as without it.

For example, the 4:3 cut of a 1920x1080 source is X0 = 240 and W = 1440.
Rendition 0 scales it to 960x720 with h_step 98304 and h_init 16384, and its
luma taps of column 0 are window columns -3 to 4, of which the first three
take source column 240. The vertical cut for portrait players is X0 = 656 and
W = 608, scaled to 404x720 with h_step 98628.

The window is horizontal only and spans the whole source height. A top cut
would move a rendition's first band down by the cut, while all four ports of
a channel start D source lines after the first active line with D common to
the channel and at most 18 (Start events), so the rendition's first rows
could not be ready at its start. A bottom cut moves the burst of rows that
the last band completes (five 720p rows into the 8-row buffer) into the
middle of the frame while capture still writes the ring. At D = 18 the ring
row of that band is rewritten before the band's second tile reads it, so the
ring would overrun on every frame.

The window does not change the engine's work. A tile row still costs its
header cycles and one cycle a lane-column group of the output width, and the
split column still divides the output width (Tiles, bands and the context
store). Only the ring address of each tile row and the stripe reader's edge
limits depend on the window (Stripe ring and window). The scheduler has no
width arithmetic, because eligibility follows source rows, played rows and
band buffer room, so the window does not touch it.

The tightest set that the schedule model finds over D = 12 to 18 is the 4:3
cut on port 0 alone at D = 18, with the source at +100 ppm and the
oscillator at -50 ppm (runs/schedule/crop.md). There the model leaves the 540p port no row of
band buffer room
beyond what the band needs at the latest start that still releases the band
before capture overwrites it. The set is still legal, for three reasons. The
room slack is measured against that latest start, and the same run keeps 4.15
lines of deadline slack, 1.59 lines of ring slack and one row of ring
headroom, so the band starts on time with a line and a half to spare before
the overwrite. The model takes the start of source row 4b + 10 as the
overwrite of row 4b, which is early by the row's horizontal blanking and the
pair FIFO's latency. And the testbench runs this set at this drift corner at
full size (``make tb-full``, scenario full-crop-port0) with every port of
both channels bit-exact, no late line and no overrun, at 76.1% busy on kept
frames against the model's 76.3%. D therefore keeps its range of 12 to 18
with windows.

Vertical filter
~~~~~~~~~~~~~~~

For output row r with integer part i and phase p of vpos(r), the luma taps are
the horizontal results of source rows i - 3 + k for k = 0 to 7 with luma
coefficients of phase p, and the chroma taps are rows i - 2 + k for k = 0 to 5
with chroma coefficients of phase p. There is no vertical chroma subsampling.
Rows are clamped to 0 to height - 1.

The filter is computed in transposed form. The engine visits the source rows
in order and adds each row's product into the partial sum of every output row
that the source row touches. Partial sums are 18-bit two's complement and wrap.
With legal coefficients a partial sum is a sum over a subset of taps of
h x c, so its magnitude is at most 255 x 511 = 130,305, below 2^17, and it
never wraps. Because wrapping addition is associative, the order of the
additions does not change the result even when it does wrap. The output
sample is::

    y = clamp((s + 128) >> 8, 0, 255)

where s is the final 18-bit partial sum read as signed and the addition is
done in 19 bits. Chroma uses the same rule.

Virtual rows
~~~~~~~~~~~~

Clamping makes a source row count several times near the top and bottom
borders. The engine handles this with virtual rows: for rendition R it visits
rows v = vlo(R) to vhi(R) with vlo = i(0) - 3 and vhi = i(H - 1) + 4, and
virtual row v reads source row clamp(v, 0, height - 1). At full size the
default registers give vlo = -3, -3, -2, -2 and vhi = 1082, 1082, 1082, 1081.

Port samples
~~~~~~~~~~~~

A port sample is 16 bits, Y in bits 15:8 and chroma in bits 7:0, Cb on even
output columns and Cr on odd ones, the same packing as the source bus. Black
is Y = 16 and C = 128 (0x1080).

Tiles, bands and the context store
----------------------------------

A band is four virtual rows of one rendition, counted from the rendition's
first virtual row: band b holds rows vlo + 4b to vlo + 4b + 3, and the band
that holds source row height - 1 also holds every row after it. Band 0 of a
full-size 720p frame is rows -3 to 0 and needs source row 0 alone. Bands at
multiples of four would put every row below 0 into band 0, which then needs
rows 0 to 3, and the schedule model shows that band 0 of the four renditions
(5.77 lines of work) can't then be finished before capture starts overwriting
row 0, 10.13 lines after the first active line. A tile is one band over half of
the output width. The split column is split = 6 x ceil(width / 12), so the left
tile has columns 0 to split - 1 and the right tile the rest. At 1280 the split
is 642. The split is a multiple of 6, so lane l always handles columns with
c mod 3 = l and a tile starts on an even column.

Within a tile the engine runs row by row. A tile row starts with 3 header
cycles that refill the window and fetch the vertical coefficients of the row,
then steps the three lanes across the tile's columns, lane l taking column
c0 + l with c0 a multiple of 3. A lane beyond the tile's last column is idle.

Context store
~~~~~~~~~~~~~

The partial sums of output row r of rendition R live in slot r mod S(R), where
S = 6, 4, 3, 2. Each slot is mapped to a slot bank, and each slot bank has one
EBR pair per lane. Column c is in lane bank c mod 3 at address base(R) + c / 3.

.. list-table::
   :header-rows: 1

   * - Rendition
     - Slots to slot banks
     - Base address
     - Words per slot at full width
   * - 0
     - 0, 1, 2, 3, 4, 5
     - 0
     - 427
   * - 1
     - 0, 1, 2, 3
     - 427
     - 320
   * - 2
     - 4, 5, 0
     - 747
     - 214
   * - 3
     - 1, 2
     - 747
     - 160

The fullest slot bank (0) holds 427 + 320 + 214 = 961 of its 1024 words.
Putting slot j of every rendition in slot bank j would put
427 + 320 + 214 + 160 = 1,121 words into banks 0 and 1, more than two EBR hold.

A word holds the 18-bit luma partial sum in bits 35:18 and the 18-bit chroma
partial sum in bits 17:0 of one output sample. The chroma window of a row lies
inside its luma window (rows i - 2 to i + 3 against i - 3 to i + 4), so the
chroma sum is complete when the luma sum is.

For each source row the sequencer knows which in-flight rows it touches, their
tap indices and whether a tap is the first (the word is written, not added to)
or the last luma tap (the row is complete, rounded, clipped and written to the
band buffer instead of the context store).

Band-start state
~~~~~~~~~~~~~~~~

Both tiles of a band start from the same vertical state. For every rendition
the sequencer keeps the vertical state as it was at the start of the current
band: the next virtual row, the lowest in-flight output row and its position.
Every tile of a band restores that state and only the right tile, the band's
last, commits the advanced state. The horizontal accumulator is restored for
each tile from its start column.

Stripe ring and window
~~~~~~~~~~~~~~~~~~~~~~

Only capture runs on the source clock. It sits next to its source pins with a
small pair FIFO, and everything after the FIFO, the stripe ring included, runs
on the engine clock. Capture sends the FIFO at most one 34-bit entry a source
clock:

.. list-table::
   :header-rows: 1

   * - Bits 33:32
     - Entry
     - Bits 31:0
   * - 00
     - pixel pair of a captured row
     - even pixel in 31:16, odd pixel in 15:0
   * - 01
     - row end, sent when capture closes a captured row
     - zero
   * - 10
     - frame start, sent at the first active line
     - bit 0 kept, 1 locked, 2 restart, 3 commit mark

The ring writer in the engine domain takes the entries in order and writes
the pairs into a ring of 10,240 words of two pixels. Word w of source row y is
at ring address (y x width / 2 + w) mod 10240, in bank address mod 10 at
address / 10, so ten consecutive words are always in ten different banks. A
frame start entry puts row 0 at ring address 0, and a row end moves the write
address to the start of the next row, whatever the number of pairs that the
row carried. The stripe writer puts a word into its bank 5 engine clocks
after the ring writer issues it, and the ring writer publishes a row 7 clocks
after issuing its last pair, so the row is in the banks before the sequencer
sees it.

Because the rows are counted from the row ends, the engine counts exactly the
rows that capture closes. For example, when the timing codes stop at pixel 600
of active line 500 with the clock running, capture still sends all 960 pairs
of that row, but its time-out clears the line without a row end, so the
engine does not count it. An EAV two words early ends a row of 959 pairs,
which both count, and the next row still starts 960 words further on.

The FIFO holds 16 entries in LUT RAM. At +100 ppm a source line brings a pair
every 13.47 ns, 74.26 million a second, against 89.9955 million engine clocks
at -50 ppm, so the ring's write port is busy for at most 82.5% of the engine
clocks of a line and the FIFO drains. An entry leaves at most three engine
clocks (33.3 ns, five source clocks) after it is written, the time its write
pointer takes to cross, and in that time capture writes at most three pairs
and a row end. The FIFO therefore never holds more than four entries, which
the capture unit test checks with 1920-pixel rows at those clock corners.

A tile row of a rendition with a crop window reads window word w of source
row y at ring address (y x width / 2 + X0 / 2 + w) mod 10240. The sequencer
adds X0 / 2 to the ring base of the rendition's first row when it sets up the
frame, and steps the base by width / 2 a row as before. The stripe reader
treats the window as the whole row: its last word and last pixel are
W / 2 - 1 and W - 1, and its edge words are ring words X0 / 2 and
(X0 + W) / 2 - 1 of the row. These limits are registers that are loaded with
the first header of each tile row, the header that carries the row base, so
the clamp and edge selects see constants, as they saw the source width
before. Only stages 1 to 4 read the limits. The first column request of a row
comes three cycles after its first header, and a tile switch leaves at least
five cycles between the last column request of one tile and the first header
of the next (end, pick, two restore cycles and the header), so the limits
never change under a request that still reads them. A simulation check in the
reader stops the run if they do, and the sequencer unit test checks the gap
at every change of window width.

The stripe reader keeps a window register per engine and refills it with up
to 10 new words a cycle. At the 270p ratio an odd first column needs the Cr
sample of the pair before it, so the three lanes of a cycle span 22 source
pixels (11 words) at a step of 4.0 and 24 pixels (12 words) at the largest
legal step, 4.25. A fixed 10-word read would miss taps, and a second read cycle
would cost 86,400 cycles a kept frame. The window holds 20 words (40 pixels)
rather than the 16 of the plan, with ring word a in entry a mod 20. Each bank
then always fills one of two fixed entries, so the fill path needs no rotator,
and a fetch stream can run ahead of the requests until it would overwrite a
word that a pending request still needs. The first request of a tile row
starts on an even column (tiles start on multiples of 6), which keeps its span
within 11 words.

The reader does not rotate the window once per lane. It aligns the window to
lane 0 once and cuts every lane's taps from three short strips. The luma strip
holds the 17 pixels from lane 0's first luma tap on. Chroma group A holds the
six Cb and Cr pairs from lane 0's first chroma tap on, and group B the six
pairs from lane 2's. Lane 0 takes its luma taps straight from the strip, and
lanes 1 and 2 take theirs at a small offset into it.

The legal steps bound these offsets. With s = h_step / 65536 between 1.0 and
4.25 and x = hpos / 65536 for lane 0's column, lane 1's first luma tap lies
floor(x + s) - floor(x) pixels after lane 0's, which is 1 to 5, and lane 2's
lies floor(x + 2s) - floor(x) pixels after it, which is 2 to 9. Lane 2's last
tap is then at most 16 pixels after lane 0's first, which is why the strip
holds 17 pixels. Chroma positions belong to pairs of columns. Pair m has
j(m) = hpos(2m) >> 17, and j(m + 1) - j(m) = floor(y + s) - floor(y) with
y = hpos(2m) / 131072, which is again 1 to 5. The three columns of a cycle
cover only two pairs. A request therefore has two chroma positions, and
group B starts 1 to 5 pairs after group A. The two groups together span at most 11
pairs. Lane 1 reads group A when its chroma position equals lane 0's and
group B otherwise.

.. list-table::
   :header-rows: 1

   * - Taps
     - Lane 0
     - Lane 1
     - Lane 2
   * - luma, first tap in pixels after lane 0's
     - 0
     - 1 to 5
     - 2 to 9
   * - chroma, lane 0 on an even column
     - A, Cb
     - A, Cr
     - B, Cb
   * - chroma, lane 0 on an odd column
     - A, Cr
     - B, Cb
     - B, Cr

For example, at the 270p ratio (s = 4) the cycle with lane 0 on column 3
gives lane 0 the Cr of pair 1, the pair before its column, and lanes 1 and 2
the Cb and Cr of pair 2. Group B then starts exactly four pairs after
group A.

Border replication works on strip and group positions. A position left of
pixel 0 or right of the last pixel (for chroma, of pair 0 and the last pair)
takes the row's edge word, which the reader picks out of the window in the
cycle that the request reads it. A request whose first chroma tap lies left
of pair 0 takes word 0, and any other request takes the last word of the row.
A request takes one edge word, so it must not need both. On a 20-pixel row at
step 4.25 with H_INIT at -5.0 pixels, lane 0's first chroma tap lies left of
pair 0 while lane 2's last luma tap lies right of pixel 19, and lane 2 then
gets pixel 0 in place of pixel 19. From 22 pixels on that tap reaches at most
pixel 20, so the source must be at least 22 pixels wide.

The reader is a pipeline of eight stages (STRIPE_LAT is 8). It accepts a
request every cycle, so its length adds no cycles to a tile row. Stages 1
to 4 register the request, find its lowest word, start the fetch and work out
lane 0's window entry, the lane offsets and the clamp positions. Stage 5 reads
the window and rotates it by a multiple of 8 pixels for luma and of 4 pairs
for chroma. Stage 6 finishes lane 0's alignment (0 to 7 pixels or 0 to 3
pairs), cuts group B at 1 to 8 pairs, and replaces clamped positions with the
edge word. Stage 7 picks the luma taps of lanes 1 and 2 and the Cb or Cr of
every lane. No stage puts more than three levels of 2:1 multiplexers on a
strip, apart from the clamp in stage 6. The rotators and shifters are built once
for every bit of a sample, and each copy registers its own selects, so no
select reaches across the whole strip.

Scheduler
---------

After every tile the scheduler picks the next one. A rendition is eligible
when it runs on this frame and its port is running, its next band's source rows
have arrived (source row min(vlo + 4b + 3, height - 1) written, and row
height - 1 for the last band), its band buffer has
room for every row that the band completes, and its frame is not finished.
Among eligible renditions the one whose next incomplete output row has the
earliest deadline runs its next tile (left tile first, then right). The
deadline key of row r of rendition R is r x line_len(R) in pixel clocks from
the port's frame start. All four ports of a channel start on the same pixel
clock, so the keys compare directly. Ties go to the lower rendition index.

Rows for a port that is not running are discarded: its rendition is skipped
for the frame, so it never holds the stripe ring.

The source cannot be stalled, so the ring holds back nothing. The engine
publishes the oldest source row that an unfinished rendition still needs (the
first row of its current band). When the first pair of row y reaches the ring
writer and
(y + 1 - needed) x width / 2 > 10240, the row will overwrite part of a needed
row and an overrun is counted. At full width the ring therefore holds the
needed row and the nine after it while a tenth is written.

Frame-locked ports
------------------

Port timing
~~~~~~~~~~~

Each port plays lines of a fixed length in pixel clocks. Line k of a frame
starts k x line_len clocks after the frame start. Line valid is high for
exactly width clocks, starting h_start clocks after the line start. Frame sync
is high for the first clock of line 0. The port sends height lines and then
waits with line valid low for the next start. Data is black whenever line valid
is low.

.. list-table::
   :header-rows: 1

   * - Port
     - line_len
     - Source lines a line
     - Active time
   * - 0
     - 1650
     - 1.5
     - 720 x 1650 = 1,188,000
   * - 1
     - 2200
     - 2
     - 540 x 2200 = 1,188,000
   * - 2
     - 3300
     - 3
     - 360 x 3300 = 1,188,000
   * - 3
     - 4400
     - 4
     - 270 x 4400 = 1,188,000

A frame period is 1,237,500 pixel clocks, so every port has 49,500 clocks of
vertical blanking after its active lines. A 30-frame port sends its lines
during the kept source frame and stays in blanking through the next one,
because there is no frame store to hold its rows for a second source frame.

Every port must finish its frame before the next source frame can start. A
port frame starts at the start event, D source lines after the first active
line, and the next frame's first active line comes frame_lines - D source
lines later, where frame_lines is the source's total line count (the
FRAME_LINES register, 1125 at full size). A frame start that finds a port
still in its frame is a loss (Flywheel and black frames), so height x line_len
must fit in frame_lines - D source lines. We keep one of those lines as margin
for the latencies between the source's frame start and the ports. A source
line is shortest in pixel clocks with the source at +100 ppm and the
oscillator at -50 ppm, where it lasts frame_period / frame_lines x 0.99985
clocks. The exact factor is 0.999850015, so rounding it down only tightens
the bound. The rule for every rendition is therefore::

    height x line_len <= frame_period / frame_lines x (frame_lines - D - 1) x 0.99985

The register side evaluates it in integers as::

    height x line_len x frame_lines x 100000 <= frame_period x (frame_lines - D - 1) x 99985

.. list-table::
   :header-rows: 1

   * - Frame
     - D
     - Source lines from the start event to the next frame
     - Longest port frame without margin
     - Longest port frame
   * - 1920x1080, 1125 lines, frame_period 1,237,500
     - 12
     - 1113
     - 1,224,116
     - 1,223,016
   * - 1920x1080, 1125 lines, frame_period 1,237,500
     - 16
     - 1109
     - 1,219,717
     - 1,218,617
   * - 1920x1080, 1125 lines, frame_period 1,237,500
     - 18
     - 1107
     - 1,217,517
     - 1,216,417
   * - 192x108 test frame, 128 lines, frame_period 25,600
     - 16
     - 112
     - 22,396
     - 22,196

The default port frames last 1,188,000 clocks, about 28 source lines inside
the bound at D = 16. The bound is much tighter than the frame period. For
example, port 0 at line_len 1700 with 720 rows lasts 1,224,000 clocks, which
fits in the 1,237,314 clocks of a source frame at the drift corner, but it
ends 1112.9 source lines after its start, 3.9 lines after the next frame has
started at D = 16.

The register side checks every rendition against the bound whenever a set is
committed, and STATUS reports a set that breaks it as a set error (interface
specification, Set check). The set is still applied. The channel then takes a
loss at each frame start that finds the long port in its frame and re-locks by
the start-up procedure, so its ports are black most of the time until a legal
set is committed.

Start events
~~~~~~~~~~~~

The capture unit issues a start event D source lines after the first active
line of every frame, at the SAV of the line whose index from the first active
line is D. The event carries the kept flag. It crosses once to the pixel domain
as a toggle, so all four ports of the channel see it on the same pixel clock.
Port 0 starts a frame on every event, ports 1 to 3 on kept events.

The latency and alignment rules apply at the pins, where the encoders see
them. At the pins a port's frame sync comes at most D + 17.5 pixel clocks
after the first word (0xFFFF) of the SAV of line D at the pins, and the
latency is the same every frame within one pixel clock. We get there from scl_core, where frame sync leaves the port's register
14.5 to 15.5 pixel clocks after capture has taken the SAV of line D. Most of
that is a fixed count of capture, flywheel and port registers, and the toggle
synchronizer adds up to one pixel clock, because its edges fall anywhere
against the source clock. scl_top registers the source bus in its input cells
and every port output in its output cells:

.. list-table::
   :header-rows: 1

   * - Where
     - Pixel clocks after the SAV of line D at the pins
   * - SAV taken by capture, one source clock later
     - 0.5
   * - Frame sync out of the port's register in scl_core
     - 15.0 to 16.0
   * - Frame sync at the pins, one pixel clock later
     - 16.0 to 17.0

The bound keeps half a clock above that range, 16 clocks at scl_core and
17.5 at the pins. All four ports of a channel take the event on the same pixel
clock and pass the same output register, so they also start on the same clock
at the pins. Both rules sit far inside the requirements. At the largest legal
D of 18 lines a frame starts 18 source lines and at most 17.5 pixel clocks
(0.016 line) after its first active line, where 48 lines are allowed, and the
ports of a channel start together where two output lines are allowed.

The core testbench adds the two registers to what it sees at scl_core and
checks every real frame against D + 17.5. The netlist smoke test measures the
synthesized scl_top at its pins, with each port sampled on its forwarded
clock, and confirms the offset:

.. list-table::
   :header-rows: 1

   * - Run
     - Frame sync at the pins after the SAV of line D
   * - Core testbench, short scenarios (``make test``, RTL of 5ac97e4)
     - D + 16.00 to D + 17.00 pixel clocks
   * - Netlist smoke test (``make tb-netlist``, RTL of 5ac97e4)
     - D + 16.09 to D + 16.75 pixel clocks

D is a register, 16 lines by default. D covers the band (4 lines), the vertical
window (4), the scheduling lag of one kept band (about 4) and 4 lines of
margin. A small D leaves a row too little time between its band and its line,
and a large D holds rows in the band buffers for longer, which holds the
engine back until the stripe ring overruns. The legal range is 12 to 18 lines.
It is the range in which the full-size schedule model (``make schedule``)
gives at least one line of deadline and ring slack and one row of ring and
band-buffer headroom for every port, with the source at +100 ppm and the
oscillator at -50 ppm, the reverse, and both nominal. Without that margin the
model has no late band and no overrun from 11 to 19. The range is derived for
the full-size line of 14.8 us. With much shorter source lines, such as 40
words, rows can miss their lines, and LATE counts them.

A line starts only if its row is complete in the band buffer. Otherwise the
port sends a full black line of the correct length, a late line, and moves on
to the next row. Which late lines LATE counts is given at the end of
Flywheel and black frames.

Flywheel and black frames
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has a flywheel in the pixel domain. Every start event that the
channel takes reloads it and sets its kept parity. While the channel is locked
the flywheel expires frame_period + line_len(0) clocks after the last event,
one 720p line after the nominal period, so a slow source (-100 ppm against a
+50 ppm oscillator gives 1,237,686 clocks a frame) never meets an early
expiry. A locked channel takes any of the following as the loss of its source:

- an expiry, which means that the source has stopped,
- a frame start that comes while a port of the channel is still inside its
  frame, which the source domain judges and passes on as a start event with
  ev_early (Early frame starts, below),
- a start event without ev_locked, which comes after the code time-out, or
  the lock-drop request of a reset of another domain of the channel (Resets),
  which the flywheel sees as such an event,
- a locked start event that finds a port it would start still inside its
  frame, that is port 0 on any event and any port on a kept event.

The source domain already judges every frame start by the rule of the second
case, and a start event comes at least one source line before the next frame
start, so the last case is a second check of the same rule.

On a loss the channel drops its lock, raises the loss interrupt, ignores source
events until it re-locks, and starts a black frame as soon as every port is
armed. After an expiry, a locked event or an event with ev_early the flywheel
also raises pix_lost, which empties the pair FIFO. After the first two the
source domain still holds its lock, and pix_lost makes it let go. Each port
finishes its current line and sends black
lines until its frame ends. After that the flywheel issues starts every
frame_period clocks with alternating parity, and every port sends black frames
at its own rate. The first black frame of port 0 starts within one frame
period plus one line of its last real start, inside the one-frame limit for
the loss of a source counted from the missing start event.

A 30-frame port starts only on kept parity, so it can wait one start longer.
If the last event was kept, its first black frame is the second flywheel
start, two frame periods plus one line after its last real start. If the last
event was not kept, its last real start came one source frame before that
event. Its limit is therefore one frame period plus one line plus the longer of
a frame period and a source frame, 2,476,650 pixel clocks at nominal clocks.
With a source faster than the oscillator the first case is the longer one, by
about 186 clocks at +100 and -50 ppm. A lock drop starts black frames as soon
as the ports are armed, before the next event would come, so the same limits
hold after every reset.

A port cannot tell a late band from a source that has gone, because an expiry
comes one 720p line after the nominal period, when the port's frame has
already ended. Each port therefore holds the late lines of its frame and adds
them to its LATE count when the channel takes its next locked start event,
which shows that the source was still there, and a loss drops them. The
late-band interrupt is raised when held lines are added, at most once per
start event. This gives the rule that LATE follows:

- A loss cuts, for each port, the frame that the port started at the last
  start event that the channel took before the loss. That is port 0's last
  real frame before its black frames, and the frame of ports 1 to 3 that
  started on the same pixel clock, if that event was kept.
- The late lines of a cut frame and the lines that it sends black after the
  loss are lines of the loss and never count.
- Every late line of every other real frame counts, whatever fault came
  before or after that frame. A real frame is one that a locked start event
  began, and a testbench sees its late lines as lines that come out black in
  place of their rows. Lines of black frames never count.
- The count moves at port 0's next real start, about one source frame after
  the frame began, and a status read sees it within the snapshot's refresh.
  A read in the middle of frame N therefore holds the late lines of frame
  N - 1 and those before it, and the late lines of the last frame before a
  read show only if port 0 has started another real frame since.

For example, when the clock of a source stops at line 500 of kept frame N and
stays stopped, the rows of frame N that need later source lines go out black
on all four ports, the flywheel expires a period and a line after event N, and
LATE does not move. A late band in frame N - 1 was counted at event N. A
source that stops in the vertical blanking after frame N has arrived whole
still cuts frame N, because the flywheel cannot tell when in the period the
source went. Timing codes that vanish after line D of frame N cut frame N, at
the unlocked event that follows or at the expiry if they do not come back.
Before line D the event of frame N never goes out, so they cut frame N - 1. A
frame start that comes while a port is still inside frame N cuts frame N at
that frame start, and the black lines that end frame N never count.

A fault that leaves the lock in place cuts no frame, so every late line that
it causes counts. Such faults are a timing code with bad protection bits, an
EAV two words early, and a source clock that stops and comes back with its
next frame start less than one 720p line late, or so little early that every
port has already ended its frame (Early frame starts). Rows that the source
did not deliver because of the stop then go out black in that frame and count.

Early frame starts
~~~~~~~~~~~~~~~~~~

A frame start comes early when the frame before it is shorter than 1125
lines, for example when a source clock stops for less than a frame and comes
back with its frame timing moved. The channel judges it where the engine would
begin the new frame, at the first active line, where capture decides the lock,
the commit and the frame start entry to the engine. The rule is that a frame
start that comes while any port of the channel still owes rows of its current
frame is a loss.

Capture then drops its lock at that frame start, so the frame start entry
reaches the engine unlocked and the sequencer sets up no rendition of the new
frame. Capture also ends its clean verdict there, and the frame's start event
goes out D lines later without ev_locked and with ev_early. The flywheel takes
that event as a loss and raises pix_lost, which empties the pair FIFO inside
the new frame and stays up until a whole frame has been decoded after it. The
ports end the cut frame as Start-up and re-lock describes. No line carries
rows of two frames, and an early start sends no row of a frame that the ports
keep black.

A port sends its last active row height x line_len pixel clocks after its
start, which comes D source lines after the frame start, and a source line is
1100 pixel clocks. At full size every port's frame lasts 1,188,000 clocks or
1080 source lines, port 0's and the 30-frame ports' alike, so every port ends
its frame 45 - D lines before the next nominal frame start:

.. list-table::
   :header-rows: 1

   * - D
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
   * - Lines from the end of every port's frame to the next nominal frame start
     - 33
     - 32
     - 31
     - 30
     - 29
     - 28
     - 27

A rendition with a smaller OUT_SIZE height ends earlier. A 1280x540 cut on
port 0, for example, ends 180 x 1650 / 1100 = 270 lines earlier, while a
narrower width changes nothing because the line length stays. In general, with
L the frame length in source lines of the port that ends last, every port is in
blanking for the last 1125 - D - L lines before the next nominal frame start.
At +100 ppm on the source and -50 ppm on the oscillator a port frame lasts
0.16 source lines longer. The bound on the length of a port frame in Port
timing keeps this time above one line for every legal set.

A port's armed flag rises when the port has requested the last sample of its
frame from the band buffer, 6 pixel clocks (81 ns) before the frame ends at its
pins. The sample still passes the band buffer read latency, the port's output
register and the I/O register, but the port needs no row of the band buffer
after that, and the new frame's start event comes D lines after its frame
start. A frame start taken there therefore loses no row and cuts no line.
Capture sees the ports through pix_idle, all four armed flags registered in the
pixel domain, and a 2-flop synchronizer, so the level is up to one pixel clock
and three source clocks (34 ns) old. A port whose flag rises less than 34 ns
before capture decides the frame start, a few source clocks after the SAV of
the first active line, still counts as inside its frame. At the pins the
boundary lies about 100 ns before the last port's frame ends.

The outcome of frame N + 1 starting E source lines before its nominal time,
1125 lines after frame N started, is given below for full size (L = 1080).
Frame N was taken by a locked start event.

.. list-table::
   :header-rows: 1

   * - E (source lines)
     - Ports at the frame start
     - Outcome
   * - 1
     - every port in blanking
     - Taken. The start event comes a line early and the ports take it as
       usual, so nothing is lost.
   * - below 45 - D
     - every port in blanking
     - Taken in the same way.
   * - from 45 - D, below 1125 - D
     - port 0 inside frame N, and every port if N was kept
     - Loss at the frame start. The ports end frame N with rows already in
       their buffers or black lines. The first black frame starts as soon as
       every port is armed,
       at the event of N + 1 for E up to 45 and at the end of frame N for a
       larger E.
   * - from 1125 - D up to 1123.5
     - every port in blanking, because frame N ended before line D and its
       event never went out
     - The frame start is taken, but the flywheel expires one frame period
       and a 720p line after the event of N - 1, before the event of N + 1
       comes. That is a loss by expiry, pix_lost empties the pair FIFO, and
       the event of N + 1 never goes out.
   * - over 1123.5 (frame N shorter than a 720p line and a half)
     - every port in blanking
     - Taken. The event of N + 1 comes within the flywheel's loss limit, and
       every port skips frame N. N + 1 has the kept parity of N - 1.

After a loss at the frame start the channel re-locks by the start-up
procedure. pix_lost closes the stream inside N + 1, so N + 2 is the first
whole frame decoded since, and the source is clean at its last active line.
The flywheel's first black start has the parity after frame N, so it is kept
when N was not kept. Black starts then follow every frame period until the
hold, which begins at the end of N + 2 once a kept black start has been
issued, and the ports are armed when the last black frame started before the
hold has ended. The second black start comes one frame period after the
first, and its frame ends L lines after it.

- After a kept N + 1 the second black start runs port 0 alone. Its frame ends
  1125 - D - L lines (45 - D) before N + 3 when E is at most 1125 - L (45),
  and 2250 - D - 2L - E lines (90 - D - E) before N + 3 for a larger E. The
  channel therefore re-locks at N + 3 while E is below 2250 - D - 2L lines
  (90 - D, which is 78, 74 and 72 at D = 12, 16 and 18), and at N + 5 from
  there on.
- After an N + 1 that was not kept, the second black start is the first kept
  one and runs every port. It ends before N + 4, and N + 3 is not kept, so the
  channel re-locks at N + 4.

For example, at D = 16 a kept frame that comes 35 lines early after a frame
that was not kept finds port 0 in the last 6 source lines (4 of its lines) of
frame N. Port 0 sends them black, every port sends black frames through
N + 1 and N + 2, port 0 one more than the others, and every port takes N + 3.
A frame that is not kept and comes 35 lines early is followed by black frames
through N + 3 and a re-lock at N + 4.

An early frame start is unlocked, so it takes a pending commit whether it is
kept or not, as every unlocked frame does (Register commit). The engine copies
the set at that frame start, and the pixel domain applies it at the first
black start, when every port is armed, and acknowledges it there. When frame N
ended before line D, a commit that it carried has no start event and is taken
again at the next frame start that qualifies.

Start-up and re-lock
~~~~~~~~~~~~~~~~~~~~

Start-up and re-lock are the same procedure.

1. While unlocked, the flywheel runs black frames.
2. When the capture unit has decoded one clean frame since its stream was last
   closed, the source is clean.
   Once it is clean and every port has started a black frame since black
   frames began, the pixel domain stops issuing flywheel starts. Each port
   finishes its frame and holds in vertical blanking with its armed flag set.
3. When all four ports are armed, the source domain locks at the next kept
   frame boundary. The engine restarts with that frame, and the ports take that
   frame's start event.
4. If the source fails before the lock is taken, the flywheel resumes black
   frames.

The ports never take a start event in the middle of a frame, and the engine
never fills a band buffer whose port is not waiting for that frame.

A loss in the middle of a frame ends the engine's work on it. The running
level falls with the lock, and the sequencer drops every rendition of the
frame in progress, so the rows of the cut frame are discarded. An early frame
start reaches the engine as an unlocked frame start entry, D lines before the
flywheel takes the loss. The sequencer drops the cut frame there and sets up
no rendition of the new one, and the band buffers' written counts are cleared
as at every frame start. Until the start event brings the loss to the ports,
a port still plays a row of the cut frame that its buffer holds and its
written count shows, and it sends a black line otherwise. From the event on,
each port finishes its line in progress and sends the rest of the cut frame in
black lines. These lines of the cut frame are lines of the loss, and every
row that they carry is a row of the cut frame. The engine restarts at the
re-lock with the frame that carries the restart flag, two to four source
frames after an early frame start (Early frame starts).

A commit carried by an event that is taken as a loss has already been copied
by the source domain and the engine at that frame's start. The pixel domain
keeps it pending, applies it at the first black start, when every port is
armed, and acknowledges it then, so after the re-lock every domain runs the
new set. A channel raises one loss interrupt at the loss and one lock
interrupt at the re-lock. The other channel shares nothing with it but the
pixel clock and is not disturbed.

The wait for a black frame on every port matters after a short reset. A lock
drop starts its first black frame as soon as the ports are armed, and after a
kept frame that start is not kept, so only port 0 takes it. A source that is
clean again before the next flywheel start would then leave ports 1 to 3 with
no frame at all from their last real frame to the re-lock. The hold therefore
waits for the next flywheel start, which is kept, at most one frame period.

Register commit
~~~~~~~~~~~~~~~

Registers are written into a shadow set. A commit request for a channel is a
toggle from the register domain to the source domain. The source domain takes
it at the next kept frame start, when the channel is locked, and marks that
frame. Its frame start entry to the engine and its start event to the pixel
domain carry the mark, so every domain copies the shadow set at the start of
the same frame. The pixel domain acknowledges the copy with a toggle back to
the register domain. Until the acknowledge arrives the register side holds the
channel's shadow set stable: writes to it are dropped and flagged, and a second
commit is ignored and flagged.

While the channel is unlocked there is no kept frame to wait for, and the
active size decides whether a frame is clean, so a first commit could never be
taken if it waited for the lock. An unlocked source domain therefore takes a
pending commit at the first active line of the next frame, kept or not, and
measures that frame against the new size. The engine copies the set on that
frame start as usual. The pixel domain copies it at its next frame boundary:
at the next flywheel start while black frames run, or at once if the ports
already hold armed in blanking. Only then does it acknowledge, so the ports
never change geometry inside a frame.

The source domain keeps its commit state through every reset but the
register hard reset: the synchronized request, the request level it last
took, and a flag for a commit to take again. A commit whose start event has
gone out is applied by the pixel domain, which no channel reset touches, so
it is never taken twice. One whose start event has not gone out, because the
frame was cut short or the channel reset or a flush of the pair FIFO came
before line D, is taken again at the next frame start that qualifies, which
is the first frame after the release because the channel is then unlocked.
The engine then copies the same shadow set a second time, which does no harm
because the register side holds it until the acknowledge. A commit applied
twice would move the acknowledge one toggle out of step with the register
side, which would then report the next commit done at once.

A commit that changes START_DELAY moves the start event of its frame by the
change in D, while the frame start stays where it was. Lowering D within the
legal range is always taken, because the frame start is judged against the
ports' frames of the old D (Early frame starts), which have then ended, and
the earlier event finds every port armed. Raising D moves the start event
later by the raise times the source line. When that exceeds line_len(0), the
event comes after the flywheel's loss limit (frame_period + line_len(0)), and
the channel takes a loss, sends one black frame and re-locks with the new D at
the next kept frame boundary, so its ports change latency across a frame of
black rather than inside a frame. At the default sets that is a raise of two
lines or more. A controller that must not lose a frame raises D by less than
line_len(0) pixel clocks a commit.

Resets
------

Each domain has a hard reset, asserted asynchronously and released on its own
clock two cycles after the board reset and its PLL lock are both present. A
source domain's hard reset follows the board reset alone and is released only
by edges of its receiver's clock. Each source domain, each channel's part of
the engine and pixel domains, and the register domain also have a soft reset
from a register.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in its own domain
     - Effect seen elsewhere
   * - Source, one channel, hard or soft
     - capture, lock state and both ends of the pair FIFO cleared; the start toggle, the kept parity and the commit state kept
     - the pixel domain drops its lock, its ports end their frames in black lines and the flywheel sends black frames until the channel re-locks; the engine waits for the next frame start; the other channel is untouched
   * - Engine, one channel
     - ring writer, sequencer, scheduler, datapath pipeline and band-buffer write counts cleared
     - the source domain and the pair FIFO are reset with it, and the pixel domain drops its lock as above
   * - Pixel soft reset, one channel
     - the flywheel drops its lock as above; ports, their late counts and the band-buffer read counts are not reset
     - the source and engine domains and the pair FIFO are reset with it
   * - Pixel hard reset (board or pixel PLL)
     - all ports, flywheels and band-buffer read counts cleared; outputs black with line valid and frame sync low
     - the source and engine domains of both channels are reset with it
   * - Register soft reset
     - SPI receiver, interrupt and status copies cleared
     - none: the active sets, the shadow sets and the commit toggles stay
   * - Board reset
     - every domain
     - start-up

A reset of one domain of a channel is handled as a re-lock of that channel.
The pixel domain takes no reset but its own hard reset, so a port never cuts a
line and never stops sending frames while another domain is held. Instead,
every other reset of the channel raises a lock-drop request, synchronized into
the pixel domain, whose rising edge reaches the flywheel as a start event
without ev_locked. A locked flywheel treats it as a loss and raises the loss
interrupt. Each port finishes its line and sends black lines, not counted as
late, to the end of its frame, and the flywheel then starts black frames
every frame period for as long as the request stays high, while the source
counts as not clean. After the release the channel re-locks by the start-up
procedure.

A source hard reset is released only by source clock edges, so it reaches
neither the engine domain nor the pixel domain's reset. With a receiver that
sends no clock after the board reset, the channel's ports send black frames
from the flywheel and its engine takes coefficient writes as usual. A source
reset also leaves the engine alone, which just waits for the next frame start
entry.

The channel's reset is formed once for each destination as the OR of the
resets that reach it (every reset of the channel for the source domain and
the pair FIFO, all but the source's own for the engine domain, all but the
pixel hard reset for the lock-drop request), each from its own register copies
of the inputs, so that each sits next to its domain and the asynchronous
assertion stays within the bound of the crossing table. A soft reset takes
effect one register clock after its bit is written. In the source and engine
domains the synchronized reset is copied into one register per unit (capture
and the crossings in the source domain, and ring writer, stripe writer,
stripe reader, sequencer, datapath, each band-buffer writer and the crossings
in the engine domain), so every unit leaves reset in the same cycle, one cycle
after the synchronizer, and no reset net spans the channel. The sequencer
passes its copy through one more register for each group of its flops
(control, command outputs, each rendition's band state, command pipeline,
counts and scheduler), so it leaves reset a cycle later, before a frame start
can reach it. The engine-domain active set is reset and loaded in 21 groups,
each with its own copy of the configuration reset and of the load enable: the
source size with the coefficient bank, and five a rendition (output size,
horizontal step and phase, vertical step and phase, line length, crop window),
because the units that read these fields sit in different RAM and multiplier
rows.

The pair FIFO is emptied by the channel's source-domain reset and while the
pixel domain reports the source lost (pix_lost). Both ends take the same
level, each through a synchronizer on its own clock, and the read end is held
for as long as the write end. The pointers clear asynchronously, so an end
whose clock has stopped is still emptied. A frame that starts while the FIFO
is held is not sent: it takes no commit, no lock and no start event. After a
flush the ring writer drops entries until the next frame start entry, and it
never clears its row count, so the rows arrived of a frame in progress never
jump.

The start toggle and its flags to the pixel domain are cleared only by the
source hard reset, asynchronously, because the pixel domain runs on through
every other reset and would take a changed toggle as a start. The kept parity
is cleared by the same reset alone. A soft reset inside kept frame K then
leaves K + 1 not kept and K + 2 kept, and the 30-frame ports keep their
cadence of two source frames across it. Frame starts during a reset of the
source domain do not move the parity, so a reset that spans an odd number of
them moves the kept frames by one source frame. A toggle receiver loads its
last-seen flop from the synchronized input while it is in reset, so no
phantom event fires. No port accepts a transfer while the logic
behind it is in reset: the SPI port answers reads with zero and drops writes
while the register domain is in reset, and an access that starts in the first
register clock after the release is served normally.

Inside the sequencer a few registers are left off the reset net to keep it
below 400 loads. The command pipeline to the engine resets only its valid,
header, first and commit bits, and column bit 0 in its first stage so that
synthesis does not merge it with the stripe reader's copy of the lane parity.
The other fields are read only under those bits, and while reset is held they
fill from reset registers within nine cycles. Every engine reset lasts far
longer, because a soft reset bit stays set for at least one SPI word (4.7 us)
and the board reset and the PLL lock come from much slower sources. The
scheduler's held keys and buffer occupancies and the oldest-row compare follow
reset registers in the same way. The deadline keys are cleared
by registers of their own one cycle after the reset or a frame start, and
that cycle is spent idle or in the frame setup, so the later release is never
seen.

In the register domain the two shadow sets, in groups of channel fields and
one group a rendition, and the mirror flags of the register read take their
reset from copies that leave reset one register clock after the synchronizer.
An SPI access needs at least 24 bits of command and address, 96 register
clocks at the fastest SCLK, before it reaches any of them, so this is not seen
at the port either.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
     - Routed bound
   * - Source
     - Engine
     - pixel pairs, row ends, frame starts with their flags
     - pair FIFO in LUT RAM, write pointer in Gray code through a 2-flop synchronizer
     - write pointer below one engine period, 11.1 ns
   * - Engine
     - Source
     - pair FIFO read pointer, for the full flag
     - Gray code, 2-flop synchronizer
     - below one source period, 6.73 ns
   * - Engine
     - Pixel
     - band buffer data
     - dual-clock EBR, written row count as a snapshot by request and acknowledge
     - row count below one pixel period, 13.47 ns
   * - Pixel
     - Engine
     - rows played, port running
     - snapshot by request and acknowledge, and a 2-flop level synchronizer
     - below one engine period
   * - Source
     - Pixel
     - start event, kept, commit mark, early flag
     - toggle, 2-flop synchronizer, flags held stable until the next event
     - below one pixel period
   * - Source
     - Pixel
     - src_clean
     - 2-flop level synchronizer
     - below one pixel period
   * - Pixel
     - Source
     - pix_lost, pix_armed, pix_idle
     - 2-flop level synchronizer
     - below one source period
   * - Register
     - Source, engine, pixel
     - shadow set, commit request
     - quasi-static data held by the commit protocol, toggle
     - below the destination period
   * - Register
     - Engine
     - coefficient words
     - bundled data by request and acknowledge
     - below one engine period
   * - Pixel
     - Register
     - commit acknowledge
     - toggle
     - below one register period, 37.0 ns
   * - Source, engine, pixel
     - Register
     - status counters
     - snapshot by request and acknowledge
     - below one register period
   * - Source, pixel
     - Register
     - status levels, late band, lock and loss events
     - 2-flop level synchronizer, toggle
     - below one register period
   * - Source clock
     - Register
     - activity
     - toggle divided by 16, 2-flop synchronizer
     - below one register period
   * - Source, engine, pixel, register
     - source and engine domains of the channel
     - channel reset
     - asserted asynchronously, released by a 2-flop synchronizer in each domain
     - below the destination period
   * - Register
     - Source, engine, pixel
     - soft and configuration resets, register reset into the engine domain
     - asserted asynchronously, released by a 2-flop synchronizer
     - below the destination period
   * - Source, pixel
     - source and engine ends of the pair FIFO
     - pair FIFO reset
     - asserted asynchronously, released by a 2-flop synchronizer in each end
     - below the destination period
   * - Source, engine, register
     - Pixel
     - lock-drop request
     - level, 2-flop synchronizer, rising edge taken as an unlocked start event
     - below one pixel period

Each crossing is made safe in the RTL by the method in the table, so the bound
only has to keep the skew between the bits of one transfer below a destination
period. nextpnr-ecp5 ignores false paths, and it treats the five clocks as
unrelated because they come from different pins or PLL outputs, so it neither
fails a crossing on setup nor checks it for hold. The flow bounds them itself.
``flow/crossings.py`` finds every register input of the synthesized netlist
whose cone starts at a register of another clock, and every block RAM written
on one clock and read on another. Each one must match a row of
``flow/crossings.csv``, which names its method, its destination and the
registers it may start from, and a row that matches nothing fails as well. After
place and route the check reads the latest arrival at each destination from
nextpnr's detailed timing report, which is the clock-to-out time, the routed
nets and the cells of the cone, and compares it with one destination period.
For example, the first flop of the pair FIFO's write pointer synchronizer in
the engine domain must see the source-domain pointer within 11.11 ns. The contents of a dual-clock
memory are not a timed path, so the pair FIFO's RAM and the band buffers are
listed without a bound and rely on the pointer and counts that cross beside
them. The two source
clocks share no logic, so no path between them may appear.

nextpnr reports an arrival for each clock that reaches a register input but
does not say which clock each arrival belongs to. Where the destination's own
clock reaches the same input, as in a register that loads a flag on a
synchronized pulse, the crossing is bounded by the largest of the arrivals.

nextpnr does run a hold check, on paths within one clock, and ``make pnr``
requires it to pass. It compares the earliest arrival with the largest hold time
of the speed grade 8 tables, and on the global clock networks it sees no clock
skew, so a register-to-register path always has at least the difference
between the shortest clock-to-out time and the largest hold time (5 ps against
a block RAM input, 96 ps against a flip-flop).

Lock and frame signals
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ev_toggle, ev_kept, ev_locked, ev_commit, ev_early
     - source to pixel
     - start event; flags set before the toggle and held until the next event
   * - src_clean
     - source to pixel
     - level: the source domain is unlocked and its last frame was clean
   * - pix_lost
     - pixel to source
     - level: the flywheel expired, or took a locked event or an event with ev_early as a loss while locked; cleared when the pixel domain sees src_clean; holds the pair FIFO in reset
   * - pix_armed
     - pixel to source
     - level: all four ports hold armed in vertical blanking with the flywheel stopped
   * - pix_idle
     - pixel to source
     - level: all four ports armed, registered in the pixel domain
   * - pair, row end and frame start entries
     - source to engine
     - the capture stream through the pair FIFO; the frame start carries kept, locked, restart (the first locked frame) and the commit mark
   * - played[4], running
     - pixel to engine
     - rows played per port (snapshot), and the level that the channel's ports take real frames

The source domain locks at a kept frame start when it is unlocked, its last
frame was clean, pix_armed is high, pix_lost is low and the pair FIFO is out of
reset. That frame is kept, its events carry ev_locked and its frame start entry
carries the restart flag. It unlocks when pix_lost rises, when the pair FIFO is
held in reset, when the code time-out fires (4,095 source clocks without a
valid timing code), and at a frame start that finds pix_idle low (Early frame
starts). That frame start and its event go out unlocked, and the event carries
ev_early. The time-out matters for a source whose codes stop and come
back within a frame with other timing. With it, the returning frame goes out
unlocked, and the channel re-locks at a frame boundary by the start-up
procedure. A stopped source clock runs no time-out, so a clock that comes back
with other timing is caught at its first frame start instead, when that start
finds a port inside its frame, or by the flywheel's expiry when it comes late.

pix_idle is cleared by the pixel hard reset and its synchronizer by the
channel's source-domain reset. Every reset of the channel leaves capture
unlocked, and capture reads pix_idle only while locked, so a reset never makes
a frame start early. ev_early is cleared and held like the other event flags,
and it reaches the flywheel only with a real start event, never with the
lock-drop request. After a reset of the channel, capture takes a frame, and
FRAMES counts it, only once it has seen the SAV of a blanking line before the
frame's first active line.

Closing the stream, on a loss or a channel reset, ends the clean verdict, so
the source is clean again only after a whole frame decoded since the close. A
channel reset clears the frame in progress with the verdict. A loss makes the
frame in progress not clean, or the next frame when it comes between frames.
The loss itself is not counted, but an active line that a stopped clock cut
counts once as a line of the wrong length when the returning source's next
code ends it. For example, a loss in vertical
blanking makes the next frame not clean, and the source is clean at the end of
the frame after it. A loss inside a frame is charged to that frame, so the
next whole frame is enough. A loss that follows a code time-out, before the
next first active line, may be charged to the frame that the time-out ended or
to the next one, so the channel re-locks one frame later or two.

The pixel domain leaves its hold state and locks on the first event with
ev_locked and ev_kept set. A locked pixel domain treats as a loss an event
without ev_locked and a locked event that finds a port it would start inside
its frame (Flywheel and black frames). An event with ev_early also raises
pix_lost.

Units and internal interfaces
-----------------------------

The RTL is split into the units below. Widths are given for the full-size
registers.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - scl_top
     - all
     - pads, PLLs, reset synchronizers, I/O registers, forwarded clocks
   * - scl_core
     - all
     - two channels and the register block, simulated by the testbench
   * - scl_channel
     - source, engine, pixel
     - one channel
   * - scl_capture
     - source
     - timing decode, clean-frame check, pair assembly, capture stream, start events, commit take
   * - scl_pair_fifo
     - source write, engine read
     - 16-entry FIFO of the capture stream
   * - scl_ring_writer
     - engine
     - ring addresses, row count, frame pulse and flags, overrun check
   * - scl_stripe
     - engine
     - ring memory, 20-word window register and tap selection
   * - scl_sequencer
     - engine
     - tile stepping, vertical state, commands to the stripe reader and the datapath
   * - scl_scheduler
     - engine
     - tile choice by earliest deadline
   * - scl_engine
     - engine
     - coefficient memories, three lanes, vertical products, context store
   * - scl_bandbuf
     - engine write, pixel read
     - band buffer of one port
   * - scl_port
     - pixel
     - port timing, black lines, late count
   * - scl_flywheel
     - pixel
     - start distribution, lock, flywheel and armed logic of one channel
   * - scl_regs, scl_spi
     - register
     - SPI slave, register file, commit, status, interrupt
   * - scl_los
     - register
     - source clock activity monitor
   * - scl_sync, scl_toggle_sync, scl_snapshot
     - destination
     - crossing primitives

Stripe reader requests
~~~~~~~~~~~~~~~~~~~~~~

The sequencer sends one request a cycle to scl_stripe. A header request starts
a tile row. A column request asks for the taps of up to three lanes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - rq_valid
     - 1
     - request present
   * - rq_head
     - 1
     - header cycle of a tile row; rq_base is valid
   * - rq_base
     - 14
     - ring address of word 0 of the source row
   * - rq_lane
     - 3
     - lanes with a column
   * - rq_xl
     - 3 x 13 signed
     - per lane, first luma tap x = i - 3, unclamped
   * - rq_xc
     - 3 x 12 signed
     - per lane, first chroma tap j - 2, unclamped
   * - rq_cr
     - 3
     - per lane, 1 for Cr (odd column)

Every tile row has exactly three header requests, the first carrying rq_base,
then its column requests. The engine keeps the phase of one row per rendition
and slot bank, and the left tile of a band loads the rows that start in it,
which can replace a row that is still in flight at the start of the band. The
right tile therefore begins with one group of three header requests without
columns for every such row, and the group's load puts the old row's phase
back. The three header requests of a group come on consecutive cycles. A
frame start takes priority over the sequencer's header states, so it can cut
a group after its first or second header. The stripe reader and the engine
therefore end a group at any cycle without a header request, and the next
header request starts a new group. Within a tile row rq_xl of lane 0 never
decreases and advances by at most 20 pixels a request. The reader answers
each request a fixed STRIPE_LAT cycles later with tp_y (3 x 8 x 8 bits, luma tap k of lane l
is clamp(xl + k)) and tp_c (3 x 6 x 8 bits, Cb or Cr at clamp(xc + k)). Clamping
uses the active source width.

Datapath commands
~~~~~~~~~~~~~~~~~

The sequencer delays its command by STRIPE_LAT so that scl_engine receives the
command and its taps on the same cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ec_valid
     - 1
     - column command: lanes in ec_lane compute
   * - ec_head
     - 1
     - header cycle; ec_load fields valid, vertical fields as on the row's columns
   * - ec_commit
     - 1
     - band commit marker for ec_rend, carries ec_rows
   * - ec_rend
     - 2
     - rendition
   * - ec_bank
     - 1
     - coefficient bank in use for the rendition
   * - ec_col
     - 11
     - column of lane 0, a multiple of 3
   * - ec_lane
     - 3
     - lanes with a column
   * - ec_ctx
     - 10
     - context address, base(R) + ec_col / 3
   * - ec_hph_y, ec_hph_c
     - 3 x 6 each
     - per lane, luma phase and chroma phase
   * - ec_vy_valid, ec_vy_first, ec_vy_last
     - 6 each
     - per slot bank, luma product present, first tap, last tap
   * - ec_vy_tap
     - 6 x 3
     - per slot bank, luma tap index 0 to 7
   * - ec_vc_valid, ec_vc_first
     - 4 each
     - per chroma product, present, first chroma tap
   * - ec_vc_slot
     - 4 x 3
     - per chroma product, its slot bank
   * - ec_vc_tap
     - 4 x 3
     - per chroma product, chroma tap index 0 to 5
   * - ec_row
     - 10
     - output row completed on this source row (with the slot bank whose ec_vy_last is set)
   * - ec_load, ec_load_slot, ec_load_phase
     - 1, 3, 6
     - first header of a group only: a new output row starts on this source row, and its phase ec_load_phase is kept for (ec_rend, ec_load_slot)
   * - ec_rows
     - 11
     - with ec_commit, output rows of this rendition complete in the frame

At most one output row starts and at most one completes per source row, because
v_step is at least 1.5. The order of the four chroma products is free.

The engine keeps only the phase of each in-flight row. The three headers of a
tile row carry the same vertical fields as its columns, and the engine uses
the first two to fetch the row's vertical coefficients. On the first header
lane l reads its coefficient memories at the phase of slot bank l, on the
second at the phase of slot bank l + 3, and each slot bank keeps the one luma
and one chroma coefficient that its row needs on this source row. A tile row
therefore uses the coefficients as they stand at its headers. At the default
720p registers, for example, row 4 lives in slot bank 4 and starts on virtual
row 3 with phase 16. The first header of that tile row loads phase 16, and on
the second header lane 1 reads phase 16 and keeps luma and chroma tap 0.

Inside a lane, vertical chroma multiplier n adds into slot bank n, except that
slot banks 4 and 5 take multiplier 2 or 3 while slot bank 0 or 1 takes chroma
on the same source row, and multiplier 0 or 1 otherwise. The chroma rows of a
source row are consecutive in-flight rows, so at most two of them sit in slot
banks of one parity and no two need the same multiplier. A source row of a
720p tile whose chroma rows are in slot banks 4, 5, 0 and 1, for example, puts
them on multipliers 2, 3, 0 and 1.

Band buffer writes
~~~~~~~~~~~~~~~~~~

scl_engine writes completed samples to the band buffer of rendition bo_rend:
bo_valid (3 lanes), bo_row, bo_col (lane 0 column), bo_data (3 x 16 bits). It
passes ec_commit through its pipeline after every sample of the band, as
bo_commit with bo_rows, and scl_bandbuf then publishes bo_rows as its written
count. A band buffer accepts three adjacent samples every engine cycle.

Source row counts
~~~~~~~~~~~~~~~~~

The ring writer counts rows from the row end entries continuously, modulo
4096, and clears the count only in its reset. A frame start entry gives the
sequencer its frame pulse with the kept, locked, restart and commit flags, and
the count at that point as the frame's base, all held stable for the frame
and in order with the pairs. The sequencer takes rows arrived as the signed
12-bit difference between the published count and the base, and treats a
negative difference as zero, so a count that is published a few cycles after
the frame pulse does not make rows appear. The oldest needed row is kept in
the same continuous count, and the ring writer compares it with the row it
starts in the same clock domain.

Band buffer counts
~~~~~~~~~~~~~~~~~~

Both counts are frame-relative. The engine clears its written count at its
frame start, while the port is in vertical blanking. The port clears its played
count after its last active line, while the engine has no rows left for that
frame. A row r is present when written > r. Room is depth - (written - played),
and the engine treats a negative difference as zero. Each side reads the other's
count only while it has work in the frame, so the clear never meets a reader.

Band buffer reads
~~~~~~~~~~~~~~~~~

The port requests every sample of its window one pixel clock before that
sample's own clock, black lines included, with rd_en, rd_row and rd_col
driven from its registers. The band buffer registers the request beside its
RAMs (stage 0) and returns the word five clocks after the request, so the
port's output stage takes it four clocks after the sample's clock and puts
black in its place on a black line. The request thus crosses from the port to
the band buffer register to register, wherever the band buffer's RAMs are
placed. For the same reason the port keeps its line and window state one clock
ahead, with the start less one, the line length and height less two and the
width less two held in registers, and the flywheel holds its loss and free
limits in registers, which take the new set in the clock in which it is
committed. None of this moves a line, a frame sync or a sample at the pins.
