# headwaters-scl

Production image of a two-channel ladder scaler for live-streaming encoder
cards, on a Lattice LFE5U-85F, speed grade 8, CABGA554. Each channel takes
1920x1080 at 60 frames, 8-bit 4:2:2 on a 16-bit bus with embedded timing codes,
and feeds four encoder ports: 1280x720 at 60 frames and 960x540, 640x360 and
480x270 at 30. One polyphase engine per channel at 90 MHz (three lanes, 8 luma
and 6 chroma taps, transposed vertical filter) serves the four renditions tile
by tile. Ports are frame-locked to their source, switch to black frames from a
local flywheel when the source is lost, and are programmed over SPI. Each
rendition can take its picture from its own horizontal crop window of the
source, for 4:3 and vertical cuts.

The design is described in doc/specification.rst, the pins, SPI protocol,
registers and external timing budgets in doc/interface.rst, the pin and bank
plan and the floorplan in doc/pinplan.rst, the clocks and resets in
doc/clocks_resets.rst, and the review findings with the test that covers each
in doc/design_review.rst.

## Build and test

The test command is `make test`. It needs yosys, nextpnr-ecp5, ecppack,
verilator, iverilog, python3 with NumPy and pytest, make and g++, which
`.ci/run` installs or checks. It runs, in parallel:

| Check | What it does |
|---|---|
| lint | `verilator --lint-only -Wall` of scl_core and scl_top |
| lpf | the LPF against the pin plan generated from the Trellis database |
| flow | pytest of the flow scripts (report parsers, seed rule, LPF rules, LUTs a unit) |
| model, model-mutants | pytest of the bit-exact model, and each test seen to catch a planted model fault |
| unit-* | unit testbenches of capture, stripe (also on narrow sources and at crop window edges), the window load (W = 0 on every source width), engine (with a coefficient write in the cycle of its read), sequencer with crop windows and its per-lane command copies, ports, registers (with the set check) and crossings with the pair FIFO, and the port, band buffer and flywheel run in lockstep with those of release 1.2 for 4,000,000 pixel clocks, every output compared every clock (unit-port-equal) |
| tb-commit, tb-drift, tb-loss, tb-reset | the top-level testbench on short frames (192x108), all eight ports compared bit-exactly with the model |
| tb-codes, tb-board, tb-return, tb-loss-kept, tb-reset-cadence, tb-relock | the same on timing codes that stop or end early, a source without clock at board reset, a source that returns within a frame, a clock stop in a kept frame, the 30-frame cadence across a short source reset, and a clock that stops for a quarter frame and returns with its frame start moved inside port 4's frame |
| tb-crop, tb-crop-illegal | crop windows on every rendition of both channels and a mid-frame commit of new windows on channel 0, then illegal windows on two renditions of channel 0, with line and frame timing, bounded counters and the other ports bit-exact, and a legal set after them |
| tb-framelen | a port 0 frame one source line longer than the specification's bound, flagged in STATUS, then a legal set, bit-exact again |
| tb-late-cut | channel 1 outrunning its source, with late lines in the frames before and after a cut by the loss of source 1 in a kept frame and by a pixel soft reset in a frame of port 4 alone, LATE read at each cut frame's start, after each re-lock and at the end, with late lines in the last frame |
| tb-early | frame starts 1 to 120 lines early on kept and non-kept frames, each either taken with the lock held or a loss with black frames and the re-lock on the frame that the specification gives |
| tb-smoke | four-state Icarus run, no unknown control output after reset |
| planted | faults planted in copies of the RTL and the LPF must be caught |
| pack | `synth_ecp5` of the whole design and `nextpnr-ecp5 --pack-only`, failing if it does not fit or a clock crossing has no method in `flow/crossings.csv` |

The closing line adds up every check's result line. From a fresh clone with
an empty HOME, `.ci/run` took 6 minutes 7 seconds on this 15-core machine
and ended with 2,413,066 passed, 0 failed (commit 6768af6, whose design,
tests and flow are those of bd22209).

Full-size runs are one make target each and are not part of CI:

