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
| total | pytest of the closing line: a pytest result with an error, skip, xfail, xpass, deselection, warning or unknown outcome counts as failed, a log without a result line fails, and `make test` fails when a check's own command failed whatever its log says |
| model, model-mutants | pytest of the bit-exact model, and each test seen to catch a planted model fault |
| unit-* | unit testbenches of capture, stripe (also on narrow sources, at crop window edges and after a header group cut short), the window load (W = 0 on every source width), engine (with a coefficient write in the cycle of its read), sequencer with crop windows and its per-lane command copies, ports, registers (with the set check) and crossings with the pair FIFO, and the port, band buffer and flywheel run in lockstep with those of release 1.2 for 4,000,000 pixel clocks, every output compared every clock (unit-port-equal) |
| tb-commit, tb-drift, tb-loss, tb-reset | the top-level testbench on short frames (192x108), all eight ports compared bit-exactly with the model |
| tb-codes, tb-board, tb-return, tb-loss-kept, tb-reset-cadence, tb-relock | the same on timing codes that stop or end early, a source without clock at board reset, a source that returns within a frame, a clock stop in a kept frame, the 30-frame cadence across a short source reset, and a clock that stops for a quarter frame and returns with its frame start moved inside port 4's frame |
| tb-crop, tb-crop-illegal | crop windows on every rendition of both channels and a mid-frame commit of new windows on channel 0, then illegal windows on two renditions of channel 0, with line and frame timing, bounded counters and the other ports bit-exact, and a legal set after them |
| tb-framelen | a port 0 frame one source line longer than the specification's bound, flagged in STATUS, then a legal set, bit-exact again |
| tb-late-cut | channel 1 outrunning its source, with late lines in the frames before and after a cut by the loss of source 1 in a kept frame and by a pixel soft reset in a frame of port 4 alone, LATE read at each cut frame's start, after each re-lock and at the end, with late lines in the last frame |
| tb-early | frame starts 1 to 120 lines early on kept and non-kept frames, each either taken with the lock held or a loss with black frames and the re-lock on the frame that the specification gives |
| tb-header-cut | four non-kept frame starts 15 to 18 lines early on channel 0, each steered by a hold of the source clock of at most 100 clocks before its SAV so that it reaches the sequencer after one or two headers of a tile row's group, then the loss, the re-lock and every port bit-exact from row 0 of the first frame after it |
| tb-smoke | four-state Icarus run, no unknown control output after reset |
| planted | faults planted in copies of the RTL and the LPF must be caught |
| pack | `synth_ecp5` of the whole design and `nextpnr-ecp5 --pack-only`, failing if it does not fit or a clock crossing has no method in `flow/crossings.csv` |

The closing line adds up every check's result line, and `make test` also
fails when a check's own command failed. From a fresh clone with
an empty HOME, `.ci/run` took 7 minutes 23 seconds on this 15-core machine,
beside seven place and route runs, and ended with 2,413,206 passed, 0 failed
(commit 2a42742, whose design and flow are those of 5ac97e4).

Full-size runs are one make target each and are not part of CI:

