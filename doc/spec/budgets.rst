Sizes and margins
-----------------

Every steady-state schedule fits 80% of a symbol period at 89.6 MHz, which is
8,192 of 10,240 cycles. At 112 MHz a symbol period is 12,800 cycles. The
processing clock of the grade 7 image is chosen in the last part of this
section.

Symbol period and rates
^^^^^^^^^^^^^^^^^^^^^^^

A symbol is 2,560 samples at 22.4 MS/s, so a symbol period is 114.29 us and
8,750 symbols leave each sector per second. A frame of two training symbols
and 46 data symbols lasts 5.486 ms.

The payload is 3 sectors x 2 layers x 1,344 bins x 24 bits = 193,536 bits per
symbol period, or 1,693 Mb/s. The link carries 5 x 537.6 = 2,688 Mb/s, which is
307,200 bits per symbol period, so the payload takes 63%. The noise-variance
field adds 6 bits per bin per layer (48,384 bits per symbol period) and brings
the payload to 78.8%. The link section derives the cell overhead within the
remaining 21.2%.

Schedules
^^^^^^^^^

Each unit's steady work per symbol period, as measured in its unit bench.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles per symbol period
     - At 89.6 MHz (10,240)
     - At 112 MHz (12,800)
   * - Timing unit, 2,560 sample pairs
     - 7,854
     - 77%
     - 61%
   * - Transform engine, three transforms
     - 6,145
     - 60%
     - 48%
   * - Tracking unit, 1,536 bins at 4 cycles plus pilot and control passes
     - 7,216
     - 70%
     - 56%

Every schedule is within the 80% limit at 89.6 MHz. When the link holds the
tracking unit back, it takes 928 cycles plus the link's 75.2 us, which is
7,666 cycles (75%) at 89.6 MHz and 9,350 (73%) at 112 MHz. The estimator
works once per frame and is bounded by the estimate deadline instead.

Block RAM
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Store
     - Per
     - Count
     - Organisation
     - EBR each
     - Total
   * - Prefix correlation lines
     - sector
     - 3
     - 2,048 x 36 and 512 x 36
     - 5
     - 15
   * - Engine input buffers
     - stream
     - 6
     - 3,072 x 27
     - 5
     - 30
   * - Engine delay lines and twiddle tables
     - engine
     - 2
     - five for the longest delay spans, one each for the 2,048 and 512-point tables
     - 7
     - 14
   * - Estimator core, LS buffers, window buffer, training table
     - sector
     - 3
     - core 7, LS 2 x 3, window 2, table 1
     - 16
     - 48
   * - Symbol store
     - sector
     - 3
     - 2 antennas x 3 banks of 1,024 x 36
     - 12
     - 36
   * - H and W stores
     - sector
     - 3
     - 1,536 x 108 each, in 512-deep banks
     - 18
     - 54
   * - Tracking sine table
     - sector
     - 3
     - 4,096-point quarter wave, both reads on the two ports of one block
     - 1
     - 3
   * - Cell FIFOs
     - device
     - 1
     - 512 x 48
     - 2
     - 2
   * - Sample FIFOs, 36 of 48 bits
     - converter
     - 3
     - 64 x 36 (512 x 36 block)
     - 1
     - 3
   * - Total
     -
     -
     -
     -
     - 205
   * - Noise store, ``NOISE`` = 1 only
     - sector
     - 3
     - 1,536 x 36, two of 1,024 x 18 and one of 512 x 36
     - 3
     - 9
   * - Total with ``NOISE`` = 1
     -
     -
     -
     -
     - 214

The sine table took one block per read until both reads were made of one
array, which Yosys maps to the two read ports of a single DP16KD
(``runs/room-2.0.md``). The total leaves 3 of the device's 208 free and
exceeds the 180 of the release ceiling, which
is listed in the known issues. The noise store of the build option ``NOISE``
(Tracking, inversion and equalizer, Noise field in the RTL) takes 9 more, 6
beyond the device, so the image is built with ``NOISE`` = 0 until that room
is found. The other crossing FIFOs, and the low 12 bits
of each sample FIFO, are in distributed RAM.

Multipliers
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Each
     - Total
   * - Decimator
     - 6
     - 3
     - 18
   * - Timing unit
     - 3
     - 4
     - 12
   * - Transform engine
     - 2
     - 12
     - 24
   * - Estimator (core 12, bridge and scaling 2)
     - 3
     - 14
     - 42
   * - Tracking unit
     - 3
     - 19
     - 57
   * - Total
     -
     -
     - 153
   * - Noise field squares, ``NOISE`` = 1 only
     - 3
     - 1
     - 3
   * - Total with ``NOISE`` = 1
     -
     -
     - 156

