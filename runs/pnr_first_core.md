# First place and route with the real core

When scl_core landed we ran `make synth pack pnr` on the whole design, seed 1, `--placer static`, with router1 as in the Makefile. A second run from the same netlist tried `--router router2`. Neither finished routing, and we stopped both by hand. The run is kept because it tells us where the design stands, not because it closes anything.

## Packing

Synthesis took about 6 minutes, most of it in memory mapping (101 s) and ABC (54 s). The pack step passed its checks. All five clocks are constrained as in the stand-in run, and all 184 I/O registers went into I/O cells.

```
Info:     Total LUT4s:     47430/83640    56%
Info:         logic LUTs:  32880/83640    39%
Info:         carry LUTs:  11586/83640    13%
Info:           RAM LUTs:   1976/10455    18%
Info:      Total DFFs:     41119/83640    49%
Info: 	              DP16KD:     185/    208    88%
Info: 	          MULT18X18D:     144/    156    92%
```

The 185 EBR and 144 multipliers match the architecture's budget (186 EBR planned, 144 multipliers), and 47,430 LUT4 is close to the 48,600 estimate.

## Placement and routing

Placement (static placer, then annealing) took about 12 minutes. The estimate after placement misses four of the five clocks:

| Clock | Target MHz | After placement MHz |
|---|---|---|
| clk_eng | 90.00 | 58.81 |
| clk_pix | 74.25 | 61.95 |
| clk_reg | 27.00 | 73.36 |
| src0_clk | 148.50 | 123.40 |
| src1_clk | 148.50 | 125.00 |

Routing 242,539 arcs did not converge. Router1 still had 112,416 arcs left after 232,000 iterations and 49 minutes, and its batches had slowed to about 300 s per 1,000 iterations. Router2 came down to about 4,400 overused wires by its fourteenth iteration and then rose again to 5,032 at iteration 20, after 34 minutes in all. That pattern suggests a local hot spot rather than a general shortage of wires. We stopped both runs there, and `flow/check_run.py` failed the make target as intended:

```
check_run: nextpnr did not finish (exit status 143)
```

## Not done

There is no routed result, so no Fmax, no critical paths and no check of the PLL reference routes with the real core. Where the congestion sits is not known yet. A router2 heatmap (`--router2-heatmap`) or the placement picture is the next thing to look at, together with the DSP row split in the floorplan, which this run did not apply. The Makefile keeps router1 until a routed comparison exists.
