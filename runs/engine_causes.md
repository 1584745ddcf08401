# Causes of the engine-clock misses

Release 1.1 (9c0bfd1) routed on seeds 1, 6, 7 and 8 and met the engine clock
on all four, with 0.3% to 9% to spare. Seeds 2 to 5 never routed. The two
netlists before it (770a3e2 and b52b4cf) routed on seven of eight seeds and
missed the engine clock on two seeds each. This record sorts the
engine-clock (clk_eng) paths of those runs into kinds of cause, so that each
fix of release 1.2 can be traced to the paths it removes. No place and route was run for it.

## How the paths were read

nextpnr's report gives one critical path per clock, so each routed design was
read again and written out as SDF, and flow/cause_table.py traced every
engine-clock path in it. The worst path it traces equals the report's critical
path to the picosecond on all twelve routed runs, and every endpoint that the
report's detailed timing puts at or above the listed paths agrees with it
within 0.02 ns. About one endpoint in a thousand differs, by up to 0.02 ns on
some carry and LSR arcs and by up to 1.69 ns on paths of 3 ns or less into
the window-width registers. The bits of one bus count once, at their worst
bit, so "ten paths" are ten different register pairs.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json routed.json --lpf constraints/scl.lpf \
  --no-pack --no-place --no-route --timing-allow-fail --sdf routed.sdf
python3 flow/cause_table.py paths --label seed1 --sdf routed.sdf --report report.json \
  --placement placement.json                       # ten worst, 9c0bfd1
python3 flow/cause_table.py paths ... --failing --paths 60   # 770a3e2 and b52b4cf
python3 flow/cause_table.py router nextpnr.log ...
python3 flow/cause_table.py density placement.json ...
```

The runs are those of `make -k -j4 pnr-seeds` on 9c0bfd1 (seeds 1 to 4), on
the same netlist with `SEED=5 OTHER_SEEDS="6 7 8"`, and on 770a3e2 and
b52b4cf (seeds 1 to 4), and seed 2 of 9c0bfd1 routed without
`--tmg-ripup` (the same Makefile with that option removed). A path takes the
first kind that fits, in the order d, c, b, a. A long route is one of at
least 2 ns.

- (d) Two long routes meet at cells placed at least 20 tiles off the line
  from their driver to their loads (the detour is at least twice the direct
  distance plus 20 tiles). RAM and multiplier sites are excluded.
- (c) A long route on a net of fanout 32 or more that ends at a CE or LSR pin,
  or leaves a reset copy of the engine domain.
- (b) The path starts at a block RAM output or passes through a multiplier.
- (a) A long route joins two units (sequencer, scheduler, engine, lane k,
  stripe, channel registers, reset copies and so on).
- Paths that fit none of these are logic inside one unit.

## Causes by kind

| Kind | 9c0bfd1, worst ten of seeds 1 / 6 / 7 / 8 | 770a3e2 failing, seeds 2 / 3 | b52b4cf failing, seeds 2 / 3 | Worst delay |
|---|---|---|---|---|
| (a) net between two units | 3 / 0 / 1 / 1 | 1 / 0 | 0 / 0 | 11.20 ns (770a3e2 seed 2), 10.69 ns on 9c0bfd1 |
| (b) RAM or multiplier output | 2 / 2 / 6 / 2 | 0 / 0 | 0 / 1 | 11.11 ns (b52b4cf seed 3), 11.08 ns on 9c0bfd1 |
| (c) high-fanout enable or reset | 0 / 4 / 0 / 1 | 0 / 0 | 0 / 0 | 10.83 ns (9c0bfd1 seed 6) |
| (d) cell far from its neighbours | 1 / 1 / 0 / 5 | 0 / 1 | 1 / 2 | 13.32 ns (b52b4cf seed 2), 10.88 ns on 9c0bfd1 |
| (e) router2 overuse grew again | seeds 2, 3, 4, 5 | none | seed 4 | no routed design |
| logic inside one unit | 4 / 3 / 3 / 1 | 0 / 0 | 0 / 0 | 10.69 ns (9c0bfd1 seed 8) |

The engine period is 11.110 ns. On 770a3e2 one endpoint failed on seed 2 and
two on seed 3, and on b52b4cf one on seed 2 and twelve (three register pairs)
on seed 3. Seeds 1 and 4 of both netlists met the engine clock, so they add no
failing path. The worst path of 770a3e2 seed 1 (11.06 ns, met) is of kind (c).

(a) The engine's rendition register (rend1) feeds the phase LUT RAM and the
address logic of each lane, and the lane's luma and chroma RAM addresses leave
the engine from logic, not from a flop.

```
9c0bfd1 seed1 10.40 ns  engine.rend1 -> lane 2 u_luma2 ADB8
  3.04 ns  chroma_addr[16]  engine (25, 69) -> engine (28, 64)  flop, fanout 76
  4.14 ns  luma_addr[21]    engine (28, 66) -> lane 2 (26, 22)  logic
