# Engine out-of-context timing

The engine of one channel (scl_engine with its three lanes, 72 multipliers and
51 block RAMs) was placed and routed on its own at 120 MHz, a third above its
90 MHz clock, to leave room for the full device where two engines share the
multiplier rows and the RAMs are spread over the die. With `--out-of-context`
the I/O are not placed, so only register-to-register paths inside the engine
are timed.

## Commands

```
sh flow/ooc_engine.sh build/engine/final 1            # synthesis, then seed 1
sh flow/ooc_engine.sh build/engine/final 2 &          # further seeds reuse the netlist
sh flow/ooc_engine.sh build/engine/final 3 static &   # static placer instead of HeAP
```

The script runs these two tools, and the pre-pack script only calls
`ctx.addClock("clk", 120)`:

```
yosys -p "read_verilog rtl/scl_engine_ram.v rtl/scl_engine_lane.v rtl/scl_engine.v
          synth_ecp5 -top scl_engine -json engine.json; tee -o stat.txt stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --json engine.json \
  --pre-pack flow/ooc_engine.py --placer heap --seed N
```

Run the first seed of a fresh folder alone, because the seeds share its
synthesis output.

## Utilization

Final RTL, yosys `stat` and the nextpnr report of seed 1.

| Cell | Count | Device |
|---|---|---|
| LUT4 | 4,192 | |
| TRELLIS_COMB (nextpnr) | 7,542 | 83,640 |
| TRELLIS_FF | 8,506 | 83,640 |
| TRELLIS_DPR16X4 (vertical coefficient registers) | 210 | |
| DP16KD | 51 | 208 |
| MULT18X18D | 72 | 156 |
| ALU54B | 0 | 78 |

The 51 block RAMs are 15 coefficient memories (5 per lane, 512 x 30) and 36
context RAMs (18 slot banks of 1024 x 36, two each). Every product is an
18 x 18 multiplier fed by registers, and yosys maps all 72 of them to
MULT18X18D without any ALU54B or LUT multiplier.

## Results

Fmax in MHz at the end of routing, HeAP placer unless noted. A dash is a seed
that was not run.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| First version | 126.71 | 131.04 | 110.05 | - | - |
| 1: own operand registers for the vertical multipliers | 138.93 | 142.01 | 142.76 | 142.31 | 127.19 |
| 2: no read-write bypass on the RAMs | 117.43 | 128.85 | 151.17 | - | - |
| 3a: own coefficient registers for the horizontal multipliers, extra product register | 117.92 | 141.50 | 115.55 | 120.64 | 110.85 |
| 3a, static placer | 133.03 | 151.98 | 122.80 | 138.50 | 144.93 |
| 3b: as 3a without the extra product register (final) | 115.53 | 129.37 | 143.25 | 145.88 | 143.99 |
| 3b, static placer | 132.10 | 152.09 | 133.39 | - | - |
| 3b, same logic with other register names | 141.72 | 117.88 | 140.27 | 143.20 | 121.33 |
| 3b, same logic with other register names, static placer | 144.86 | 134.10 | 143.02 | - | - |

Two probes of 3a were also run. A HeAP timing weight of 40 gave 123.64,
140.96, 141.74 and 115.81 MHz on seeds 1, 2, 3 and 5. Putting the RAM bypass
logic back gave 146.28, 148.28 and 140.21 MHz on seeds 1, 3 and 5.

## Cause and fix

The first version failed on seed 3 at 110 MHz. Its worst path ran from the
horizontal chroma result of lane 1 into a vertical multiplier and out to a
product register 47 rows away, because one `h` register fed six or four
multipliers on different DSP rows and the top-level vertical coefficients fed
all three lanes:

```
clk-to-q  0.40  0.40 Source g_lane[1].u_lane.h_c_TRELLIS_FF_Q.Q
routing   2.95  3.35 Net g_lane[1].u_lane.h_c[0] (66,19) -> (54,58)
logic     3.07  6.41 Source ...g_vmul_c[1]...MULT18X18D_P9.P13
routing   2.67  9.09 Net ...g_vmul_c[1].p_TRELLIS_FF_Q_DI[13] (54,58) -> (54,11)
```

We gave every vertical multiplier its own copy of `h` and each lane its own
copy of the vertical coefficients (stage 9), kept apart in synthesis with
`(* keep *)` on their always blocks. All five seeds then passed, and the worst
path moved to the coefficient RAM output (4.26 ns clock-to-out) through a LUT
that yosys adds to emulate read-during-write behaviour.

That LUT and its registers (about 1,100 LUTs and 1,400 flip-flops in all) are
not needed, because a context word is never read and written on the same edge
in legal use and the interface allows any mix of old and new coefficients. The
RAM carries `(* no_rw_check *)` now. Without that logic the placer started to
leave both registers of a horizontal multiplier together, far from the
multiplier, so the path paid two long routes (seed 1, 117 MHz):

```
clk-to-q  0.40  0.40 Source g_lane[0].u_lane.coef_c_TRELLIS_FF_Q_38.Q
routing   2.65  3.05 Net lane_coef_c[38] (40,16) -> (69,34)
logic     3.07  6.11 Source ...g_hmul_c[3]...MULT18X18D_P9.P12
routing   2.40  8.52 Net ...g_hmul_c[3].p_TRELLIS_FF_Q_DI[12] (69,34) -> (40,16)
```

