# Pixel paths of release 1.2

On bd22209 the pixel clock (13.467 ns at its constraint) has 0.3% to 3% to
spare on seeds 1, 4 and 6, and seed 2 misses it by 0.24 ns. We read the
clk_pix paths of these four routed seeds the way the engine-clock paths of
release 1.1 were read (record "Causes of the engine-clock misses"), grouped
them by where they start and end, and looked at where each group's cells were
placed. We also looked for the route behind the smallest crossing margin,
0.78 ns on seed 2. No place and route was run for this record and no RTL was
changed.

The routed designs are those of `make -k -j4 pnr-seeds` on bd22209 (seeds 1,
2 and 4) and of `make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8"` (seed 6),
copied into a build folder of their own. The script is flow/cause_table.py as
of ca919fc.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json routed.json --lpf constraints/scl.lpf \
  --no-pack --no-place --no-route --timing-allow-fail --sdf routed.sdf
python3 flow/cause_table.py paths --clock clk_pix --label seed2 --paths 40 \
  --sdf routed.sdf --report report.json --placement placement.json
python3 flow/cause_table.py paths --clock clk_pix ... --paths 1000      # every register pair
python3 flow/timing_report.py --netlist build/synth/scl_top.json build/pnr/seed2
```

## How the paths were read

On all four seeds the worst traced pixel path equals the report's clk_pix
critical path to the picosecond (13.431, 13.707, 13.074 and 13.235 ns on
seeds 1, 2, 4 and 6). As in the engine record, a path is one register pair,
the bits of a bus count once, and each register input counts once, at the
start of its worst path. Note that the report tags a net with the launch clock
of its first arrival only, so a pin that several clocks reach can sit under a
net of another clock. The script therefore keeps every arrival at a pin and
checks that the traced one is among them. Its engine-clock output for the
four seeds at 40 paths is the same as before this change, byte for byte.

The 40 worst pairs reach down to 9.40, 10.31, 10.16 and 9.50 ns. Every
register input that the report puts at or above them was compared with the
trace, except 1, 0, 1 and 2 inputs that no pixel register reaches (the LSR of
port reset copies, released from the reset pad). The whole trace has 271 to
284 pairs a seed.

## Where the pixel logic sits

Each port's logic is not at its pins. On every seed its median tile is 46 to
60 columns in from its pins (x 50 to 56 on the left side, 66 to 80 on the
right), and the middle 80% of its cells spread over 50 to 75 rows. Its read
stage sits with its RAMs, mostly in EBR rows 70 and 82 near the die edge
(median x 7 to 21 and 87 to 112). Channel 1's active set has its median at
row 19 or 20 near the top, and channel 0's at rows 56 to 60. Channel 0's
flywheel sits at rows 36 to 41, between its active set and the capture band,
while channel 1's sits in rows 9 to 15 beside its capture and active set.

```
place ch1 port 0: pins (126, 17), port (78, 26) x 61..82 y 15..84, 446 cells
place ch1 port 0: read stage (101, 81) x 89..108 y 76..84, 909 cells, RAM rows 82 x 89..109
place ch1 active set: (79, 20) x 73..84 y 13..77, 209 cells
place ch0 flywheel: (53, 40) x 50..56 y 23..43, 311 cells                      (seed 2)
```

## Groups

Entries are the count among the 40 worst pairs, the worst delay in ns and the
share of routing in the summed delay of the group's paths. A group with no
pair among the 40 shows the worst delay of the whole trace in parentheses.

| Group | Start and end | Route | Seed 1 | Seed 2 | Seed 4 | Seed 6 |
|---|---|---|---|---|---|---|
| Line window loop | in_window, col_q or hcount to the port's own registers | loop inside the port, on channel 1 from in_window beside the read stage to the start compare beside the active set and back | 6, 13.43, 85% | 6, 13.30, 84% | 9, 12.42, 82% | 9, 12.82, 84% |
| Port to read stage | in_window, hcount, row or the written count through rd_en to the band buffer's first read registers | hop from the port to the read stage, most of whose registers sit by the EBR rows | 11, 13.26, 86% | 15, 13.71, 87% | 11, 11.75, 85% | 21, 13.23, 85% |
| Active set into port | h_start_p, out_width_p or line_len_p into the port or the read stage | net from the channel's active set across the side, all but one on channel 1 | 14, 12.00, 85% | 8, 13.07, 85% | 14, 13.07, 88% | (9.38) |
| Flywheel | frame_period_p or line_len_p through the loss and free limits, or a port's busy flag, to the flywheel | net from the active set into the flywheel, which runs out to its lock logic and back, all but two on channel 0 | 7, 11.18, 76% | 8, 12.69, 78% | 5, 11.88, 80% | 8, 11.50, 78% |
| Row and late counters | row to late_held and busy | net from the port to its late count at rows 15 to 19 | 2, 10.49, 84% | 3, 12.40, 87% | (10.00) | 2, 9.68, 82% |
| Read address | first read registers to the RAM address | hop inside the band buffer | (8.62) | (9.03) | 1, 10.80, 83% | (8.64) |
| Read data return | RAM output to the block select | inside the read stage | (7.60) | (7.83) | (9.67) | (9.29) |
| Output registers | data, line valid and frame sync into the I/O registers | at the pins | (3.32) | (3.55) | (3.79) | (3.56) |
| Resets | pixel, configuration and port reset copies | across the side | (8.83) | (8.50) | (9.77) | (8.78) |

Routing takes 76% to 88% of every group among the 40, and no path among them
has more than 2.85 ns of logic. The worst path of seed 2 runs from channel
1's port 0 window flag at row 86 to its compare at row 21, back to row 57, up
to row 31, down to row 69, and through rd_en (fanout 14) to the first read
register at row 29, whose RAMs are in row 82.

```
13.71 ns  port to read stage  ...port_slice[0].port.in_window (79, 86) -> ...port_slice[0].bandbuf.r1_slot.CE (83, 29)  logic 1.50 routing 12.21
    3.22 ch1 port 0 (79, 86) -> ch1 port 0 (79, 21)  port.in_window.Q  fanout 5
    1.84 ch1 port 0 (80, 23) -> ch1 port 0 (80, 57)
    1.70 ch1 port 0 (80, 57) -> ch1 port 0 (80, 31)
    2.06 ch1 port 0 (80, 31) -> ch1 bandbuf 0 (81, 69)
    2.34 ch1 bandbuf 0 (81, 69) -> ch1 bandbuf 0 (83, 29)  rd_en  fanout 14
