# Release 1.0

Every full-size target was run on commit 26ad279 from a fresh clone of the
repository, with an empty build folder, on the 15-core machine with the
targets side by side. Synthesis ran once first, so that the targets that read
its netlist did not start it twice. `.ci/run` ran from a second fresh clone
with an empty HOME at the same time.

```
git clone <repository> 26ad279 && cd 26ad279
make synth
make -k -j4 pnr-seeds &  make tb-full &  make tb-coverage &  make tb-netlist &  make schedule &  make tb-smoke &
make pnr && make bit          # after the committed seed had routed
env -i HOME=<empty> PATH=$PATH bash .ci/run
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/pnr/seed3/routed.json \
  --lpf constraints/scl.lpf --run flow/io_delays.py
```

## What each printed

| Command | Time | Last lines |
|---|---|---|
| `make synth` | 8 min | 26,758 LUT4, 5,479 CCU2C, 41,334 TRELLIS_FF, 185 DP16KD, 144 MULT18X18D |
| `make schedule` | 65 s | `legal range of D: 11 to 19`, `D with at least one line or row of every slack: 12 to 18`; runs/schedule/ unchanged |
| `make tb-smoke` | 23 s | `1924 control samples, 0 unknown`, `1 passed, 0 failed` |
| `make tb-full` | 21 min | `full: 30 passed, 0 failed`, `full-loss: 35 passed, 0 failed`, `full-commit: 31 passed, 0 failed` |
| `make tb-coverage` | 59 min | every scenario passed, `line coverage of rtl/ 1996/2059 = 96.9%, meets the 90% target` |
| `make tb-netlist` | 39 min | `netlist: 24 passed, 0 failed`, 17.098 ms simulated in 1,406 s |
| `make -k -j4 pnr-seeds` | 100 min | the table below, then `timing_report: seed rule not met`, exit 2 |
| `make pnr` | 10 s | seed 3 `meets`, exit 0 |
| `make bit` | 6 s | build/scl_top.bit, 1,595,170 bytes |
| `.ci/run` | 9 min 18 s | `1839967 passed, 0 failed` |

```
              target     seed3     seed1     seed2     seed4
src0_clk    148.5150    168.21    173.31         -    156.10
src1_clk    148.5150    187.27    189.65         -    186.60
clk_eng      90.0045     93.10     92.65         -     96.01
clk_pix      74.2537    105.12    108.81         -    100.61
clk_reg      27.0013     82.00     82.68         -     85.64
hold        slack ns     0.277     0.090         -     0.273
crossings  margin ns      3.47      3.37         -      3.53
result                   meets     meets    misses     meets
* misses its target, seed3 is the committed seed
seed2: no verdict, build/pnr/seed2/report.json: not found
committed seed meets, 2 of 3 others meet
timing_report: seed rule not met
```

In `make tb-full` every port of both channels matched the model bit-exactly.
Kept frames were 83.9% busy on channel 0 and 83.8% on channel 1 (BUSY
1,257,621 of FRAME_CYCLES 1,499,775 and 1,500,075), other frames 31.6%, with
0 overruns and LATE 0 on every port. In the loss scenario source 1 stopped
in mid-frame, port 4 started its first black frame 1,239,150 pixel clocks
after its last real frame start (one period of 1,237,500 and the flywheel's
1.5-line expiry), ports 5 to 7 two periods after theirs as their 30-frame
cadence requires, channel 0 stayed bit-exact
throughout, channel 1 was bit-exact again after the re-lock, and its LATE
counters stayed at 0 although port 4 showed 458 black lines after the loss.

The committed seed's worst engine path is the stripe reader's edge select
(10.74 ns, 8.50 ns of it on one net). The routed pin delays went into the
interface budgets (runs/io_timing.md). The placement of the committed seed is
runs/release_1.0_seed3.png.

## Not run or not met

Seed 2 was stopped by the 100-minute limit (`check_run: nextpnr stopped at
the time limit`). Its placement estimate of the engine clock was 86.81 MHz,
and with timing-driven rip-up router2's overuse grew from 540 wires at
iteration 35 to 10,313 at iteration 67, with 3,589 failing arcs. The seed
table's check requires every seed to report, so the target exits with an
error although the committed seed and seeds 1 and 4 meet every clock, hold
and crossing bound. Seeds 3, 1 and 4 placed and routed exactly as in the run
of the same RTL before the release (runs/pnr_closure.md).

To see whether the rip-up caused this, seed 2 of the release netlist was
placed and routed again without `--tmg-ripup`, outside make. router2's
overuse fell to 926 wires at iteration 17 and then grew again, to 2,245 at
iteration 50, where the run was stopped. The placement of this seed is too
congested for router2 with or without the rip-up.

The Icarus run of the netlist testbench (`make tb-netlist-icarus`, about 44
hours) was not run. nextpnr's hold check covers paths inside one clock only,
as the README's known issues say.