The device has 156, so with ``NOISE`` = 1 every multiplier is in use.

Latency and estimate deadline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top-level testbench measures both bounds at the pins with the three
sectors in step at 112 MHz.

.. list-table::
   :header-rows: 1

   * - Bound
     - Limit
     - Measured worst
   * - Last sample of a symbol at the converter pins to its last bin on the
       link
     - 457.1 us (four symbol periods)
     - 174.6 us
   * - Last sample of T2 at the pins to W ready for that frame
     - 228.6 us (two symbol periods)
     - 213.1 us

A first data symbol of a frame takes 161 to 175 us, because it waits for W,
and later data symbols 127 to 139 us. Counted in cycles from T2's last
sample, the estimate path takes at most 25,212 cycles (225.1 us at 112 MHz,
98.5% of the deadline), and it misses the deadline at any processing clock
below 110.3 MHz. The grade 7 section below counts it term by term.

Link capacity
^^^^^^^^^^^^^

A cell carries 48 bins in 50 words with its header and CRC, and takes 10
groups of 240 bits. With the three sectors in step the link is 65.8% busy.
With the noise-variance field a cell carries 12 noise words more and takes
13 groups, and the link is 85.5% busy. The link section derives the cell
format and the alignment overhead.

Grade 7 processing clock
^^^^^^^^^^^^^^^^^^^^^^^^

The grade 7 image keeps the pinout and every pin-rate clock (bit clocks and
the link at 268.8 MHz, gear clocks at 134.4 MHz, word clocks at 89.6 MHz),
so only ``proc_clk`` can move. The grade 7 trials of the grade 8 netlist
(``runs/pnr-grade7.md``) met every pin-rate clock and reached 95.86 to
105.75 MHz on ``proc_clk``. We therefore looked for the clock between about
85 and 112 MHz at which the schedules, the buffers and both latency bounds
hold with the fewest changes to the design. The choice is arithmetic on
the figures of the unit sections, and the place-and-route runs that
followed it are under Timing closure.

PLL settings
""""""""""""

The processing PLL divides the 44.8 MHz reference by CLKI_DIV and feeds back
from CLKOP, so ``proc_clk`` is 44.8 MHz x CLKFB_DIV / CLKI_DIV and the VCO
runs at ``proc_clk`` x CLKOP_DIV. The repository documents give the settings
but not the device ranges, so we took the ranges from the installed tools.
The Trellis PLL calculator ``ecppll`` (1.4) accepts an input of 8 to
400 MHz, a phase detector of 3.125 to 400 MHz and a VCO of 400 to 800 MHz,
and nextpnr-ecp5 0.11.1 reports a VCO outside 400 to 800 MHz as out of its
legal range. The phase-detector floor limits CLKI_DIV to 14.

.. list-table::
   :header-rows: 1

   * - CLKI_DIV
     - Phase detector (MHz)
     - Clocks from 85 to 112 MHz (CLKFB_DIV)
   * - 1
     - 44.8
     - 89.6 (2)
   * - 2
     - 22.4
     - 89.6 (4), 112 (5)
   * - 3
     - 14.93
     - 89.6 (6), 104.53 (7)
   * - 4
     - 11.2
     - 89.6 (8), 100.8 (9), 112 (10)
   * - 5
     - 8.96
     - 89.6 (10), 98.56 (11), 107.52 (12)
   * - 6
     - 7.47
     - 89.6 (12), 97.07 (13), 104.53 (14), 112 (15)
   * - 7
     - 6.4
     - 89.6 (14), 96.0 (15), 102.4 (16), 108.8 (17)
   * - 8
     - 5.6
     - 89.6 (16), 95.2 (17), 100.8 (18), 106.4 (19), 112 (20)
   * - 9
     - 4.98
     - 89.6 (18), 94.58 (19), 99.56 (20), 104.53 (21), 109.51 (22)
   * - 10
     - 4.48
     - 85.12 (19), 89.6 (20), 94.08 (21), 98.56 (22), 103.04 (23),
       107.52 (24), 112 (25)
   * - 11
     - 4.07
     - 85.53 (21), 89.6 (22), 93.67 (23), 97.75 (24), 101.82 (25),
       105.89 (26), 109.96 (27)
   * - 12
     - 3.73
     - 85.87 (23), 89.6 (24), 93.33 (25), 97.07 (26), 100.8 (27),
       104.53 (28), 108.27 (29), 112 (30)
   * - 13
     - 3.45
     - 86.15 (25), 89.6 (26), 93.05 (27), 96.49 (28), 99.94 (29),
       103.38 (30), 106.83 (31), 110.28 (32)
   * - 14
     - 3.2
     - 86.4 (27), 89.6 (28), 92.8 (29), 96.0 (30), 99.2 (31), 102.4 (32),
       105.6 (33), 108.8 (34), 112 (35)

