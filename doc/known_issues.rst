Known issues
============

Each entry gives the cause and the figures behind its summary in the README.

KI-PROC-FMAX
------------

At e5d6c7d, the release, ``proc_clk`` meets 112.01 MHz on all four HeAP
seeds: 116.67, 123.78, 113.17 and 120.58 MHz, so the margin is 1.0% on seed
3 and 4.2% on the committed seed (``runs/release-1.0.md``). The worst paths
are routes between units, 8.1 to 8.8 ns with 5.5 to 7.7 ns of routing: the
tracking unit's H store read into the estimator's exponent test (seeds 2 and
4), the used-index logic that synthesis shares between the estimator's
capture and the tracking unit's input stage (seed 3), and a reset decode in
the tracking unit (seed 1). The same netlist varies by 5% to 20% between
seeds, and a seed of the twelfth round (5d04814) missed ``link_gear_clk``
(129.89 against 134.41 MHz) through one link register placed far from the
link (``runs/pnr-grade8.md``).

Register stages on the routes of seeds 2 to 4 are now in the RTL: the H
store read is registered at the estimator, each estimator and tracking unit
takes the engine bins through a register copy of its own, which also leaves
no used-index logic for synthesis to share between them, and the link
registers its stream input and ``eq_ready`` (``doc/floorplan.rst``, Routes
between units). No image with them has been placed and routed, so these
figures are those of the netlist without the stages.

Earlier history: At ``598eb1c`` ``proc_clk`` meets 112.01 MHz on HeAP seeds 1 to 4 (124.55,
112.54, 122.93 and 116.51 MHz), so the margin is 0.5% on seed 2 and 4% to 11%
on the others. The worst paths are the estimator's read of the tracking unit's
H store through a carry chain (seed 3, KI-SCHEDULE), a used-index function
that synthesis shares between the estimator's capture and the tracking unit's
input stage, so the path leaves the tracking unit and comes back (seeds 1 and
2), and the tracking unit's error operand select (seed 4), each about 8.0 to
8.9 ns with 6 to 7.5 ns of routing. Four rounds of registered copies removed
the earlier worst paths (``runs/pnr-grade8.md``, eighth to eleventh rounds):
HeAP seeds gave 113.12, 115.89, 107.12 and 113.11 MHz at ``4b22147``; the
estimator's reset OR, the capture's ``done`` into the frame logic, the
tracking unit's overrun count enable and the slicer's modulation were
registered at ``24c366d`` (118.37, 118.13, 120.83, 99.46), the select after
pairing in the frame logic at ``298c72b`` (116.05, 119.79, 115.41, seed 4 not
routed after 7,220 s) and the exponent test at ``598eb1c``. The same netlist
varies by 5% to 20% between seeds. The image routes only with the block RAMs
and multipliers fixed to the strips of ``doc/floorplan.rst``; without them router1
finished on no placement and router2 diverged.

KI-DSP-CLOCK
------------

Nextpnr 0.11.1 times a MULT18X18D on its CLK0 pin only. A DSP block of four
multipliers shares its clock inputs, and the anchor plan puts the last
multiplier of each tracking unit in one block with its sector's three
decimator 0 multipliers, and the decimator 1 multipliers of converters 0 and
1, and of converters 1 and 2, in shared blocks. Some paths of these 20
multipliers in five blocks are timed on the wrong clock and reported as
crossings (word clock to word clock, word clock to ``proc_clk`` and back). The
device's 39 blocks cannot give every domain blocks of its own (40 are
needed).

``make crossing-delays`` exempts only the multipliers of blocks with more
than one clock, taking each block from the placed sites in the routed netlist
and the clocks from the crossing list. It bounds every reported path through
one of them by the shorter period of its two clocks, because the path belongs
to one of them. A multiplier in a block of one clock is not exempt. Two gaps
remain:

- Hold of these paths is checked by nothing. nextpnr checks hold only between
  registers of one clock or of clocks from one source, and its report gives
  no hold time and no clock skew, so the check lists only the earliest
  arrival at the end of each path.