| Target | Run |
|---|---|
| `make schedule` | full-size schedule model, D sweep at the drift corners and the crop sets at D = 12 and 18, into runs/schedule/ |
| `make tb-full` | the testbench on 1920x1080 sources, both channels: start-up, loss and return of one source, a commit of new ratios on one channel, the clock that returns with a moved frame start, the 4:3 and vertical cuts at D = 16, 12 and 18, the 4:3 cut on port 0 alone at D = 18 at the +100/-50 ppm corner, and frame starts 30 and 44 lines early, side by side |
| `make unit-luts` | LUT4 a unit from `synth_ecp5 -noflatten` against the counts of release 1.0, failing if the sequencer and scheduler grow by a tenth or more |
| `make tb-netlist` | the synthesized scl_top in Verilator with the ECP5 cell models, SPI programming with crop windows on both channels and one kept frame of every port compared with the model (about 15 minutes to build and 22 to run) |
| `make tb-netlist-4state` | the same testbench four-state in Icarus from power-up through reset and the first register writes to the first two lines of every port (about an hour) |
| `make tb-netlist-lock` | the synthesized scl_top four-state in Icarus from power-up through SPI programming and the lock of both channels, one kept frame of every port compared with the model and STATUS and the counters read back (about an hour) |
| `make tb-netlist-icarus` | the whole testbench four-state in Icarus, about 44 hours, not yet run to the end |
| `make pnr` | place and route of scl_top on the committed seed with nextpnr's detailed timing report (20 minutes to the 150-minute limit), then Fmax per clock, hold and every clock crossing against its bound, failing while a clock misses, hold fails or a crossing is unlisted or over its bound |
| `make -k -j4 pnr-seeds` | the committed seed and three others side by side, with Fmax per clock, hold and crossings of all four in one table, a seed that nextpnr did not finish shown as a miss with its reason, and the seed rule (committed seed and one other) as the exit status |
| `make bit` | bitstream from the routed design |
| `make tb-coverage` | line coverage of rtl/ over the CI scenarios |
| `sh flow/ooc_engine.sh DIR SEED` | one engine out of context at 120 MHz |

build/ may be a link to a cache folder. Synthesis and place and route rerun
when the content of their inputs changes.

## Status

Release 1.4 is commit 5ac97e4. On top of release 1.3 (eee50ae) it mends the
stripe reader's header count, which a frame start that cut a tile row's
header group left out of step, so that the next frame's first tile row read
the ring at the cut frame's row base. Every figure below comes from the
full-size targets run on that commit from a fresh clone (runs/release_1.4.md
lists the commands and what each printed), except CI and line coverage,
which ran on 2a42742, the commit that adds the scenario of such a cut
(`tb-header-cut`) with the same RTL. Commits after 5ac97e4 change tests, the
test target, documents and run records only. Every target of the requirements is met except the
seed rule of place and route (known issue 1) and those in the other known
issues.

