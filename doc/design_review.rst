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

Source-domain change
--------------------

The change of the plan's section "Changes after the first routed runs" keeps
capture, timing decode, line and frame counting, the start events and pair
assembly on the source clock, carries pairs, row ends and frame starts through
a 16-entry pair FIFO into the engine clock, resets the pixel domain by its own
hard reset alone and reads the stripe ring without a crossbar. C1 to C3 were
found in the plan before the change was built. C4 to C8 were found afterwards
by working cases through the specification and the RTL of commit 9d33450, and
the fixes of C4 to C8 followed. The second half of C4, a source clock that
comes back with a new phase, was fixed after release 1.0. Every figure below
comes from that RTL, with the make target named in the row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the row count in the engine and the frame base on the source's frame toggle, timing codes that stop at pixel 600 of active line 500 let all 960 pairs of the line into the FIFO while capture's time-out drops the line uncounted, so the engine ran one row ahead for good. An EAV two words early counted a row that no pair filled, one row behind for good, and 720p rows 715 to 719 were late on every frame.
     - major
     - Capture closes each captured row with a row-end entry and sends the frame start in the same stream. The ring writer takes the frame base from its own row count, so base and count can't differ.
     - codes scenario, ``make tb-run-codes``, 34 passed. Because base and count now come from one counter, the scenario was also run on two copies of the RTL whose published count differs from the base (a row published for a timed-out line that carried all its pairs, and none for a line of width - 2 samples). They failed 8 and 3 groups, among them "ch0 bit-exact after timing codes stopped mid-line" and "ch0 bit-exact after an EAV two words early".
   * - C2
     - The source hard reset, released only by source clock edges, held the channel's engine and pixel domains. After a board reset with receiver 0 sending no clock, the ports of channel 0 held line valid and frame sync low, and a channel soft reset cut the line in progress.
     - major
     - No source-domain reset enters the pixel domain. Every other reset of the channel raises a lock-drop request, and the pixel domain takes only its own hard reset.
     - board scenario, ``make tb-run-board``, 33 passed, and with the source hard reset ORed back into the pixel reset in a copy of the RTL, "ch0 black frames from reset with source 0 stopped" fails on all four ports. Reset scenario, ``make tb-run-reset``, 50 passed and 3 failed: no soft reset cuts a line, but its group "ch0 outputs held in the pixel channel 0 reset" still expects line valid low during the pixel soft reset (1,033 of 4,837 samples), which the reset table no longer promises, and the other two failing groups are C7.
   * - C3
     - The plan's crossing table called the engine-to-pixel row count Gray-coded, although it jumps a band at a time (5 to 8 changes three bits), and it missed four crossings of the RTL.
     - minor
     - The plan defers to the specification's crossing list, which adds the FIFO's two pointers with their bounds.
     - ``make pack`` (every crossing of the synthesized netlist matches a row of ``flow/crossings.csv``) and ``make pnr`` on seed 4: write pointer 1.13 and 1.14 ns against 11.11, read pointer 1.15 and 1.45 ns against 6.73. The same run fails on C8 and on clk_eng (83.67 MHz against 90.0045).
   * - C4
     - A source that drops out in mid-frame and comes back within one frame with its frame timing moved earlier keeps its lock, because capture's code time-out clears its frame state but not the lock. In the return scenario the codes stop in line 50 of a short frame that only port 0 plays, and the stream resumes 20 lines before the next first active line, 53 lines early. The returning frame goes out as a locked kept start while port 0 is still in its frame, so ports 1 to 3 start it alone and port 0 never plays it. At full size every return whose start event comes more than 45 source lines (port 0's 49,500 clocks of blanking) early does the same. A source clock that stops for less than a frame and comes back with its frame start moved as far runs no time-out and fails the same way.
     - major
     - The code time-out drops capture's lock, so the returning frame comes unlocked and the channel re-locks at a frame boundary. The flywheel also takes a locked start event that finds port 0, or on a kept event any port, inside its frame as a loss, which covers the stopped clock. It raises pix_lost so that capture lets go and the pair FIFO is emptied, the ports end the cut frame in black lines, a commit carried by the event is applied at the first black start, and the channel re-locks by the start-up procedure with every port armed. Late lines of the cut frame are not counted.
     - relock scenario, ``make tb-run-relock``: source 1's clock stops for a quarter frame and its next frame starts 50.7 lines early, inside port 4's frame. It passed 34 and failed 5 groups on e9d7c2e ("ports 0xe of channel 1 start alone", no black frames, LATE0 50) and passes 39 with the fix (9c0bfd1). The same at full size, ``full-relock`` of ``make tb-full``, 35 passed and 6 failed before the fix, 41 passed with it (9c0bfd1). Flywheel unit test, ``make -C tests/unit/port test``, 20 checks of an out-of-step event on port 0 alone and on port 2 alone with a commit.
   * - C5
     - After a clock stop, capture's clean flag still holds its verdict on the frame before the stop. As soon as the clock returns and the loss clears the lock, the source reports clean without having decoded a frame, and the flywheel holds the ports for the lock instead of sending the black frames it owes. In the loss-kept scenario the clock of source 1 stops at line 50 of a kept frame for 1.5 frames. The first black frame is non-kept and goes to port 4 alone, the clock returns 0.3 frames before the kept one, and ports 5 to 7 start their first black frame 68,989 pixel clocks (2.69 periods) after their last real one, against a limit of 51,505. The re-lock takes 4.82 source frames.
     - major
     - Closing the stream on a loss or a reset clears capture's clean verdict, so the source counts as clean only after a frame decoded since the return.
     - loss-kept scenario, ``make tb-run-loss-kept``, 30 passed and 1 failed on 9d33450 ("ch1 black frames after the loss of source 1"), 31 passed with the fix; capture unit test, clean-state checks.
   * - C6
     - The stripe reader takes one edge word a request, the left one whenever lane 0's first chroma tap lies left of pair 0. On a 20-pixel source at step 4.25 with H_INIT at -5.0 pixels, lane 0 on column 3 has its first chroma tap at pair -1, while lane 2 (column 5, position 16.25) needs pixel 20 for its last luma tap and gets pixel 0 instead of pixel 19. The specification gives 20 pixels as the narrowest source and puts no limit on H_INIT. From 22 pixels on, that tap can reach at most pixel 20 and the case can't occur.
     - minor
     - The narrowest source is now 22 pixels (specification, stripe reader; interface, SRC_SIZE). The 20-pixel case is kept as a listed miss.
     - stripe width unit test: ``make -C tests/unit/stripe_width test`` (unit-stripe_width of ``make test``) checks 22 pixels at the same grid, and ``make -C tests/unit/stripe_width below-minimum`` keeps the 20-pixel case, which still fails (7,513 passed, 1 failed).
   * - C7
     - A source soft reset of 20 us inside a kept frame K clears capture's kept parity, so the next frame counts as kept and the first kept frame after a clean one is K + 3. The flywheel's one black frame before the lock is non-kept, for port 0, because the source is clean again before the kept black frame is due. Ports 1 to 3 send no frame for 76,789 pixel clocks, three short source frames against their cadence of two, although the reset table and the interface promise black frames until the re-lock.
     - minor
     - The kept parity survives channel resets and only the source hard reset clears it. The flywheel also holds for the re-lock only after every port has had a black frame.
     - reset-cadence scenario, ``make tb-run-reset-cadence``, 30 passed and 1 failed on 9d33450, 31 passed with the fix; reset scenario, ``make tb-run-reset``, 59 passed; capture unit test, parity-through-reset checks.
   * - C8
     - The crossing table bounds the FIFO's entry read (rd_data from the LUT RAM) by an engine period, as the specification's crossing list does, but the routed check takes a path through a LUT RAM as memory contents, which it can't bound, and fails the row. ``make pnr`` reports it FAILED for the 68 rd_data flops of both channels, so the crossing verdict fails on every routed run whatever its timing.
     - minor
     - The row has the bound none with its reason (an entry is read two engine clocks after its write pointer has crossed).
     - ``make pnr``, seed 4, crossing row 3.