- nextpnr reports only the worst path of each clock pair, so a multiplier
  path under a worse listed crossing of the same pair is bounded only by that
  crossing's delay.

In the release run (e5d6c7d) the reported multiplier paths took 3.3 to 4.5
ns, within this bound, but the check with this rule has not been run on a
routed image.

KI-EBR
------

The image uses all 208 of the device's block RAMs, against the release
ceiling of 180 (review row R8). The tracking units' sine tables take one
block each, and the estimators' edge RAMs take the last three to free about
1,000 LUT slots. With the noise field's store (9 blocks) it would need 217.
The candidates of ``runs/room-2.0.md`` reach 184 at best, and only with two
architecture changes that have not been reviewed (review row N2), so the
ceiling of 180 is missed.

KI-UNIT-FMAX
------------

Out of context at 150 MHz the tracking unit with two bins per slot reaches
119.8, 138.1 and 132.6 MHz on seeds 1 to 3 (``tb/tracker/synth.sh`` flow,
0343892, against 133.8, 137.3 and 135.3 MHz for the one-bin pass of
12467c9), below the 150 MHz that leaves a third of margin over 112 MHz. The
estimator reaches 149.7 and 154.1 MHz (static, seeds 1 and 2, efece1c), the
transform engine 164.1 and 164.3 MHz and the timing unit 178.6, 186.4 and
180.6 MHz (static, seeds 1 to 3, abd47b2). Figures move by 10 to 20 MHz
between seeds and between functionally equal netlists.

KI-NO-RW-CHECK
--------------

The tracking unit's stores, the estimator's buffers, the transform delay
lines and input buffers, the timing unit's two correlator lines and the
link's cell RAM are marked ``no_rw_check``, so a read and a write of one
address on one cycle would return an undefined word in hardware. A
simulation check next to each memory catches it, and every one is seen to
fire on a planted collision in its unit bench. Outside the tracking unit the
check is an instance of ``rtl/rw_check.sv`` under ``ifndef SYNTHESIS``, which
keeps it out of every netlist, and the tracking unit's stores flag a collision
that the unit checks where a bin takes the word. Verilator returns the old
word, so a violation is seen only through the assertions and only on the
stimulus that the benches give. Where reads run on every cycle and meet
writes on idle words (the tracking unit's stores, the engine buffers, the LS
banks), the assertion covers the cycles that use the word. For the tracking
unit those cycles come from the datapath's phase schedule, and only the
symbol, H and W reads were planted. Icarus cannot read most of these files,
and the gate-level runs carry no assertions.

KI-RESET-OR
-----------

The reset synchronizers of proc and link gear take their asynchronous set
through one LUT, the OR of the power-on reset and the domain's hold register
(``make crossings``). A LUT can glitch when two inputs change at once. Both
inputs are ctrl registers, and ``rtl/reset_ctrl.sv`` keeps their changes
apart (a hold register is set with the power-on reset and can fall only on a
later clock edge), so the OR is kept. Found by reading the crossing list and
the RTL, not by a test. The word and gear synchronizers of each converter
take ``converter_hold`` alone, which ``por_rst`` sets, so their set input
is one flip-flop's net rather than the device-wide net of ``por_rst``. The
monitor synchronizers of each converter (``sync_monitor``,
``sync_gear_monitor``) still take ``por_rst`` itself, at 2.89 to 5.30 ns
against 7.44 ns on grade 8 seed 1 of 2d600fd.

KI-R1-GRADE7
------------

