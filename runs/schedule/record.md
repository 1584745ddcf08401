# Schedule model at full size

`make schedule` runs the tile schedule of one channel at full size with the default registers for four frames (two kept) at the drift corners (source +-100 ppm against the oscillator -+50 ppm, and nominal) and D from 0 to 64. The excerpts in this folder are one file a command. Figures are from `make schedule` at commit fd26538, which adds the band change described here; the excerpts with `--align zero` rerun the earlier band rule for comparison.

## Overrun at the top of every kept frame

The first version counted bands from source row 0, so band 0 held every virtual row below 0: 7 tile rows for 720p and 540p, 6 for 360p and 270p, needing source rows 0 to 3. The four renditions' band 0 is 7,693 engine cycles (5.77 lines) and could start only 4.0 lines after the first active line, while capture starts overwriting row 0 at 10.13 lines. Every rendition's key is row 0 until its band 1 is done, so the tie rule ran 720p and 540p band 1 before 360p and 270p band 0, which released row 0 at 11.3 and 12.7 lines. Source rows 10 to 12 were overrun on every kept frame at every D and every corner (`sweep-align-zero.md`).

Keying the scheduler on the earlier of the port and ring deadlines removed the overrun (D = 14 to 19) but left 0.35 lines of ring slack for 270p at every D, because the band-0 work itself did not fit with margin (`sweep-ring-key-align-zero.md`).

The fix is at the cause. Bands are now counted from each rendition's first virtual row, so band 0 of 720p is rows -3 to 0 and needs source row 0 alone, and every band but the last has four tile rows.

| D = 16, nominal | bands from row 0 | bands from the first virtual row |
|---|---|---|
| busy, kept frame | 84.0% | 84.0% |
| overruns, two kept frames | 6 | 0 |
| late lines | 0 | 0 |
| least deadline slack, port 0 / 1 / 2 / 3 | 1.60 / 3.39 / 4.13 / 2.86 lines | 3.67 / 5.63 / 5.63 / 7.63 lines |
| least ring slack, port 0 / 1 / 2 / 3 | 1.38 / 2.11 / -1.19 / -2.63 lines | 3.81 / 3.14 / 4.14 / 3.63 lines |
| no late line and no overrun at every corner | no D | 11 to 19 |
| every slack at least one line or row at every corner | no D | 12 to 18 |

The legal range of D is therefore 12 to 18 (`sweep.md`). At D = 12 the least slack is the 360p deadline, at D = 18 the 540p ring slack and the 720p band-buffer room, each at least one line or row at every corner. Every kept frame is 84.0% busy (16.0% idle) and the other frames 31.6%.

## When a row counts as played

The port frees a row once its last sample has been read. If it freed the row only at the end of its line, the range with margin would shrink to 12 to 16 (`sweep-played-line.md`), so the port must keep the earlier point.

## Not checked

The crossing, write and pipeline latencies are assumed (3 destination clocks a crossing, 4 source clocks to write a row, 16 engine cycles from a band's last request to its commit) and were not swept. Start-up, re-lock and register changes are not modelled, and only the default registers were run. The engine clock is taken from the oscillator, so it drifts with the pixel clock.
