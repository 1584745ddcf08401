# Schedule model

```
python3 -m model.schedule --sweep --report runs/schedule
```

D = 16, source +0 ppm, oscillator +0 ppm

| frame | kept | busy | idle | slack 0 | slack 1 | slack 2 | slack 3 | late | overruns |
|---|---|---|---|---|---|---|---|---|---|
| 0 | yes |  84.0% |  16.0% |    3.67 |    5.63 |    5.63 |    7.63 | 0 | 0 |
| 1 | no |  31.6% |  68.4% |    4.36 |       - |       - |       - | 0 | 0 |
| 2 | yes |  84.0% |  16.0% |    3.67 |    5.63 |    5.63 |    7.63 | 0 | 0 |
| 3 | no |  31.6% |  68.4% |    4.36 |       - |       - |       - | 0 | 0 |

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 16 | +0 | +0 | 0 | 3.67 lines | 3.81 lines | 3 rows | 2 rows |
| 16 | +0 | +0 | 1 | 5.63 lines | 3.14 lines | 3 rows | 1 rows |
| 16 | +0 | +0 | 2 | 5.63 lines | 4.14 lines | 4 rows | 2 rows |
| 16 | +0 | +0 | 3 | 7.63 lines | 3.63 lines | 3 rows | 2 rows |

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
| 17 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 18 | ok, margin | ok, margin | ok, margin | ok, margin | ok, margin |
| 19 | ok | ok | ok | ok | ok |
| 20 | late 0, overrun 665 | late 0, overrun 354 | late 0, overrun 354 | late 0, overrun 583 | late 0, overrun 354 |
| 21 | late 0, overrun 1709 | late 0, overrun 1236 | late 0, overrun 1236 | late 0, overrun 1592 | late 0, overrun 1236 |
| 22 | late 0, overrun 2790 | late 0, overrun 2296 | late 0, overrun 2468 | late 0, overrun 2729 | late 0, overrun 2304 |

legal range of D: 11 to 19
D with at least one line or row of every slack: 12 to 18

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 11 | +100 | -50 | 0 | 1.80 lines | 4.81 lines | 4 rows | 5 rows |
| 11 | +100 | -50 | 1 | 1.14 lines | 3.14 lines | 3 rows | 4 rows |
| 11 | +100 | -50 | 2 | 0.51 lines | 4.14 lines | 4 rows | 3 rows |
| 11 | +100 | -50 | 3 | 2.00 lines | 3.63 lines | 3 rows | 3 rows |
| 11 | -100 | +50 | 0 | 1.64 lines | 4.81 lines | 4 rows | 6 rows |
| 11 | -100 | +50 | 1 | 0.98 lines | 3.14 lines | 3 rows | 5 rows |
| 11 | -100 | +50 | 2 | 0.19 lines | 4.14 lines | 4 rows | 3 rows |
| 11 | -100 | +50 | 3 | 1.68 lines | 3.63 lines | 3 rows | 4 rows |
| 11 | +0 | +0 | 0 | 1.80 lines | 4.81 lines | 4 rows | 6 rows |
| 11 | +0 | +0 | 1 | 1.14 lines | 3.14 lines | 3 rows | 5 rows |
| 11 | +0 | +0 | 2 | 0.35 lines | 4.14 lines | 4 rows | 3 rows |
| 11 | +0 | +0 | 3 | 1.84 lines | 3.63 lines | 3 rows | 4 rows |
| 19 | +100 | -50 | 0 | 3.67 lines | 0.66 lines | 0 rows | 0 rows |
| 19 | +100 | -50 | 1 | 5.63 lines | 0.27 lines | 0 rows | 0 rows |
| 19 | +100 | -50 | 2 | 7.56 lines | 3.58 lines | 3 rows | 1 rows |
| 19 | +100 | -50 | 3 | 10.63 lines | 3.63 lines | 3 rows | 1 rows |
| 19 | -100 | +50 | 0 | 3.67 lines | 0.82 lines | 0 rows | 0 rows |
| 19 | -100 | +50 | 1 | 5.63 lines | 0.43 lines | 0 rows | 1 rows |
| 19 | -100 | +50 | 2 | 7.56 lines | 3.73 lines | 3 rows | 1 rows |
| 19 | -100 | +50 | 3 | 10.63 lines | 3.63 lines | 3 rows | 1 rows |
| 19 | +0 | +0 | 0 | 3.67 lines | 0.81 lines | 0 rows | 0 rows |
| 19 | +0 | +0 | 1 | 5.63 lines | 0.43 lines | 0 rows | 1 rows |
| 19 | +0 | +0 | 2 | 7.56 lines | 3.73 lines | 3 rows | 1 rows |
| 19 | +0 | +0 | 3 | 10.63 lines | 3.63 lines | 3 rows | 1 rows |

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