| Target | Run |
|---|---|
| `make schedule` | full-size schedule model, D sweep at the drift corners and the crop sets at D = 12 and 18, into runs/schedule/ |
| `make tb-full` | the testbench on 1920x1080 sources, both channels: start-up, loss and return of one source, a commit of new ratios on one channel, the clock that returns with a moved frame start, the 4:3 and vertical cuts at D = 16, 12 and 18, the 4:3 cut on port 0 alone at D = 18 at the +100/-50 ppm corner, and frame starts 30 and 44 lines early, side by side |
| `make unit-luts` | LUT4 a unit from `synth_ecp5 -noflatten` against the counts of release 1.0, failing if the sequencer and scheduler grow by a tenth or more |
| `make tb-netlist` | the synthesized scl_top in Verilator with the ECP5 cell models, SPI programming with crop windows on both channels and one kept frame of every port compared with the model (about 15 minutes to build and 22 to run) |
| `make tb-netlist-4state` | the same testbench four-state in Icarus from power-up through reset and the first register writes to the first two lines of every port (about an hour) |
| `make tb-netlist-icarus` | the whole testbench four-state in Icarus, about 44 hours, not yet run to the end |
| `make pnr` | place and route of scl_top on the committed seed with nextpnr's detailed timing report (20 minutes to the 150-minute limit), then Fmax per clock, hold and every clock crossing against its bound, failing while a clock misses, hold fails or a crossing is unlisted or over its bound |
| `make -k -j4 pnr-seeds` | the committed seed and three others side by side, with Fmax per clock, hold and crossings of all four in one table, a seed that nextpnr did not finish shown as a miss with its reason, and the seed rule (committed seed and one other) as the exit status |
| `make bit` | bitstream from the routed design |
| `make tb-coverage` | line coverage of rtl/ over the CI scenarios |
| `sh flow/ooc_engine.sh DIR SEED` | one engine out of context at 120 MHz |

build/ may be a link to a cache folder. Synthesis and place and route rerun
when the content of their inputs changes.

## Status

Release 1.2 is commit bd22209. It judges an early frame start where the
engine would begin the frame, checks every committed set against the port
frame bound, registers the engine's signals between units with one copy a
RAM or multiplier row and one copy a lane of the address command, runs
both PLLs' phase detectors at 27 MHz, holds each lane's multipliers and
RAMs in one DSP row and one EBR row, and routes with router2's default
weights. Every figure below comes from the full-size targets run on that
commit from a fresh clone (runs/release_1.2.md lists the commands and what
each printed). A first cut of the release, 66150c2, routed no seed. Later
commits change documents and run records only. Every target of the
requirements is met except the seed rule of place and route (known issue 1)
and those in the other known issues.

