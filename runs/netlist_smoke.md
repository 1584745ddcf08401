# Netlist smoke test

We ran the synthesized scl_top through its own testbench (tests/netlist/tb_netlist.v). The synth_ecp5 JSON is written as Verilog and simulated with Yosys's ECP5 cell models (common_sim.vh and ccu2c_sim.vh) and our models of the four cells that Yosys installs as black boxes only: EHXPLLL, MULT18X18D, ODDRX1F and DP16KD (tests/netlist/ecp5_models.v). The PLL models take their output frequencies from the oscillator and the instance's own dividers, so the ports are sampled on the forwarded clocks through the netlist's I/O registers. The JSON of `make synth` at 2f364e7 is byte for byte that of the RTL at c182b02, and every netlist run below used it.

## Scenario

Each channel starts with a black frame of the reset geometry, 720 lines of 1650 pixel clocks (16.0 ms), and a commit reaches the ports only at a frame boundary. No channel can lock before that frame ends, whatever the size of the case. Replaying both register files of the short case in full at 6.75 MHz takes until 28.5 ms, so channel 1's commit comes after the flywheel's second start at 16.7 ms, and channel 1 waits for a second reset-size frame. The RTL scl_top through the same testbench with the full files showed this: channel 1's first kept frame started at 33.26 ms and the run ended at 33.65 ms.

The start-up writes therefore leave out the coefficient words that the committed sets never read (tests/netlist/make_case.py). These are the banks that COEF_BANK does not select (channel 0 bank 1 of renditions 0 and 2, channel 1 bank 1) and channel 1's bank 0 words, which repeat the values of the earlier write to both channels. That leaves 1,986 of 5,186 writes, done at 10.9 ms. Both channels then lock on the first kept frame after the reset frame, and every port shows one kept frame by 17.1 ms.

```
1986 register writes in 397 transfers done at 10.931 ms
port 3: source frame 47 matched, 27 lines, started at 16113.006 us, kept
port 4: source frame 49 matched, 72 lines, started at 16704.605 us, kept
STATUS 00000909
ch0 frame start at the pins D + 16.43 to D + 16.75 pixel clocks
ch1 frame start at the pins D + 16.09 to D + 16.09 pixel clocks
netlist: 24 passed, 0 failed
```

## Speed

| Run | Build | Simulated | Wall | Rate | Result |
|---|---|---|---|---|---|
| RTL scl_top, same testbench, Verilator | 67 s | 17.098 ms | 38 s | 452 us a second | 24 passed, 0 failed |
| netlist, Verilator, one thread (`make tb-netlist` at 2f364e7) | 718 s | 17.098 ms | 1,347 s | 12.7 us a second, 1,143 engine cycles a second | 24 passed, 0 failed |
| netlist, Verilator, `--threads 3` | 1,632 s (C++ with one job) | 3.1 ms | 200 s, stopped | 15.5 us a second | time-out, 1 failed |
| netlist, Icarus (`make tb-netlist-icarus`) | 2,017 s, 3.6 GB | 0.2 ms | 2,221 s, stopped | 0.109 us a second (0.1 ms in 920 s), 10 engine cycles a second | stopped, 1 failed |

The threaded and Icarus runs used the testbench as it was before the check of the port clock frequency was added. The Verilator build spent 296 s in Verilator itself and 376 s compiling 142 C++ files at -O1 with three jobs (918 s in all on an earlier build, with the machine busier). A build at -O2 with `--threads 3` was stopped with two files still compiling after 30 minutes. Three threads gained only a fifth in speed on this machine, so the target runs one.

In CI the test would follow the synthesis of the pack check (6 minutes) with 12 to 15 minutes of build and 22 of simulation, which takes CI from 6 minutes to about 42. It is therefore not in `make test`. Icarus is 117 times slower than Verilator and would need about 44 hours for the same 17.1 ms, after 34 minutes of compiling, so the four-state run is a release target that has not been run to the end.

## Failing inputs

These runs also used the earlier testbench, whose port checks are those of 2f364e7.

