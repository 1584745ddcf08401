# Stripe buffer out of context

The stripe buffer (`scl_stripe` with its `scl_stripe_*` submodules) was placed
and routed alone on the LFE5U-85F, CABGA554, speed grade 8. The engine clock
was constrained to 120 MHz and the source clock to 198 MHz, a third above the
90 MHz and 148.5 MHz that the design runs at. The block RAM count was checked
on the same netlist.

## Commands

From `tests/unit/stripe`:

    make synth
    make ooc SEED=1

which run

    yosys -p "read_verilog rtl/scl_stripe.v rtl/scl_stripe_bank.v rtl/scl_stripe_rot.v \
        rtl/scl_stripe_div10.v rtl/scl_stripe_tenths.v; \
        synth_ecp5 -top scl_stripe -json build/stripe/unit/scl_stripe.json; stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
        --json build/stripe/unit/scl_stripe.json --pre-pack ooc_clocks.py --seed 1

`ooc_clocks.py` adds the two clocks with `ctx.addClock`. `make synth` fails
unless the netlist has exactly 20 DP16KD and no TRELLIS_DPR16X4.

## Result

Synthesis gives 20 DP16KD, no distributed RAM, 5,687 LUT4, 264 CCU2C and
2,059 flip-flops. After packing:

    Info:               DP16KD:      20/    208     9%
    Info:           TRELLIS_FF:    2059/  83640     2%
    Info:         TRELLIS_COMB:    6461/  83640     7%

| Seed | rclk Fmax (MHz) | wclk Fmax (MHz) | rclk critical path |
|---|---|---|---|
| 1 | 128.47 | 256.21 | fetch room register loop |
| 2 | 123.20 | 280.82 | fetch room register loop |
| 3 | 129.38 | 303.03 | fetch room register loop |
| 4 | 132.43 | 287.36 | fetch room register loop |

    Info: Max frequency for clock 'wclk': 256.21 MHz (PASS at 198.02 MHz)
    Info: Max frequency for clock 'rclk': 128.47 MHz (PASS at 120.00 MHz)

The margin on the engine clock is small (2.7% on seed 2). The loop is the
window room register, which goes through a 12-bit subtraction and the fetch
count every cycle.

## How it got there

The first netlist made 71 MHz on the engine clock and 154 MHz on the source
clock. Both division-by-ten tables had been written as chains of comparisons,
which synthesis turned into carry chains, and the first request of a tile row
computed a rotated bank address from the table in the same cycle that drove
the block RAM address. We wrote the table as a constant lookup and made that
first fetch start at the bank row that holds the request's lowest word, so all
ten banks read one address and the next fetch reads the row after it. That
covers a first request of up to 11 words, which is the most a tile starting on
an even column needs.

The next limits were the fetch-count loop and the edge registers. The room
left in the window is now computed a cycle ahead, without waiting for the
current fetch count. The edge registers had been loaded through a 10-to-1
multiplexer straight from the block RAM outputs, which come out 4.3 ns after
the clock, so the clamped taps now read word 0 and the last word from the
window. With a binary entry number that selection was built as a long LUT
chain and three of four seeds missed 120 MHz, so the entry is kept one-hot and
the selection is a flat AND-OR.

| Step | rclk (MHz) | wclk (MHz) |
|---|---|---|
| first netlist | 71.46 | 154.06 |
| lookup tables, aligned first fetch | 97.13 | 294.99 |
| last-word coverage a cycle later | 108.66 | 298.69 |
| room computed a cycle ahead | 113.86 | 288.60 |
| edge words from the window | 123.49 | 286.86 |
| same, seeds 2 to 4 | 110.53 to 115.47 | 273.75 to 278.63 |
| one-hot edge selection, seeds 1 to 4 | 125.41 to 140.86 | 282.65 to 292.83 |
| final netlist (names tidied), seeds 1 to 4 | 123.20 to 132.43 | 256.21 to 303.03 |

## Capture

`scl_capture` was run the same way at 198 MHz on its clock, with the netlist
from `synth_ecp5 -top scl_capture` and a pre-pack script holding
`ctx.addClock("clk", 198)`. It gives 258 LUT4, 131 CCU2C and 494
flip-flops in synthesis and 220.80 MHz after routing (seed 1). The first runs
made 181 to 188 MHz, and the fix was to compare the row limit, the next row
base and the overrun difference a cycle ahead of their use.

## Window fill enables

In the routed placements of release 1.1 one LUT decoded the fill enable and
the upper or lower half of the window for all 32 flops of a window entry, and
on seed 6 of 9c0bfd1 it sat 30 tiles from them (8.99 ns). Each of the 20
window entries now takes its write enable from a register of its own, decoded
a cycle earlier from the same fetch enable and bank address bit, so the fill
keeps its timing.
The runs are `make ooc SEED=1` and `make ooc SEED=2` from tests/unit/stripe.

| Seed | cff8053 rclk / wclk (MHz) | 54deb57 rclk / wclk (MHz) |
|---|---|---|
| 1 | 134.84 / 290.36 | 135.30 / 295.77 |
| 2 | 134.70 / 286.37 | 140.59 / 298.24 |

After packing there are 2,739 flip-flops before and after, and 5,491 and
5,515 TRELLIS_COMB. Seeds 3 and 4 were not run on this version.

## Not checked

These runs have no pins and no floorplan, so the paths into and out of the
unit and the crossings to the capture unit and the sequencer are not timed
here. Hold was not examined. The LUT count is about four times the
requirements' estimate of 1,500 for one stripe buffer. Most of it is in the
three lanes' tap rotators (about 4,500 LUT4 before flattening).