| Target | Figure | Run | State |
|---|---|---|---|
| Short frames, all eight ports bit-exact, every phase reached | commit 32/0, drift 28/0, loss 33/0, loss-kept 32/0, reset 61/0, reset-cadence 32/0, codes 35/0, board 33/0, return 31/0, relock 39/0, crop 34/0, crop-illegal 36/0, framelen 34/0, early 70/0 checks passed/failed | `make tb-coverage` and `make test`, bd22209 | met |
| Full length, both channels, eight ports bit-exact, no late band | start-up 30/0, loss and return of source 1 35/0, commit of new ratios 31/0, clock return with a moved frame start 41/0, 4:3 and vertical cuts at D = 16, 12 and 18 34/0 each, 4:3 cut on port 0 alone at D = 18 and +100/-50 ppm 35/0, frame starts 30 and 44 lines early 41/0 each; 0 overruns and 0 late lines on every port | `make tb-full`, bd22209 | met |
| At least 15% of engine cycles idle on every kept frame | 83.9% busy (1,257,621 of 1,499,775 cycles) read from BUSY and FRAME_CYCLES, 31.6% on other frames; with the cuts 63.5%, 46.9% and 76.1% | `make tb-full`, bd22209 | met |
| Schedule at full size, D range with a line of slack at both drift corners | D = 12 to 18; crop sets at D = 12 and 18, 0 late, 0 overruns in 20 runs, one run with 0 rows of room slack (known issue 14) | `make schedule`, bd22209 | met |
| Crop window grows the sequencer and scheduler by under a tenth | 3,787 to 3,875 LUT4 (+2.3%), table below | `make unit-luts`, bd22209 | met |
| Line coverage of rtl/ over the CI scenarios | 97.1% (2,214 of 2,279 lines) | `make tb-coverage`, bd22209 | met |
| Four-state run, no unknown control output after reset | core: 1,924 samples, 0 unknown; netlist: power-up to the first two lines of every port, 12 groups passed | `make tb-smoke`, `make tb-netlist-4state`, bd22209 | met |
| Smoke test on the synthesized netlist | 24 passed, 0 failed: SPI programming with crop windows on both channels, one kept frame of every port bit-exact, 17.1 ms simulated in 1,060 s (Verilator, two-state) | `make tb-netlist`, bd22209 | met |
| Fits the device | 43,514 logic cells (TRELLIS_COMB) and 44,646 FF of 83,640, 185 of 208 DP16KD, 144 of 156 MULT18X18D, 194 I/O | `make -k -j4 pnr-seeds`, seed 1, bd22209 | met |
| Source clocks at 148.515 MHz | seeds 1, 4 and 6: src0 191.17, 188.25 and 190.59, src1 180.90, 174.25 and 169.81 MHz | `make -k -j4 pnr-seeds` with seeds 5 to 8, bd22209 | met on those seeds |
| Engine clock at 90.0045 MHz | seeds 1, 2, 4 and 6: 92.00, 90.86, 94.25 and 92.15 MHz; seeds 3, 5, 7 and 8 did not route | `make -k -j4 pnr-seeds` with seeds 5 to 8, bd22209 | not met on the committed seed (known issue 1) |
| Pixel clock at 74.2537 MHz, register clock at 27.00135 MHz | seeds 1, 4 and 6: pix 74.45, 76.49 and 75.56 MHz, reg 78.86, 78.29 and 80.27 MHz; seed 2: pix 72.96 MHz | `make -k -j4 pnr-seeds` with seeds 5 to 8, bd22209 | met on seeds 1, 4 and 6 |
| Hold | nextpnr's hold check passed on seeds 1, 2, 4 and 6, slack 0.090 ns | `make -k -j4 pnr-seeds` with seeds 5 to 8, bd22209 | met within each clock on those seeds |
| Every clock crossing listed and bounded in the routed delays | 3,278 crossings in 36 methods, smallest margin 2.29, 1.59 and 1.97 ns on seeds 1, 4 and 6 (the start event flags) | `make -k -j4 pnr-seeds`, bd22209 | met on those seeds |
| Every clock met on the committed seed and one of three others | seeds 1 and 4 meet, the committed seed 3 did not route | `make -k -j4 pnr-seeds`, bd22209 | not met (known issue 1) |
| Bitstream | 1,580,591 bytes from seed 1 | `make bit SEED=1`, bd22209 | packs; the committed seed has no routed design |
| Same pins, banks and clock frequencies as release 1.0 | `git diff 26ad279 -- constraints/` is empty; flow/floorplan.py adds the lane rows inside each side | bd22209 | met |
| PLL phase detectors at 27 MHz | CLKI_DIV 1, feedback from a 27 MHz secondary output, phase detectors at 27.00135 MHz, read back from the routed configuration by flow/check_pll.py | `make -k -j4 pnr-seeds`, seeds 1, 2, 4 and 6, bd22209 | met |
| External interfaces closed with numbers | source bus 0.8 ns setup and 2.0 ns hold margin with the input delays, encoder ports 3.39 and 4.94 ns before clock skew, MISO 17.0 ns at 6.75 MHz, phase detectors inside either reading of their lowest frequency | doc/interface.rst, routed figures of release 1.0 and c04c072, secondary copies of the data sheet | met with assumed figures, rows open (known issue 6) |

LUT4 a unit, from `synth_ecp5 -noflatten` (one channel for the channel
units), against release 1.0. The crop window is in the sequencer, the
channel's active set and the register block, and the register block also
holds the set check. The engine, sequencer and channel glue grew with the
register copies between units.

| Unit | 26ad279 | bd22209 | Growth |
|---|---|---|---|
| Sequencer | 3,211 | 3,297 | +2.7% |
| Scheduler | 576 | 578 | +0.3% |
| Sequencer and scheduler | 3,787 | 3,875 | +2.3% |
| Stripe reader | 5,218 | 5,233 | +0.3% |
| Engine | 3,539 | 3,786 | +7.0% |
| Channel glue (active sets, resets, crossings) | 1,393 | 1,499 | +7.6% |
| Register block | 1,338 | 2,109 | +57.6% |
| Capture, pair FIFO, ring writer | 191, 23, 108 | 200, 33, 110 | |
| Flywheel, port, SPI, loss of signal | 191, 159, 164, 10 | 190, 159, 164, 10 | |

