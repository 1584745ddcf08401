# Release 1.2

Release 1.2 is commit bd22209. It holds the early-start and frame-length
work, the registers between units, the PLLs at 27 MHz, the lane rows of the
floorplan, one copy a lane of the engine's address command and router2's
default weights. Every full-size target was run on it from a fresh clone,
with an empty build folder and its own empty HOME, on the 15-core machine
with the targets side by side. Synthesis ran once first. A first cut,
66150c2, is recorded below it.

```
git clone <repository> bd22209 && cd bd22209
make synth
make -k -j4 pnr-seeds &  make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8" &
make schedule; make tb-smoke; make unit-luts; make tb-full
make tb-netlist && make tb-netlist-4state &  make -j3 tb-coverage
make bit SEED=1
```

## What each printed

| Command | Time | Last lines |
|---|---|---|
| `make synth` | 2 min 35 s | 28,328 LUT4, 5,672 CCU2C, 44,822 TRELLIS_FF, 185 DP16KD, 144 MULT18X18D |
| `make schedule` | 26 s | `legal range of D: 11 to 19`, `D with at least one line or row of every slack: 12 to 18`, `no run has a late line, an overrun or a port overlapping its next engine frame`, with `4:3 cut on port 0 alone, D = 18, +100/-50` as the one run with less than one row of some slack; the same output as 66150c2 |
| `make tb-smoke` | 9 s | `1924 control samples, 0 unknown`, `1 passed, 0 failed` |
| `make unit-luts` | 64 s | `sequencer and scheduler: 3787 to 3875 LUT4, +2.3%, limit +10%` |
| `make tb-full` | 24 min | `full: 30 passed, 0 failed`, `full-loss: 35`, `full-commit: 31`, `full-relock: 41`, `full-crop: 34`, `full-crop-d12: 34`, `full-crop-d18: 34`, `full-crop-port0: 35`, `full-early-30: 41`, `full-early-44: 41`, each with 0 failed |
| `make -j3 tb-coverage` | 28 min | every scenario passed, `line coverage of rtl/ 2214/2279 = 97.1%, meets the 90% target` |
| `make tb-netlist` | 24 min | `netlist: 24 passed, 0 failed`, 17.098 ms simulated in 1,060 s |
| `make tb-netlist-4state` | 24 min | `netlist: 12 passed, 0 failed`, 56,906 unknown-value checks, 0.094 ms simulated in 425 s |
| `make bit SEED=1` | 3 s | build/scl_top.bit, 1,580,591 bytes |

In `make tb-full` every port of both channels matched the model
bit-exactly, with 0 overruns and LATE 0 on every port. Kept frames of the
default sets were 83.9% busy on channel 0 and 83.8% on channel 1 (BUSY
1,257,621), as in 66150c2, other frames 31.6%, and the cuts 63.5%, 46.9%
and 76.1%.

## Place and route

| Command | Time | Last lines |
|---|---|---|
| `make -k -j4 pnr-seeds` | 74 min | `seed rule not met: committed seed3 misses, 2 of 3 others meet` |
| `make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"` | 74 min | `seed rule not met: committed seed5 misses, 1 of 3 others meet` |

```
              target     seed3     seed1     seed2     seed4
src0_clk    148.5150         -    191.17    173.28    188.25
src1_clk    148.5150         -    180.90    186.50    174.25
clk_eng      90.0045         -     92.00     90.86     94.25
clk_pix      74.2537         -     74.45    72.96*     76.49
clk_reg      27.0013         -     78.86     66.91     78.29
hold        slack ns         -     0.090     0.090     0.090
crossings  margin ns         -      2.29      0.78      1.59
result                  misses     meets    misses     meets
seed3: misses, nextpnr did not finish, exit status 143

              target     seed5     seed6     seed7     seed8
clk_eng      90.0045         -     92.15         -         -
clk_pix      74.2537         -     75.56         -         -
crossings  margin ns         -      1.97         -         -
result                  misses     meets    misses    misses
```

Seeds 3, 5, 7 and 8 diverged (overuse 23,544 to 28,523 wires when they were
stopped by hand after 71 to 174 iterations), and their table columns show
the stop. `make pnr` on seed 3 therefore has no routed design to report,
and `make bit` was run on seed 1. `python3 flow/timing_report.py` on seed 1
alone lists 3,278 crossings in 36 methods, smallest margin 2.29 ns (the
start event flags), and the worst paths:

```
13.43 ns  clk_pix  port_slice[3].port.in_window -> port_slice[3].port.in_window (channel 1)
12.68 ns  clk_reg  spi.bus_addr -> regs.shadow0
10.87 ns  clk_eng  stripe.g_bank[7].bank -> stripe.window[7] (channel 1)
```

check_pll read CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 6 and 8, CLKOS_DIV 20
and 22, INT_OS and CLKOS feedback and 27.00135 MHz at both phase detectors
on seeds 1, 2, 4 and 6. The I/O timing script on seed 1 gave the same
figures as on c04c072 (runs/io_timing.md).

`.ci/run` from a fresh clone of 6768af6 (the design, tests and flow of
bd22209) with an empty HOME took 6 minutes 7 seconds and ended with
`2413066 passed, 0 failed`.

## Not run or not met on bd22209

The seed rule is not met (README, known issue 1). `make tb-netlist-icarus`,
the 44-hour four-state run, was not run. The out-of-context runs of the
engine and sequencer were repeated on the seeds of their last records, not
on every recorded seed.

## First cut: 66150c2