The rest of the change was worked through and found sound. At +100 ppm a
source brings a pair every 13.47 ns, 74.26 million a second, against 89.9955
million engine clocks at -50 ppm, so the ring's write port is busy for 82.5%
of a line. An entry reaches the ring writer at most three engine clocks
(33.3 ns, five source clocks) after it is written, so the FIFO holds at most
three pairs and a row end, and the write end, which sees the read pointer two
source clocks late, counts at most five of its 16 entries. Capture writes at
most one entry a source clock with pairs two clocks apart, so two writes on
consecutive clocks are always a pair and the row end after it. A frame start
never meets a row end, because the V = 1 SAV before it always ends the line.
With pointer arrivals bounded by the destination period, those two writes can
both be in flight and give the engine a code that the pointer never held, but
the one extra pop then takes the entry of the first write, which was written
more than two engine clocks before rd_data samples it, so the 11.11 ns bound
is enough. On release the FIFO's write end leaves reset two source clocks after
the reset ends, capture's stream two source clocks later and the read end two
engine clocks after the write end, and the ring writer drops entries until a
frame start, so no entry from before a reset or a loss reaches the ring. A
commit whose frame start reached the engine but whose start event never went
out, because the frame was cut, the stream was closed or the codes timed out,
is marked and taken again at the next frame that qualifies, and the reset
scenario's commit pending across a source reset is taken and acknowledged.
In the stripe reader, lane 1's first luma tap lies 1 to 5 pixels after lane
0's and lane 2's 2 to 9 at every step from 1.0 to 4.25, and the two chroma
groups are 1 to 5 pairs apart. A tile row starts on an even column (the split
is a multiple of 6), so its first request spans at most 11 words, and the jump
fetch brings 20 - (low word mod 10), at least 11. An odd lane-0 column inside
a row at 4.25 spans 12 words of the 20-word window. From 22 pixels on, a
request needs only one edge word, and the stripe width unit test compares
7,513 lane outputs over random widths from 22 to 1920, random steps and grids
up to 8 pixels off either border without a difference. Each of the reset
scenario's five soft resets lands inside a port line and cuts none, channel 0
is bit-exact again 2.75 to 3.76 source frames later and channel 1 runs on
undisturbed. Every port of the short scenarios starts D + 14.50 to D + 15.50
pixel clocks after its source line. The full-length scenarios, the other
routing seeds and a loss of lock of the engine PLL in mid-traffic were not
run.

