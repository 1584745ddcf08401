# headwaters-scl

Production image of a two-channel ladder scaler for live-streaming encoder
cards, on a Lattice LFE5U-85F, speed grade 8, CABGA554. Each channel takes
1920x1080 at 60 frames, 8-bit 4:2:2 on a 16-bit bus with embedded timing codes,
and feeds four encoder ports: 1280x720 at 60 frames and 960x540, 640x360 and
480x270 at 30. One polyphase engine per channel at 90 MHz (three lanes, 8 luma
and 6 chroma taps, transposed vertical filter) serves the four renditions tile
by tile. Ports are frame-locked to their source, switch to black frames from a
local flywheel when the source is lost, and are programmed over SPI.

The design is described in doc/specification.rst, the pins, SPI protocol and
registers in doc/interface.rst, the pin and bank plan in doc/pinplan.rst, and
the review findings with the test that covers each in doc/design_review.rst.

## Build and test

The test command is `make test`. It needs yosys, nextpnr-ecp5, ecppack,
verilator, iverilog, python3 with NumPy and pytest, make and g++, which
`.ci/run` installs or checks. It runs, in parallel:

| Check | What it does |
|---|---|
| lint | `verilator --lint-only -Wall` of scl_core and scl_top |
| lpf | the LPF against the pin plan generated from the Trellis database |
| flow | pytest of the flow scripts (report parsers, LPF rules) |
| model, model-mutants | pytest of the bit-exact model, and each test seen to catch a planted model fault |
| unit-* | unit testbenches of capture, stripe, engine, sequencer, ports, registers and crossings |
| tb-commit, tb-drift, tb-loss, tb-reset | the top-level testbench on short frames (192x108), all eight ports compared bit-exactly with the model |
| tb-smoke | four-state Icarus run, no unknown control output after reset |
| planted | faults planted in copies of the RTL and the LPF must be caught |
| pack | `synth_ecp5` of the whole design and `nextpnr-ecp5 --pack-only`, failing if it does not fit |

The closing line adds up every check's result line.

Full-size runs are one make target each and are not part of CI:

| Target | Run |
|---|---|
| `make schedule` | full-size schedule model, D sweep at the drift corners, into runs/schedule/ |
| `make tb-full` | the testbench on 1920x1080 sources, ten frames, both channels |
| `make pnr` | place and route of scl_top on the committed seed, Fmax per clock |
| `make pnr-seeds` | the committed seed and three others |
| `make bit` | bitstream from the routed design |
| `make tb-coverage` | line coverage of rtl/ over the CI scenarios |
| `sh flow/ooc_engine.sh DIR SEED` | one engine out of context at 120 MHz |

build/ may be a link to a cache folder. Synthesis and place and route rerun
when the content of their inputs changes.

## Status

Figures come from the commit and make target named with each.

| Target | State |
|---|---|
| Short-frame bit-exact compare, all eight ports | see Known issues |

## Known issues

## Layout

| Folder | Content |
|---|---|
| rtl/ | Verilog of the design |
| model/ | bit-exact model, stream codec, coefficients, register sets, schedule model, case generator |
| tests/ | model tests, unit tests, top-level testbench, planted faults, test cases |
| constraints/ | pin plan generator and the generated LPF |
| flow/ | synthesis and place-and-route checks and report parsers |
| runs/ | records and short report excerpts of the runs that decided something |
| doc/ | specification, interface, pin plan, review table |