At the grade 7 clock (98.56 MHz) the training estimate is in use at most
22,149 cycles after the timing unit takes the end of T2's window, by the
count of ``doc/spec/budgets.rst`` (the engines' worst-case wait, the bin
register stage, the estimator's job and the inversion pass at two bins per
slot). That is 379 cycles (3.85 us, 1.7%) within two symbol periods. When
the timing peak lags the first path by the full 128 samples, the window ends at T2's last
sample and the front end (bounded at 2,533 ns with the sample FIFO hold,
737 ns without) comes on top, so the count and bound leave 1.3 us. The
cases aligned for the engines' worst wait measure 216.6 us against
228.6 us at the pins, on Pedestrian B where the window ends about 5 us
before T2's last sample (``doc/verification.rst``, Engine worst-case
wait). ``late_peak_ac`` joins that wait to a timing peak 128 samples
behind the first path, so the window ends on T2's last sample, and
measures 222.2 us at +5 and -5 ppm, 6.4 us within the deadline. The margin
by count and bound is still 1.3 us.

KI-G7-FMAX
----------

At 98.56 MHz the grade 7 netlist meets every clock on seeds 1, 2 and 3
(``proc_clk`` 99.10, 99.68 and 101.03 MHz) and misses on seed 4
(``runs/pnr-grade7.md``, release of 0911476). Seed 4's worst path is the
tracking unit's H store output into the estimator's smoothing sums, 8.47 ns
of routing on one net between the two units. The same netlist missed the
first grade 7 clock of 100.8 MHz on seeds 1, 2 and 4, on that route and on
an engine's ``bin_index`` into a tracking unit's slot registers, which is why
the clock moved. Register stages on both routes are now built (KI-PROC-FMAX)
but not placed and routed, so whether seed 4 then meets the clock is not
known.

KI-G7-MARGIN
------------

Grade 7 closes ``proc_clk`` at 98.56 MHz with little to spare. The committed
seed's placement reaches 99.10 MHz, 55 ps of the 10.146 ns period, and
nextpnr's timing has no term for the processing PLL's jitter, which runs
from an 8.96 MHz phase detector with a feedback ratio of 66 (review row
G16). No lower clock from the reference keeps the estimate deadline with the
design as built (97.75 MHz leaves 194 cycles by count, less than the front
end bound), so a netlist change that loses 0.6% on the committed seed, such
as the noise-variance field, leaves grade 7 without a clock. Since
777cf77 the constraint also takes 200 ps of assumed PLL period jitter
(100.54 MHz for grade 7, 114.57 MHz for grade 8, KI-JITTER), which the last
routed grade 7 figures (99.10, 99.68, 101.03 and 91.85 MHz) meet on one
seed of four and the committed seed misses (review row N3). The register
stages on the routes between units are built and take one cycle of the 380
(22,149 cycles by count), but no image with them has been placed and routed,
so the margin they give is not known. The other candidate is the
bit-reversed inverse pass of the estimator (about 2,100 cycles).

At 2d600fd no grade 7 seed meets 100.54 MHz: 80.65, 81.18, 84.54 and 70.53
MHz (``runs/pnr-2d600fd.md``). The worst path of each failing seed ends on a
flip-flop of the timing unit's acquisition rule placed far from its logic
(KI-CTRL-SET), not on the paths between units. With the flip-flop mapping of
f576273, seed 3 met every clock at 103.78 MHz (RTL of 2d600fd, three seeds
cut off by a machine stop, ``runs/place-f576273.md``). At a248264 no seed
meets it: 100.21, 90.69, 100.10 and 91.58 MHz (``runs/pnr-a248264.md``).
The committed seed misses by 33 ps on one net of 3.98 ns between the
tracking unit's determinant register and its odd lane, seed 3 by 44 ps on
two long nets of the tracking unit's rotator, seed 2 on a block RAM output
routed across the device (as seed 2 of f576273), and seed 4 on a
flip-flop's own enable. Those are three placements of the same netlist,
not three changes. The best figure is 100.21 MHz against 100.54 MHz, and
what limits it is the placement of single paths at 97% of the LUT slots.

