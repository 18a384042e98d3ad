Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Rows R1 to R10 come from that review. A
second reading of the plan added rows S1 to S5. Each row gives the failing
case, its severity, the fix taken and the test or run that covers it. Where
the covering test does not exist yet, or exists but does not pass, the row
says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two smoothing pipelines per sector and a per-cycle inverse needed about
       36 multipliers per sector (200 on the device against 156), and the
       schedule counted one pipeline latency where the chain has two.
     - high
     - One transform core per estimator. T1 is smoothed during T2's period,
       T2 as its bins leave the engines, and the tracking unit inverts H after
       ``est_done``.
     - ``tb/estimator/run.sh`` measures ``est_done`` after T2. With the
       inversion at 4 cycles per bin the estimate is in use at most 25,212
       cycles after T2's last sample (98.5% of 25,600 at 112 MHz), counted term
       by term in the specification (Sizes and margins, Grade 7 processing
       clock). At 89.6 MHz it misses (grade-7 work).
       The top-level measurement with the three sectors in step is in
       ``tb/top`` (see the verification note for its state).
   * - R2
     - With DC and the guard bins at zero, the delay-domain window leaks. A
       flat channel gets 22% error beside DC and about 40% at the band edges,
       worse than raw least squares.
     - high
     - DC is filled from its two neighbours and the guard band is bridged
       between the band edges before the inverse transform. The 16 outer
       bins of each edge keep the raw estimate.
     - ``tests/model/test_estimate_error.py`` fails if any bin is worse than
       raw over both profiles at 30 dB, in float and fixed point, and fails on
       a naive smoother at bins +-1 and +-768.
   * - R3
     - Resetting one side of a Gray-pointer FIFO alone replays stale words (a
       reader reset with W = 100, R = 90 re-sends 28 old cells).
     - high
     - ``cdc_fifo`` clears as one unit through a request-acknowledge
       handshake, and the writer reopens only after both sides are clear.
     - ``tb/frontend/run_fifo.sh`` (each side reset alone in traffic, a clock
       stopped in reset), ``tb/link/run.sh`` (proc, link gear and sector
       resets in mid-traffic, no duplicated or stale cell).
   * - R4
     - Schedules sized for 112 MHz use 100% of a symbol at 89.6 MHz, so a
       converter 2 ppm fast overflows the sample FIFO.
     - medium
     - Every schedule fits 80% of a symbol at 89.6 MHz: timing unit 7,854
       cycles, engines 6,145, tracking unit 7,216 of 8,192.
     - Cycle counts in the unit benches. The top-level run at an 89.6 MHz
       processing clock with converters 5 ppm off is not built.
   * - R5
     - H and W held data bins only, but the pilot fit needs H on the pilots.
     - medium
     - H and W are 1,536 deep.
     - ``tests/model/test_tracker.py::test_pilot_correction_removes_offsets``
       and its failing counterpart without correction.
   * - R6
     - The sliding prefix correlation needs r[n-2560], which a 2,048-deep line
       cannot supply.
     - medium
     - The leaving term is replayed from a 512-deep line of stored products.
     - ``tests/model/test_timing.py::test_acquisition_multipath_late_first_path``
       and ``tb/timing/run.sh`` (bit-exact on multipath cases).
   * - R7
     - A ctrl reset alone restarted every converter and returned the registers
       to defaults while the data paths kept their settings.
     - medium
     - Sequencer, monitors, clock controls and the configuration holding
       registers are on the power-on reset only. The register file reads back
       the ctrl-side copies.
     - ``tb/host/run.sh`` (ctrl reset leaves the converter clocks up, readback
       matches proc). The top-level ctrl reset in mid-traffic is not run.
   * - R8
     - The block RAM reserve did not cover the later noise-variance store.
     - medium
     - Recounted in the plan to 176 now and 182 with the later field, ceiling
       180 for the first release.
     - Not met: synthesis uses all 208 EBR at 9e791b9, and the
       noise-variance store has no room (listed in the known issues).
   * - R9
     - Three equalizers in step emit more than the link drains, so small cell
       FIFOs overflow.
     - medium
     - The link back-pressures the tracking units per word and arbitrates
       round robin per cell.
     - ``tb/link/run.sh`` full-rate phase with the sectors in step. The
       top-level case is in ``tb/top``.
   * - R10
     - The estimator can write H while the tracking unit still reads it for
       the previous frame's last data symbol.
     - medium
     - The tracking unit grants the H store only after the last data symbol
       of the previous frame, and asserts that no entry is written while it
       is read.
     - The assertion in ``rtl/tracker.sv``, checked in ``tb/tracker/run.sh``
       and ``tb/unit_tracker/run.sh``.
   * - S1
     - The smoothing bias near DC and the band edges is shared by a float
       reference of the same algorithm, so the 0.5 dB comparison cannot see
       it.
     - high
     - As R2. The float reference uses the corrected smoothing, and the EVM
       statistic reports the 99th-percentile bin as well as the mean.
     - As R2, and ``model/evm.py`` per-bin figures in ``runs/evm.md``.
   * - S2
     - A window step between T1 and T2 rotates S2 against S1 and mixes the
       layers for a whole frame.
     - high
     - Once synced, the timing unit moves its window and oscillator only at
       the boundary before an expected T1.
     - ``tests/model/test_timing.py::test_drift_tracked_and_steps_before_t1``
       at +-5 ppm, and ``tb/timing/run.sh`` bit-exact.
   * - S3
     - An asynchronous FIFO clear changes the pointer and full flag of the
       running side at an arbitrary time before its clock edge.
     - high
     - The reset request reaches the running side through a synchronizer,
       which closes its port and clears synchronously. Only the side in
       reset is cleared asynchronously.
     - ``tb/frontend/run_fifo.sh``.
   * - S4
     - A converter clock dropout shorter than the monitor's detection time
       shifts every lane word by two bits and the sector never recovers.
     - high
     - The capture compares the word clock's phase with the gear clock's and
       retrains on any slip, through the capture sequencer.
     - ``tb/frontend/run.sh`` (a lost and an extra DCO cycle, start and
       middle of a word) and ``tb/sequencer/run.sh``.
   * - S5
     - A ctrl reset during a configuration transfer corrupts the live setting,
       which the register file then reloads as valid.
     - medium
     - Holding registers and their handshakes sit on the power-on reset, so a
       started transfer finishes, and readback uses the ctrl-side copies.
     - ``tb/host/run.sh`` (transfer in flight finishes across a ctrl reset).

