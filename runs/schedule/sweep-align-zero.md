# Schedule model

```
python3 -m model.schedule --sweep --align zero --report runs/schedule
```

D = 16, source +0 ppm, oscillator +0 ppm

| frame | kept | busy | idle | slack 0 | slack 1 | slack 2 | slack 3 | late | overruns |
|---|---|---|---|---|---|---|---|---|---|
| 0 | yes |  84.0% |  16.0% |    1.60 |    3.39 |    4.13 |    2.86 | 0 | 3 |
| 1 | no |  31.6% |  68.4% |    2.53 |       - |       - |       - | 0 | 0 |
| 2 | yes |  84.0% |  16.0% |    1.60 |    3.39 |    4.13 |    2.86 | 0 | 3 |
| 3 | no |  31.6% |  68.4% |    2.53 |       - |       - |       - | 0 | 0 |

| D | ppm src | ppm osc | port | deadline slack | ring slack | ring headroom | room slack |
|---|---|---|---|---|---|---|---|
| 16 | +0 | +0 | 0 | 1.60 lines | 1.38 lines | 1 rows | 2 rows |
| 16 | +0 | +0 | 1 | 3.39 lines | 2.11 lines | 2 rows | 2 rows |
| 16 | +0 | +0 | 2 | 4.13 lines | -1.19 lines | -2 rows | 2 rows |
| 16 | +0 | +0 | 3 | 2.86 lines | -2.63 lines | -3 rows | 3 rows |

late lines 0, overruns 6, least blanking before a port's next engine frame 28.87 lines

| D | +100/-50 | -100/+50 | +0/+0 | +100/+50 | -100/-50 |
|---|---|---|---|---|---|
| 5 | late 5214, overrun 6 | late 5214, overrun 6 | late 5214, overrun 6 | late 5214, overrun 6 | late 5214, overrun 6 |
| 6 | late 5034, overrun 6 | late 5034, overrun 6 | late 5034, overrun 6 | late 5034, overrun 6 | late 5034, overrun 6 |
| 7 | late 4138, overrun 6 | late 4184, overrun 6 | late 4140, overrun 6 | late 4140, overrun 6 | late 4140, overrun 6 |
| 8 | late 3240, overrun 6 | late 3276, overrun 6 | late 3240, overrun 6 | late 3240, overrun 6 | late 3240, overrun 6 |
| 9 | late 2342, overrun 6 | late 2386, overrun 6 | late 2342, overrun 6 | late 2342, overrun 6 | late 2342, overrun 6 |
| 10 | late 984, overrun 6 | late 1096, overrun 6 | late 1096, overrun 6 | late 1096, overrun 6 | late 1096, overrun 6 |
| 11 | late 196, overrun 6 | late 258, overrun 6 | late 196, overrun 6 | late 196, overrun 6 | late 196, overrun 6 |
| 12 | late 6, overrun 6 | late 6, overrun 6 | late 6, overrun 6 | late 6, overrun 6 | late 6, overrun 6 |
| 13 | late 4, overrun 6 | late 4, overrun 6 | late 4, overrun 6 | late 4, overrun 6 | late 4, overrun 6 |
| 14 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 |
| 15 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 |
| 16 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 |
| 17 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 |
| 18 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 |
| 19 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 | late 0, overrun 6 |
| 20 | late 0, overrun 344 | late 0, overrun 90 | late 0, overrun 182 | late 0, overrun 313 | late 0, overrun 182 |
| 21 | late 0, overrun 1386 | late 0, overrun 970 | late 0, overrun 1062 | late 0, overrun 1322 | late 0, overrun 1062 |
| 22 | late 0, overrun 2428 | late 0, overrun 1942 | late 0, overrun 1942 | late 0, overrun 2335 | late 0, overrun 1942 |
| 23 | late 0, overrun 3480 | late 0, overrun 2996 | late 0, overrun 2996 | late 0, overrun 3386 | late 0, overrun 2996 |
| 24 | late 0, overrun 4208 | late 0, overrun 4048 | late 0, overrun 4048 | late 0, overrun 4176 | late 0, overrun 4048 |
| 25 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 |
| 26 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 |
| 27 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 | late 0, overrun 4222 |

no D is legal at every corner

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
