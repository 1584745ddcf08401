# Routing demand where router2 turns on bd22209

On the release commit bd22209 router2 diverged on the committed seed 3 and
on seeds 5, 7 and 8. On each of them the overuse came down to a few dozen or
a few hundred wires, turned, and grew past 20,000. We routed those four
seeds again with router2's heat maps and summed the maps where the overuse
turns and 30 iterations later, by unit, by wire class and by place, beside
the failing arcs of the rip-up. Every seed legalised to the HPWL of its
release run (561,766 on seed 3, for example) and turned at exactly the
iteration and count of that run (51 wires at iteration 72, 209 at 54, 623 at
30, 838 at 31), so these are the release placements.

## Runs

Each seed was placed and routed with the settings of `make pnr` and the heat
maps on, from the synthesized netlist of bd22209 (`make synth`):

```
SCL_PLACEMENT=RUN/placement.json nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json build/synth/scl_top.json --lpf constraints/scl.lpf --seed SEED \
  --placer static --pre-place flow/floorplan.py --pre-route flow/dump_placement.py \
  --router router2 --tmg-ripup --router2-heatmap RUN/heat --log RUN/nextpnr.log --quiet
python3 flow/heat_table.py RUN --netlist build/synth/scl_top.json
```

Seed 3 was stopped at iteration 152, seed 5 at 95 and seeds 7 and 8 at 70,
each about 35 iterations or more after its turn. nextpnr was version 0.11.1.
The figures below come from flow/heat_table.py at commit 7eb0d5c,
with `--after 30 79` on seed 3 so that its late growth is shown too.

The script takes the turn as the iteration with the fewest overused wires,
provided the overuse later grows to ten times that count. At each chosen
iteration it checks the wire-type map against the log's `overused` and
`overuse` figures, and the coordinate and net maps against the wire-type
map, so a map from another iteration is refused. Overuse is the sum over
congestion levels above one of (level - 1) times the wires. The net map adds
(level - 1) once for every net on an overused wire, so its total is twice
the overuse when every overused wire holds two nets. The heat of a unit is
that sum over the nets whose names map to it by the unit rules of
flow/cause_table.py, and the load units of a net come from the netlist. The
density counts slice cells (LUT, carry, LUT RAM and flip-flop) per logic
tile of the Trellis tile grid. A logic tile holds 8 LUTs and 8 flip-flops.

## Seed 3

| Measure | iteration 72 (turn) | 102 | 151 |
|---|---|---|---|
| overused wires, overuse | 51, 51 | 92, 92 | 5,155, 5,231 |
| failing arcs (tmgfail) | 46 | 180 | 3,577 |
| net heat, total | 102 | 184 | 10,618 |
| ch0 lane 2 | 37% | 20% | 27% |
| ch0 sequencer | 19% | 55% | 30% |
| ch0 engine (with a load in a lane) | 15% (100%) | 7% (83%) | 8% (75%) |
| register block and top | 9% | 7% | 10% |
| ch0 channel glue | 5% | 6% | 9% |
| local, neighbour, longer spans | 12%, 2%, 69% | 4%, 11%, 74% | 5%, 8%, 75% |
| DSP and EBR, global, other | 0%, 0%, 18% | 0%, 0%, 11% | 0%, 0%, 12% |
| hottest 12 x 12 tiles | columns 37-48, rows 62-73 | 35-46, 64-75 | 38-49, 63-74 |
| its share of the coordinate map | 59% | 63% | 18% |
| slice cells a logic tile, window and left side | 10.83, 8.72 | 11.24, 8.72 | 11.09, 8.72 |
| LUT bels used, window and left side | 72%, 53% | 75%, 53% | 71%, 53% |
| windows of the side that are denser | 799 of 4,313 | 304 | 480 |
| cells in the window | lane 2 39%, sequencer 36% | sequencer 52%, lane 2 28% | lane 2 40%, sequencer 38% |

## Seed 5

| Measure | iteration 54 (turn) | 84 |
|---|---|---|
| overused wires, overuse | 209, 209 | 2,006, 2,020 |
| failing arcs (tmgfail) | 22 | 558 |
| net heat, total | 418 | 4,068 |
| ch0 lane 2 | 32% | 31% |
| ch0 sequencer | 32% | 34% |
| ch0 engine (with a load in a lane) | 6% (92%) | 8% (76%) |
| register block and top | 7% | 10% |
| ch0 channel glue | 5% | 9% |
| local, neighbour, longer spans | 6%, 11%, 72% | 5%, 8%, 77% |
| DSP and EBR, global, other | 0%, 0%, 10% | 0%, 0%, 10% |
| hottest 12 x 12 tiles | columns 38-49, rows 65-76 | 37-48, 64-75 |
| its share of the coordinate map | 46% | 30% |
| slice cells a logic tile, window and left side | 11.18, 8.71 | 11.42, 8.71 |
| LUT bels used, window and left side | 68%, 53% | 68%, 53% |
| windows of the side that are denser | 367 of 4,313 | 241 |
| cells in the window | sequencer 51%, lane 2 32% | sequencer 48%, lane 2 34% |