Grade 7 plan
------------

The grade 7 plan (a 100.8 MHz processing clock and the tracking unit's
inversion at 2 cycles per bin, specification section "Grade 7 processing
clock") was reviewed in the same way before any RTL change, against the
requirements and the changed plan only. The reviewer recomputed the PLL
settings, the unit schedules, the sample FIFO, engine, LS and symbol-store
depths, the crossing bounds at the new clock and both latency bounds, and
found them sound except for rows G1 to G4.

The inversion was then built in another form, two bins per four-cycle slot
with a second copy of the inverse tail on the idle units (specification,
tracking unit, "Inversion pass, two bins per slot"). That change was reviewed
in the same way before the RTL landed, and rows G5 to G15 are its findings.
The form keeps every stage on its phase, so G2 does not arise, and it puts
no adjugate product on the error unit, so G3 in its original form does not
arise either. G1 is unchanged.

The grade 7 netlist then missed 100.8 MHz on the committed seed, and the
grade 7 clock became 98.56 MHz (specification, "Change to 98.56 MHz"). That
change was reviewed in the same way, against the requirements and the
changed plan only, after the new PLL setting had been committed and before
its release runs. Rows G16 to G20 are its findings. The reviewer found the
schedules, buffers, crossings, time-based behaviour (counted in ctrl cycles,
symbol periods or gear cycles, none sized for one ``proc_clk``) and the PLL
ranges sound at 98.56 MHz.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the later noise-variance field and the three sectors in step, the
       link is 92.1% busy (105.2 us per symbol period), so the tracking unit
       paced by the link takes 928 + 10,604 = 11,532 cycles at 100.8 MHz,
       over the period (11,520) and 2,316 cycles over the 80% rule of row R4.
       Nothing overruns within a 46-symbol frame, because the training
       periods absorb the lag.
     - medium
     - Put the noise-field case in the schedule table, and stop the pilot pass
       and fit from idling the link, for example by running the main pass
       unpaced into a per-sector output buffer of at least 516 words.
     - none yet (grade 7 and noise-field work)
   * - G2
     - At a 2-cycle slot the four-phase stages ahead of the inversion tail
       lose phases 2 and 3: the X15 renormalization pairs m10 and m11 are
       never formed, the determinant shifter's imaginary part and the X12 and
       X27 reads of H miss their phase, and X16 writes H at a stale address,
       which corrupts the H store for the frame. The drain is nearer 144
       cycles than 72.
     - medium
     - H does not change in the inversion pass, so skip the update and
       renormalization, take the determinant mantissas from a registered X12
       read and write no H at X16. List every kept stage with its phase and
       a bounded drain, and cost the extra shifters.
     - does not arise in the form built (two bins per slot, four-phase slot):
       every stage keeps its phase, H is written at X16 only in a main pass,
       and the tracking unit bench checks every W word of every inversion
       pass against the model.
   * - G3
     - An adjugate product a g placed on the error unit with
       g = (2^17 - 1, 2^17 - 1) overflows its 18-bit sum of parts.
     - low
     - Write the assignment down: determinant unit m00 m11 and m01 m10, error
       unit ``|dm|^2`` and r1 conj(dm), rotation unit the two Newton steps,
       adjugate and zero-forcing units two g products each, with an
       assertion on the sums of parts of every reassigned operation.
     - does not arise in the form built: the adjugate products of the odd
       bin go to the zero-forcing unit (19-bit sum of a parts) and the error
       unit takes only determinant-type products, as listed in the
       specification; the sum-of-parts assertions of ``trk_datapath`` cover
       every odd-bin use in every bench.
   * - G4
     - The committed seed of the trial at 5d04814 reached 99.80 MHz at grade 7,
       below 100.8 MHz, and the fallback to 96 MHz needs the untested
       bit-reversed inverse pass (at 96.0 MHz the 2-cycle inversion alone
       misses by 125 cycles). 98.56 MHz (CLKI_DIV 5, CLKFB_DIV 11, CLKOP_DIV
       6, phase detector 8.96 MHz) and 99.56 MHz meet the deadline with the
       2-cycle inversion alone (460 and 689 cycles of margin).
     - low
     - List 98.56 MHz as the next step before 96 MHz once the front end's
       latency is bounded, and constrain one run at 100.8 MHz before the RTL
       work starts.
     - ``runs/pnr-grade7.md``: the grade 8 release netlist at grade 7,
       constrained at 100.8 MHz, meets every clock on seeds 1, 2 and 4
       (107.96, 101.00 and 107.16 MHz) and misses on seed 3 (93.52 MHz). The
       grade 7 netlist later missed 100.8 MHz on seeds 1, 2 and 4, and grade
       7 moved to 98.56 MHz with 380 cycles by count, where the release of
       0911476 meets every clock on seeds 1 to 3.
   * - G5
     - The plan gave the decision registers the decision format (below 2^15),
       but the odd bin's dm has a part in [2^15, 2^16), so dm = (40000,
       -30000) would wrap and every non-singular odd W would be wrong.
     - high
     - State the widths: the decision registers and ``hm_9`` are 18 bits, and
       the error unit's sums of parts stay within 18 bits as on the
       determinant unit.
     - ``tb/tracker/run.sh``: every W word of every inversion pass equals the
       model's (11 passes, 1,536 words each, 0 mismatches), and the
       sum-of-parts assertions cover every odd-bin use.
   * - G6
     - No capture register, edge or width was given for the odd bin's
       results, and the error unit's H d registers are too narrow for
       \|dm\|^2 (at least 2^30) and r1 conj(dm) (up to 2^33).
     - high
     - Take every odd-bin result from the unit's output registers at full
       width on the edges listed in the specification, never from a
       main-pass sum.
     - ``tb/tracker/run.sh`` W check, as for G5.
   * - G7
     - The odd bin's loads fall on the slot edges of the decision registers,
       ``y0_1``, ``nsin1`` and ``ymr``, whose stage loads would win without a
       stated priority, and ``cos1`` from the sine table (about 2^16) would
       trip the phasor bound.
     - high
     - The pair-pass loads take priority, ``cos1`` is cleared in the pass,
       and the phasor bound is checked for main and pilot bins only.
     - ``tb/tracker/run.sh`` W check and the phasor assertion in every bench.
   * - G8
     - The W-clamped status bit did not take the odd bin's clamp, so an H
       whose only clamped bin is odd gives a header without the bit.
     - high
     - OR the odd bin's clamp into the status bit.
     - ``tb/tracker/run.sh``, clamp stimulus: frames whose only clamped bin
       is odd (two), even (two) or none (one) give the model's W-clamped bit
       in every header (13,450 words equal), and a planted fault that keeps
       either bin's clamp from the bit fails.
   * - G9
     - "The bin entering X15" read as the bin of X14 would form the odd
       determinant from bin 2i + 3 and the adjugate from bin 2i + 1.
     - medium
     - The phase 1 read takes the ring word of the bin in X15 with bit 0 set.
     - ``tb/tracker/run.sh`` W check.
   * - G10
     - An odd-bin shifter one cycle behind lane A that reads its ring with
       lane A's pointer a cycle late takes the next bin's pair.
     - medium
     - Read the odd ring on lane A's cycle and register the word once more.
     - ``tb/tracker/run.sh`` W check.
   * - G11
     - A counter stepping by two from 1,534 never equals 1,535, so it would
       run to 1,536 and alias another word; an end test on 1,535 never fires;
       loads qualified by a bin at X8 or X0 go stale in the last 26 slots of
       the drain; no bench resets the sector during an inversion pass.
     - medium
     - Wrap on the odd index, end the issue at 1,534, qualify the borrowed
       loads by ``pair_pass`` through the drain, clear the counters and
       ``pair_pass`` on reset, and add a reset during the pass to the bench.
     - wrap, end and drain: ``tb/tracker/run.sh`` W check (each of the 1,536
       indices written exactly once per pass). Reset during the pass:
       ``tb/tracker/run.sh``, inversion-reset stimulus, sector resets 60,
       1,600, 3,100 and 3,200 cycles after ``est_done``; the next pass writes
       all 1,536 words exactly and the data after it are bit-exact (10,760
       words). The unit-reset stimulus of the same script asserts ``rst``
       20, 1,000, 3,150 and 3,211 cycles after ``est_done`` (issue with no W
       written, mid-issue with 430, drain with 1,504 and 1,535) and reads
       ``pair_pass`` and the X26 and X35 counters as zero when each reset
       ends. The next pass writes all 1,536 words exactly once and equal to
       the model, and the data are bit-exact (10,760 words). With ``rst``
       left out of the unit's reset the unit-reset run fails and the four
       other stimuli pass (those four runs made by hand, not by the script).
   * - G12
     - The borrowed units' products flow into the main-pass datapath: the
       equalized words, the clipped flag, the pilot sums, and H d and e.
     - medium
     - Take words, the clipped flag and the pilot sums only for main and
       pilot bins, as the unit does, zero the decisions into the LMS update,
       and assert that no main or pilot bin is in the pipeline during the
       pair pass.
     - ``tb/tracker/run.sh`` compares every header and data word with the
       model, and the pair-pass assertion runs in every bench.
   * - G13
     - With two bins per slot the margin at 100.8 MHz is 886 cycles by the
       plan's count, it must also cover the front end's latency, which is not
       derived, and the 96.0 MHz fallback misses by 211 cycles without the
       bit-reversed pass.
     - medium
     - Put the margins in the budget and measure both bounds at the pins at
       100.8 MHz.
     - budget table in the specification (892 cycles with the pass measured
       in the unit bench). ``runs/grade7-bench.md``: at 100.8 MHz with every
       converter at +5 and -5 ppm and in the full-length run the estimate is
       in use at most 207.8 us after T2 at the pins (228.6 us), without the
       engines' worst-case wait. At 98.56 MHz the worst-wait cases measure
       216.6 us (row G18, KI-R1-GRADE7).
   * - G14
     - The claim that no operand select changes does not hold for timing:
       new multiplexers sit behind block RAM outputs (H word into the
       decision registers, symbol words into ``y0_1``, the sine table into
       ``cos1`` and ``nsin1``), behind the X3 rounding into ``ymr``, in the
       zero-forcing b select and on the W store's data input.
     - medium
     - Drive every new multiplexer from the static ``pair_pass`` and place
       and route the unit and the image at both grades.
     - unit out of context at grade 8: 119.8, 138.1 and 132.6 MHz on seeds 1
       to 3 against 133.8, 137.3 and 135.3 MHz before. Image at grade 8:
       every clock met on seeds 1 to 4 (``runs/pnr-grade8.md``, thirteenth
       round). At grade 7 and 100.8 MHz the grade 7 netlist misses on seeds
       1, 2 and 4 and meets on seed 3, on routes between units
       (``runs/pnr-grade7.md``, KI-G7-FMAX), so not covered there. At the
       grade 7 clock of 98.56 MHz the release of 0911476 meets every clock
       on seeds 1 to 3 and misses on seed 4 (KI-G7-FMAX, KI-G7-MARGIN).
   * - G15
     - Three units add 3,900 to 5,700 LUT slots, taking the image to 94 to
       96% of the device before the noise-variance field.
     - medium
     - Count the odd-bin lane in synthesis before committing to it.
     - the unit alone grows by 1,629 LUT4 and the image packs to 81,210 of
       83,640 LUT slots (97.1%), which places and routes, in 1.8 to 2.4 hours
       per seed (KI-FILL).
   * - G16
     - At 98.56 MHz the committed seed's placement (99.10 MHz) leaves 55 ps
       of the 10.146 ns period, with no term for the PLL's jitter, whose
       phase detector now runs at 8.96 MHz with a feedback ratio of 66 (20 at
       grade 8). No lower clock from the reference keeps the deadline:
       97.75 MHz leaves 194 cycles by count, less than the front end bound.
     - medium
     - Take the PLL's period jitter into the ``proc_clk`` constraint, register
       the routes of 7 to 8.5 ns between units, and name the bit-reversed
       inverse pass as the next fallback.
     - not covered (KI-G7-MARGIN)
   * - G17
     - With the later noise-variance field the tracking unit paced by the
       link takes 928 + 105.2 us = 11,297 cycles at 98.56 MHz, 100.3% of the
       period. If the engine order flips at T1, about 22 more cycles per
       symbol would make T2 overrun, the last data symbol of a frame has the
       longest latency (about 251 us), and the buffer of row G1 becomes 528
       words.
     - medium
     - Put the noise-field row in the grade 7 table, restate G1 at 98.56 MHz
       and take one of its remedies before the field is built.
     - the row is in the specification; the remedy is not built (noise-field
       work, G1)
   * - G18
     - The 380 cycles of deadline margin at 98.56 MHz are shown by count
       only, because no top-level case drives a sector's T2 into the
       engines' worst-case wait.
     - medium
     - Add a directed top-level case in which a sector's T2 stream is read
       third by its engine, and measure from the pins.
     - ``tb/top/run.sh``, ``worst_wait_bc`` and ``worst_wait_ac`` at both
       grades (grade 7 at +5 and -5 ppm): the wait reaches 8,248 cycles, W
       is ready at most 21,835 cycles after the take of T2's window end, and
       the estimate is in use 216.6 us after T2 at the pins at 98.56 MHz. A
       case that drifts out of alignment fails its worst-wait check.
       ``late_peak_ac`` adds a timing peak 128 samples behind the first path
       on sectors A and C, so the window ends at T2's last sample: 222.2 us
       at 98.56 MHz and 195.6 us at 112 MHz, and a case that misses c = 128
       fails its peak-lag check.
   * - G19
     - The front end bound leaves out the IDDRX2F latency and the sample
       FIFO's output register, understates the gearbox FIFO (8 word cycles
       and a gear cycle from the write to the word side's read), and counts
       the sample FIFO hold, which cannot fall on T2's last sample while the
       timing unit is locked.
     - low
     - Add the missing terms, mark the hold row as pessimistic, and measure
       the time from the pins to the timing unit's take in the bench.
     - the bound in the specification (2,533 ns with the hold, 737 ns
       without), and the front end check of ``tb/top/run.sh`` in every case:
       at most 676 ns at grade 7 and 669 ns at grade 8, with a negative run
       at a 300 ns limit that must fail on that check alone.
   * - G20
     - Figures of 100.8 MHz remained in the estimator and tracking unit
       sections, G4 gave 460 cycles where the built design keeps 380, the
       count's engine wait was said to exceed the derived one by 312 cycles
       (299), and the plan did not say why CLKOP_CPHASE differs from what
       ``ecppll`` writes.
     - low
     - State one set of 98.56 MHz figures and the reasons.
     - corrected in the specification

