# Schedule model

```
python3 -m model.schedule --sweep --ring-key --align zero --report runs/schedule
```

D = 16, source +0 ppm, oscillator +0 ppm

| frame | kept | busy | idle | slack 0 | slack 1 | slack 2 | slack 3 | late | overruns |
|---|---|---|---|---|---|---|---|---|---|
| 0 | yes |  84.0% |  16.0% |    2.46 |    1.10 |    2.89 |    2.86 | 0 | 0 |
| 1 | no |  31.6% |  68.4% |    2.53 |       - |       - |       - | 0 | 0 |
| 2 | yes |  84.0% |  16.0% |    2.46 |    1.10 |    2.89 |    2.86 | 0 | 0 |
| 3 | no |  31.6% |  68.4% |    2.53 |       - |       - |       - | 0 | 0 |

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 16 | +0 | +0 | 0 | 2.46 lines | 3.04 lines | 3 rows | 2 rows |
| 16 | +0 | +0 | 1 | 1.10 lines | 2.05 lines | 2 rows | 2 rows |
| 16 | +0 | +0 | 2 | 2.89 lines | 1.11 lines | 1 rows | 2 rows |
| 16 | +0 | +0 | 3 | 2.86 lines | 0.35 lines | 0 rows | 3 rows |

late lines 0, overruns 0, least blanking before a port's next engine frame 28.87 lines

| D | +100/-50 | -100/+50 | +0/+0 | +100/+50 | -100/-50 |
|---|---|---|---|---|---|
| 11 | late 198, overrun 0 | late 260, overrun 0 | late 198, overrun 0 | late 198, overrun 0 | late 198, overrun 0 |
| 12 | late 8, overrun 0 | late 8, overrun 0 | late 8, overrun 0 | late 8, overrun 0 | late 8, overrun 0 |
| 13 | late 4, overrun 0 | late 4, overrun 0 | late 4, overrun 0 | late 4, overrun 0 | late 4, overrun 0 |
| 14 | ok | ok | ok | ok | ok |
| 15 | ok | ok | ok | ok | ok |
| 16 | ok | ok | ok | ok | ok |
| 17 | ok | ok | ok | ok | ok |
| 18 | ok | ok | ok | ok | ok |
| 19 | ok | ok | ok | ok | ok |
| 20 | late 0, overrun 338 | late 0, overrun 84 | late 0, overrun 176 | late 0, overrun 307 | late 0, overrun 176 |
| 21 | late 0, overrun 1380 | late 0, overrun 964 | late 0, overrun 1056 | late 0, overrun 1316 | late 0, overrun 1056 |
| 22 | late 0, overrun 2422 | late 0, overrun 1936 | late 0, overrun 1936 | late 0, overrun 2329 | late 0, overrun 1936 |

legal range of D: 14 to 19
no D has at least one line or row of every slack

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 14 | +100 | -50 | 0 | 2.46 lines | 2.88 lines | 2 rows | 3 rows |
| 14 | +100 | -50 | 1 | 1.10 lines | 1.89 lines | 1 rows | 3 rows |
| 14 | +100 | -50 | 2 | 1.37 lines | 1.11 lines | 1 rows | 2 rows |
| 14 | +100 | -50 | 3 | 0.34 lines | 0.35 lines | 0 rows | 3 rows |
| 14 | -100 | +50 | 0 | 2.14 lines | 2.88 lines | 2 rows | 4 rows |
| 14 | -100 | +50 | 1 | 0.78 lines | 1.89 lines | 1 rows | 4 rows |
| 14 | -100 | +50 | 2 | 1.37 lines | 1.11 lines | 1 rows | 2 rows |
| 14 | -100 | +50 | 3 | 0.02 lines | 0.35 lines | 0 rows | 3 rows |
| 14 | +0 | +0 | 0 | 2.30 lines | 2.88 lines | 2 rows | 4 rows |
| 14 | +0 | +0 | 1 | 0.93 lines | 1.89 lines | 1 rows | 4 rows |
| 14 | +0 | +0 | 2 | 1.37 lines | 1.11 lines | 1 rows | 2 rows |
| 14 | +0 | +0 | 3 | 0.18 lines | 0.35 lines | 0 rows | 3 rows |
| 19 | +100 | -50 | 0 | 2.46 lines | 0.86 lines | 0 rows | 0 rows |
| 19 | +100 | -50 | 1 | 1.10 lines | 2.04 lines | 2 rows | 1 rows |
| 19 | +100 | -50 | 2 | 4.23 lines | 1.11 lines | 1 rows | 0 rows |
| 19 | +100 | -50 | 3 | 5.86 lines | 0.35 lines | 0 rows | 1 rows |
| 19 | -100 | +50 | 0 | 2.46 lines | 1.02 lines | 1 rows | 0 rows |
| 19 | -100 | +50 | 1 | 1.10 lines | 2.05 lines | 2 rows | 1 rows |
| 19 | -100 | +50 | 2 | 4.23 lines | 1.11 lines | 1 rows | 0 rows |
| 19 | -100 | +50 | 3 | 5.86 lines | 0.35 lines | 0 rows | 1 rows |
| 19 | +0 | +0 | 0 | 2.46 lines | 1.01 lines | 1 rows | 0 rows |
| 19 | +0 | +0 | 1 | 1.10 lines | 2.05 lines | 2 rows | 1 rows |
| 19 | +0 | +0 | 2 | 4.23 lines | 1.11 lines | 1 rows | 0 rows |
| 19 | +0 | +0 | 3 | 5.86 lines | 0.35 lines | 0 rows | 1 rows |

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
