# Schedule model

```
python3 -m model.schedule --delay 16 --report runs/schedule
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