13.43 ns  line window loop  ...port_slice[3].port.in_window (78, 76) -> same register .M      (seed 1)
    3.15 ch1 port 3 (78, 76) -> ch1 port 3 (74, 23)  port.in_window.Q  fanout 3
    1.88 ch1 port 3 (74, 23) -> ch1 port 3 (77, 44)
    3.81 ch1 port 3 (77, 44) -> ch1 bandbuf 3 (79, 76)
```

So the pixel paths are long because each port's logic is spread between the
channel's active set and its own read stage, and its loops run from one to
the other and back. The pixel fixes of the plan's section "Routability and
port read margin" match the groups. Start and width compares registered a
clock ahead take the compare out of the line window loop and the hop to the
read stage, a region at the pins would hold each port in one place,
registering rd_en and the address again beside the band buffer shortens the
hop and the read address, and loss and free limits held in registers take
the adder out of the flywheel group. None of them was tried here.

## The crossing margin of the start event flags

The 0.78 ns on seed 2 is not a crossing route. The crossing check bounds a
register input by the largest of its arrivals, and all 76 inputs of the start
event flags row are reached from clk_pix too (0 of them exact). On seed 2 the
largest arrival at channel 0's all_black enable is a pixel path, from
frame_period_p through the loss limit adder and compare to the flywheel's
lock logic and on to all_black. The crossing's own worst arrival is the
report's src0 to clk_pix critical path, into the same pin.

```
 18 src0_clk  clk_pix       1   12.69+    13.47  met       core.channel[0].channel.flywheel.all_black (enable)
report.json, all_black_TRELLIS_FF_Q CE: arrivals 12.690 and 7.064 ns
 12.69 ns  flywheel  ...frame_period_p (57, 28) -> ...flywheel.all_black.CE (52, 32)  logic 2.85 routing 9.84
  7.06 ns  17 steps  src0_clk -> clk_pix  ...capture.frame_kept -> ...flywheel.all_black
