# Seed verdict of place and route

`make -k -j4 pnr-seeds` routes the committed seed and three others and prints
one table of Fmax per clock, hold and crossing margin for all four. The target
passes when the committed seed (the first column) and at least one of the
others meet every clock, hold and crossing bound. A seed that nextpnr did not
finish, at the time limit or for any other reason, keeps its column, is shown
as `misses` and is never counted as meeting. Its reason is printed under the
table, and the last line says whether the rule holds.

At release 1.0 seed 2 stopped at the 100-minute limit and left no report. The
timing report then failed the target although seeds 3, 1 and 4 met, because it
required every seed to report. To give the reason, pnr-run now keeps nextpnr's
exit status in `exit_status` in the run folder before check_run.py reads it,
and flow/timing_report.py reads the status and the log:

| Run folder | Reason printed |
|---|---|
| neither exit_status nor report.json | no run |
| exit status 124, from timeout | nextpnr stopped at the 100-minute limit |
| log without `Info: Program finished normally.` | nextpnr did not finish, exit status N |
| non-zero status and an error other than timing | nextpnr failed, followed by the first such error line |
| non-zero status and no error in the log | nextpnr exit status N with no error in the log |
| finished, but no report.json | no report.json |
| report.json without exit_status | no exit_status beside report.json |

## A table that fails the rule

The folders below are synthetic. They were written with the functions of
flow/test_flow.py as in `test_only_committed_seed_meets_fails`: seed 3 meets,
seed 1 misses the engine clock, seed 2 has exit status 124 and seed 4 has exit
status 139 with a log that stops during routing.

```
$ python3 flow/timing_report.py --netlist netlist.json --table crossings.csv --seeds \
    --time-limit 100m seed3 seed1 seed2 seed4
              target     seed3     seed1     seed2     seed4
clk_eng      90.0045    200.00    85.00*         -         -
hold        slack ns     0.277     0.277         -         -
crossings  margin ns     12.17     12.17         -         -
result                   meets    misses    misses    misses
* misses its target, seed3 is the committed seed
seed2: misses, nextpnr stopped at the 100-minute limit
seed4: misses, nextpnr did not finish, exit status 139
timing_report: seed1: a clock misses its target
timing_report: seed2: nextpnr stopped at the 100-minute limit
timing_report: seed4: nextpnr did not finish, exit status 139
seed rule not met: committed seed3 meets, 0 of 3 others meet
$ echo $?
1
```

The other four clock rows (200.00 MHz on seeds 3 and 1) are left out above.

## Before and after

Synthetic folders written the same way, through the timing report of release
1.0 and the new one:

| Seeds in order | Before | After |
|---|---|---|
| 3 meets, 1 meets, 2 stopped, 4 meets | exit 1 | exit 0, 2 of 3 others meet |
| 3 stopped, 1, 4 and 2 meet | exit 1 | exit 1, committed seed misses |
| 3 meets, 1 misses a clock, 2 stopped, 4 crashed | exit 1 | exit 1, 0 of 3 others meet |
| 3, 1 and 4 meet, fourth folder empty | exit 1 | exit 0, the empty one shows `no run` |

## Not run

No place and route of the design was run, so the release table has not been
produced again under the new rule. The pnr-run recipe was run once with a
stand-in for nextpnr-ecp5 that hangs, under `PNR_TIMEOUT=2s`. It left
`exit_status` at 124, and check_run.py stopped the recipe with
`nextpnr stopped at the time limit`. The seed table judges nextpnr's own
status, log and reports only. A seed whose utilisation or top-level check
fails after nextpnr finished still counts as meeting there, although its
pnr-run recipe fails.

## Seed history

The committed seed was 4 at the first routed run (c182b02), where seed 4 was
the only one of eight that routed. At release 1.0 it became seed 3 (8531fee),
after seeds 1 and 3 had routed on that netlist and seeds 2 and 4 had stalled
in strict legalisation. The seed of release 1.0 was therefore picked after its
run had routed, and that release's seed rule was not judged on a seed fixed in
advance. Seed 3 has stayed the committed seed since before release 1.1, with
seeds 1, 2 and 4 as the rule's other three and seeds 5 to 8 routed beside them
as a measure of how often a netlist closes. The committed seed does not change
again.

On release 1.4 (5ac97e4) seed 3 diverged again, to the 150-minute limit, and
seed 2 was the one seed of eight that met (runs/release_1.4.md).