CLKOP_DIV can be 5 to 9 below 88.9 MHz, 5 to 8 up to 99.94 MHz and 4 to 7
from 100.8 MHz. We prefer a phase detector of 11.2 MHz or more, nearer the
22.4 and 44.8 MHz of the two PLLs now, because a lower one raises the
feedback ratio and with it the output jitter. We compared four candidates.

.. list-table::
   :header-rows: 1

   * - ``proc_clk`` (MHz)
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - Phase detector (MHz)
     - VCO (MHz)
     - Why it is a candidate
   * - 89.6
     - 2
     - 4
     - 5
     - 22.4
     - 448
     - the clock that review row R4 sized the schedules for
   * - 96.0
     - 7
     - 15
     - 6
     - 6.4
     - 576
     - at the lowest trial figure (95.86 MHz)
   * - 100.8
     - 4
     - 9
     - 6
     - 11.2
     - 604.8
     - between the trial figures
   * - 104.53
     - 3
     - 7
     - 6
     - 14.93
     - 627.2
     - the highest clock with a phase detector of 11.2 MHz or more below
       the best trial figure (105.75 MHz)

CLKOP_CPHASE is CLKOP_DIV - 1 in every row, as in both PLLs now. The 112 MHz
of grade 8 is carried along in the tables below for comparison.

Unit schedules
""""""""""""""

A symbol period of 114.29 us is P = 114.29 us x ``proc_clk`` cycles, and
review row R4 keeps every steady-state schedule within 80% of P.
The unit figures are those of the tables above. The tracking unit is paced
by the link when the three sectors are in step. Their cells then keep the
link busy for 75.2 us per symbol period (Output link framer, Link budget),
while a main pass at four cycles per bin takes 6,288 cycles, which is
shorter than 75.2 us at any clock above 83.6 MHz. The paced unit therefore
needs its 928 cycles of pilot pass and fit plus 75.2 us.

.. list-table::
   :header-rows: 1

   * - Cycles per symbol period
     - 89.6 MHz
     - 96.0 MHz
     - 100.8 MHz
     - 104.53 MHz
     - 112 MHz
   * - Period P
     - 10,240
     - 10,971
     - 11,520
     - 11,947
     - 12,800
   * - 80% of P
     - 8,192
     - 8,777
     - 9,216
     - 9,557
     - 10,240
   * - Timing unit, 2,560 x 3 + 174
     - 7,854 (76.7%)
     - 7,854 (71.6%)
     - 7,854 (68.2%)
     - 7,854 (65.7%)
     - 7,854 (61.4%)
   * - Transform engine, 3 x 2,048 + 1
     - 6,145 (60.0%)
     - 6,145 (56.0%)
     - 6,145 (53.3%)
     - 6,145 (51.4%)
     - 6,145 (48.0%)
   * - Tracking unit alone, 928 for pilot pass and fit, 6,288 for the main
       pass
     - 7,216 (70.5%)
     - 7,216 (65.8%)
     - 7,216 (62.6%)
     - 7,216 (60.4%)
     - 7,216 (56.4%)
   * - Tracking unit paced by the link, 928 + 75.2 us
     - 7,666 (74.9%)
     - 8,147 (74.3%)
     - 8,508 (73.9%)
     - 8,789 (73.6%)
     - 9,350 (73.0%)
   * - Least margin to 80% of P
     - 338 (timing unit)
     - 630 (paced tracking)
     - 708 (paced tracking)
     - 768 (paced tracking)
     - 890 (paced tracking)

A converter 5 ppm fast adds 0.013 samples per period, which is 0.04 cycles
in the timing unit, so no row moves. The estimator works once per frame and
is bounded by the estimate deadline and its LS buffer below. The link's
front end takes one word per ``proc_clk`` cycle and its back end 56 Mwords/s
(5 words per 12 gear cycles at 134.4 MHz), so every candidate feeds it with
room to spare.

Buffers
"""""""