The coefficient register of lane 0 also fed the vertical loads, so we split
it into a multiplier copy with a single load and a load copy that only takes
header reads. An extra register behind each horizontal product (3a) made
things worse on three of five seeds. The path is the same on all of them, a
multiplier whose input and output registers sit next to each other 40 rows
away. The static placer puts the product register next to the multiplier and
passed all five seeds. We dropped the extra product register again (3b).

The final RTL meets 120 MHz on seeds 2 to 5 with HeAP and on every static
seed. Seed 1 with HeAP stops at 115.5 MHz on the same kind of path, still
2.4 ns inside the 11.1 ns of the real 90 MHz clock:

```
clk-to-q  0.40  0.40 Source g_lane[0].u_lane.taps_c3_TRELLIS_FF_Q_27.Q
routing   2.64  3.04 Net g_lane[0].u_lane.taps_c3[27] (41,18) -> (69,34)
logic     3.07  6.11 Source ...g_hmul_c[3]...MULT18X18D_P9.P1
routing   2.55  8.66 Net ...g_hmul_c[3].p_TRELLIS_FF_Q_DI[1] (69,34) -> (41,18)
```

The same logic under other register names failed on a different seed, so the
pass or fail of one HeAP seed is placement noise around this one structure
and no longer a property of the RTL. A register in front of and behind every
multiplier is already there, and a wire between them has the same length
wherever the placer puts the register along it, which is why HeAP has no
reason to move it next to the multiplier. For the full device we recommend
the static placer, or the multiplier's own input and output registers if
direct instantiation of MULT18X18D is accepted.

## One flop a row

The routed placements of release 1.1 showed engine signals that reach a
lane's RAMs from logic, or from one flop whose loads sit in several RAM and
multiplier rows. The coefficient RAM addresses came from the rendition
register through the phase memory and a multiplexer (10.40 ns on seed 1 of
9c0bfd1, 11.20 ns on seed 2 of 770a3e2), synthesis had merged the three
lanes' context address registers into one that fed all 36 context RAMs
(8.95 ns on seed 7), and the header load flag, the coefficient write and the
stage 11 slot bank flags were shared by a lane's RAMs or by all three lanes.

Every coefficient RAM now takes its address from a register of its own at
stage 1. We form the address from the command at the engine ports, read the
phase memory with the command's own rendition, and pass on a load one command
ahead directly, because the memory takes a load at stage 1. Each slot bank
keeps its own read and write context address, each coefficient RAM its own
header load flag, each lane its own coefficient write, stage 11 flags and
chroma routing, and the band buffer outputs come once a port. No stage moved,
so a command still takes 14 cycles to bo_* and the context words are still
read at 9 and written at 12. The engine unit test passes unchanged, and with
the passed-on load removed it fails 87 of 338 checks on seed 1.

```
sh flow/ooc_engine.sh build/ooc/engine 1 static     # then 2 static, 2 (HeAP)
```

| Placer, seed | cff8053 (MHz) | 54deb57 (MHz) |
|---|---|---|
| static, 1 | 139.96 | 126.82 |
| static, 2 | 123.84 | 142.27 |
| HeAP, 2 | 161.71 | 146.63 |

| Resource, static seed 1 | cff8053 | 54deb57 |
|---|---|---|
| TRELLIS_COMB | 4,478 | 4,619 |
| TRELLIS_FF | 8,253 | 9,120 |
| TRELLIS_RAMW | 12 | 6 |

Before the change the HeAP seed 2 path ran from the header index through
the phase memory and three LUTs to a chroma RAM address (6.18 ns). After it,
the worst paths are the multiplier register placement described above (static
seed 1, 7.89 ns, a product register 32 columns from its multiplier) and a
coefficient RAM output to its multiplier register (HeAP seed 2, 6.82 ns).
Seeds 3 to 5 were not run on this version.

## One copy a lane of the address command

On the lane-row floorplan the worst engine path of seed 3 of 66150c2 ran
from the sequencer's command register through the phase-memory read logic,
which synthesis had shared between the three lanes, to lane 0's address
register (11.18 ns, 9.58 ns of it routing, runs/margin_closure.md). Each
lane now takes its own registered copy of the command's header, rendition,
bank and load fields from the sequencer, and keeps its own stage 1 copies
and phase memory logic. No stage moved, and the engine unit test passes
unchanged.

```
sh flow/ooc_engine.sh build/ooc/engine 1 static     # then 2 static, 2 (HeAP)
```

| Placer, seed | 54deb57 (MHz) | 775c313 (MHz) |
|---|---|---|
| static, 1 | 126.82 | 152.44 |
| static, 2 | 142.27 | 161.86 |
| HeAP, 2 | 146.63 | 151.10 |

| Resource, static seed 1 | 54deb57 | 775c313 |
|---|---|---|
| TRELLIS_COMB | 4,619 | 4,567 |
| TRELLIS_FF | 9,120 | 9,157 |
| TRELLIS_RAMW | 6 | 6 |

The worst path of static seed 1 now starts at lane 1's luma multiplier
coefficient register (mul_coef_y, 2.19 ns to a multiplier 37 columns away).
Seeds 3 to 5 were not run on this version.

## Not checked

The full device was not placed, so the effect of the second engine and of the
other units on the multiplier rows is open. Hold time is not reported by
nextpnr for this run. The multiplier registers inside the MULT18X18D are not
used, because yosys does not infer them and the multipliers are written as
plain `*`. They would pin the registers to the multiplier and remove the
double long route seen above.