Crop window
-----------

The per-rendition crop window of release 1.1 was reviewed against the
requirements and the plan before it was built, by working the 4:3 and the
vertical cut and the short test frames through the plan. The window is a
start column and width per rendition, horizontal only, and a rendition with
a window is the rendition of the cropped picture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A bottom cut (720p, 1008 of 1080 rows, 1280x672 out, D = 18) moves the last band's five-row burst into the middle of the frame. The band can start only when the port has finished row 663, about 1014 source lines into the frame, its first tile takes 0.65 line, and capture rewrites ring row 1004 from row 1014 on, reaching column 960 before the band's second tile reads it. The ring overruns on every frame, and the 540p and 360p bottom cuts fail the same way. A top cut can't meet the latency rule with D common to the channel and at most 18.
     - major
     - The window is horizontal only and spans the whole source height (specification, Crop window).
     - ``make schedule``, runs/schedule/crop.md: the 4:3 cut on every rendition, the vertical cut on two, and each cut on port 0 alone, at D = 12 and 18 at both drift corners, no late line and no overrun in 20 runs (9c0bfd1). ``make tb-full``, scenarios full-crop, full-crop-d12 and full-crop-d18: eight ports bit-exact on three kept frames, LATE 0 and OVERRUNS 0 on both channels (9c0bfd1).
   * - W2
     - A window reset value of X0 = 0 and W = 1920 lies outside a 192x108 or 64x16 source, so every short-frame case would take edge words from another ring row and split tiles past the end of the row.
     - major
     - W = 0 means the whole source width and is the reset value (interface, WINDOW).
     - every short-frame scenario of ``make test`` with windows at reset, unchanged from release 1.0, and the crop scenario, ``make tb-run-crop``, with W = 0 and a stray X0 = 40 on one rendition of channel 1 and explicit windows on the other seven, all eight ports bit-exact, 34 passed (9c0bfd1). The model test tests/model/test_crop.py checks W = 0 and an explicit whole-width window against the scaler without windows.

