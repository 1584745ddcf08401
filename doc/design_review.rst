Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second set of cases came from a later
reading of the plan, and more faults were found while the specification was
written and the schedule model was run. Each row gives the failing case, its
severity, the fix now in the design and the test or run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At the 270p ratio a cycle that starts on an odd output column needs the Cr sample of the pair before it, so the three lanes span 22 source pixels (11 words). A fixed 10-word read gave wrong taps on half of the 270p cycles.
     - major
     - 32-pixel window register refilled with up to 10 new words a cycle.
     - short-frame compare of port 3 (odd lane-0 columns occur on every 270p row), ``make tb``
   * - R2
     - With 6.4 and 4.3 rows of band buffer the bottom band, which completes five 720p and four 540p rows at once, left 27 cycles of slack, so rows 715 and 536 went out black on every kept frame.
     - blocker
     - Band buffers of 8, 6, 4 and 4 rows (10, 6, 3 and 2 EBR). D's legal range is derived by the schedule model.
     - ``make schedule`` (slack at both ends of D at opposite drift), ``make tb-full`` (zero late bands)
   * - R3
     - With one vertical state per rendition the right tile restored the state that the left tile had advanced, so the right halves of two rows per band were wrong.
     - minor
     - Band-start vertical state, restored by each tile and committed by the last.
     - short-frame compare of both tiles of every rendition, ``make tb``
   * - R4
     - Slot j of every rendition in slot bank j put 1,121 words into banks 0 and 1.
     - minor
     - Staggered slots, at most 961 words a bank.
     - short-frame compare, ``make tb``, and the full-size compare, ``make tb-full``
   * - R5
     - The engine restarted on the first clean frame while a port re-armed only at its next frame end, so the 720p port usually missed the start and played rows one frame late.
     - major
     - Ports raise an armed flag in blanking and the engine restarts at the first kept boundary after all four are armed.
     - start-up of every scenario of ``make tb`` and the re-lock in its loss scenario
   * - R6
     - A free-running black-frame reference could start the first black frame 32.7 ms after a loss.
     - major
     - Flywheel per channel, reloaded by every start.
     - loss scenario of ``make tb`` (first black start within period plus one line) and the flywheel unit test
   * - R7
     - A reset of one domain alone corrupted the crossings it shares (phantom start, stale Gray counts, defaults loaded by both channels).
     - major
     - A domain reset is a re-lock of the channel, both ends of each crossing are held in reset together, toggle receivers load their last-seen flop on release.
     - reset scenarios of ``make tb`` (each domain alone, mid-traffic, with an access in the first cycle after release)
   * - R8
     - The pixel domain took a commit 16 lines after the source domain, so ports and engine could run different sets for two frames.
     - major
     - The commit is taken in the source domain and travels with the frame's events.
     - commit scenario of ``make tb`` (all four ports switch on the same frame)
   * - R9
     - The right half of the die has exactly 72 multiplier sites, so a left and right split leaves engine 1 no spare site.
     - major
     - Split by DSP row first, then replaced by one channel a side with the two regions overlapping by six columns, which gives each engine its 72 sites on its own side and 12 shared spares (F10).
     - routed run G of runs/pnr_core.md (split by row) and the side-by-side runs after it, with the multiplier and EBR counts of each region in the floorplan section of the pin and bank plan
   * - R10
     - With the oscillator on A2 alone the pixel PLL reference went through fabric routing.
     - minor
     - Oscillator fanned out to A2 and A24, register clock from the pixel PLL.
     - pin plan check, the routed shell run (runs/pnr_top_stub.md) and routed run G of the whole design (runs/pnr_core.md): both PLL references stay on dedicated wires
   * - R11
     - At 6.75 MHz SCLK the first read bit came out after the controller sampled it.
     - minor
     - One turnaround byte on reads.
     - SPI unit test and every register read of ``make tb``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Re-lock granted while the flywheel still ran black frames, so the source's start event arrived in the middle of a black frame and either cut it short or left the 720p port out of step.
     - major
     - Once the source is clean the flywheel stops, every port finishes its frame and holds armed, and the lock is taken at the next kept event.
     - loss scenario of ``make tb`` (re-lock) and the flywheel unit test
   * - S2
     - With the source at -100 ppm and the oscillator at +50 ppm the flywheel expired 186 clocks before the real start event, so every frame got two starts.
     - major
     - While locked the flywheel expires one 720p line after the nominal period, and an expiry is a loss.
     - drift scenario of ``make tb`` (sources at -100 and +100 ppm, oscillator at +50 ppm) and the flywheel unit test
   * - S3
     - A source reset during a pending commit lost the commit and left the shadow set locked.
     - major
     - The last acknowledged value is kept in the register domain and a difference after release is a pending commit.
     - reset scenario of ``make tb`` (a commit pending across a source reset) and the capture unit test

