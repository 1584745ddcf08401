# Release 1.4

Release 1.4 is commit 5ac97e4. It mends the stripe reader's header count.
A frame start takes priority over the sequencer's header states, so it can
cut a tile row's group of three headers after the first or the second. The
reader cleared its count only on a column request, so after such a cut the
next frame's first group loaded the row base and edge limits on its third
header, and that frame's first tile row read the ring from the cut frame's
row base. Row 0 of rendition 0 came out with wrong luma in the left tile.
The reader now clears the count on every cycle without a header, since the
three headers of a group go out on consecutive cycles.

The other units that follow request groups were read for the same fault.
The engine's header index and each lane's copy of it already fall back to
zero on any cycle without a header. The sequencer clears its own count when
it restores a tile, before any header of the new frame. The scheduler's
keys are cleared at every frame start, and the stripe reader's fetch stream
restarts on the first column after every header group. None of them needed
a change.

Every full-size target was run on 5ac97e4 from a fresh clone, with an empty
build folder and its own empty HOME, on the 15-core machine with the targets
side by side. Synthesis ran once first. The new tests came in later commits
(2a42742 for the top-level scenario, 23c739c for the unit case) and were run
from a fresh clone of 2a42742, whose RTL is that of 5ac97e4.

```
git clone <repository> 5ac97e4 && cd 5ac97e4
make synth
make -k -j4 pnr-seeds &  make -k -j4 pnr-seeds SEED=5 OTHER_SEEDS="6 7 8" &
make schedule; make tb-smoke; make unit-luts
make tb-full &  make tb-netlist && make tb-netlist-4state &  make tb-netlist-lock &
make bit SEED=2
git clone <repository> 2a42742 && cd 2a42742
.ci/run; make -j3 tb-coverage
```

## Tests that fail before the mend

| Test | Stripe reader of 9512079 | Stripe reader of 5ac97e4 |
|---|---|---|
| `tb-header-cut` (CI) | 44 passed, 10 failed: port 0 line 0 differs after every cut, for example column 37 0x65d0 where the model gives 0x64d0 | 54 passed, 0 failed |
| `make -C tests/unit/stripe test` | 130,610 passed, 8,960 failed (every tap check of the cut-group case) | 139,570 passed, 0 failed |

The top-level scenario steers four non-kept early frame starts into a
header group. On the short case the engine still runs the last bands'
tile rows only for starts 15 to 18 lines early (at D = 16), so those are the
lines used. From 19 lines on the sequencer is already idle when the early
frame start arrives, so a start there cuts no group. Each frame start
reached the sequencer as aimed:

```
source frame 108, 15 lines early less a hold of 101 ns, aimed at 1 header: ST_HEAD after 1 header
source frame 120, 16 lines early less a hold of 19 ns, aimed at 2 headers: ST_HEAD after 2 headers
source frame 132, 17 lines early less a hold of 146 ns, aimed at 1 header: ST_HEAD after 1 header
source frame 144, 18 lines early less a hold of 6 ns, aimed at 2 headers: ST_HEAD after 2 headers
```

The checks of the scenario were each seen to fail on a planted fault in a
copy of the testbench: only one-header cuts ("no frame start came after
exactly two headers of a group"), an unsteered hold of 400 source clocks,
a hold left out of the early-line measurement, and a latency spread of
1.90 engine cycles.