Every full-size target was run on commit 66150c2 from a fresh clone of the
repository, with an empty build folder and its own empty HOME, on the
15-core machine with the targets side by side. Synthesis ran once first, so
that the targets that read its netlist did not start it twice. A first
candidate, 4712807, differed only in router2's weights and the run limit;
its seeds are in runs/margin_closure.md.

```
git clone <repository> 66150c2 && cd 66150c2
make synth
make -k -j4 pnr-seeds &  make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8" &
make schedule; make tb-smoke; make unit-luts; make tb-full
make tb-netlist && make tb-netlist-4state &  make -j3 tb-coverage
```

### What each printed

| Command | Time | Last lines |
|---|---|---|
| `make synth` | 2 min 51 s | 28,388 LUT4, 5,683 CCU2C, 44,694 TRELLIS_FF, 185 DP16KD, 144 MULT18X18D |
| `make schedule` | 28 s | `legal range of D: 11 to 19`, `D with at least one line or row of every slack: 12 to 18`, and for the crop sets `no run has a late line, an overrun or a port overlapping its next engine frame`, with `4:3 cut on port 0 alone, D = 18, +100/-50` as the one run with less than one row of some slack; runs/schedule/ unchanged |
| `make tb-smoke` | 7 s | `1924 control samples, 0 unknown`, `1 passed, 0 failed` |
| `make unit-luts` | 58 s | `sequencer and scheduler: 3787 to 3860 LUT4, +1.9%, limit +10%` |
| `make tb-full` | 28 min | `full: 30 passed, 0 failed`, `full-loss: 35`, `full-commit: 31`, `full-relock: 41`, `full-crop: 34`, `full-crop-d12: 34`, `full-crop-d18: 34`, `full-crop-port0: 35`, `full-early-30: 41`, `full-early-44: 41`, each with 0 failed |
| `make -j3 tb-coverage` | 30 min | every scenario passed, `line coverage of rtl/ 2201/2266 = 97.1%, meets the 90% target` |
| `make tb-netlist` | 25 min | `netlist: 24 passed, 0 failed`, 17.098 ms simulated in 1,094 s |
| `make tb-netlist-4state` | 25 min | `netlist: 12 passed, 0 failed`, 56,906 unknown-value checks, 0.094 ms simulated in 426 s after 17 minutes of iverilog |

In `make tb-full` every port of both channels matched the model bit-exactly,
with 0 overruns and LATE 0 on every port. Kept frames of the default sets
were 83.9% busy on channel 0 and 83.8% on channel 1 (BUSY 1,257,621 of
FRAME_CYCLES 1,499,775 and 1,500,075), as in release 1.1, and other frames
31.6%. The 4:3 cut on port 0 alone at D = 18 with both sources at +100 ppm
and the oscillator at -50 ppm gave 76.1% on both channels. In
`full-early-44` the frame before the early start was 44 lines short, and its
reading of 86.9% of that frame was set aside from the 85% check (README,
known issue 3). The early starts of 30 and 44 lines were taken as a loss,
with no real line of the cut frame after the early first active line, and
every port re-locked on the frame that the specification gives.

### Place and route

| Command | Time | Last lines |
|---|---|---|
| `make -k -j4 pnr-seeds` | 152 min | every seed a miss, `seed rule not met: committed seed3 misses, 0 of 3 others meet` |
| `make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"` | 152 min | every seed stopped at the 150-minute limit |

```
              target     seed3     seed1     seed2     seed4
result                  misses    misses    misses    misses
seed3: misses, nextpnr stopped at the 150-minute limit
seed1: misses, nextpnr stopped at the 150-minute limit
seed2: misses, nextpnr stopped at the 150-minute limit
seed4: misses, nextpnr did not finish, exit status 125
seed rule not met: committed seed3 misses, 0 of 3 others meet
```

The overuse of each seed is in runs/margin_closure.md. `make pnr` and `make
bit` need a routed design, so they were run on seed 5 of the first candidate
4712807 (the same RTL, constraints and flow scripts, router2 with its
default weights and a 100-minute limit), in its own fresh clone:

| Command | Time | Last lines |
|---|---|---|
| `make pnr SEED=5` | 5 s | seed 5 `meets`, 3,278 crossings in 36 methods, smallest margin 1.03 ns |
| `make bit SEED=5` | 2 s | build/scl_top.bit, 1,643,072 bytes |

```
              target     seed5
src0_clk    148.5150    156.69
src1_clk    148.5150    172.32
clk_eng      90.0045     91.02
clk_pix      74.2537     80.39
clk_reg      27.0013     67.52
hold        slack ns     0.090
crossings  margin ns      1.03
result                   meets
```

The worst engine path of that seed runs from a stripe bank to its window
register (10.99 ns, three steps). The smallest crossing margin is on the start
event flags, which are held stable until the next event and taken on the
synchronized toggle (76 register inputs). The smallest margin of release 1.1
was 3.36 ns, and the flags now include the early flag; which route took the
margin down was not looked into. check_pll read CLKI_DIV 1, CLKFB_DIV 1, CLKOP_DIV 6 and 8,
CLKOS_DIV 20 and 22, INT_OS and CLKOS feedback and 27.00135 MHz at both phase
detectors from its configuration.

`.ci/run` from a fresh clone of 343ed1c with an empty HOME took 5 minutes 28
seconds while the seeds ran and ended with `2413063 passed, 0 failed`.

### Not run or not met

The seed rule is not met (README, known issue 1). `make tb-netlist-icarus`,
the 44-hour four-state run, was not run. The out-of-context runs of the
engine, sequencer and stripe were repeated on two of their recorded seeds
each, not on all of them.