| Target | Figure | Run | State |
|---|---|---|---|
| Short frames, all eight ports bit-exact, every phase reached | commit 32/0, drift 28/0, loss 33/0, loss-kept 32/0, reset 61/0, reset-cadence 32/0, codes 35/0, board 33/0, return 31/0, relock 39/0, crop 34/0, crop-illegal 36/0, framelen 34/0, early 70/0, late-cut 41/0, header-cut 54/0 checks passed/failed | `make test` and `make tb-coverage`, 2a42742 | met |
| Full length, both channels, eight ports bit-exact, no late band | start-up 30/0, loss and return of source 1 35/0, commit of new ratios 31/0, clock return with a moved frame start 41/0, 4:3 and vertical cuts at D = 16, 12 and 18 34/0 each, 4:3 cut on port 0 alone at D = 18 and +100/-50 ppm 35/0, frame starts 30 and 44 lines early 41/0 each; 0 overruns and 0 late lines on every port | `make tb-full`, 5ac97e4 | met |
| At least 15% of engine cycles idle on every kept frame | 83.9% busy (1,257,621 of 1,499,775 cycles) read from BUSY and FRAME_CYCLES, 31.6% on other frames; with the cuts 63.5%, 46.9% and 76.1% | `make tb-full`, 5ac97e4 | met |
| Schedule at full size, D range with a line of slack at both drift corners | D = 12 to 18; crop sets at D = 12 and 18, 0 late, 0 overruns in 20 runs, one run with 0 rows of room slack (known issue 14) | `make schedule`, 5ac97e4 | met |
| Latency and alignment at the pins | frame start D + 16.00 to D + 17.00 pixel clocks after the first word of the SAV of line D over the short scenarios (core figure plus scl_top's two registers), D + 16.09 to D + 16.75 measured at the pins of the netlist, bound D + 17.5 | `make test`, 2a42742; `make tb-netlist`, 5ac97e4 | met |
| Crop window grows the sequencer and scheduler by under a tenth | 3,787 to 3,873 LUT4 (+2.3%), table below | `make unit-luts`, 5ac97e4 | met |
| Line coverage of rtl/ over the CI scenarios | 97.2% (2,245 of 2,310 lines) | `make tb-coverage`, 2a42742 | met |
| Four-state run, no unknown control output after reset | core: 1,924 samples, 0 unknown; netlist to the first two lines: 12 groups passed, 56,906 unknown-value checks; netlist through SPI programming and the lock of both channels: one kept frame of every port bit-exact, status and counters read back, 10,677,476 unknown-value checks, 24 passed, 0 failed | `make tb-smoke`, `make tb-netlist-4state`, `make tb-netlist-lock`, 5ac97e4 | met |
| Smoke test on the synthesized netlist | 24 passed, 0 failed: SPI programming with crop windows on both channels, one kept frame of every port bit-exact, 17.1 ms simulated in 1,127 s (Verilator, two-state) | `make tb-netlist`, 5ac97e4 | met |
| Fits the device | 43,941 logic cells (TRELLIS_COMB) and 45,496 FF of 83,640, 185 of 208 DP16KD, 144 of 156 MULT18X18D, 194 I/O | `make -k -j4 pnr-seeds`, seed 2, 5ac97e4 | met |
| Source clocks at 148.515 MHz | seed 2: src0 184.03, src1 155.84 MHz | `make -k -j4 pnr-seeds` with seeds 5 to 8, 5ac97e4 | met on the routed seed |
| Engine clock at 90.0045 MHz | seed 2: 92.23 MHz; seeds 1, 3, 4, 5, 6, 7 and 8 did not route in 150 minutes | `make -k -j4 pnr-seeds` with seeds 5 to 8, 5ac97e4 | not met on the committed seed (known issue 1) |
| Pixel clock at 74.2537 MHz, at least 10% above it (81.68 MHz) on every routed seed | seed 2: 102.72 MHz (+38.3%) | `make -k -j4 pnr-seeds` with seeds 5 to 8, 5ac97e4 | met on the routed seed |
| Register clock at 27.00135 MHz | seed 2: 76.19 MHz | `make -k -j4 pnr-seeds` with seeds 5 to 8, 5ac97e4 | met |
| Hold | nextpnr's hold check passed on seed 2, slack 0.090 ns | `make -k -j4 pnr-seeds` with seeds 5 to 8, 5ac97e4 | met within each clock (known issue 4) |
| Every clock crossing listed and bounded in the routed delays | 3,366 crossings in 36 methods, smallest margin 1.91 ns on seed 2 (the loss, armed and idle levels into source 1's synchronizer, 4.82 ns against 6.73 ns) | `make -k -j4 pnr-seeds` with seeds 5 to 8, 5ac97e4 | met on seed 2 |
| Every clock met on the committed seed and one of three others | seed 2 meets; the committed seed 3 and seeds 1 and 4 diverged to the 150-minute limit | `make -k -j4 pnr-seeds`, 5ac97e4 | not met (known issue 1) |
| Bitstream | 1,595,550 bytes from seed 2 | `make bit SEED=2`, 5ac97e4 | packs; the committed seed has no routed design |
| Same pins, banks, I/O standards, clock frequencies and PLL settings as release 1.3 | `git diff eee50ae 5ac97e4 -- constraints/ flow/ rtl/scl_top.v` is empty | 5ac97e4 | met |
| PLL phase detectors at 27 MHz | CLKI_DIV 1, feedback from a 27 MHz secondary output, phase detectors at 27.00135 MHz, read back from the routed configuration by flow/check_pll.py | `make -k -j4 pnr-seeds`, seed 2, 5ac97e4 | met |
| External interfaces closed with numbers | source bus 0.8 ns setup and 2.0 ns hold margin with the input delays, encoder ports 3.39 and 4.94 ns before clock skew, MISO 17.1 ns at 6.75 MHz, phase detectors inside either reading of their lowest frequency | doc/interface.rst, routed figures of seed 2 of 5ac97e4 (runs/io_timing.md), secondary copies of the data sheet | met with assumed figures, rows open (known issue 6) |

LUT4 a unit, from `synth_ecp5 -noflatten` (one channel for the channel
units), against release 1.0, with the same synthesis settings on both sides.
The crop window is in the sequencer, the channel's active set and the
register block, and the register block also holds the set check. The
engine, sequencer and channel glue grew with the register copies between
units, and the port and flywheel with the read a clock ahead.

| Unit | 26ad279 | 5ac97e4 | Growth |
|---|---|---|---|
| Sequencer | 3,211 | 3,295 | +2.6% |
| Scheduler | 576 | 578 | +0.3% |
| Sequencer and scheduler | 3,787 | 3,873 | +2.3% |
| Stripe reader | 5,218 | 5,256 | +0.7% |
| Engine | 3,539 | 3,786 | +7.0% |
| Channel glue (active sets, band buffers, resets, crossings) | 1,393 | 1,485 | +6.6% |
| Register block | 1,338 | 2,109 | +57.6% |
| Capture, pair FIFO, ring writer | 191, 23, 108 | 200, 33, 110 | |
| Flywheel, port, SPI, loss of signal | 191, 159, 164, 10 | 204, 204, 164, 10 | |

The whole design synthesizes to 28,655 LUT4, 5,705 CCU2C, 45,672 flip-flops,
185 DP16KD and 144 MULT18X18D (`make synth`, 5ac97e4).

The architecture estimated 48,600 LUTs, 186 EBR and 144 multipliers. The
multiplier count differs from the requirements' table (112) for the reason
given in the specification's Multipliers section. The place and route of
release 1.4 is in runs/release_1.4.md. The closure runs of release 1.3 are
in runs/routability_closure.md, with the routed pixel paths of
release 1.2 grouped in runs/pixel_paths.md and router2's heat maps of its
diverged seeds in runs/routing_demand.md. Those of release 1.2 are in
runs/margin_closure.md, the causes of the engine clock misses of release 1.1
in runs/engine_causes.md, its closure runs in runs/crop_closure.md and those
of release 1.0 in runs/pnr_closure.md. The committed seed is 3, with seeds 1,
2 and 4 as the rule's others and seeds 5 to 8 routed beside them. Seed 3 was
made the committed seed at release 1.0 after it had routed, and it has been
fixed since before release 1.1 (runs/seed_verdict.md, Seed history).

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
(3 failed), and `cause_table.py stranded` an unparsable summary. The lockstep check of
the port read change failed on a read request one clock late, on a missing
start term and on flywheel limits taken from the active set alone. The LATE
checks of late-cut failed on a port copy that counts a cut frame's black lines
and on one that drops the frame before a cut, and the latency check at the
pins on a copy with a second output register. `cause_table.py paths --clock`
failed on a report whose critical path is of the other clock, and
flow/heat_table.py on heat maps that disagree with the log, an unparsed line,
a missing file and a run without a turn. The four-state run through lock failed on a copy of the case with one expected word changed and on a netlist copy whose output flip-flops take an undriven input. The header-cut scenario failed on the stripe reader of 9512079 (44 passed,
10 failed, line 0 of port 0 after every cut), and its own checks on planted
faults in copies of the testbench (cuts after one header only, an unsteered
hold, a hold left out of the early-line measurement, a wide latency spread).
The stripe unit test's cut-group case failed on the same reader (8,960 tap
checks failed). tests/test_total.py failed 14 of its 34 tests on the
total.py and test target that counted an error or a skip as a pass.

## Known issues

1. The seed rule of place and route is not met. On the release commit
   5ac97e4 seed 2 meets every clock, hold and crossing bound (engine 92.23,
   pixel 102.72 MHz), and router2 diverged on the committed seed 3 and on
   seeds 1, 4, 5, 6, 7 and 8, each to the 150-minute limit with 25,841 to
   48,942 overused wires. The fewest on the way were 118 wires for seed 3 at
   iteration 49 and 287 to 2,242 for the others. On release 1.3 (eee50ae)
   seed 5 had met and seed 4 had routed with the engine clock at 71.41 MHz,
   and release 1.2 (bd22209) had met on seeds 1, 4 and 6. The change of
   release 1.4 adds 23 LUT4 to the stripe readers and leaves the flow as it
   was, and still the seed that routes moved from 5 to 2. Seed 3's best figure is still 89.93 MHz (770a3e2), and on
   the netlists of releases 1.2 to 1.4 it never routed. No routability work
   was done for release 1.4. The attempts of release 1.3 differ in kind
   from those of release 1.2, and runs/routability_closure.md has each table:
   - the port's read a clock ahead with registered compares and limits
     (eee50ae, all eight seeds): the pixel clock met with 19.8% and 19.9% to
     spare on both routed seeds, but the overuse bottomed out at 1,500 to
     2,900 wires on five seeds, where bd22209 came down to 51 to 838;
   - each port's logic held beside its pins: on bd22209 (seeds 3, 5, 7 and 8)
     the overuse stalled at 2,100 to 4,200 wires and grew, also with the
     stripe ring held in the lane rows; on eee50ae seed 5 routed with the
     pixel clock at 102.45 MHz but missed source 0 at 145.71 MHz, and seed 3
     diverged;
   - router settings on the release netlist (all eight seeds, seed 3 to its
     limit in each): without rip-up seeds 4, 5 and 6 routed but 4 and 6 missed
     the engine clock, and the others diverged as with it; the alternate
     weights routed seed 5 at 99.65 MHz and seed 4 with the engine clock at
     72.34 MHz, and on the other six seeds their overuse fell to 86 to
     1,216 wires after 360 to 1,591 iterations, grew again on four of them
     and was still near its fewest on seeds 2 and 8 when they were stopped.
   The heat maps of the diverged seeds of bd22209 put the growth in a 12 by 12
   tile window where a lane and the sequencer are packed at the lane's EBR
   row (runs/routing_demand.md). No fix of that packing was made in release
   1.3 or 1.4: the static placer has no density setting, and HeAP at a lower
   density was not run again. The engine miss of seed 4 of release 1.3 is a
   lane 0 multiplier whose tap and product registers were placed 60 to 75
   rows away from its DSP row. The aim of six seeds of eight meeting every
   clock with the engine clock about 5% above target was not met: one seed
   of eight met on release 1.3, with 3.3% on the engine clock, and one on
   release 1.4, with 2.5%. The figures and the bitstream of release 1.4 come
   from seed 2.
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
   it checks the netlist's logic but not four-state behaviour. Icarus checks
   the netlist four-state from power-up to the first lines of every port
   (`make tb-netlist-4state`) and through SPI programming and the lock of
   both channels to real rows (`make tb-netlist-lock`, 17.07 ms simulated in
   69 minutes, 24 passed, 0 failed, on 5ac97e4, runs/netlist_smoke.md). To
   keep it to about an hour, that run starts the engine PLL's reference and
   both sources late and writes the coefficients once the engine PLL runs,
   so the engine and capture go through power-up and reset four-state but
   not through the reset frame.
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
   frame starts at most D + 17.5 pixel clocks after the first word of the
   SAV of line D. CI
   checks it by adding scl_top's input and output registers to the core
   figure (D + 16.00 to D + 17.00 over the short scenarios). Only the netlist
   runs, outside CI, measure it at the pins themselves (D + 16.09 to
   D + 16.75 in `make tb-netlist` on 5ac97e4).
10. When a lock drops in the middle of a frame, the first black frame starts
    3 pixel clocks after the ports finish their frame, so that frame has
    almost no vertical blanking before it. The specification allows it.
11. The stripe reader uses about three times the LUTs of its estimate
    (5,256 LUT4 a channel in `make unit-luts` at 5ac97e4 against 1,500) and the
    sequencer about 1.5 times. The design was not cut to match. The set
    check's shift-and-add multipliers took the register block from 1,501 to
    2,109 LUT4.
12. Place and route is slow and seed-dependent. The static placer honours a
    region only in its strict legaliser, which has no attempt limit: it
    stalled on seeds 4 and 8 of 4712807 and 66150c2, on every seed with the
    lanes' logic held in bands, and on every seed of the first netlist of
    release 1.3 until the DI rule of flow/floorplan.py (a LUT named after one
    channel's source copy fed the other's). 5,100 to 5,900 cells a seed of
    5ac97e4 lie 12 tiles or more from the median of their neighbours
    (flow/dump_placement.py). router2 diverged on half or more of the seeds of
    every netlist of releases 1.2 to 1.4, and on seven of eight of 5ac97e4.
13. A commit that raises START_DELAY moves the start event later by the
    raise times the source line. When that exceeds line_len(0), the event
    comes after the flywheel's loss limit (frame_period + line_len(0)), so
    the channel sends one black frame and re-locks with the new D
    (specification, Register commit). At the default sets that is a raise of
    two lines or more. The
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
17. The smallest crossing margins of releases 1.2 and 1.3 (0.78 ns on seed 2
    of bd22209, 2.51 ns on seed 5 of eee50ae, on the start event flags) are
    pixel paths, not crossing routes. On seed 2 of 5ac97e4 the smallest,
    1.91 ns, is a crossing route: the pixel domain's loss, armed and idle
    levels reach source 1's first synchronizer flop in 4.82 ns of a 6.73 ns
    bound, and the start event flags keep 3.90 ns. The crossing check bounds a register
    input by the largest of its arrivals, and every input of that row is
    reached from clk_pix too: on seed 2 of bd22209 the flywheel's loss limit
    compare into `all_black`, whose crossing arrival left 6.40 ns
    (runs/pixel_paths.md). A pixel-side register for the flags would make
    the row exact and was not tried.
18. The out-of-context runs after the registers between units and after
    the per-lane address copies were made on the seeds of the last record of
    each unit (engine: static 1 and 2, HeAP 2; sequencer: static and HeAP
    1), all above 120 MHz (runs/ooc_engine.md, runs/ooc_sequencer.md,
    runs/ooc_stripe.md). The other recorded seeds were not run again. The port, its band buffer and the
    flywheel were run again after the read change on seeds 1 to 4, all
    above 99 MHz (runs/ooc_port.md).
19. The pixel clock aim was met on every routed seed of releases 1.3 and
    1.4, but the placer's pixel estimate (68.80 to 76.65 MHz on eee50ae,
    70.57 to 75.18 MHz on 5ac97e4) is below the 81.68 MHz aim on every seed,
    so a seed that routes may still fall short of it. On eee50ae its worst
    routed paths were the flywheel's lock logic and pixel reset copies, not
    the port's compares; on seed 2 of 5ac97e4 it is port 3 of channel 1's
    row count into its late flag (9.73 ns).
20. `make tb-netlist-icarus`, the whole netlist testbench four-state, was not
    run to the end (about 44 hours). On the flat netlist form that scenario passed (24 passed, 0 failed, 3,150 s, runs/netlist_smoke.md); what it has not done is run on Yosys's own cell models, which tests/netlist/check_flat.py compares with the flat form cell by cell, and it prints its counters without checking them.
21. `tb-header-cut` reaches cuts of the tile row header group (ST_HEAD)
    after one and after two headers, but not of a right tile's reload group
    (ST_RELOAD). The stripe reader counts both kinds alike, and its unit
    test cuts groups without regard to kind. The scenario steers each
    frame start by holding source 0 for at most 100 clocks before the early
    SAV, which moves the early start by up to 0.25 line. On the short case
    only starts 15 to 18 lines early at D = 16 find the engine still in the
    frame's tile rows; from 19 lines on the sequencer is idle and no group
    is cut. The mend needs one cycle without a header between a cut group
    and the next one. The sequencer's frame start branch sets no request,
    so the cycle after a frame start never carries one, and the frame setup
    states follow before the next header. That comes from reading
    rtl/scl_sequencer.v; no assertion checks it.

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
