# Schedule model

```
python3 -m model.schedule --sweep --played-at line --report runs/schedule
```

D = 16, source +0 ppm, oscillator +0 ppm

| frame | kept | busy | idle | slack 0 | slack 1 | slack 2 | slack 3 | late | overruns |
|---|---|---|---|---|---|---|---|---|---|
| 0 | yes |  84.0% |  16.0% |    4.02 |    2.54 |    1.71 |    6.63 | 0 | 0 |
| 1 | no |  31.6% |  68.4% |    4.02 |       - |       - |       - | 0 | 0 |
| 2 | yes |  84.0% |  16.0% |    4.02 |    2.54 |    1.71 |    6.63 | 0 | 0 |
| 3 | no |  31.6% |  68.4% |    4.02 |       - |       - |       - | 0 | 0 |

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 16 | +0 | +0 | 0 | 4.02 lines | 3.55 lines | 3 rows | 2 rows |
| 16 | +0 | +0 | 1 | 2.54 lines | 2.52 lines | 2 rows | 1 rows |
| 16 | +0 | +0 | 2 | 1.71 lines | 2.89 lines | 2 rows | 1 rows |
| 16 | +0 | +0 | 3 | 6.63 lines | 2.63 lines | 2 rows | 1 rows |

late lines 0, overruns 0, least blanking before a port's next engine frame 28.87 lines

| D | +100/-50 | -100/+50 | +0/+0 | +100/+50 | -100/-50 |
|---|---|---|---|---|---|
| 8 | late 2690, overrun 0 | late 2716, overrun 0 | late 2690, overrun 0 | late 2690, overrun 0 | late 2690, overrun 0 |
| 9 | late 1252, overrun 0 | late 1279, overrun 0 | late 1254, overrun 0 | late 1254, overrun 0 | late 1254, overrun 0 |
| 10 | late 2, overrun 0 | late 86, overrun 0 | late 2, overrun 0 | late 2, overrun 0 | late 2, overrun 0 |
| 11 | ok | ok | ok | ok | ok |
| 12 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 13 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 14 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 15 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 16 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 17 | ok | ok | ok | ok | ok |
| 18 | ok | ok | ok | ok | ok |
| 19 | late 0, overrun 514 | late 0, overrun 354 | late 0, overrun 354 | late 0, overrun 478 | late 0, overrun 354 |
| 20 | late 0, overrun 1393 | late 0, overrun 1234 | late 0, overrun 1234 | late 0, overrun 1359 | late 0, overrun 1234 |
| 21 | late 0, overrun 2451 | late 0, overrun 2292 | late 0, overrun 2292 | late 0, overrun 2418 | late 0, overrun 2292 |

legal range of D: 11 to 18
D with at least one line or row of every slack: 12 to 16

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 11 | +100 | -50 | 0 | 1.80 lines | 4.81 lines | 4 rows | 5 rows |
| 11 | +100 | -50 | 1 | 1.14 lines | 3.14 lines | 3 rows | 4 rows |
| 11 | +100 | -50 | 2 | 0.51 lines | 4.14 lines | 4 rows | 3 rows |
| 11 | +100 | -50 | 3 | 2.00 lines | 3.63 lines | 3 rows | 3 rows |
| 11 | -100 | +50 | 0 | 1.64 lines | 4.81 lines | 4 rows | 5 rows |
| 11 | -100 | +50 | 1 | 0.98 lines | 3.14 lines | 3 rows | 4 rows |
| 11 | -100 | +50 | 2 | 0.19 lines | 4.14 lines | 4 rows | 3 rows |
| 11 | -100 | +50 | 3 | 1.68 lines | 3.63 lines | 3 rows | 3 rows |
| 11 | +0 | +0 | 0 | 1.80 lines | 4.81 lines | 4 rows | 5 rows |
| 11 | +0 | +0 | 1 | 1.14 lines | 3.14 lines | 3 rows | 4 rows |
| 11 | +0 | +0 | 2 | 0.35 lines | 4.14 lines | 4 rows | 3 rows |
| 11 | +0 | +0 | 3 | 1.84 lines | 3.63 lines | 3 rows | 3 rows |
| 18 | +100 | -50 | 0 | 4.02 lines | 1.52 lines | 1 rows | 1 rows |
| 18 | +100 | -50 | 1 | 2.54 lines | 0.36 lines | 0 rows | 0 rows |
| 18 | +100 | -50 | 2 | 1.71 lines | 0.86 lines | 0 rows | 0 rows |
| 18 | +100 | -50 | 3 | 7.53 lines | 1.37 lines | 1 rows | 0 rows |
| 18 | -100 | +50 | 0 | 4.02 lines | 1.68 lines | 1 rows | 1 rows |
| 18 | -100 | +50 | 1 | 2.54 lines | 0.52 lines | 0 rows | 0 rows |
| 18 | -100 | +50 | 2 | 1.71 lines | 1.02 lines | 1 rows | 0 rows |
| 18 | -100 | +50 | 3 | 7.53 lines | 1.53 lines | 1 rows | 0 rows |
| 18 | +0 | +0 | 0 | 4.02 lines | 1.68 lines | 1 rows | 1 rows |
| 18 | +0 | +0 | 1 | 2.54 lines | 0.52 lines | 0 rows | 0 rows |
| 18 | +0 | +0 | 2 | 1.71 lines | 1.02 lines | 1 rows | 0 rows |
| 18 | +0 | +0 | 3 | 7.53 lines | 1.53 lines | 1 rows | 0 rows |

Slack measures, in source lines or rows, minimum over the kept frames:
- deadline slack: start of line r at the port minus the time the port sees row r complete
- ring slack: start of capture of source row 4b + 10, the first row that overwrites band b's first row,
  minus the time the source domain sees band b released
- ring headroom: whole source rows that could still start before that overwrite
- room slack: rows the port has played beyond what band b needs, at the latest start of band b that
  still releases it before its overwrite (given the band's own duration)
Busy counts header, column, pad and switch cycles of the frame's tiles over the engine cycles between
first active lines. A row counts as played once its last sample is read (--played-at line: at the end
of its line).