At bae61fb (a248264 with the acquisition stand, 20 LUT slots fewer) grade 7
meets every clock on seeds 1, 2 and 3 (102.45, 104.82 and 101.39 MHz) and
misses on seed 4 (90.63 MHz, a tracking unit's operand routed 4.86 ns), so
it meets the release rule (``runs/pnr-bae61fb.md``). The margin of the
committed seed is 1.9%, and it comes from a new placement of a netlist that
is nearly unchanged, not from a change that shortens the worst paths.

KI-G8-LAYOUT
------------

At bae61fb grade 8 meets ``proc_clk`` on seed 4 alone (116.59 MHz against
114.57) and misses on the committed seed 1 (111.11 MHz), on seed 2
(111.33 MHz) and on seed 3 (111.87 MHz), so its release fails on
``proc_clk``. a248264, which differs only in the acquisition end, met it on
seeds 1 and 2. Seeds 1 and 3 lose on one net: the flip-flop that selects the
determinant part in sector 1's tracking unit feeds the shifters of both
inversion lanes, which lie about 60 rows apart, and is routed 3.9 to
4.0 ns. It was also the worst path of grade 7 seed 1 at a248264. efed963
gives each lane its own copy of that flip-flop, which has not been placed
and routed. Seed 2 loses on an FFT line block RAM whose unregistered output
(4.26 ns) is read 4.72 ns away, as on seed 2 of a248264 and f576273, for
which no change is made.

KI-FILL
-------

The second lane of the inverse tail (two bins per slot) adds about 2,100
LUT slots per tracking unit, and the grade 8 image packs to 81,210 of
83,640 TRELLIS_COMB (97.1%). The register stages between units take it to
81,999 (98.0%), because synthesis no longer shares the units' input
registers and logic on the engine bins (``doc/floorplan.rst``). Routing at
97.1% takes about two hours per seed with router1 against about 45 minutes
before. The per-lane word training of the capture adds a few hundred
more, and at 2d14c98 the image packs to 82,418 (98.5%) with 63,026
flip-flops (75.4%, CI's pack check). The noise-variance field would add
about 1,700 slots, so it does not fit until the area found in
``runs/room-2.0.md`` and more is taken (review row N5).

At 98.6% (82,496 slots at b230045) router1 has not finished a seed. The
runs of a8cf2a4 were stopped after 3 h 10 min of routing, and those of
19b0770, both grades and seeds 1 to 4, still had 44,320 to 81,511 of
388,908 arcs queued after about three hours, falling by 2.8 to 5.1 a
second (``runs/pnr-19b0770.md``). No routed figure exists for the RTL of
19b0770.

At 07c781a the tracking unit's five delay rings and the decimator's
even-output line were flip-flops again and the LUT mapping ran a second ABC
round, all three found in ``runs/room-2.0.md``, and the image packed to
80,693 of 83,640 (96.5%) with 67,046 flip-flops (80.2%). With those
flip-flops the HeAP placer's strict legalisation did not end its first
iteration in 117 minutes on any of eight seeds, and the static placer's
stayed in it for over 20 minutes, so the delays went back to distributed
RAM at 27857ac. The second ABC round alone gives 81,838 slots (97.8%) with
63,029 flip-flops, and router1 would have needed about five hours per seed
(``runs/pnr-27857ac.md``). At 2d600fd the estimator's edge RAM is in block
RAM and the image packs to 81,217 slots (97.1%) with 63,149 flip-flops.
Every seed of both grades placed in 39 to 47 minutes and routed in 1 h 50 min
to 2 h 57 min (``runs/pnr-2d600fd.md``), and placement and routing are now
separate stages, so a routing run cut short restarts from its placement.
At this fill the failing seeds lose ``proc_clk`` on flip-flops with a
control net of their own, placed far from their logic (KI-CTRL-SET). At
a248264 (81,168 slots, 97.0%) seven of the eight seeds routed in 1 h 40 min
to 3 h 3 min after 37 to 51 minutes of placement. The router took 4 h 24 min
on grade 8 seed 3, whose queue held 27,000 to 33,000 arcs from 2 h 15 min
to 3 h of routing. At bae61fb (81,148 slots) the eight seeds placed in 29 to
42 minutes and took 2 h 47 min to 4 h 5 min to place and route, with a CI
run and the two releases sharing the machine for part of that time.

KI-CTRL-SET
-----------

A slice has one clock enable and one local set/reset for its two
flip-flops, so a flip-flop whose enable or set/reset net drives no other
flip-flop needs a slice of its own. At 97% of the LUT slots and 75% of the
flip-flops the placer's legaliser puts such flip-flops 40 to 80 tiles from
their logic, and the worst ``proc_clk`` path of six of the seven failing
seeds of 2d600fd ends on one (the timing unit's ``fallen``, ``best_valid``
and ``hold``, and a tracking unit's ``cqi_7``). Grade 8 meets ``proc_clk``
on seed 1 alone (115.02 MHz), against 95.68, 106.00 and 106.72 MHz on the
others, so the release rule of one more seed is missed. Only the worst path of each run
is reported, so the number of displaced flip-flops is not known. The
synthesized grade 8 netlist of 2d600fd has 1,515 control sets (clock,
enable and set/reset nets of a flip-flop), of which 321 hold a single
flip-flop and 761 an odd number of them (count over the ``TRELLIS_FF``
cells of ``darter_top.json``). Since f576273 the flip-flop mapping
(``flow/ff_map.ys``) puts an enable or synchronous set/reset that drives a
single flip-flop into the data logic, which leaves 3 single-flip-flop
control sets and 437 of odd size at 58 fewer LUT slots (81,159 at pack).
At a248264, which carries that mapping, grade 8 meets ``proc_clk`` on seeds
1 and 2 (120.66 and 123.62 MHz) and misses on seed 4 (107.60 MHz) on a
path between two FFT stages. Grade 7 seed 4 still loses on a flip-flop
whose enable is routed 8.86 ns from its logic (``runs/pnr-a248264.md``).
At bae61fb the worst ``proc_clk`` path of every seed of both grades ends on
a data input (``runs/pnr-bae61fb.md``).

KI-ACQ-EXTEND
-------------

Acquisition extends its search by 128 samples until a qualifying peak has
fallen to half and stood 2,176 samples, so on silence it searches until a
symbol arrives, as intended. Each extension end holds the input for 22
cycles, so a search on silence loads the unit at 79% of its 89.6 MHz
schedule, one point under the 80% rule. Some figures of the Acquisition
section of doc/spec/timing.rst (fall distance, the sweep of symbol timing,
the lowest acquired levels of 28 and 35 LSB rms, the noise level of
70 LSB rms from which noise alone locks, and the sweep of 20 seeds with 41
to 80 LSB rms of noise ahead of the first symbol) come from model runs made
for the rule and are not kept as tests. The tests keep subscribers at 35
and 50 LSB rms, noise alone at 40 LSB rms, and noise of 29.2 and 41.2 LSB
rms ahead of the first symbol.

KI-TIMING-LOOP
--------------

The timing unit steps on the sign of each symbol's peak error, so on
Pedestrian B the window can lag the drift by a few samples. Acquisition
takes a peak only at or above ACQ_LEVEL and after the metric has doubled,
but white noise alone reaches that level from about 70 LSB rms per part
(15 dB under the nominal signal level). In model runs of 40 periods noise
alone gave 1 lock at 70 LSB rms and 7 at 100 LSB rms, each held until four
bad periods or the sync timeout.
Between symbol peaks the metric of nominal data reaches about 0.3 million,
which also qualifies, so a lock on a true symbol end rests on a larger peak
lying in every 2,560 samples of a continuous signal.

KI-4STATE
---------

The four-state run of the synthesized netlist (Icarus, every flip-flop
unknown at power-up, RAM contents from ``INITVAL`` as configuration loads
them) runs to 150 us and monitors 165 control signals. Every domain, the
converter domains included, leaves reset in it (the converters at 103.4 to
104.2 us), and the capture units align on the converter test pattern. No
data symbol is reached: a symbol on the link needs about 630 us of simulated
time with frame traffic, about 7 hours of Icarus at the measured 82 to 175 us
per hour, and a gate-level bench with frame traffic, which does not exist.
The transform cores' ``out_inverse`` and ``out_user`` are unknown while idle
and gated by ``out_valid`` only, which such a run would show. Before
e300365 the capture's word-clock toggle had no reset and relied on its
configured value, and the run showed the slip monitors and everything behind
them unknown from 103.68 us; the toggle now takes the power-on reset of its
word domain. The tracking unit's RAM delays rely on a never-written ring word
that configuration loads with zero, which the cell model keeps. Icarus cannot
read several RTL files, so the run is on the netlist
(``doc/verification_gate.rst``).

KI-LINK-COUNT
-------------

A cell that leaves within a few cycles before a link gear reset can be counted
as dropped although it was delivered, and a proc reset clears the proc-side
counters, so cells lost inside proc at that moment are not counted. A lost
cell is never counted as sent.

KI-EST-FRAMES
-------------

The frame number counts training pairs found since reset, not frames, and if a
pair is not found the estimator holds the H store request until the next pair
completes.

KI-FCO
------

Nextpnr refuses an FCO pad that drives both an IDDRX2F and the word clock, so
the word boundary is trained on the converter test pattern through an assumed
converter register map, and the pattern pairs that arrive before the converter
returns to normal output reach the decimators.

KI-BENCH-GAPS
-------------

The training metric was rewritten to compare ``|Re C| + |Im C|`` with 640 without
an adder, and no bench stimulus puts the metric near 640, so the edge of that
test is checked only by reasoning. The twiddle bench (``tb/transform``) still
tests the 32 to 512-point twiddle blocks with a registered output, which the
core no longer uses; those blocks are covered in their unregistered form only
inside the core and engine benches.

KI-DSP-MODEL
------------

``rtl/dsp_mult.sv`` instantiates MULT18X18D only under ``SYNTHESIS``, so the
RTL benches run its behavioural branch. The primitive branch is checked by
``tb/dsp`` and the gate-level engine bench against the project's own cell
model ``sim/gate/MULT18X18D.v``, which was written from the cell's documented
registers and has not been compared with hardware. The tracking unit now uses
the cell's registers too (69bf391), which cost it 7 to 17 MHz out of context
in an earlier trial but take about 1,360 flip-flops per sector out of the
fabric. Its stores instantiate DP16KD directly with the output register
(REGMODE OUTREG), checked the same way against ``sim/gate/DP16KD.v``. A 36-bit
read sets OUTREG on both ports, because which port's setting governs the DOA
half in the device was not found in the documents read.

KI-CHAIN-ENDS
-------------

The carry-chain rewrite relies on the CCU2C behaviour that Yosys and the
project's cell model describe (a half with its propagate term at 0 gives its
generate term as carry out, whatever the carry in), on which nextpnr's own
feed-in cell relies too. It is proven on the netlist, not on a device. The
out-of-context unit runs do not use it.

KI-OUTREG-TIMING
----------------

Nextpnr-ecp5 0.11.1 reports a DP16KD output with the clock-to-output of an
unregistered read (4.10 ns at grade 8) also when the port uses its output
register, for which the Trellis timing database gives 0.68 to 0.72 ns. Paths
behind the tracking unit's stores are therefore reported about 3.4 ns longer
than they are, so the unit takes every store word into a register before any
logic. A netlist pass that moved the registers behind other block RAMs into
their output registers was tried on the transform engine out of context
(reported 170.4 -> 99.7 MHz, the same false delay) and not kept.

KI-SCHEDULE
-----------

Three area changes rest on schedules that simulation assertions check,
each seen to fire on a planted case. The estimator's edge RAM takes its
write address as pos - 4 or pos - 5, which holds only while the inverse pass
runs without gaps (asserted as pos four ahead of the bin written). The
timing unit's ``ts_*`` outputs are steady only in the cycle ``ts_valid``
marks, the cycle the engines take them (asserted as unchanged from the cycle
before, which would not catch a reload two cycles before the take). The
estimator reads the tracking unit's store word through the store's two-way
select into a carry chain in the same cycle (every estimator read asserted
to fall under the grant). That path between the units is timed only in a
routed image.

KI-DOPPLER
----------

The channel model uses a 2 Hz Doppler spread. At 4 Hz the decision-directed
tracking falls behind within a 46-symbol frame.

KI-EVM-ABS
----------

Absolute 256-QAM EVM at 30 dB is about -17.6 dB pooled, because zero forcing
on 2x2 Rayleigh bins is heavy-tailed. The requirement sets only the
fixed-to-float difference.

KI-FIRST-CYCLE
--------------

A reset requested over the host port ends before the port can make its next
access: the pulse lasts 16 ctrl cycles and ends 19 cycles after the write,
while the next transaction reaches the register file at least about 57 ctrl
cycles later at the port's 5 MHz limit. The register file's own access port
can, and ``tb/regs`` makes a read and a write in the first and last cycle of
every reset there (ctrl, proc, link gear, each converter and each sector's
soft reset), which covers the outcome of the busy rules at that boundary.
What is not done is a first-cycle access through the host port after a
host-requested reset, which cannot happen, so the top-level bench makes its
accesses 70 to 87 cycles after such a reset. Through the port the first cycle
is reached after each converter clock restart.

KI-LANE-SLIP
------------

Each lane of a capture unit trains its own word offset, but once the unit is
aligned only the clocks are checked, because normal output carries no
redundancy (``doc/spec/frontend.rst``). A data lane that slips by one bit on
its own is therefore found only at the next training, which a converter
reset, a word clock slip or a lost clock starts, and the sector equalizes
wrong samples until then. ``events+lane_slip0=2:1900`` checks this outcome.
The recovery case ``events+lane_slip0=2:1900+converter_reset0=2100`` passes:
the converter reset finds lane 2 one bit from the others (``CAPTURE_STATUS``
bit 28), and sector 0 resumes 1.10 frames after its reset ends. Nothing
starts that training by itself, so the host must see the sector's lost frame
lock (``SECTOR_STATUS``) and reset the converter. A lane skew outside -3 to
+2 bits against lane 0 is assembled into the wrong sample.

KI-NOISE-FIELD
--------------

The noise-variance field is specified, modelled bit for bit and evaluated
(``runs/noise-variance.md``), but the image does not carry it: the RTL of
the field needs 9 more block RAMs and about 1,700 LUT slots that the image
does not have (KI-EBR, KI-FILL). The RTL is the build option ``NOISE = 1``
(``runs/noise-option.md``), and the image still sends format 0 cells, so
release 2.0 has not been made. The model is checked against an independent
reference written from the specification alone
(``tests/model/test_noise_field.py``), and the RTL against the model in
the benches written with it; two planted faults cover the field's RTL
(M007 and M008 of ``tests/cases/mutants.csv``), and only two top-level cases
run at ``NOISE = 1``. For 256-QAM the decision errors
fold the measured error (review row N1). The fold code flags the affected
bins as ones to trust least, which at 30 dB is 72% of the values and at
20 dB almost all of them, so for 256-QAM the field is mostly that flag, and
9.9% of the unflagged values at 30 dB still read up to 3 dB low. The field
is taken from the decision-directed error as planned; an estimate from the
pilots' error scaled by each bin's W would have no fold, but is not
specified.

KI-PACED-80
-----------

With the noise field the link-paced tracking unit takes 10,560 of 11,264
cycles at 98.56 MHz (93.8%) and 11,873 of 12,800 at 112 MHz (92.8%) by the
pessimistic count, above the 80% of review row R4. No field of 6 bits or
more meets 80%, because the link alone is 85.5% busy with it (review row
N6). The full-length run with the field has not been made.

KI-JITTER
---------

The 200 ps of PLL period jitter in the ``proc_clk`` constraint is assumed,
with no figure for the EHXPLLL at these settings on this machine. At 300 ps
the constraints would be 101.56 MHz (grade 7) and 115.89 MHz (grade 8), at
500 ps 103.67 and 118.64 MHz (review row N4). No image has yet been placed
and routed under the jitter term.