770a3e2 seed2 11.20 ns  same path, luma_addr[4] 2.82 ns from (35, 45) to lane 0 (37, 22)
9c0bfd1 seed7  9.52 ns  lane 0 addr9[9] (13, 69) -> lane 2 g_slot[0].u_ctx ADB13 (33, 70), 8.95 ns, fanout 37
```

(b) On 9c0bfd1 the multiplier paths run from a coefficient register to a
multiplier in another DSP row and back to the product register, and the RAM
paths from a stripe bank to its window register.

```
seed6 11.08 ns  lane 0 mul_coef_y (32, 29) -> MULT (32, 58) 4.46 ns -> p flop (32, 61) 3.15 ns
seed8 11.01 ns  lane 2 mul_coef_c (13, 75) -> MULT (13, 10) 4.64 ns -> p flop (13, 16) 2.90 ns
seed1 10.88 ns  stripe g_bank[6] DOB17 (24, 22) -> window[6] (24, 83) 6.62 ns
b52b4cf seed3 11.11 ns  lane 0 g_vmul_y[4] MULT (69, 10) -> p flop (69, 77) 4.88 ns
```

(c) The engine reset copies and the window fill enable are single nets across
most of a channel's region.

```
9c0bfd1 seed6 10.83 ns  rst_eng[2] (53, 27) -> sequencer cmd_col LSR (38, 77)  10.15 ns, fanout 359
9c0bfd1 seed6 10.73 ns  stripe fill_en LUT (105, 41) -> window[6] CE (96, 62)  8.99 ns, fanout 32
9c0bfd1 seed8 10.42 ns  cfg_rst_eng[2] (120, 7) -> line_len_e LSR (61, 84)  9.73 ns, fanout 183
770a3e2 seed1 11.06 ns  load_e[2] (114, 6) -> out_width_e CE (74, 66)  10.67 ns, fanout 183 (met)
```

(d) These cells sit far off the line from their driver to their loads. The
logs do not say whether the analytic placer or the legaliser put them there.
All five on 9c0bfd1 seed 8 are the rend1 path of kind
(a), with the phase LUT RAM and address LUTs placed about 50 rows from both
ends.

```
b52b4cf seed2 13.32 ns  lane 1 g_slot[0] new_chroma carry chain (119, 83) to (120, 81),
                        its flops prod_c11 and word12 both at (60, 20), 5.65 + 5.64 ns