Release 2.0 plan
----------------

The plan for release 2.0 (the noise-variance field, where its block RAMs,
multipliers and LUT slots come from, the link pacing, the register stages on
the routes between units and the jitter term of the ``proc_clk``
constraint) was reviewed against the requirements and the changed plan only,
before the field's RTL entered the image. The reviewer worked the field's
arithmetic on single bins with a Gaussian model of the slicer, the link and
schedule budgets, the estimate deadline and the resource sums. Rows N1 to
N18 are the findings. The reviewer found the link budget (85.5%, 97.7 us),
the CRC span, the bit layouts, the quad span over pilots, the code
arithmetic, the paced schedule counts and the first-symbol latency
consistent.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With 256-QAM the field reads low exactly where the decoder needs it.
       Decision errors fold the error into the decision cell, whose variance
       cannot exceed 1 / (M - 1) (-24.1 dB for 256-QAM), so a bin at -11 dB
       reads about -21.6 dB and is weighted about 12 times too high. The
       evaluation shows the worst 10% of bins 11 dB low at 30 dB.
     - high
     - A code at or above half the fold ceiling of the symbol's modulation
       (fold codes 46, 39, 33, 27) is sent as 62, the code of a bin to
       trust least, and the limit is stated in the interface note.
     - the model and its tests (fold cases), and the evaluation rerun in
       ``runs/noise-variance.md``: with 256-QAM at 30 dB 72% of the values
       are flagged and 9.9% of the others still read up to 3 dB low, so the
       fix only bounds the harm (KI-NOISE-FIELD)
   * - N2
     - Block RAM does not close: the field needs 9 blocks on top of 208.
       The prototyped savings give 212 and the unbuilt two-block store 209.
       The release ceiling of 180 is out of reach of every listed change
       (181 at best).
     - high
     - Sine table in one block (built, 205 in the image). Shared sign table
       and a two-block store next, then one architecture change (buffer
       pool or LS buffers in the symbol store), reviewed before it is built.
     - not covered: the field is a build option that is off in the image
       (KI-NOISE-FIELD, KI-EBR)
   * - N3
     - Grade 7 does not close under the new constraint: 100.54 MHz against
       the 99.10 MHz last routed on the committed seed, and no lower PLL
       clock keeps the estimate deadline (97.97 MHz needed, 97.75 MHz the
       next clock).
     - high
     - Place and route the image with the register stages at both grades
       under the jitter constraint, four seeds each, before the field goes
       in. If grade 7 misses, take cycles off the estimate path so that
       96.0 MHz meets it.
     - not covered: no image with the stages has been placed (KI-G7-MARGIN)
   * - N4
     - The 200 ps jitter figure has no source, although the grade 7 PLL
       (8.96 MHz phase detector, ratio 66) is the worse. At 300 ps the
       constraints become 101.56 and 115.89 MHz, at 500 ps 103.67 and
       118.64 MHz.
     - medium
     - Take the figure from the vendor's data for these settings when it is
       available, and report the slack of both grades against it.
     - not covered: no such data on this machine, the figure stays marked
       assumed in the clock plan (KI-JITTER)
   * - N5
     - The room study starts from 81,210 LUT slots, the main line packs
       81,999 with the stages and 82,418 with the per-lane training, so with
       every candidate and the field the fill stays near 98%.
     - high
     - Re-base the study on the main line, set a fill target and choose
       candidates whose measured sum reaches it, then route both grades.
     - not covered (KI-FILL)
   * - N6
     - The link-paced tracking unit takes 10,560 of 11,264 cycles with the
       field (93.8%), above the 80% of row R4, and no field of 6 bits or
       more brings it under 80%.
     - medium
     - Keep the 80% bar and list it as missed, with the arithmetic. The
       full-length run with the field measures the paced schedule.
     - not covered: KI-PACED-80, full-length run with the field not run
   * - N7
     - A bin that leaves the clamp in a later frame restarted from its
       state before the clamp, 17 dB too confident at first.
     - medium
     - A clamped bin's state is set to 8,191 in every symbol.
     - the model's tests and the clamp case of ``runs/noise-variance.md``
   * - N8
     - The codes of c = 2 to 8 went out as settled estimates with spreads of
       5.6 to 2.2 dB.
     - medium
     - Code 63 while c <= 8.
     - the model's tests
   * - N9
     - A change of modulation left the state of the old one, 10.6 dB low
       after 256-QAM to QPSK.
     - medium
     - The modulation changes only at T1, and a change restarts c.
     - the model's tests and the modulation cases of
       ``runs/noise-variance.md``
   * - N10
     - The plan did not decide where the squares are formed: a new
       MULT18X18D per unit (156 of 156) or the rotation unit's idle
       products, which put multiplexers in front of its operand registers.
     - medium
     - One new MULT18X18D per unit (156 of 156 with the field), because the
       idle-product form puts multiplexers on the unit's worst paths and is
       not built.
     - ``tb/tracker/run.sh`` with ``NOISE = 1`` (every noise word equal to
       the model); the idle-product form stays a candidate of
       ``runs/room-2.0.md``
   * - N11
     - The shared sign table was built before the bin register stage, so
       its signs would arrive a cycle early after the merge, and it brings
       back a block that feeds three estimators across the die.
     - medium
     - Retime it on the merged tree, use the block's output register and
       list its index in the shared-logic check.
     - not covered: the shared table is not merged
   * - N12
     - The buffer pool's saving rests on streams of different sectors never
       peaking together, shown by a cycle model outside the repository for
       steady offsets only.
     - medium
     - Put the model in the repository with clock loss and drift cases, or
       count the pool at 6 blocks.
     - not covered: the pool is not chosen
   * - N13
     - The plan did not say what the framer does with a partial cell when a
       sector resets in mid-symbol.
     - medium
     - The interface note gives it: the open cell of the sector is dropped
       and a header word opens the next symbol.
     - ``tb/link/run.sh`` (a soft reset inside an open cell) and the sector
       reset cases of ``tb/top/run.sh``
   * - N14
     - With the LS buffers in the symbol store, D1 could overwrite T1 while
       the LS read still runs (about 12,662 against 11,264 cycles).
     - low
     - Derive the earliest D1 write against the last LS read before that
       change is chosen.
     - not covered: the change is not chosen
   * - N15
     - The requirement puts the estimate in the output header, and the plan
       sent it as payload words among the bins.
     - low
     - The framer sends a cell's 12 noise words right after its header
       word, as part of the cell's header, and the cell format is 1.
     - the model's cell tests, ``tb/link/run.sh`` in both formats and the
       top-level cases with ``+noise_field``
   * - N16
     - The specification said p is below 2^31, but p reaches 2^31.
     - low
     - Corrected.
     - the specification
   * - N17
     - The bar of a tenth more had no stated baseline.
     - low
     - The baseline is the unit at 85ea63e, in the image and out of context.
     - ``runs/tracker-size.md``
   * - N18
     - A bin word can look like a cell header (0xD3D), which is harmless only
       if the decoder restarts after a failed header.
     - low
     - The interface note states the restart and its 13 groups of buffering.
     - not covered: no bench case with a false header