The sample FIFO covers the timing unit's hold of 174 cycles at each search
end (Timing, frequency and prefix removal, Schedule). A write comes every
four word cycles (44.64 ns), a hold of x write intervals can take
floor(x) + 1 writes, and up to 2 more entries look occupied while freed
entries cross to the writer.
The engine input buffer peaks when the third stream waits 4,098 cycles for
its first read while the next symbol arrives after its 512-sample prefix
(Transform engines, Schedule), so with c cycles per sample its mark is
2,048 + (4,098 - 512 c) / c, rounded down. The LS buffer must be read
before the next symbol's bins arrive, which can happen P - 6,348 cycles after
T2's bins are complete (Training estimator, Schedule and deadline).
A job reads it for 2 x (8 + 2,048) = 4,112 cycles, plus any cycles by which
the T2 job starts after T2's bins (114 at 89.6 MHz, none at the other
clocks).

.. list-table::
   :header-rows: 1

   * - Buffer
     - 89.6 MHz
     - 96.0 MHz
     - 100.8 MHz
     - 104.53 MHz
     - 112 MHz
   * - Hold in write intervals
     - 43.5
     - 40.6
     - 38.7
     - 37.3
     - 34.8
   * - Sample FIFO entries needed, of 64
     - 46 (18 spare)
     - 43 (21 spare)
     - 41 (23 spare)
     - 40 (24 spare)
     - 37 (27 spare)
   * - Engine buffer mark, of 3,072 words
     - 2,560 (512 spare)
     - 2,492 (580 spare)
     - 2,446 (626 spare)
     - 2,414 (658 spare)
     - 2,355 (717 spare)
   * - LS buffer, cycles free against cycles read
     - 3,892 against 4,226 (334 short)
     - 4,623 against 4,112 (511 spare)
     - 5,172 against 4,112 (1,060 spare)
     - 5,599 against 4,112 (1,487 spare)
     - 6,452 against 4,112 (2,340 spare)

A converter 5 ppm fast shortens a period by at most 0.06 cycles and adds no
write to a hold, so none of these figures moves. The symbol store of the
tracking unit holds two symbols, which is enough as long as the unit keeps
within a period (table above) and the estimate meets its deadline.