## Seed 7

| Measure | iteration 30 (turn) | 60 |
|---|---|---|
| overused wires, overuse | 623, 624 | 9,628, 9,778 |
| failing arcs (tmgfail) | 9 | 2,675 |
| net heat, total | 1,250 | 19,860 |
| ch1 lane 1 | 28% | 20% |
| ch1 stripe reader | 21% | 23% |
| ch1 sequencer | 13% | 16% |
| ch1 engine (with a load in a lane) | 10% (58%) | 12% (64%) |
| register block and top | 6% | 8% |
| local, neighbour, longer spans | 6%, 12%, 72% | 6%, 8%, 74% |
| DSP and EBR, global, other | 0%, 0%, 10% | 0%, 0%, 11% |
| hottest 12 x 12 tiles | columns 87-98, rows 37-48 | 82-93, 36-47 |
| its share of the coordinate map | 25% | 11% |
| slice cells a logic tile, window and right side | 11.48, 8.17 | 10.95, 8.17 |
| LUT bels used, window and right side | 68%, 50% | 63%, 50% |
| windows of the side that are denser | 279 of 4,396 | 788 |
| cells in the window | lane 1 44%, sequencer 34% | sequencer 46%, lane 1 34% |

## Seed 8

| Measure | iteration 31 (turn) | 61 |
|---|---|---|
| overused wires, overuse | 838, 839 | 14,149, 14,366 |
| failing arcs (tmgfail) | 0 | 4,540 |
| net heat, total | 1,680 | 29,168 |
| ch0 sequencer | 24% | 22% |
| ch0 lane 2 | 14% | 14% |
| ch0 engine (with a load in a lane) | 9% (55%) | 11% (64%) |
| ch0 stripe reader | 8% | 12% |
| ch0 lane 1 | at most 4% | 10% |
| ch1 sequencer and ch1 lane 1 | 8% and 7% | at most 2% each |
| local, neighbour, longer spans | 4%, 11%, 72% | 5%, 8%, 75% |
| DSP and EBR, global, other | 0%, 0%, 13% | 0%, 0%, 11% |
| hottest 12 x 12 tiles | columns 37-48, rows 64-75 | 38-49, 63-74 |
| its share of the coordinate map | 26% | 9% |
| slice cells a logic tile, window and left side | 11.55, 8.80 | 11.32, 8.80 |
| LUT bels used, window and left side | 73%, 54% | 71%, 54% |
| windows of the side that are denser | 227 of 4,313 | 367 |
| cells in the window | sequencer 55%, lane 2 22% | sequencer 52%, lane 2 24% |

## Failing arcs

nextpnr 0.11.1 logs only the count of arcs that the rip-up finds failing
(`tmgfail`), with no arc names and no clock, and the logs of these runs hold
no path listing either, only the placer's estimate for each clock. That
estimate is the nearest named evidence:

| Seed | engine (MHz) | pixel | source 0 | source 1 | register |
|---|---|---|---|---|---|
| 3 | 104.80 | 55.20 (fails) | 140.49 (fails) | 210.00 | 84.58 |
| 5 | 102.43 | 52.33 (fails) | 171.94 | 202.10 | 84.54 |
| 7 | 90.26 | 60.90 (fails) | 166.14 | 172.29 | 82.39 |
| 8 | 99.14 | 58.48 (fails) | 171.44 | 179.99 | 84.98 |

The mean tmgfail over blocks of ten iterations around the turn, with the
overused wires of each block:

| Seed | 10 before the turn | turn | 1 to 10 after | 11 to 20 after | 21 to 30 after |
|---|---|---|---|---|---|
| 3 | 2 (55-137) | 46 (51) | 14 (60-97) | 39 (78-97) | 96 (78-112) |
| 5 | 10 (211-268) | 22 (209) | 53 (230-412) | 108 (438-879) | 620 (914-2,006) |
| 7 | 5 (632-920) | 9 (623) | 3 (624-927) | 92 (981-2,437) | 979 (2,625-9,628) |
| 8 | 44 (841-1,250) | 0 (838) | 27 (840-1,438) | 352 (1,446-4,443) | 2,387 (4,986-14,149) |

From the seed 7 log, where the overuse grows for ten iterations before the
failing arcs come back:

```
Info:     iter=30 wires=1065913 overused=623 overuse=624 tmgfail=9 archfail=NA
Info:     iter=31 wires=1066404 overused=624 overuse=625 tmgfail=0 archfail=NA
Info:     iter=40 wires=1070817 overused=927 overuse=927 tmgfail=0 archfail=NA
Info:     iter=41 wires=1071441 overused=981 overuse=982 tmgfail=49 archfail=NA
```

## What the numbers say

The overuse turns in one small place on each seed, and it is the same place
on three of them. On seeds 3, 5 and 8 the hottest 12 x 12 tiles are columns
37 to 49 and rows 62 to 76 on channel 0, around lane 2's EBR row 70 (five
block RAMs of that row sit in the window), and they hold 26% to 59% of the
coordinate map at the turn. On seed 7 it is the same kind of place on
channel 1, columns 87 to 98 and rows 37 to 48, around lane 1's EBR row 46.
As the overuse grows the heat spreads (9% to 30% in the window on seeds 5, 7
and 8 thirty iterations after the turn, 18% on seed 3 at iteration 151), but
the hottest window stays where it was and its side holds 96% to 100% of the
map. No overuse at all is on the DSP and EBR pin wires or the global wires.
69% to 77% is on the 2- and 6-tile spans, and only 4% to 12% on the local
wires, so the router runs out of general routing between nearby tiles rather
than of pin access.

The growth is in the units' own nets, packed where two units meet, more than
in nets into the lane rows. The nets that overflow are mostly lane 2's (lane
1's on seed 7) and the sequencer's, and all but a few percent of their loads
sit in the same unit. The sequencer's nets have no load in a lane at all.
The engine's nets, which do go into the lanes (55% to 100% of their heat is
on nets with a load in a lane), carry 6% to 15% of the heat, and the
register block's nets into the channel 6% to 10%. In the hot window the
cells are packed at 10.8 to 11.6 slice cells a logic tile against 8.2 to 8.8
on the side (63% to 75% of the LUT bels against 50% to 54%), and three
quarters or more of the window's cells belong to the lane and the sequencer.
On channel 0 the window lies between lane 2's logic (median place column 27
to 33, row 63 or 64) and the upper edge of the sequencer (median column 41
or 42, row 77 or 78), and only 6% to 10% of the sequencer's cells are in it.
The lane bands as a whole are not where the density is: lane 2's band, rows
58 to 70, holds 8.2 to 8.9 slice cells a tile, the side's average, while the
lane 1 bands are the densest at 10.2 to 10.6 and turn only on seed 7.
Density alone does not decide it either, because 227 to 799 windows of the
same side are denser than the hot one and do not overflow. What the data
point to is the overlap of the sequencer with a lane next to the lane's EBR
row, so lowering the density there, or keeping the sequencer's logic off the
lane's EBR row, is the first thing to try, ahead of narrowing or splitting
the nets into the lane rows.

The growth is not led by the failing arcs on seeds 7 and 8. There the
overuse grew by half or more over the ten iterations after the turn while
the rip-up found failing arcs in one and six of those iterations, and
tmgfail rose only after that. On seed 5 both rise together from the turn. On
seed 3 the failing arcs climb from a mean of 14 to 96 while the overuse
stays between 60 and 112 for 30 iterations, and the growth starts near
iteration 110, so there the failing arcs come first. Seed 3 without the
rip-up also turned, later (17 wires at iteration 171, in Closure of release
1.2, section "One copy a lane of the address command"). The clock of the
failing arcs is not in the log. The only clock that fails at placement on
all four seeds is the pixel clock (52 to 61 MHz against 74.25 MHz), with
source 0 on seed 3 as well, while the engine passes (on seed 7 by 0.3%), so
the failing arcs are most likely pixel-clock arcs. That is an inference, not
a measurement.

## What the data cannot show

- The net map counts every net on an overused wire, so it names the nets
  that share contested wires, not the net that pushed the other off them.
- The net map has no coordinates. The nets and the hot window are linked
  only through the units that own the window's cells, so it is not shown
  that the sequencer's overused wires lie inside the window.
- The density counts placed cells, not the nets that pass over a tile, and
  the window size is a choice. On seed 3 at the turn an 8 x 8 window gives
  12.20 slice cells a logic tile and a 16 x 16 window 9.95 (`--window 8` and
  `--window 16`).
- Nothing here was changed and routed again, so the reading of packing over
  nets is not yet a tested cause.
- The seeds that routed (1, 2, 4 and 6) were not run with heat maps, so we
  do not know whether they have the same dense meeting place without
  overflowing.
- No named failing path was obtained. It would need the placement rerun with
  a timing report before routing.

The table of seed 3 in the same section of Closure of release 1.2 added up
the net map, so its column of overused wires is about twice the log's count
(102 against 51 at iteration 72). Its split by unit agrees with the one
above.