The whole design synthesizes to 28,328 LUT4, 5,672 CCU2C, 44,822 flip-flops,
185 DP16KD and 144 MULT18X18D (`make synth`, bd22209).

The architecture estimated 48,600 LUTs, 186 EBR and 144 multipliers. The
multiplier count differs from the requirements' table (112) for the reason
given in the specification's Multipliers section. The causes of the engine
clock misses of release 1.1 are grouped in runs/engine_causes.md, the closure
runs of this release are in runs/margin_closure.md, those of release 1.1 in
runs/crop_closure.md and those of release 1.0 in runs/pnr_closure.md.

Each model test was seen to fail once: `python3 tests/model/mutants.py` plants
18 faults in a copy of the model, one or more per test, among them the window
edge taken at the source edge and a schedule model without its header
cycles, and fails unless each is caught by its intended test. The
planted-fault check of the design (`tests/mutants/`) draws faults into the
RTL and the LPF from a committed table, and all three drawn so far are
caught. The crossing check (`flow/crossings.py` with
`flow/crossings.csv`) was seen to fail on synthetic netlists and reports, on
the netlist of the pair FIFO before its rows were added (241 problems), on a
capture register that synthesis renamed, and on the configuration reset
crossings after the flywheel change, until their row went ahead of the
shadow set row. The hold check was seen to fail on a small design with a
skewed clock (runs/hold_and_crossings.md). The seed verdict was seen to fail
on a table where only the committed seed meets (runs/seed_verdict.md), and
`make unit-luts` on a stat with 10.3% growth (flow tests). The relock
scenario failed on the RTL before the flywheel fix, the crop scenarios on
the RTL before the window, and the scheduler's and stripe reader's
simulation checks on copies with a falling target and with the window gap
cut to zero. The early scenario failed on the RTL before the early-start
rule (59 passed, 11 failed), and full-early-30 and full-early-44 with it. The
frame length scenario failed on the RTL before the set check, the register
unit test's flag checks on the same RTL (112 failed), and the check itself on
four planted faults. The LATE checks of the loss and soft-reset scenarios
failed on a copy of the port that counts a cut frame's black lines. The
window unit test caught five planted faults, the engine's collision test a
memory copy that drops the colliding write, flow/check_pll.py the release
1.1 PLL settings, the short four-state netlist run a copy of scl_top
whose frame sync output takes a floating input, and the sequencer unit
test's check of the per-lane command copies a copy with two fields swapped
(3 failed), and `cause_table.py stranded` an unparsable summary.

## Known issues

1. The seed rule of place and route is not met. On the release commit
   bd22209 seeds 1, 4 and 6 meet every clock, hold and crossing bound
   (engine 92.00, 94.25 and 92.15 MHz), seed 2 misses the pixel clock by
   0.24 ns, and router2 diverged on the committed seed 3 and on seeds 5, 7
   and 8, whose overuse grew from a few dozen to a few hundred wires after
   iteration 30 to 70 to over 20,000. The attempts differ in kind and each
   was run on all eight seeds, except the HeAP placement (seeds 1 to 4) and
   the run without rip-up on bd22209 (seed 3); runs/margin_closure.md has
   each table:
   - fixes of the reported path, three times (release 1.1): the committed
     seed reached 89.93 MHz on 770a3e2, its best figure, and missed again
     elsewhere each time;
   - one flop a row for every wide engine signal between units (4712807):
     one seed of eight routed, five diverged and two stalled in the
     legaliser;
   - router settings: with the alternate weights no seed of 66150c2
     finished in 150 minutes, and without the timing-driven rip-up the
     diverged seeds diverged again from the same iterations and the one
     that routed missed the engine clock;
   - placement: HeAP at a lower density could not place seeds 1 and 3;
     holding each lane's multipliers and RAMs in one DSP row and one EBR
     row cut the placed wirelength by a quarter, legalised every seed and
     routed four of eight (seed 3 at 89.41 MHz, 0.07 ns short); holding the
     lanes' logic there too stalled the legaliser on every seed; holding the
     band buffers next to their pins pushed the stripe ring to the bottom
     rows and diverged on every seed;
   - one copy a lane of the engine's address command (bd22209), which
     raised the placer's engine estimate to 90 to 105 MHz on every seed and
     gave the release figures above.
   The engine clock no longer limits the design: every seed of bd22209 that
   routed met it. Routability does, on half the seeds with or without the
   rip-up (on seed 3 the overuse grows on channel 0 between lane 2's DSP
   and EBR rows, on the sequencer's and lane 2's nets), and the pixel clock's port read paths from each port's pins to
   its band buffers in the lower EBR rows (0.3% to 3% to spare on the
   routed seeds, and the failing arcs that the rip-up works on from the
   first iterations of the diverged seeds). The aim of an engine clock 5%
   above target was met on seed 4 only. The bitstream of the release comes
   from seed 1.