Training estimate
"""""""""""""""""

We take t = 0 when the timing unit takes the last sample of T2's window,
as the estimator section does. The estimate is in use at

  T_W = max(E2 + 10, E1 + J - P) + J + I

where E1 and E2 are the engine's wait and drain of T1 and T2 (at most 8,550
cycles in the estimator section, above the 8,238 that the transform section
derives), the 10 cycles take the job from T2's bins to its start as in the
estimator's table, J is the estimator's job and I the tracking unit's
inversion pass. The count of KI-R1-GRADE7 is this sum with the first job
length of 10,410 cycles and the planned inversion of 3,072 cycles. At
89.6 MHz the T1 job sets the start, 8,550 + 10,410 - 10,240 = 8,720, and
T_W = 8,720 + 10,410 + 3,072 = 22,202.

E, J and I are counts of ``proc_clk`` cycles. The wait for T2's bins is the
engine's queue behind two other transforms, its read and the core latency,
all on ``proc_clk``, so it does not scale with the symbol period. Only P,
the time from T1's last sample to T2's, is fixed in time, and so is the
deadline of two periods. We keep E, J and I in cycles and take P in cycles
of each clock.

Two figures in that count were out of date when the clock was chosen. The
job takes 10,364 cycles, and the tracking unit then inverted one bin per
slot of four cycles, (1,536 + 36) x 4 = 6,288 cycles. That design needs
25,212 cycles whenever the T2 job waits for T2's bins.

.. list-table::
   :header-rows: 1

   * - Cycles after T2's last sample
     - 89.6 MHz
     - 96.0 MHz
     - 100.8 MHz
     - 104.53 MHz
     - 112 MHz
   * - Deadline, 2P
     - 20,480
     - 21,943
     - 23,040
     - 23,893
     - 25,600
   * - KI-R1-GRADE7 count, T2 job start max(8,560, 18,960 - P)
     - 8,720
     - 8,560
     - 8,560
     - 8,560
     - 8,560
   * - KI-R1-GRADE7 count, T_W
     - 22,202
     - 22,042
     - 22,042
     - 22,042
     - 22,042
   * - Margin
     - -1,722
     - -99
     - 998
     - 1,851
     - 3,558
   * - One bin per slot, T2 job start max(8,560, 18,914 - P)
     - 8,674
     - 8,560
     - 8,560
     - 8,560
     - 8,560
   * - One bin per slot, T_W = start + 10,364 + 6,288
     - 25,326
     - 25,212
     - 25,212
     - 25,212
     - 25,212
   * - Margin
     - -4,846
     - -3,269
     - -2,172
     - -1,319
     - 388

With one bin per slot every candidate misses the deadline. Three changes can
bring the estimate earlier.

.. list-table::
   :header-rows: 1

   * - Change
     - Cycles saved
     - Source
   * - Inversion pass at two cycles per bin, as planned, (1,536 + 36) x 2 =
       3,144 cycles
     - 3,144
     - Tracking, inversion and equalizer, Schedule
   * - Inverse pass of the estimator fed in the engines' bit-reversed order,
       so that each job starts with the first bin
     - about 2,100, in the T1 and T2 jobs alike
     - Training estimator, Schedule and deadline
   * - Antenna 0's inverse pass started on its own bins
     - up to 2,048 in sectors A and C, none in sector B
     - Training estimator, Schedule and deadline

The third change does not shorten the worst case, because sector B has one
antenna on each engine and both can finish on the same cycle. We leave it
out. The lowest clock at which a design meets the deadline follows from
T_W = 2P. The T1 job sets the start below 90.6 MHz, with or without the
bit-reversed pass, so both changes together give 30,322 - P <= 2P there.

.. list-table::
   :header-rows: 1

   * - Design
     - T_W when the T2 job waits for T2's bins
     - Lowest clock
     - 89.6 MHz
     - 96.0 MHz
     - 100.8 MHz
     - 104.53 MHz
   * - One bin per slot
     - 25,212
     - 110.30 MHz
     - -4,846
     - -3,269
     - -2,172
     - -1,319
   * - Two cycles per bin, as planned
     - 22,068
     - 96.55 MHz
     - -1,702
     - -125
     - 972
     - 1,825
   * - Bit-reversed inverse pass
     - 23,112
     - 101.12 MHz
     - -2,746
     - -1,169
     - -72
     - 781
   * - Both
     - 19,968
     - 88.44 MHz
     - 398
     - 1,975
     - 3,072
     - 3,925

The figures in the clock columns are the margins to 2P in cycles. At 89.6 MHz
the T1 job still sets the start with both changes (6,574 cycles against
6,460).

Latency
"""""""

The first data symbol of a frame has the longest latency, because it waits
for W. Its last sample comes one period after T2's. It is taken 4 cycles
after W is valid and needs 928 cycles of pilot pass and fit, then a main
pass paced to 75.2 us, and the framer adds at most 6.9 us (Output link
framer, Sizes and latency). Its latency is

  (T_W + 932) / f - 114.29 us + 75.2 us + 6.9 us

.. list-table::
   :header-rows: 1

   * - Latency (us)
     - 89.6 MHz
     - 96.0 MHz
     - 100.8 MHz
     - 104.53 MHz
     - 112 MHz
   * - Estimate in use, one bin per slot
     - 282.7
     - 262.6
     - 250.1
     - 241.2
     - 225.1
   * - First data symbol, one bin per slot
     - 260.9
     - 240.1
     - 227.2
     - 217.9
     - 201.2
   * - Margin to 457.1 us
     - 196.2
     - 217.0
     - 229.9
     - 239.2
     - 255.9

Later data symbols wait less. The bound holds at every candidate without a
change, and any change that meets the estimate deadline shortens the worst
case further (196.8 us at 100.8 MHz with two bins per slot). The
top-level bench measured 174.6 us at 112 MHz against the 201.2 us of this
count. With the noise-variance field the link term grows from 75.2 to
97.7 us and the framer's term from 6.9 to 8.8 us, which adds 24.4 us.

Neither bound above includes the front end ahead of the timing unit
(capture, decimator and sample FIFO). Its latency is fixed in time, and
both margins must cover it (Front end latency below).

Choice
""""""

We first chose 100.8 MHz (CLKI_DIV 4, CLKFB_DIV 9, CLKOP_DIV 6, VCO 604.8 MHz).

- It is the lowest clock with a phase detector of 11.2 MHz or more at which
  one change, the inversion at two cycles per bin that the plan budgeted,
  meets the estimate deadline. The margin was 972 cycles (9.6 us, 4.2%) by
  the plan's count, and is 892 cycles (8.8 us, 3.9%) as built.
- Every lower candidate also needs the bit-reversed inverse pass, whose
  saving is an estimate that no bench has measured. At 89.6 MHz both
  changes leave 398 cycles, and the LS buffer is 334 cycles short as well.
- At 104.53 MHz the bit-reversed pass alone would do (781 cycles), but only
  two trial figures reach that clock, by 0.1% and 1.2%.
- Every unit schedule keeps at least 708 cycles below 80% of the period,
  more than at 89.6 MHz, and the sample FIFO, engine buffers and LS buffers
  keep 23, 626 and 1,060 spare.

If ``proc_clk`` cannot be closed at 100.8 MHz, the next choice is 96.0 MHz
or 89.6 MHz with both changes. The grade 7 netlist did not close at
100.8 MHz on the committed seed, and with the inversion as built the image
runs at 98.56 MHz instead (Change to 98.56 MHz below).

Changes for 100.8 MHz
"""""""""""""""""""""