Worked through and found sound: the engine work with windows is at most that
of release 1.0, because the work of a tile row follows the output width
(the schedule model gives 76.3% busy for the 4:3 cut on port 0 alone and
62.9% for the vertical cut), both cuts split at column 960 with their edge
words on pixel-pair boundaries, and with W at least 22 no request needs both
window edges. The stripe reader reads its window limits only in stages 1 to
4, and a tile switch leaves at least five cycles, so they can be loaded with
the first header of each tile row.

Margin, phase detectors and early frame starts
----------------------------------------------

The plan for release 1.2 (registered paths between the engine's units, phase
detectors at 27 MHz, early frame starts as a loss, and the seed policy) was
reviewed against the requirements, the plan and release 1.1 before it was
built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Port 0 at LINE_LEN 1700 with 720 rows at D = 16 was a legal set (1,224,000 pixel clocks, inside a frame period), but its last row ends 3.9 source lines after the next frame start. Release 1.1 lost rows 718 and 719 of every frame, and under the early-start rule every frame start would find port 0 still in its frame, so the channel would be black most of the time.
     - major
     - A port frame must end within FRAME_LINES - D - 1 source lines of its start at the +100/-50 ppm corner (specification, Port timing). FRAME_LINES is a register, the register side checks every commit and flags a set that breaks the bound in STATUS bit 6 (interface, Set check), and the case generator obeys the bound.
     - ``make tb-run-framelen``: a set one line over the bound on channel 0 is flagged with no malformed line and channel 1 bit-exact, and a legal set after it is bit-exact again, 34 passed (f8d3e45). The register unit test checks the flag on both sides of the bound at D = 12, 16 and 18 and on the short frames, 389 passed (580a30b). tests/model/test_frame_length.py.
   * - M2
     - At D = 16 a kept frame N+1 that starts 35 lines early after frame N is taken as a loss at N+1, and the channel re-locks by its start-up procedure, not at the next frame boundary as the plan said.
     - minor
     - The specification gives the re-lock frame (Early frame starts): N+3 after a kept early start up to 90 - D lines early, N+5 beyond that, and N+4 after a start that is not kept.
     - ``make tb-run-early``: starts 1, 3, 5, 12, 21 and 120 lines early on a kept and a non-kept frame of the short case, lock held or a loss with the re-lock on N+3 or N+4, no line with rows of two frames, no black row in a kept frame, LATE by the rule, channel 1 bit-exact, 70 passed (f8d3e45). ``make tb-full`` scenarios full-early-30 and full-early-44 at D = 16. No committed case falls in the N+5 band (known issue 3).
   * - M3
     - The plan's account of release 1.1 named engine paths that came from earlier netlists, and the committed seed's failure was router divergence with a placer estimate of 76.08 MHz.
     - minor
     - The failing paths of every routed seed of 9c0bfd1, 770a3e2 and b52b4cf were grouped by kind before any fix.
     - runs/engine_causes.md (flow/cause_table.py on the routed designs), and the attempts that followed from it in runs/margin_closure.md, each with the results of all eight seeds except where that record says otherwise.
   * - M4
     - With the pixel PLL fed back from the register clock, the I/O timing script found no feedback load on clk_pix and stopped, and the clock plan still described CLKOP feedback.
     - minor
     - Both PLLs run CLKI_DIV 1 with feedback from a 27 MHz secondary output, the engine PLL internally (INT_OS) and the pixel PLL through clk_reg. flow/check_pll.py reads the dividers, feedback path and loop words from every routed configuration, and flow/io_delays.py measures both feedback spans.
     - ``make pnr-run`` runs check_pll on every seed. flow/test_flow.py shows it failing on a wrong divider, a wrong path, a missing PLL and an unparsable file. io_delays on the routed design of c04c072 (seed 1) and of bd22209 (seed 1): engine feedback 0.150 ns, clk_reg feedback 0.696 ns on both. check_pll passed on seed 5 of 4712807 and on seeds 1, 2, 4 and 6 of bd22209, every seed of the release netlist that routed.
   * - M5
     - A flop on each side of the partial-sum read-modify-write would make its same-address gap 14 cycles, which no early issue can hide on the short rows that already wait for it.
     - minor
     - No stage was added to a loop that runs once a tile row. The registered paths between units are copies at the same stage, so the gap stays 12 cycles, the restore 8, and the schedule model is unchanged.
     - ``make tb-full``: kept frames at most 83.9% busy, 0 late lines (54deb57, 66150c2 and bd22209, where each lane also takes its own copy of the address command at the same stage). ``make schedule`` unchanged (66150c2 and bd22209).