2. The stripe reader takes one edge word a request, so a source or a crop
   window narrower than 22 pixels can get a wrong edge tap. 22 pixels is the
   narrowest legal source and window, and the 20-pixel case stays as a
   failing test, `make -C tests/unit/stripe_width below-minimum` (design
   review C6).
3. A frame start that comes while a port still owes rows is a loss, and
   the channel re-locks by its start-up procedure (specification, Early
   frame starts). After a kept early start more than 90 - D source lines
   early (24 lines on the short frames) it re-locks on frame N + 5, four
   source frames after the early start, where the plan expected two or
   three, because the black frames keep the cut frame's phase. No committed
   case of `tb-early` falls in that band; a probe at 50 and 100 lines on the
   short frames re-locked on N + 5 as the specification says. Between an
   early frame start and its start event, D lines later, a port still plays
   rows of the cut frame that are already in its band buffer. In
   `full-early-44` the frame before the early start is 44 lines short, and
   its BUSY reading (86.9% of that shorter frame) is set aside from the 85%
   check; that set-aside was not seen to fail.
4. nextpnr-ecp5 checks hold only within one clock, against the largest hold
   time of the speed grade 8 tables and with no skew on the global clock
   networks, so on this design it cannot fail, and it checks no crossing for
   hold. The crossing check bounds each crossing by its own routed arrival,
   but nextpnr does not say which clock each arrival at a register input
   belongs to, so an input that its own clock reaches too is bounded by its
   largest arrival (runs/hold_and_crossings.md).
5. The netlist smoke test runs in Verilator, which has no unknown values, so
   it checks the netlist's logic but not four-state behaviour. The short
   four-state run (`make tb-netlist-4state`) covers power-up, reset, SPI
   framing, the first register writes, a STATUS read and the first lines of
   every port in Icarus. The lock of both channels, real rows and the status
   counters are checked four-state only by the 44-hour Icarus run, which has
   not been run to the end (runs/netlist_smoke.md).
6. The external budgets take the receiver's, encoder's and oscillator's
   figures as assumptions. The data sheet's own tables could not be read
   (runs/datasheet_figures.md): the PLL input, output and VCO ranges agree
   with secondary copies of its sysCLOCK PLL Timing table, the pin setup and
   hold figures still come from an unchecked summary, and the PLL input
   jitter and duty-cycle limits, the PLL output duty cycle and the primary
   clock skew were found in no source, so those rows stay open. The PLL
   loop settings are the Project Trellis calculator's, marked as assumed.
   nextpnr cannot set DRIVE on the 1.8 V outputs.
7. A coefficient write in the engine cycle of a read of the same word is
   tested only in the engine's unit test, which puts a random word on such a
   read. The top-level testbench cannot place a word's arrival on a chosen
   engine cycle through the crossing.
8. Late lines are counted at port 0's next real start, so LATE and the
   late-band interrupt follow a late band by about one source frame, and a
   read holds a frame's late lines only after that start. `tb-late-cut` puts
   late lines into the frames before and after a cut by a source loss and by
   a pixel soft reset, and the final read of every scenario comes after a
   port 0 start, so a late line in the last frame is counted. Cuts by timing
   codes, early starts and the source or engine soft reset are not run with
   late lines beside them, and a locked frame whose every line is late would
   look black to the testbench.