- The processing PLL takes CLKI_DIV 4, CLKFB_DIV 9, CLKOP_DIV 6 and
  CLKOP_CPHASE 5, and its CLKOP frequency attribute and the ``proc_clk``
  constraint become 100.8 MHz. The loop-filter attributes stay, since
  ``ecppll`` writes the same ones for every setting.
- The estimate must be in use at least 2,172 cycles earlier than with one
  bin per slot. A two-cycle slot would need the stages of the inversion tail
  redrawn, because a product lands three cycles after its operands, and the
  shifters that the W tail shares over four phases would have to finish in
  two (review rows G2 and G3). We kept the four-phase slot instead and run a
  second copy of the inverse tail for the odd bin of each slot, on the
  error, rotation and zero-forcing units that the pass leaves idle (Tracking,
  inversion and equalizer, Inversion pass, two bins per slot). The device
  has 3 multipliers free, so no unit could be added per sector, and the copy
  adds none.
- The pass issues 768 slots and drains 35. The tracking unit bench measures
  the first data symbol taken 3,224 cycles after ``est_done``, 3,064 cycles
  earlier than before and 80 cycles later than the planned 3,144, so the
  estimate is in use after at most 8,560 + 10,364 + 3,224 = 22,148 cycles.

.. list-table::
   :header-rows: 1

   * - Two bins per slot
     - 89.6 MHz
     - 96.0 MHz
     - 100.8 MHz
     - 104.53 MHz
     - 112 MHz
   * - T_W, cycles after T2's last sample
     - 22,262
     - 22,148
     - 22,148
     - 22,148
     - 22,148
   * - Margin to 2P, cycles
     - -1,782
     - -205
     - 892
     - 1,745
     - 3,452
   * - Estimate in use (us)
     - 248.5
     - 230.7
     - 219.7
     - 211.9
     - 197.8
   * - First data symbol (us), against 457.1
     - 226.7
     - 208.2
     - 196.8
     - 188.6
     - 173.9

The lowest clock that meets the deadline with two bins per slot is
96.9 MHz, so of the fallback clocks of review row G4 98.56 MHz (380 cycles)
and 99.56 MHz (609 cycles) still hold, and 96.0 MHz does not. The
estimator's inverse pass keeps its natural order. The front end ahead of
the timing unit is not in these counts, so the top-level bench at 100.8 MHz
measures both bounds at the pins (review row R4).

