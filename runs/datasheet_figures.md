# Data sheet figures of the pin budgets

The pin budgets in doc/interface.rst take their device figures from the ECP5
and ECP5-5G Family Data Sheet (FPGA-DS-02012), sections External Switching
Characteristics and sysCLOCK PLL Timing. Until now they were read from a
summary of its tables. We looked for the data sheet's own text, or a faithful
copy of its tables, in the stored search corpora (documentation, web pages,
issue threads and public code), with about forty queries on the symbols and
row names (tIPJIT, tSKEW_PRI, tSU_DEL, fMAX_PRI, "Input Clock Period Jitter",
"Primary Clock Skew", "sysCLOCK PLL Timing", "External Switching
Characteristics" and the document number).

The data sheet itself was in no corpus. The only ECP5 timing rows we found
are four rows of the sysCLOCK PLL Timing table, copied into public code and
posts. The jitter, duty-cycle and skew limits and the pin figures did not turn
up anywhere, so those rows stay open. No figure was read in the data sheet's
own text.

## Figures found

| Figure | Value | Data sheet table and section | Where read | Own text |
|---|---|---|---|---|
| PLL input frequency (fIN, CLKI and CLKFB) | 8 to 400 MHz | sysCLOCK PLL Timing | https://projectf.io/posts/ecp5-fpga-clock (pages); code corpus file 45937085813, a comment that copies the table rows (repository not named by the index) | no, secondary |
| PLL output frequency (fOUT, CLKOP and CLKOS) | 3.125 to 400 MHz | sysCLOCK PLL Timing | the same two sources | no, secondary |
| PLL VCO frequency (fVCO) | 400 to 800 MHz | sysCLOCK PLL Timing (section 3.19 in the revision linked from https://github.com/enjoy-digital/litex/pull/400) | the same two sources; https://github.com/antonblanchard/microwatt/pull/337 | no, secondary |
| Phase detector input frequency (fPFD, note 3) | 10 to 400 MHz | sysCLOCK PLL Timing (Table 3.23 in the revision cited by code corpus file 77316090114) | code corpus files 45937085813 and 77316090114; https://github.com/antonblanchard/microwatt/pull/337; https://github.com/enjoy-digital/litex/pull/965 | no, secondary |
| Phase detector minimum, other value | 3.125 MHz | none cited | the clock and reset plan, which takes it from the Project Trellis calculator (`ecppll`); https://github.com/YosysHQ/prjtrellis/issues/270 | no, tool limit |

The fIN, fOUT and fVCO ranges are the ones the budgets and the clock and reset
plan already use, so no margin changes. File 77316090114 paraphrases note 3
as saying that the PLL jitter figures are not guaranteed below the minimum
phase detector frequency. We could not read the note itself.

## Figures not found

Each of these was searched for by symbol and by row name. None was in any
source that the search tool returned.

- PLL input clock period jitter (searched for as tIPJIT), sysCLOCK PLL
  Timing.
- PLL input clock high and low time, or input duty cycle, sysCLOCK PLL
  Timing.
- PLL output duty cycle and output period jitter, sysCLOCK PLL Timing. The
  encoder port budget keeps its assumed 5% duty-cycle error.
- Primary clock skew within a bank and across banks (searched for as
  tSKEW_PRI), External Switching Characteristics. A hit on tSKEW_PRI came from another family's
  data sheet and was not used.
- tSU and tH for the primary clock without PLL, and tSU_DEL and tH_DEL with
  the input data delay, at speed grade 8, External Switching
  Characteristics. The budgets keep 0.0, 2.7, 1.2 and 0.0 ns from the
  summary, marked unchecked.
- Clock to output (tCO), External Switching Characteristics. The budgets do
  not use it, because they build the output paths from the Trellis database.

## Phase detector frequency

The secondary copies put the lowest phase detector frequency at 10 MHz, and
both PLLs run below it. The clock and reset plan takes its limit from
`ecppll`, which allows 3.125 MHz. Run here on our two frequencies, it picks
the same input dividers as the design (3 and 4), although it chooses a
different output divider for the engine PLL:

```
$ ecppll -i 27 -o 90
Pll parameters:
Refclk divisor: 3
Feedback divisor: 10
clkout0 divisor: 7
clkout0 frequency: 90 MHz
VCO frequency: 630
$ ecppll -i 27 -o 74.25
Pll parameters:
Refclk divisor: 4
Feedback divisor: 11
clkout0 divisor: 8
clkout0 frequency: 74.25 MHz
VCO frequency: 594
```

| PLL | CLKI_DIV | PFD at the constraint | Against 10 MHz |
|---|---|---|---|
| Engine | 3 | 9.00045 MHz | below |
| Pixel | 4 | 6.75034 MHz | below |

If the data sheet confirms 10 MHz, both PLLs need other dividers. The clock
and reset plan still lists 3.125 MHz from the calculator. The next section
closes the row with new dividers.

## Rows changed in doc/interface.rst

| Budget and row | Before | After |
|---|---|---|
| Encoder port, margin | +3.388 ns setup, +4.942 ns hold, skew left out | same figures, labelled as the margin before the clock skew |
| Encoder port, primary clock skew | not in the table | new row, open (limit below 3.39 ns) |
| Encoder port, PLL output duty-cycle error | 5%, assumed | 5%, assumed, data sheet figure not found |
| Source bus, tSU and tH, tSU_DEL and tH_DEL | "data sheet" | "data sheet (summary, unchecked)", margins unchanged at +0.8 and +2.0 ns |
| Oscillator, PLL input frequency | 8 to 400 MHz, met | same, noted as from secondary copies |
| Oscillator, phase detector frequency | not in the table | new row, open, both PLLs below 10 MHz |
| Oscillator, duty cycle (45 to 55% assumed) | open, figure not at hand | open, figure not found |
| Oscillator, period jitter (100 ps peak to peak assumed) | open, figure not at hand | open, figure not found |

No margin changed, because no checked figure differed from the budgets' and
no open figure could be closed.

## Not checked

Nothing here was compared with the data sheet's own text. The clock and reset
plan, runs/io_timing.md and the README still describe the figures as read
from a summary, and the clock and reset plan still gives 3.125 MHz for the
phase detector.

## Phase detector row closed by new PLL settings

Rather than wait for the data sheet, both PLLs now take the oscillator
undivided (CLKI_DIV 1, CLKFB_DIV 1) and close their loops through CLKOS at
27 MHz: CLKOS_DIV 20 inside the engine PLL (FEEDBK_PATH INT_OS) and
CLKOS_DIV 22 on the pixel PLL, whose CLKOS is the register clock and feeds
CLKFB through the fabric. CLKOP_DIV, the VCOs and every output stay as they
were. The clock and reset plan gives the settings and both readings of the
limit.

| PLL | PFD before | PFD after | Against 10 MHz | Against 3.125 MHz |
|---|---|---|---|---|
| Engine | 9.00045 MHz | 27.00135 MHz | met, 2.7 times | met, 8.6 times |
| Pixel | 6.75034 MHz | 27.00135 MHz | met, 2.7 times | met, 8.6 times |

`ecppll` (version 1.4-12-ge821bcb here) can write CLKOS feedback
(`--feedback_clkout 1`, and INT_OS with `--internal_feedback`), but it still
picks its dividers as for CLKOP feedback:

```
$ ecppll -i 27 -o 74.25 --clkout1 27 --feedback_clkout 1 -f pll.v
Refclk divisor: 4
Feedback divisor: 11
clkout0 divisor: 8
clkout1 divisor: 22
VCO frequency: 594
$ grep -E 'FEEDBK_PATH|CLKFB\(' pll.v
        .FEEDBK_PATH("CLKOS"),
        .CLKFB(clkout1),
```

With CLKOS closing the loop those dividers would put the VCO at
27 / 4 x 11 x 22 = 1633.5 MHz, so we took no dividers from the calculator.
What we did take are its loop settings (ICP_CURRENT 12, LPF_RESISTOR 8,
MFG_ENABLE_FILTEROPAMP 1, MFG_GMCREF_SEL 2), which it wrote unchanged for
every one of seven runs at 90 and 74.25 MHz, with and without a second
output, internal feedback or its high-resolution mode. The clock and reset
plan marks them as assumed. The release 1.1 instances had no such attributes,
and a small design with those instances, run through nextpnr-ecp5 0.11.1,
wrote 0 into all four words of both PLLs.

| Budget and row | Before | After |
|---|---|---|
| Oscillator, phase detector frequency | open, both PLLs below 10 MHz | met under either reading, 27.00135 MHz |