9. The latency is specified at the pins (specification, Start events): the
   frame starts at most D + 17.5 pixel clocks after the SAV of line D. CI
   checks it by adding scl_top's input and output registers to the core
   figure (D + 16.00 to D + 17.00 over the short scenarios). Only the netlist
   runs, outside CI, measure it at the pins themselves (D + 16.09 to
   D + 16.75 in `make tb-netlist` on the RTL of bd22209).
10. When a lock drops in the middle of a frame, the first black frame starts
    3 pixel clocks after the ports finish their frame, so that frame has
    almost no vertical blanking before it. The specification allows it.
11. The stripe reader uses about three times the LUTs of its estimate
    (5,233 LUT4 a channel in `make unit-luts` against 1,500) and the
    sequencer about 1.5 times. The design was not cut to match. The set
    check's shift-and-add multipliers took the register block from 1,501 to
    2,109 LUT4.
12. Place and route is slow and seed-dependent. The static placer honours a
    region only in its strict legaliser, which stalled on seeds 4 and 8 of
    4712807 and 66150c2 and on every seed with the lanes' logic held in
    bands. With the lane rows every seed of bd22209 legalised, but 4,900 to
    5,300 cells a seed still lie 12 tiles or more from the median of their
    neighbours (flow/dump_placement.py), against 6,600 to 8,800 before.
    router2 diverged on half the seeds of every netlist of this release.
13. A commit that raises START_DELAY by two lines or more brings the start
    event past the flywheel's loss limit, so the channel sends one black
    frame and re-locks with the new D (specification, Register commit). The
    full-size crop runs at D = 12 and 18 therefore start up at their own D
    instead of changing it in mid-traffic.
14. With the 4:3 cut on port 0 alone, D = 18 and the source at +100 ppm
    against the oscillator at -50 ppm, the schedule model leaves 0 rows of
    540p band buffer room slack, below the one row that the other sets keep.
    The specification (Crop window) gives why the set is legal, and
    `full-crop-port0` runs it at that corner at full size with every port
    bit-exact and no late line or overrun. The testbench cannot see the band
    buffers' room, so that figure comes from the model alone, whose ring
    check is pessimistic with a window (it takes the start of row y + 10 as
    the overwrite of row y).
15. An illegal window is flagged in STATUS and checked at the top level
    (`crop-illegal`): no malformed line, the other channel and the legal
    renditions bit-exact, LATE bounded by the black lines seen, and OVERRUNS
    bounded by one a source row, which would catch only a runaway counter.
    The model has no output for an illegal window.
16. A set whose port frame breaks the specification's bound is flagged in
    STATUS bit 6 and still applied, so its channel takes a loss at each frame
    start that finds the port still in its frame and is black most of the
    time (`tb-framelen`: 4 black frames of 18 on port 0, no malformed line).
    The check runs for 152 register clocks after the COMMIT word, and an
    acknowledge that came sooner would leave the previous verdict in STATUS
    until then; in the chip the acknowledge comes D source lines after a
    frame start.
17. The smallest margin of a clock crossing fell from 3.36 ns in release 1.1
    to 1.03 ns on seed 5 of 4712807 and is 1.59 to 2.29 ns on the routed
    seeds of bd22209, on the start event flags, which now include the early
    flag. The crossing is bounded and met, and the route that took the
    margin was not looked into.
18. The out-of-context runs after the registers between units and after
    the per-lane address copies were made on the seeds of the last record of
    each unit (engine: static 1 and 2, HeAP 2; sequencer: static and HeAP
    1), all above 120 MHz (runs/ooc_engine.md, runs/ooc_sequencer.md,
    runs/ooc_stripe.md). The other recorded seeds were not run again.

## Layout

| Folder | Content |
|---|---|
| rtl/ | Verilog of the design |
| model/ | bit-exact model, stream codec, coefficients, register sets, schedule model, case generator |
| tests/ | model tests, unit tests, top-level testbench, planted faults, test cases |
| constraints/ | pin plan generator and the generated LPF |
| flow/ | synthesis and place-and-route checks and report parsers |
| runs/ | records and short report excerpts of the runs that decided something |
| doc/ | specification, interface with the external budgets, pin and bank plan with the floorplan, clock and reset plan, review table |