Front end latency
"""""""""""""""""

The counts above start when the timing unit takes the last sample of T2's
window from the sample FIFO. The window ends 128 - c samples before T2's
last sample, where c is the lag of the timing peak behind the first path,
at most 128 while the window is clean (Timing, frequency and prefix
removal, Window and channel position). The deadline runs from T2's last
sample at the pins, so the time from the pins to the take, bounded below,
adds to the count only when c = 128. At smaller c the count is 128 - c
samples (up to 5.7 us) early.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bound
     - At 98.56 MHz (ns)
   * - Lane history, IDDRX2F output and gearbox FIFO write (Capture)
     - 3 + 2 + 4 gear cycles
     - 67
   * - Gearbox FIFO, write to the word side's read, with the pointer
       synchronizer and the fill of 4
     - 8 word cycles and 1 gear cycle
     - 97
   * - Decimator, group delay of 27 input samples and 17 cycles of pipeline
     - 44 word cycles
     - 491
   * - Sample FIFO write pointer to the reader, and the output register
     - 1 word cycle and 4 proc cycles
     - 52
   * - Sample FIFO wait, the 174-cycle hold and at most two reads ahead of 3
       cycles each
     - 180 proc cycles
     - 1,826
   * - Total
     -
     - 2,533 (250 proc cycles)

The two IDDRX2F gear cycles are assumed, because the capture section does
not state the primitive's latency. The hold row is pessimistic. While the
timing unit is locked its hold comes at the end of the peak search (Timing,
frequency and prefix removal, Tracking), about 5,000 cycles before T2's last
sample, and the backlog that it leaves drains in under 400 cycles, so T2's
last sample waits only for the read in progress. The bound without the hold
is 737 ns (73 cycles). No bench drives a sample into the worst case of every
row, and the figures are bounds only.

Change to 98.56 MHz
"""""""""""""""""""

The grade 7 netlist at 100.8 MHz reached 99.10 MHz on the committed seed
and missed on two of the other three (``runs/pnr-grade7.md``). Its worst
paths are single routes of 7.1 to 8.5 ns between units, and runs of the same
netlist constrained at 98.56 MHz gave the same placements and the same
``proc_clk`` figure per seed, so a 2% lower constraint does not move them.
Of the clocks that the PLL makes from the reference, 99.56 MHz is above the
committed seed's figure, and 98.56 MHz (CLKI_DIV 5, CLKFB_DIV 11, CLKOP_DIV
6, VCO 591.36 MHz) is the highest below it. It is the first fallback of
review row G4, and ``ecppll`` chooses the same dividers for it. Its phase
detector runs at 8.96 MHz, below the 11.2 MHz that we preferred above, and
the loop-filter attributes are those that ``ecppll`` writes for it.
``ecppll`` sets CLKOP_CPHASE 3, and we keep CLKOP_DIV - 1 (5) as in the
other settings, because every crossing out of ``proc_clk`` is synchronized
and its phase matters nowhere. The next lower clocks leave too little:
97.75 MHz keeps 194 cycles by count, less than the front end bound, and
96.0 MHz misses.

.. list-table::
   :header-rows: 1

   * - Figure at 98.56 MHz
     - Value
   * - Period P, 80% of P
     - 11,264 and 9,011 cycles
   * - Timing unit, transform engine, tracking unit alone
     - 7,854 (69.7%), 6,145 (54.6%), 7,216 (64.1%)
   * - Tracking unit paced by the link, 928 + 75.2 us
     - 8,340 (74.0%), 671 cycles below 80% of P
   * - Sample FIFO hold, entries needed of 64
     - 39.5 write intervals, 42 (22 spare)
   * - Engine buffer mark, of 3,072 words
     - 2,467 (605 spare)
   * - LS buffer, cycles free against cycles read
     - 4,916 against 4,112 (804 spare)
   * - T_W against 2P
     - 22,149 against 22,528 cycles, 379 cycles (3.85 us, 1.7%) of margin
   * - Estimate in use, T_W and the front end
     - 224.7 + 2.5 = 227.3 us against 228.6 us
   * - First data symbol, with the front end
     - 202.0 + 2.5 = 204.5 us against 457.1 us
   * - Tracking unit paced by the link with the noise-variance field,
       928 + 97.7 us
     - 10,560 cycles, 93.8% of P (Noise-variance field below)

T_W takes one cycle more than the 22,148 of the count above, because the
engine bins reach the estimator through a register stage (Floorplan, Routes
between units). The stage on the H store read costs no cycle, since the
estimator issues the read one cycle earlier, and the stages on the tracking
unit's bins and on the link input add two cycles to the symbol latency only.
The estimate deadline holds by 1.3 us with the front end bound as tabled
and by 3.1 us without the hold row, both at c = 128. The count is itself pessimistic. Its
engine wait is the estimator section's 8,550 cycles, 299 more than the
8,251 that the transform and timing sections derive, and the 10 cycles from
T2's bins to the job start are also inside the job's 10,364.

The top-level cases aligned for the engines' worst wait (``worst_wait_bc``
and ``worst_wait_ac``, Verification, Engine worst-case wait) reach a wait
of 8,248 cycles and have W ready at most 21,835 cycles after the take of
T2's window end. At the pins they measure 216.6 us against 228.6 us, with
the front end at most 687 ns and c of -1 to 4 on Pedestrian B. The case
``late_peak_ac`` (Verification, Timing peak at the window limit) adds
c = 128 on the sectors read third, so that the count starts at T2's last
sample, and measures 222.2 us, with the same wait and W ready
(``runs/grade7-bench.md``).

Noise-variance field
""""""""""""""""""""

The field (Tracking, inversion and equalizer, Noise variance) adds 12 noise
words to every cell, so a cell takes 13 groups and the link is busy for
97.7 us per symbol period with the three sectors in step (Output link
framer, Link budget). The tracking unit's own work does not change: the
noise words ride in the output stream, at five words per four data bins,
and the main pass still issues one bin per slot. The link's front end takes
a sector's words on every third cycle, 0.33 words per cycle against the 0.27
that a main pass emits.

The link paces the tracking unit as before. The count of the paced unit
takes the whole pilot pass and fit as link idle time, which is pessimistic,
because the cell FIFOs hold two complete cells of each sector when a paced
main pass ends, and the link sends those six cells (6.96 us) during the
next pilot pass.

.. list-table::
   :header-rows: 1

   * - Cycles per symbol period, three sectors in step
     - 98.56 MHz
     - 112 MHz
   * - Period P
     - 11,264
     - 12,800
   * - Tracking unit paced by the link, 928 + 75.2 us, without the field
     - 8,340 (74.0%)
     - 9,350 (73.0%)
   * - Tracking unit paced by the link, 928 + 97.7 us, with the field
     - 10,560 (93.8%)
     - 11,873 (92.8%)
   * - The same, less the six waiting cells
     - 9,874 (87.7%)
     - 11,093 (86.7%)
   * - First data symbol latency, (T_W + 932) / f - 114.29 + 97.7 + 8.8 us
     - 226.4 us
     - 198.3 us

With the field the paced unit stays inside its period at both clocks, by
704 cycles at 98.56 MHz on the pessimistic count. It exceeds the 80% of
review row R4, which is kept for the units' own work (timing unit,
transform engine and the tracking unit alone, all unchanged), because those
schedules decide whether the sample FIFO and the symbol store overflow. The
paced time follows the link's occupancy of 85.5%, and no field of 6 bits or
more brings a link-paced unit under 80%. The full-length run measures the
paced unit, the link occupancy and the latency with the field
(``make full-length``).

Grade selection
"""""""""""""""