770a3e2 seed3 11.12 ns  sequencer start_band LUT (92, 12), neighbours (72, 52) and (72, 29), 4.45 + 2.21 ns
9c0bfd1 seed1 10.78 ns  sequencer rend_hot LUT (82, 23), neighbours sc_rend (67, 62) and (82, 76), 3.68 + 6.23 ns
9c0bfd1 seed8 10.88 ns  engine g_phase[0] and g_addr[0] (117, 80) to (105, 81), neighbours (117, 32) and (102, 22)
```

Logic inside one unit is the stripe's low_tenths divider (last_word through
two carry chains, 9.50 to 10.35 ns), the stripe's edge_hot to edge_y select
(7.15 ns from a flop of fanout 32), the stripe's bank read address, and three
sequencer paths from init_rend or the engine reset copy through several
levels of logic.

(e) router2 logs only counts per iteration (overused wires, failing arcs as
tmgfail), with no location and no net names, so the logs cannot say where the
overuse sat. The placements do not point anywhere either. The densest 6 x 6
tile windows hold 431 to 466 placed cells on every seed, routed or not, with
the 99th percentile at 387 to 400, and the placer's estimate of the engine
clock (76.08 to 94.81 MHz on the diverged seeds, 80.68 to 88.74 MHz on the
routed ones) does not separate the two groups.

## Timing-driven rip-up

router2 counts the arcs that fail slack from the first iteration and reroutes
their nets, and the log has no line of its own for the start of the rip-up, so
the first iteration with failing arcs is taken as the start. Entries are
overused wires / failing arcs at that iteration.

| Seed | Placer estimate | First failing arcs | Iteration 20 | Iteration 50 | Fewest overused | Last | Without rip-up |
|---|---|---|---|---|---|---|---|
| 1 | 80.68 | 1 (24 arcs) | 207 / 0 | 6 / 0 | 0 at 75 | routed, 91.87 MHz | not run |
| 2 | 84.90 | 24 (1 arc) | 373 / 0 | 57 / 13 | 1 at 119 | 20,160 / 6,797 at 337, time limit | routed at 110, 78.72 MHz |
| 3 | 76.08 | 1 (42 arcs) | 3,486 / 51 | - | 3,422 at 18 | 29,560 / 6,133 at 44, time limit | 3,235 at 18, 19,950 at 39, running |
| 4 | 94.81 | 35 (5 arcs) | 488 / 0 | 493 / 0 | 237 at 30 | 22,903 / 5,696 at 86, time limit | 237 at 30, 13,883 at 79, running |
| 5 | 80.82 | 9 (5 arcs) | 1,500 / 0 | 11,022 / 1,367 | 1,500 at 20 | 23,753 / 4,178 at 56, stopped | 1,158 at 25, 16,461 at 58, running |
| 6 | 88.74 | 9 (2 arcs) | 301 / 0 | 23 / 0 | 0 at 116 | routed, 90.28 MHz | not run |
| 7 | 87.23 | 2 (12 arcs) | 243 / 0 | 24 / 0 | 0 at 76 | routed, 98.37 MHz | not run |
| 8 | 85.29 | 5 (5 arcs) | 153 / 0 | 4 / 0 | 0 at 66 | routed, 90.85 MHz | not run |
| b52b4cf 4 | 84.22 | 7 (6 arcs) | 537 / 0 | 108 / 0 | 79 at 61 | 12,786 / 3,423 at 113, stopped | not run |

The runs without `--tmg-ripup` start from the same placements (the
placement files are identical) and were still running on seeds 3, 4 and 5
when this was written. On seeds 3, 4 and 5 the overuse grew again without
rip-up as well, from about the same iteration. Seed 4 shows it best: from 237
wires at iteration 30 the run with rip-up reached 493 at iteration 50 with
failing arcs in only three of those iterations, and the run without it
reached 562. Seed 2 is the exception. With rip-up it stayed between 1 and 51
overused wires from iteration 100 to 275 and then grew to 20,160, while
without it the same placement routed at iteration 110 and missed the engine
clock at 78.72 MHz. That run, traced like the others, failed on 8 endpoints
of four register pairs, all of kinds seen above but with longer routes:

```
12.70 ns  stripe edge_hot -> edge_y, 9.83 ns from a flop of fanout 32     (inside one unit)
12.41 ns  engine rend1 -> lane 0 u_chroma0 ADB10, chroma_addr[5] 7.58 ns  (a)
11.66 ns  stripe fill_en -> window[12] CE, 10.38 ns, fanout 32            (c)
11.50 ns  stripe g_bank[3] -> window[3], 7.24 ns                          (b)
```

## Signals between units

These engine-domain nets pass from one unit of a channel to another on the
paths above. Rows counts the RAM and multiplier rows (block RAM at y = 22, 46,
70 and 82, multipliers at 10, 34 and 58) nearest to the net's loads.

| From | To | Signal | From a flop | Rows | Worst route |
|---|---|---|---|---|---|
| reset copies | sequencer | rst_eng[2] (fanout 358 to 360) | yes | 7 | 10.15 ns |
| cfg reset copies | channel registers | cfg_rst_eng[2] (fanout 183) | yes | 6 | 9.73 ns |
| lane 0 | lane 2 | addr9[9] into g_slot[0].u_ctx (fanout 37) | yes | 5 | 8.95 ns |
| reset copies | stripe | rst_eng[8] (fanout 149) | yes | 2 | 8.00 ns |
| running_sync | sequencer | d_sync decode (fanout 47) | no | 2 | 4.69 ns |
| engine | lane 0, 2 | luma_addr[1, 2, 4, 18, 21, 22] (fanout 3) | no | 2 | 4.25 ns |
| engine | lane 0, 2 | chroma_addr[5, 20] (fanout 2) | no | 2 | 7.58 ns (seed 2 without rip-up), 4.05 ns |
| scheduler | sequencer | sc_rend[1] (fanout 207) | yes | 5 to 6 | 3.68 ns |
| sequencer | scheduler | band_rows sum into the next_rows and next_key enables (fanout 35) | no | 2 | 2.18 ns |
| sequencer | running_sync | head_count decode (fanout 42) | no | 4 | 1.49 ns |

The set load enable load_e[2] (fanout 183, 10.67 ns on 770a3e2 seed 1) stays
inside the channel registers by this grouping, but it is the widest enable
found. Three loops through block RAM appear on these paths. The partial-sum
read-modify-write appears on b52b4cf seed 2, where the new_chroma adder feeds
word12, which writes the slot's u_ctx RAM (DIA11). The context RAM's read
address appears on 9c0bfd1 seed 7 (addr9 into u_ctx ADB13). The window fill
appears as the bank read data into the window registers (seeds 1 and 7, and
770a3e2 seed 4 at 10.91 ns, met), its enable fill_en (seed 6) and the bank
read address (seed 6).

## Not checked

Only the ten worst register pairs of each routed 9c0bfd1 seed were grouped,
so a kind that appears only below them is not counted. The kind rules are
thresholds of this script, and a path can fit more than one kind. The
router2 source that says when failing arcs are rerouted was read in the
public nextpnr repository, not in the installed nextpnr-0.11.1. The runs
without rip-up on seeds 3, 4 and 5 had not finished.