The plan for release 1.3 (the pixel domain's read paths, routing demand where
router2 turns, the router settings on the new netlist, and the seed history)
was reviewed against the requirements, the plan and release 1.2 before it was
built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Registering only the band buffer read leaves the port's line window loop (in_window back to itself through the column compare, 13.43 ns on seed 1 of bd22209) with a level more in its input cone, and the flywheel's 22-bit loss limit compare, which missed on a lane-row seed, untouched.
     - major
     - The pixel paths of every routed seed of bd22209 were grouped first (runs/pixel_paths.md). The port keeps its line and window state a clock ahead with its compares against registered limits, requests every sample from registers into a band buffer stage 0 beside the RAMs, and the flywheel holds its loss and free limits in registers loaded with the set in the commit clock (specification, Band buffer reads). Holding the port logic at its pins was tried and not kept (runs/routability_closure.md).
     - ``make -C tests/unit/port equal`` (CI ``unit-port-equal``): the port, band buffer and flywheel of bd22209 and of this change in lockstep for 4,000,000 pixel clocks, every output every clock, seen failing on a read request one clock late, a missing start term and limits from the active set alone. runs/ooc_port.md: port alone 201.73 to 209.47 MHz, flywheel 175.13 to 187.72 MHz on seeds 1 to 4. Release run of eee50ae: pixel clock on every routed seed in runs/release_1.3.md, with its worst path.
   * - P2
     - Global ``-nowidelut`` lowered the placer's engine estimate by 5.8%, more than the engine margin of every routed seed of bd22209.
     - major
     - Synthesis settings are unchanged. The heat maps named the sequencer and one lane of a side, on the longer spans rather than the local wires, and ``-nowidelut`` was not tried on either.
     - ``make unit-luts`` on eee50ae against runs/unit_luts_26ad279.csv, which came from the same synthesis settings, so 26ad279 was not synthesized again: 3,787 to 3,873 LUT4, +2.3%.
   * - P3
     - The plan's account of the router runs on bd22209 was wrong in where seed 3 turned and in how the alternate weights and the run without rip-up behaved.
     - minor
     - Account corrected from the logs. Rip-up, no rip-up and the alternate weights were routed again on the release netlist on all eight seeds, seed 3 to the time limit in each, beside the heat maps and failing-arc counts of the diverged seeds (flow/heat_table.py).
     - runs/routing_demand.md (the heat map tables of seeds 3, 5, 7 and 8 of bd22209) and runs/routability_closure.md, section Router settings on the release netlist.
   * - P4
     - Seed 3 was made the committed seed at release 1.0 after it had routed, so that release's seed rule was not judged on a seed fixed in advance.
     - minor
     - The seed record and the README say so. The committed seed stays 3 with 1, 2 and 4 as the others.
     - runs/seed_verdict.md, section Seed history.