One RTL builds both images. The ``GRADE`` parameter of ``darter_top`` (8
unless set) reaches ``clocks``, which sets the processing PLL and its CLKOP
frequency attribute from it.

.. list-table::
   :header-rows: 1

   * - ``GRADE``
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - CLKOP_CPHASE
     - VCO (MHz)
     - ``proc_clk`` (MHz)
   * - 8
     - 2
     - 5
     - 4
     - 3
     - 448
     - 112
   * - 7
     - 5
     - 11
     - 6
     - 5
     - 591.36
     - 98.56

``make GRADE=7`` passes the parameter to synthesis, where it is part of the
synthesis key, and runs nextpnr at speed grade 7. ``flow/pinplan.py``
writes the pins and every clock but ``proc_clk`` into
``constraints/darter.lpf`` and the ``proc_clk`` line of each grade into
``constraints/grade7.lpf`` and ``constraints/grade8.lpf``. The flow joins the
shared file and the grade's own into ``build/grade<N>/darter.lpf``, which is
the only LPF that nextpnr reads. We keep ``proc_clk`` out of the shared file
because nextpnr-ecp5 0.11.1 takes the last of two FREQUENCY lines for one
net without a warning, so a stale line would go unnoticed. For the same
reason ``tests/model/test_pins.py`` fails on a repeated line.

The top-level bench takes the grade from ``GRADE`` in the environment of
``tb/top/run.sh`` and builds each grade's model in its own folder.

Timing closure
""""""""""""""

The choice needs ``proc_clk`` to meet 100.8 MHz at grade 7, with every
other clock as now, on the committed seed and one other. The trials placed
and routed the grade 8 netlist for grade 7, so they show the distance and
are not a closure.

.. list-table::
   :header-rows: 1

   * - Netlist, seed
     - ``proc_clk`` constraint (MHz)
     - ``proc_clk`` reached (MHz)
     - Against 100.8 MHz
   * - 4b22147, seed 1
     - 112
     - 95.86
     - -4.9%
   * - 598eb1c, seed 2
     - 112
     - 104.62
     - +3.8%
   * - 5d04814, seed 1
     - 89.6
     - 99.80
     - -1.0%
   * - 5d04814, seed 2
     - 89.6
     - 105.75
     - +4.9%

Two of the three runs of recent netlists are above 100.8 MHz, and the worst
path of 4b22147 has been registered since. None of them contains the
two-cycle inversion, which puts more selects in front of the tracking
unit's multipliers, and the tracking unit's error operand select was the
worst path of one grade 8 seed at 598eb1c (KI-PROC-FMAX). These were the
figures before any run was constrained at 100.8 MHz. The grade 7 netlist
of 22e6d65 then reached 99.10, 99.68, 101.03 and 91.85 MHz on seeds 1 to 4,
which led to the change to 98.56 MHz above.
