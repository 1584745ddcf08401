# Out-of-context timing of the sequencer and scheduler

scl_sequencer, with scl_scheduler inside it, was placed and routed on its own in
the LFE5U-85F, CABGA554, speed grade 8. The engine clock was constrained to
120 MHz, a third above its 90 MHz, so that the unit keeps some margin once it
shares the die with the engines.

    flow/ooc_sequencer.sh build/seq/ooc_final_1 1     # seeds 2 and 3 the same way

which runs

    yosys -p "read_verilog rtl/scl_scheduler.v rtl/scl_sequencer.v; \
        synth_ecp5 -top scl_sequencer -json sequencer.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json sequencer.json --pre-pack flow/ooc_sequencer.py --seed 1

with `ctx.addClock("clk", 120)` in flow/ooc_sequencer.py.

## Result

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 135.5 | vertical decode (dec_diff) to the command bundle |
| 2 | 138.7 | band commit enable to rows_done of one rendition |
| 3 | 133.3 | band commit enable to band_rows of one rendition |

| Resource | Used |
|---|---|
| TRELLIS_COMB | 6,855 |
| TRELLIS_FF | 3,632 |
| TRELLIS_RAMW (distributed RAM for the per-rendition state) | 45 |
| DP16KD | 0 |
| MULT18X18D | 0 |

Synthesis gives 3,871 LUT4 and 1,092 CCU2C. The scheduler synthesized alone
takes 568 LUT4 and 337 CCU2C. No multiplier is used. The frame setup computes
(height - 1) x v_step, the split column and the ring base of the first row
with shift-and-add loops, and every position is kept in an accumulator.

## How we got there

The first route reached 95.2 MHz. Yosys also warned about drivers conflicting
with a constant, because one loop integer was shared by a combinational and a
clocked block, so each block now has its own loop variable or a genvar.

Each following run moved one decision off the critical path. The reload mark
(the row starting on a virtual row, the band row whose slot bank it takes, and
the write of the reload mask) was registered in two steps, since it is only
needed at the end of the tile row. The rows-per-band count at the band commit
was taken from flags registered during the last tile row and counted as a
thermometer code. The scheduler got one more register stage for the deadline
keys and the buffer occupancy. Each stage is labelled with the tag of its
oldest input, so a stale answer is still refused, and the worst tile switch
went from 7 to 8 cycles. The band commit is now enabled from one flop instead
of a state decode, and the end of a tile row is predicted a cycle ahead.
When the specification moved the bands to start at the first virtual row, the
frame setup had to find the last band from vhi, vlo and the source height in
one cycle, and that step now takes two.

| Change | Worst path after it | Fmax, seed 1 (MHz) |
|---|---|---|
| First route | reload mark into the reload mask enable | 95.2 |
| Reload mark registered | row count into band_rows at the commit | 87.0 |
| Count flags registered during the last row | scheduler key select into the pairwise compare | 118.3 |
| Scheduler stage added | start row into the reload offset (seed 2 at 118.6) | 126.9 |
| Start row registered | commit enable decode (seed 2 at 114.7) | 121.4 |
| Commit enable and last-band flag registered | tile row end condition | 119.8 |
| Row end predicted a cycle ahead | band commit enable | 131.5 (126.7, 134.5) |
| Bands counted from the first virtual row | frame setup, last band from vhi and vlo | 124.2 (123.6, 123.2) |
| Last band setup split over two cycles | vertical decode, band commit enable | 135.5 (138.7, 133.3) |

## Restore in the pick cycle

The whole design's engine clock was limited by the sequencer's tile restore
and setup enables once the unit was spread over its side
(runs/pnr_closure.md). After the restore selection moved into the pick cycle,
the setup arithmetic lost its frame-start gate and the column enables came
from a flop (f494998), the unit alone gave 164.39 MHz at 120 MHz with the
static placer on seed 1 (`sh flow/ooc_sequencer.sh DIR 1 static`). Other
seeds and HeAP were not run on this version.

## One flop a row

The routed placements of release 1.1 showed the engine reset copy of the
sequencer driving 359 flops over seven RAM and multiplier rows (10.15 ns to
a command register on seed 6 of 9c0bfd1) and the scheduler's pick driving
207 restore multiplexers over five to six rows. The sequencer now takes its
reset through nine registers, one for each group of flops (control, command
outputs, each rendition's band state, command pipeline, counts, scheduler),
so it leaves reset a cycle after the other engine units. The first stage of
the command pipeline is reset whole, so its outputs are still known ten
cycles into reset. The scheduler gives three more copies of its pick, one for
each group of restore registers. The sequencer unit test's check for unknown
outputs after reset failed on all three cases before the first stage was
reset whole, and passes now with every other check unchanged.

```
sh flow/ooc_sequencer.sh build/ooc/seq 1 static     # then 1 (HeAP)
```

| Placer, seed | cff8053 (MHz) | 54deb57 (MHz) |
|---|---|---|
| static, 1 | 171.41 | 160.23 |
| HeAP, 1 | 156.62 | 159.03 |

| Resource, static seed 1 | cff8053 | 54deb57 |
|---|---|---|
| TRELLIS_COMB | 6,797 | 6,828 |
| TRELLIS_FF | 4,235 | 4,248 |

Seeds 2 and 3 were not run on this version.

## One copy a lane of the address command

The sequencer now gives the engine three registered copies of the command's
header, rendition, bank and load fields, one for each lane, beside the
command itself (14 flip-flops each, kept apart in synthesis). The unit test
checks on every cycle that each copy equals the command's fields.

```
sh flow/ooc_sequencer.sh build/ooc/seq 1 static     # then 1 (HeAP)
```

| Placer, seed | 54deb57 (MHz) | 775c313 (MHz) |
|---|---|---|
| static, 1 | 160.23 | 160.13 |
| HeAP, 1 | 159.03 | 151.72 |

| Resource, static seed 1 | 54deb57 | 775c313 |
|---|---|---|
| TRELLIS_COMB | 6,828 | 6,811 |
| TRELLIS_FF | 4,248 | 4,277 |

Seeds 2 and 3 were not run on this version.

## Not checked

The run sets no input or output delays, so paths from the input ports (the cfg
inputs, rows_written, played, port_running) and to the outputs are not
constrained. In the channel the inputs come from the active register copy and
from synchronizer flops, and every output leaves a flop. Hold time is not reported by this run. The unit has
not been placed next to the engines, whose multiplier and block RAM rows set
the real placement.