Found while specifying
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At a 720p v_step between 1.334 and 1.5 a source row touches five chroma rows, more than the four chroma multipliers of a lane.
     - major
     - The legal v_step of rendition 0 starts at 1.5 (98304).
     - specification's step table, sequencer unit test
   * - F2
     - A row count cleared at the frame start crossed in Gray code together with the frame toggle, so the engine could read a torn count as rows that had not arrived.
     - major
     - Continuous row count, with the frame's base carried by the frame toggle and a signed difference clamped at zero.
     - every scenario of ``make tb`` with drifting clocks, and the sequencer unit test
   * - F3
     - A played count that advanced at the line start let the engine overwrite the row that the port was still reading.
     - major
     - The played count advances when the line has read its row.
     - port unit test and ``make tb``
   * - F4
     - Commit acknowledge and event toggles cleared by a channel reset would fire a phantom acknowledge or interrupt.
     - minor
     - These toggles are cleared only with the register hard reset, together with their receivers.
     - reset scenarios of ``make tb``
   * - F5
     - The ring's 10.67 rows include a partial row that can't hold a band row, so ten rows is the real depth.
     - minor
     - The overrun rule and the D range use ten rows.
     - ``make schedule``
   * - F7
     - The request and acknowledged-value synchronizers in the source domain were cleared by the channel reset, so after a source, engine or pixel reset the start-up commit was taken and applied again and the acknowledge fell one toggle out of step. The next commit was then reported done at once, unfreezing a shadow set that had not been applied.
     - major
     - Those synchronizers are cleared only by the register hard reset.
     - reset scenario of ``make tb`` (commit still pending after the domain resets and the register soft reset)
   * - F8
     - The 540p band buffer took its slot as row modulo 6, which synthesized into a divider on both the engine write path (16.9 ns) and the pixel read path (17.6 ns), far above the 11.1 and 13.5 ns periods, and added to the wiring that stalled the router.
     - major
     - The slot combines the remainder by 2 with the base-4 digit sum modulo 3.
     - routed one-channel run and ``make pnr`` (runs/pnr_core.md), port unit test
   * - F9
     - The configuration reset of a channel's engine-domain active set and the register block's synchronizer of the same reset into the engine clock are identical flops, so synthesis merged them into one net of 1,349 loads across both channels (16.7 ns routed against 11.1 ns).
     - major
     - Every unit of the source and engine domains takes its own kept register copy of its reset, and the channel reset OR is formed once a domain from kept copies of its inputs.
     - synthesized netlist (largest reset nets now 1,256 loads, the sequencer of one channel) and the routed runs of runs/pnr_core.md, whose crossing check covers the reset paths
   * - F10
     - Both source buses are on the top edge, so a floorplan with channel 0 above and channel 1 below placed source 1 capture 60 to 80 rows from its pins or from its ring, and both channels' densest logic met in the middle rows. The source clocks missed at 114 and 120 MHz, and router2 converged on one seed of two.
     - major
     - One channel a side, next to its own source bus and ports, with a two-stage ring write pipeline between capture and the banks.
     - side-by-side runs of runs/pnr_core.md (placer wirelength down by about a quarter)
   * - F6
     - With bands at multiples of four, band 0 holds the rows below 0 (7 tile rows for 720p and 540p), needs source rows 0 to 3, and the four renditions' band 0 is 5.77 lines of work in a window of 6.13 lines. Ties at row 0 ran 720p and 540p band 1 first, so source rows 10 to 12 were overrun on every kept frame at every D.
     - blocker
     - Bands are counted from each rendition's first virtual row, so band 0 needs source row 0 alone. The legal D range is 12 to 18 with at least one line or row of every slack at both drift corners.
     - ``make schedule`` (sweep with bands counted from row 0 kept in the run record as the failing case)