```

| Run | Margin printed | Largest arrival, a pixel path | Source clocks' worst arrival | Its margin |
|---|---|---|---|---|
| 9c0bfd1 seed 1 | 3.36 | 10.11 ns at channel 1's pix_lost | 5.73 ns, src1 into channel 1's kick | 7.74 |
| bd22209 seed 1 | 2.29 | 11.18 ns, line_len_p to all_black | 7.07 ns, frame_kept to all_black | 6.40 |
| bd22209 seed 2 | 0.78 | 12.69 ns, frame_period_p to all_black | 7.06 ns, frame_kept to all_black | 6.40 |
| bd22209 seed 4 | 1.59 | 11.88 ns, frame_period_p to pix_lost | 6.44 ns, frame_early to all_black | 7.03 |
| bd22209 seed 6 | 1.97 | 11.50 ns, frame_period_p to all_black | 5.85 ns, frame_kept to all_black | 7.62 |

The 9c0bfd1 run was not traced. Its report gives 10.11 and 5.40 ns at that
pin, and no other clock reaches the pixel domain with more than 5.73 ns
outside the reset copies, so the 3.36 ns of release 1.1 was a pixel path too.
The crossing's own margin went from 7.74 ns (seed 1 of 9c0bfd1) to 6.40 ns
(seeds 1 and 2 of bd22209).

The crossing route itself is alike on every seed. The flag register sits at
the bottom of the source band (rows 20 and 21) and all_black at rows 26 to
32, so the ends did not move apart. The cells between them, the flywheel's
take, locked and all_black enable logic, lie in rows 18 to 40 and columns 35
to 55. The route runs 26 to 54 tiles against 11 to 16 between its ends,
because the lock logic sits to one side of both, but on every seed it costs
only 4.29 to 5.44 ns of routing, and seed 2's is no longer than seed 1's.

| Seed | Flag register | Cells on the way | all_black | Routing |
|---|---|---|---|---|
| 1 | frame_kept (45, 21) | (55, 21), (55, 31), (55, 40), (40, 32) | (40, 30) | 5.44 ns |
| 2 | frame_kept (52, 21) | (52, 21), (51, 23), (35, 23), (41, 21) | (52, 32) | 5.44 ns |
| 4 | frame_early (49, 20) | (45, 21), (45, 23), (44, 23), (39, 18) | (53, 32) | 4.70 ns |
| 6 | frame_kept (51, 21) | (47, 21), (41, 21), (36, 20) | (40, 26) | 4.29 ns |

What took the printed figure down is the pixel path into the same pin. Its
routing is 9.84 ns on seed 2 against 8.39, 8.99 and 8.65 ns on seeds 1, 4 and
6. On seeds 2, 4 and 6 it runs from the compare at rows 36 to 44 out to the
lock logic at rows 18 to 23, next to the capture flags, and back to all_black.
On seed 1 the lock logic sits at row 32. The lock logic is on both paths, the
crossing's and the pixel path. Seed 2 adds frame_period_p placed 14 rows from
its adder (2.32 ns) and the lock logic 17 columns west of the compare
(2.04 ns).

The crossing needs no fix, since it is neither an outlier nor a pair of ends
moved apart. A region for the flywheel in flow/floorplan.py would not help
the pixel path much either, because the flywheel takes the capture flags at
rows 20 and 21 and its limits from frame_period_p and line_len_p at rows 28
to 48, and a region would move part of that distance into its input nets. The
pixel path goes with the loss and free limits held in registers. The printed
margin of the row is a lower bound on the crossing's margin, here set by the
pixel path, because the check cannot tell one clock's arrival from another's
at a pin that both reach. A plain pixel-side register for the flags beside
the flywheel would make the row exact, and was not tried.

## Not checked

Only the 40 worst pairs of each seed are counted in the table, and the
groups below them show only their worst delay. The groups follow cell names,
and synthesis names some cells after a net of a neighbouring unit (channel
0's flywheel counts 311 cells by name, channel 1's 140). The source clocks'
arrivals come from the report's one critical path a clock pair, so the other
crossing rows were not read again, and flow/crossings.py was not changed.
The next smallest row on seed 2, the shadow set at 3.19 ns, was not looked
into. Seeds 3, 5, 7 and 8 have no routed design. The 9c0bfd1 run was read
from its report only.