| Input | Result |
|---|---|
| netlist with port 5 data bit 0 inverted (`NETLIST_V=` a copy with the output register's Q through an inverter) | port 5 lines failed from 14 us on (data 0x1081 with line valid low), port 5 compare 6 of 6 failed, scenario time-out; 21 passed, 3 failed |
| RTL scl_top with one expected word of port 6 changed (`+case=` a copy of the case) | port 6 compare 5 of 5 failed, first at line 1 column 36, scenario time-out; 22 passed, 2 failed |
| Verilator run with a 200 s wall-clock limit | `netlist run: time-out after 200 s`, 0 passed, 1 failed |

## Not checked

Verilator has no unknown values, so the unknown-value checks only mean something under Icarus, which was not run to the end. In the 0.2 ms that it ran, Icarus reported no failure through reset, PLL lock, the ID read and the first black lines of every port, with every control pin known. The simulation has no delays, so it checks the logic of the netlist and not its timing. The PLL models have no lock time, jitter or phase shift (a phase setting stops the run), and the DP16KD model follows the two modes of Yosys's mapping, true dual port at 18 bits and pseudo dual port at 36 bits, and stops on any other.

At the pins the frame starts D + 16.09 to D + 16.97 pixel clocks after the SAV of line D over all runs. The testbench removes the input register (one source clock) and the output register (one pixel clock) of scl_top before it applies the specification's 16 clocks, which leaves D + 14.6 to D + 15.5 at the core. The specification did not then say whether its bound applies at the pins. It now gives the bound at the pins, D + 17.5 pixel clocks (specification, Start events), which every figure above meets.

## Short four-state run

`make tb-netlist-4state` runs the same testbench in Icarus with `+lines=2
+transfers=3`: power-up, reset, the ID read, the first three register
transfers (12 writes), a STATUS read and the first two lines of every port,
with the unknown-value checks of the full run on every pixel clock of every
port, every oscillator edge and every MISO bit of a read. Frames are not
compared in so short a run, so the compare, latency, alignment and status
counter groups do not report. On the netlist of 43c3c8b (RTL of cff8053):

```
12 register writes in 3 transfers done at 79.185 us
STATUS 00000808
PASS unknown values: 53962 checks, 0 failed
port 0: 4 lines ... port 7: 2 lines
netlist speed: 0.089 ms simulated in 1291 s, 0.07 us a second, 6 engine cycles a second
netlist: 12 passed, 0 failed
```

Synthesis took 4 minutes, iverilog 30 minutes and the run 21.5 minutes, with
the machine loaded by about 20 other jobs. The same run on the RTL scl_top
passed all 12 groups, and a copy of the RTL whose frame
sync output registers take a floating input failed the unknown-value group
and every port's line group.

What this run covers is reset, PLL lock in the models, SPI framing, register
writes and reads, and the black frames that every port starts after reset.
The 44-hour run of `make tb-netlist-icarus` would add the lock of both
channels, real rows on every port and the status counters four-state, which
only the two-state Verilator run covers.

## Four-state run through lock

`make tb-netlist-lock` runs the synthesized scl_top four-state in Icarus from
power-up through reset, SPI programming and the lock of both channels to real
rows on the 192x108 sources, compares one kept frame of every port with the
model, and reads STATUS, IRQ_STATUS, IRQ_ENABLE and the nine counters of each
channel back over SPI after reset, after the commits and after a kept frame
of each channel. Every channel must first send one black frame of the reset
geometry (16.0 ms) before a commit reaches its ports, so the run lasts about
17 ms whatever it does. Icarus spends nearly all its time on the engine and
source clocks, so the run starts the engine PLL's reference and both sources
late, as on a board whose oscillator branch and receivers come up after the
reset. The channel registers and commits are written while they are stopped
(a commit stays pending while its source sends nothing), the engine
reference starts so that the coefficient writes, which are lost while the
engine domain is in reset, end at 15 ms, and the sources start then. The
pixel PLL and the register clock run from power-up, and the unknown-value
checks run from the reset release to the end. Icarus runs a flat form of the
netlist (tests/netlist/flat_netlist.py), whose cells tests/netlist/check_flat.py
first checks against Yosys's models.

On the netlist of the release 1.3 RTL (eee50ae, synthesized again in a
checkout that holds the new testbench):

```
port 0: source frame 5 matched, 72 lines, started at 16633.638 us, kept
ch0 frame start at the pins D + 16.17 to D + 16.17 pixel clocks
ch1 frame start at the pins D + 16.10 to D + 16.10 pixel clocks
PASS status registers: 63 checks, 0 failed
PASS unknown values: 10677476 checks, 0 failed
netlist: 24 passed, 0 failed
netlist speed: 17.070 ms simulated in 2964 s, 5.76 us a second, 518 engine cycles a second
```

With synthesis, flattening and compiling, the target took 56 minutes on the
loaded machine. Every port's line, compare, latency and alignment groups
passed, and the longest gap between two unknown-value checks of a port's line
valid and frame sync was 13.5 ns.

It was seen to fail on two planted inputs, each run on the netlist of the
RTL of bd22209 with the testbench of 77014aa:

| Planted input | Result |
|---|---|
| one expected word of port 6 changed in a copy of the case | `FAIL port 6 compare ... 1 samples differ, first at line 3 column 10: 7e7f, expected 7e7e`, 23 passed, 1 failed |
| output flip-flops given an undriven data input in a copy of the netlist (tests/netlist/plant.py) | `FAIL unknown values at 1.056 us: port line valid or frame sync unknown`, then the status words and a scenario time-out, 15 passed, 9 failed |

What only the 44-hour `make tb-netlist-icarus` would add is the whole
register file written at 6.75 MHz with every source running from power-up,
and the four-state run of the engine and capture through the reset frame.
It was not run.

### Speed, netlist form and the scenario of the 44-hour run

Before choosing the scenario we measured the first flat form, with every
flip-flop group assigned on each clock edge, in 120 us windows with clocks
held off by `+engine_us` and `+source_us`:

| Clocks running | Rate |
|---|---|
| all | 0.85 us a second |
| pixel and engine PLLs, sources stopped | 0.87 us a second |
| pixel PLL and sources, engine stopped | 14.6 us a second |
| pixel PLL only | 26 us a second |

The engine clock cost nearly everything although only about 19 of its 36,728
flip-flops changed per cycle while idle. perf put the time in loads of
single-bit nets on every edge, so the flat form now wakes a group only after
one of its inputs has changed. That took the idle engine to 8.5 us a second
and the pixel and register domains alone to about 45. The lock run at
255752a, by phase (2,321 s in all, machine loaded):

| Phase | Simulated | Wall |
|---|---|---|
| pixel and register domains, reads and channel writes | 0 to 4.41 ms | 100 s |
| engine idle, coefficient writes | 4.41 to 15.0 ms | 1,391 s |
| sources running, channels locking | 15.0 to 16.5 ms | 303 s |
| both channels running | 16.5 to 17.07 ms | 527 s |

The block RAM models read on every engine edge and took about 30% of the idle
engine's time in a test build without them, which is where a further saving
would come from. No Icarus option other than `vvp -n` was tried. Leaving out
the coefficient phases that the short case never reaches was weighed and not
done: its ratios reach 37 to 64 phases a rendition, which would have cut the
coefficient writes only from 10.6 to 8.8 ms.

The flat form was compared with the netlist of write_verilog three ways.
check_flat.py found 0 differences in 302,400 comparisons over the 1,028 LUT4
settings, the carry setting and the 15 flip-flop kinds of the netlist, and it
failed on two planted converter faults (an x select that keeps the low input,
302,384 differences, and a group that waits for its inputs twice, 38,143).
The short run (`+lines=2 +transfers=3`) of both forms gave identical value
changes on every port pin, irq_n and spi_miso, except spi_miso at x instead of
z until the first transfer in the write_verilog form. Yosys's TRELLIS_IO sets
its output enable in an `always @(*)` block that first runs when spi_cs_n
changes, so the flat form writes the buffer as a continuous assignment. The
first lock run, whose MISO check sees every oscillator edge, failed on exactly
that x (54 failures from 1.019 us). That run also expected source clean in
the final STATUS, which the specification sets only while a channel is
unlocked (Lock and frame signals), so the final mask now wants 0x0909. The
short run took 25 s on the flat form against 414 s, after 1,463 s and 3.6 GB
of compiling against about 130 s.

The scenario of `make tb-netlist-icarus`, with the sources and the engine
running from power-up and the whole register file written from 3 us, ran on
the flat form at 255752a (`make tb-netlist-icarus NETLIST_DIR=build/netlist-flat
NETLIST_V=build/netlist/lock/scl_top_flat.v`):

```
2070 register writes in 407 transfers done at 11.367 ms
port 4: source frame 49 matched, 72 lines, started at 16704.605 us, kept
ch0 LATE 0 0 0 0 OVERRUNS 0 BUSY 4777 FRAME_CYCLES 31026 TIMING_ERRORS 3456 FRAMES 49
ch1 LATE 0 0 0 0 OVERRUNS 0 BUSY 13594 FRAME_CYCLES 31032 TIMING_ERRORS 3564 FRAMES 50
PASS unknown values: 10615822 checks, 0 failed
netlist: 24 passed, 0 failed
netlist speed: 17.098 ms simulated in 3150 s, 5.43 us a second, 489 engine cycles a second
```

So the start-up with every source running through the reset frame has now
been run four-state, on the flat form. What the 44-hour run would still add
is the same scenario on Yosys's own cell models, which check_flat.py and the
short run compare with the flat form cell by cell and at the pins. Its
counters are only printed, not checked, by that scenario.

At 255752a the netlist copy of tests/netlist/plant.py (irq_n and port 5's
frame sync register on an undriven input, port 7's ODDR clock stopped, a
FRAMES bit undriven, and bits of FRAME_CYCLES, BUSY, LATE0, OVERRUNS,
TIMING_ERRORS, set error, IRQ_STATUS and IRQ_ENABLE tied to 1) also failed
each status check that it aims at, among them `ch0 FRAMES X`, `ch1
FRAME_CYCLES 31095, a source frame is 31031.9 engine cycles`, `ch1 BUSY
1052203 of FRAME_CYCLES 31095` and `port 7 line valid and frame sync not
checked for unknown values throughout`. The run with the changed expected
word, repeated at 255752a, failed only its port 6 compare, and read BUSY of a
kept frame (45.3% and 43.8%). At 77014aa it had read the frame that port 0
ran alone (15.4%), which led to the wait in d8b3edd. `make tb-netlist-4state`
with the new testbench passed its 12 groups in 466 s. `make tb-netlist` was
not run with it.

## Release 1.4

The three netlist targets ran on the synthesized netlist of 5ac97e4 from a
fresh clone, beside eight place and route runs, with the testbench that the
lock run brought in. `make tb-netlist` had not run with that testbench
before.

| Target | Time | Result |
|---|---|---|
| `make tb-netlist` | 28 min | 24 passed, 0 failed, 17.098 ms simulated in 1,127 s, frame start at the pins D + 16.43 to D + 16.75 (ch0) and D + 16.09 (ch1) pixel clocks |
| `make tb-netlist-4state` | 40 min, 28 of them compiling | 12 passed, 0 failed, 56,906 unknown-value checks, 0.094 ms simulated in 683 s |
| `make tb-netlist-lock` | 72 min, with the cell check and the flat form | 24 passed, 0 failed, 10,677,476 unknown-value checks, 17.070 ms simulated in 4,136 s, frame start at the pins D + 16.17 (ch0) and D + 16.10 (ch1) pixel clocks |

None of the three reaches a frame start that cuts a header group, which only
the core testbench steers (`tb-header-cut`).
