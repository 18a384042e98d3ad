# darter-eq

darter-eq is the SystemVerilog image of a three-sector, 2x2 OFDM hub receiver
on a Lattice LFE5U-85F in the CABGA381 package. Each sector's dual 12-bit
converter samples a 156.8 MHz IF at 89.6 MS/s. Per sector the image captures
the LVDS lanes, mixes and decimates to 22.4 MS/s, recovers symbol timing and
carrier frequency, and transforms on one of two shared 2,048-point engines.
It estimates each bin's 2x2 channel from two training symbols, smooths the
estimate in the delay domain, inverts it, equalizes every data symbol with
pilot and decision-directed tracking, and sends the equalized values of all
three sectors to the decoder board on one five-lane LVDS link.

The documents are in `doc/`: the specification (`doc/specification.rst` with
one section per unit in `doc/spec/`), the interface note (`doc/interface.rst`),
the pin and bank plan (`doc/pins.rst`), the design review table
(`doc/design_review.rst`) and the test plan (`doc/verification.rst`,
`doc/verification_gate.rst`). Run records are in `runs/`.

## Status

Figures below come from the RTL of commit `598eb1c` (later commits change
documents and records only) unless a line names another commit. EVM was
measured on the model code of c106983, which is unchanged since.

Met:

- RTL bit-exact with the model on short frames at the top level. The
  top-level testbench drives the converter lanes bit by bit with drifting
  clocks, configures the image over quad-SPI, decodes the link and compares
  every sector's symbols with the bit-exact model chain: 256-QAM Pedestrian B
  with the three sectors in step, QPSK, and a ctrl reset in mid-traffic, all
  bit for bit (`tb/top/run.sh`).
- 256-QAM EVM at 30 dB SNR, fixed point against float: within 0.08 dB under
  Pedestrian B and Vehicular A, against the 0.5 dB limit (`runs/evm.md`).
- Latency: worst 174.6 us from a symbol's last sample at the pins to its last
  bin on the link, against 457 us (top-level bench, three sectors in step).
- Training estimate in use 213.1 us after T2's last sample at the pins at
  112 MHz, against two symbol periods (228.6 us), three sectors in step.
- No cell dropped with the three sectors in step (R9), no H write while a
  data symbol reads H (R10).
- Line coverage of the RTL by the top-level bench: 93.1% (target 90%,
  `make coverage`).
- Every port has its pin and I/O standard, checked against the Trellis
  database (`tests/model/test_pins.py`).
- Every clock-domain crossing of the synthesized netlist is accounted for:
  `make crossings` (in CI) finds 166 groups, 144 through a synchronizer or
  DDR cell and 22 with a reasoned line in `flow/crossings_allowed.txt` (edge
  clock stops, divider resets, the converter readback pin), none
  unaccounted (`doc/spec/clocks.rst`).
- Lint clean under the waivers of `flow/lint.vlt`, each with its reason.
- Planted faults: all six rows of `tests/cases/mutants.csv` are caught.
- Gate-level: the cell models match their RTL, and the link, an engine and
  the tracking unit pass their benches on the synthesized netlist with its
  carry chains rewritten and its multiplier and block RAM registers inside
  the cells (`make gate`). The whole-top smoke run passes on the netlist of
  the image (`make gate-top`, 10 checks). Its four-state run (`make
  xcheck`) finds none of its monitored control signals unknown from 22 us
  until the converter domains leave reset at 103.4 us, and then fails
  (KI-4STATE).
- The carry-chain rewrite of the synthesized netlist is proven equivalent to
  the original by Yosys on the whole image (`make chain-equiv`, 536,114
  signals),
  and on a test case in CI (`make test-flow`).
- Grade 8, every clock and hold on the four seeds of `make release`: with
  the anchored floorplan of `doc/pins.rst`, LUTs mapped up to five inputs
  and the HeAP placer (the default), `make pnr SEED=n
  PNR_ARGS=--timing-allow-fail` meets every clock with no hold violation on
  seeds 1 to 4 (`proc_clk` 124.55, 112.54, 122.93 and 116.51 MHz against
  112.01, `flow/release_summary.py --committed 1`: all four PASS), and
  every bitstream packed (`runs/pnr-grade8.md`, eleventh round).
  TRELLIS_COMB 74,800 of 83,640 (89%), TRELLIS_FF 57,109 (68%),
  DP16KD 208 of 208, MULT18X18D 153 of 156.
- `.ci/run` (`make ci`, now with the crossing check) passed from a fresh
  clone at 5c18564 with an empty HOME and only the system paths, in 7 min
  57 s while place and route ran beside it.

Open (details in the known issues):

- The margin on `proc_clk` is 0.5% to 11% over the four seeds
  (KI-PROC-FMAX).
- Grade 7 is not built. Trial runs of the grade 8 image for grade 7 (still
  constrained at 112 MHz) meet every pin-rate clock, and `proc_clk` reaches
  95.86 MHz (4b22147, seed 1) and 104.62 MHz (598eb1c, seed 2), above the
  89.6 MHz that the plan names for grade 7, where the estimate misses two
  symbol periods (KI-R1-GRADE7, `runs/pnr-grade7.md`). The noise-variance
  field is not started.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command: lint, model tests, flow tests, unit benches, top-level bench, planted faults, full synthesis, crossing check, pack check |
| `make test` | lint, model tests, flow tests, unit benches and the top-level bench |
| `make test-model` | `pytest tests/model` |
| `make test-flow` | `pytest tests/flow`: the carry-chain rewrite proven on a small case, the floorplan and the crossing check on small synthesized cases, the crossing-delay check and the timing verdicts on a small routed case, the full-length parser and the release verdict on fabricated reports |
| `make synth` | Yosys synthesis of `darter_top` into `build/synth/<key>/`, then the carry-chain rewrite of `flow/chain_ends.py` |
| `make crossings` | every clock-domain crossing of the synthesized netlist into `crossings.txt` and `crossings.json`, failing on one that no synchronizer or line of `flow/crossings_allowed.txt` accounts for |
| `make crossing-delays [SEED=n]` | routed delay and skew of every crossing group of the seed against its bound into `crossing-delays.txt`, with the kind of every cross-domain path that nextpnr reports (`doc/spec/clocks.rst`) |
| `make chain-equiv` | Yosys proof that the rewritten netlist equals the synthesized one (about an hour) |
| `make units` | out-of-context synthesis and timing of each processing unit |
| `make pnr SEED=n [PLACER=static] [ROUTER=router2] [FLOORPLAN=none] [PNR_ARGS=...]` | place, route and pack one seed (HeAP placer, router1 and the anchored floorplan unless told), with the timing verdict; `PNR_ARGS` passes extra nextpnr options, never `--timing-allow-fail` or `--lpf-allow-unconstrained` |
| `make release` | from a clean checkout into an empty build folder, eight jobs side by side (`RELEASE_JOBS`): tests, coverage, gate-level and four-state runs, chain proof, crossing check, routed crossing delays, full-length run, place and route on seeds 1 to 4, then the summary in `build/release/summary.txt` (every step, and Fmax against constraint, hold, packing and run time of each seed); passes when every step passes and the committed seed 1 and one other seed meet every clock with no hold violation and pack |
| `make full-length` | top-level bench on `product_n46` (three sectors in step, N = 46, three frames, about 6 minutes) and its summary: output rate, cells dropped, worst latency, training estimate and frames seen |
| `make gate`, `make gate-top` | cell-model checks and gate-level runs of the link, an engine, the tracking unit and the whole top |
| `make xcheck` | four-state run of the top-level netlist in Icarus to 150 us, after every domain has left reset (about 1 h 45 min with `make gate-top`) |
| `make coverage` | line coverage of the top-level bench, failing below 90% |
| `make mutants` | every active planted fault, each on a copy of the tree |
| `python3 -m model.evm ...` | EVM runs (exact commands in `runs/evm.md`) |

`.ci/run` installs pytest and numpy when missing, checks that the tools are on
the path and runs `make ci`. Build results go under `build/`, which is meant
to be a link to a folder outside the checkout. Every stage folder is named by
a hash of its inputs and the tool versions, so a stage is redone when the
content of its inputs changes.

## Resources

Out-of-context synthesis and timing of the processing units, speed grade 8,
150 MHz target, each row from the unit's own runs at the commit it names
(LUTs are LUT4 + 2 x CCU2C; `make units`, `runs/units-ooc.md` and the unit
sections of `doc/spec/`).

| Unit | Instances | Commit | LUTs each | FF each | EBR each | MULT18 each | Fmax MHz |
|---|---|---|---|---|---|---|---|
| Decimator | 6 | 80199b5 | 707 | 1,169 | 0 | 3 | 267.3 and 272.6, seeds 1 and 2, measured before its even-output line moved to distributed RAM |
| Timing unit | 3 | abd47b2 | 1,908 | 1,499 | 5 | 4 | 178.6 to 186.4, seeds 1 to 3 |
| Transform engine | 2 | abd47b2 | 4,751 | 4,214 | 22 | 12 | 164.1 and 164.3, seeds 1 and 2 |
| Estimator | 3 | efece1c | 7,165 | 5,720 | 16 | 14 | 149.7 and 154.1, seeds 1 and 2 |
| Tracking unit | 3 | 7515835 | 8,148 | 5,635 | 32 | 19 | 128.8 and 128.0, seeds 1 and 2, heap placer |
| Link | 1 | 9e791b9 | 1,606 | 1,509 | 2 | 0 | 172.2 proc, 193.7 link gear |

Whole image after packing at efece1c (`runs/synth-full.md`): TRELLIS_COMB
74,642 of 83,640 (89%), TRELLIS_FF 56,721 (67%), DP16KD 208 of 208,
MULT18X18D 153 of 156.

## Known issues

- **KI-PROC-FMAX:** at `598eb1c` `proc_clk` meets 112.01 MHz on HeAP seeds
  1 to 4 (124.55, 112.54, 122.93 and 116.51 MHz), so the margin is 0.5% on
  seed 2 and 4% to 11% on the others. The worst paths are the estimator's
  read of the tracking unit's H store through a carry chain (seed 3,
  KI-SCHEDULE), a used-index function that synthesis shares between the
  estimator's capture and the tracking unit's input stage, so the path
  leaves the tracking unit and comes back (seeds 1 and 2), and the tracking
  unit's error operand select (seed 4), each about 8.0 to 8.9 ns with 6 to
  7.5 ns of routing. Four rounds of registered copies removed the earlier
  worst paths (`runs/pnr-grade8.md`, eighth to eleventh rounds): HeAP
  seeds gave 113.12, 115.89, 107.12 and 113.11 MHz at `4b22147`; the
  estimator's reset OR, the capture's `done` into the frame logic, the
  tracking unit's overrun count enable and the slicer's modulation were
  registered at `24c366d` (118.37, 118.13, 120.83, 99.46), the select after
  pairing in the frame logic at `298c72b` (116.05, 119.79, 115.41, seed 4
  not routed after 7,220 s) and the exponent test at `598eb1c`. The same
  netlist varies by 5% to 20% between seeds. The image routes only with
  the block RAMs and multipliers fixed to the strips of `doc/pins.rst`;
  without them router1 finished on no placement and router2 diverged.
- **KI-DSP-CLOCK:** nextpnr 0.11.1 times a MULT18X18D on its CLK0 pin only.
  A DSP block of four multipliers shares its clock inputs, and the
  decimators' multipliers share blocks with the tracking units or with
  another converter's decimator, so some of their paths are timed on the
  wrong clock and reported as crossings (word clock to word clock, word
  clock to `proc_clk`). Their delays (3.3 to 4.2 ns) are below the word
  clock period of 11.16 ns. The device's 39 blocks cannot give every
  domain blocks of its own (40 are needed).
- **KI-EBR:** 208 block RAMs, the whole device, against the release
  ceiling of 180 (review row R8).
- **KI-UNIT-FMAX:** out of context at 150 MHz the tracking unit reaches
  128.8 and 128.0 MHz on seeds 1 and 2 (heap placer, RTL of 7515835; the
  static placer does not settle it alone), below the 150 MHz that leaves a
  third of margin over 112 MHz. The estimator reaches 149.7 and 154.1 MHz
  (static, seeds 1 and 2, efece1c), the transform engine 164.1 and 164.3 MHz
  and the timing unit 178.6, 186.4 and 180.6 MHz (static, seeds 1 to 3,
  abd47b2). Figures move by 10 to 20 MHz between seeds and between
  functionally equal netlists.
- **KI-NO-RW-CHECK:** the tracking unit's stores, the estimator's buffers,
  the transform delay lines and input buffers, the timing unit's two
  correlator lines and the link's cell RAM are marked `no_rw_check`, so a
  read and a write of one address on one cycle would return an undefined
  word in hardware. The schedules exclude it by reasoning, and a simulation
  assertion next to each memory checks it. Where reads run on every cycle
  and meet writes on idle words (the tracking unit's stores, the engine
  buffers, the LS banks), the check is on the cycles that use the word. Each
  unit bench shows every one of these assertions failing on a planted
  collision. Verilator returns the old word, so a violation is seen only
  through the assertions, on the stimulus the benches give. Icarus cannot
  read most of these files, and the gate-level runs carry no assertions.
- **KI-RESET-OR:** the reset synchronizers of proc, link gear, word k and
  gear k take their asynchronous set through one LUT, the OR of the
  power-on reset and the domain's hold register (`make crossings`). A LUT
  can glitch when two inputs change at once. Both inputs are ctrl
  registers, and `rtl/reset_ctrl.sv` keeps their changes apart (a hold
  register is set with the power-on reset and can fall only on a later
  clock edge), so the OR is kept. Found by reading the crossing list and the
  RTL, not by a test.
- **KI-R1-GRADE7:** at a 89.6 MHz processing clock the estimate is in use
  22,202 cycles after T2 against 20,480. The inverse pass waits for T2's bins
  in natural order. Grade 7 work.
- **KI-INVERT:** the tracking unit inverts H at 4 cycles per bin, not the
  planned 2. It still meets the deadline at 112 MHz.
- **KI-TOP-RESETS:** the top-level bench covers a ctrl reset in mid-traffic
  but not yet proc, sector, link gear or converter domain resets alone, lane
  errors, converter clock loss and return, or a run at an 89.6 MHz processing
  clock with converters 5 ppm off (R4). Those are covered only in unit
  benches.
- **KI-TIMING-LOOP:** the timing unit steps on the sign of each symbol's peak
  error, so on Pedestrian B the window can lag the drift by a few samples, and
  with no signal-quality check it locks on noise until its sync timeout.
- **KI-4STATE:** the four-state run of the synthesized netlist (Icarus,
  every flip-flop unknown at power-up, RAM contents from `INITVAL` as
  configuration loads them) now runs to 150 us and monitors 165 signals,
  the converter domains included. On the RTL of 598eb1c every signal stays
  known from 22 us until the converter domains leave reset (103.4 to
  104.2 us), and at 103.68 us the capture units' slip monitors go unknown,
  followed by alignment, everything behind the front ends, the link lanes
  (107.3 us) and the host port's read data (113.7 us). The cause is
  `word_toggle` in `rtl/capture.sv`, which has no reset and relies on its
  configured value. It needs an asynchronous reset from the power-on reset
  synchronized to the word clock (not `word_rst`). The tracking unit's RAM
  delays rely on a never-written ring word that configuration loads with
  zero, which the cell model now keeps. No symbol reaches the link in this
  run, which would need at least about 630 us of simulated time with frame
  traffic, about 7 hours in Icarus. Icarus cannot read several RTL files,
  so it runs on the netlist (`doc/verification_gate.rst`).
- **KI-CLOCK-MON:** the converter clock monitor watches the frame clock only.
  A lost bit clock with the frame clock still running freezes that
  converter's gear domain with `aligned` high, and nothing reports it.
- **KI-LINK-COUNT:** a cell that leaves within a few cycles before a link
  gear reset can be counted as dropped although it was delivered, and a proc
  reset clears the proc-side counters, so cells lost inside proc at that
  moment are not counted. A lost cell is never counted as sent.
- **KI-EST-FRAMES:** the frame number counts training pairs found since
  reset, not frames, and if a pair is not found the estimator holds the H
  store request until the next pair completes.
- **KI-FCO:** nextpnr refuses an FCO pad that drives both an IDDRX2F and the
  word clock, so the word boundary is trained on the converter test pattern
  through an assumed converter register map, and the pattern pairs that
  arrive before the converter returns to normal output reach the decimators.
- **KI-BENCH-GAPS:** the training metric was rewritten to compare
  |Re C| + |Im C| with 640 without an adder, and no bench stimulus puts the
  metric near 640, so the edge of that test is checked only by reasoning.
  The twiddle bench (`tb/transform`) still tests the 32 to 512-point twiddle
  blocks with a registered output, which the core no longer uses; those
  blocks are covered in their unregistered form only inside the core and
  engine benches.
- **KI-EQ-READY:** the link's `eq_ready` still reaches the tracking unit's
  output FIFO pop without a register, so that path crosses between the two
  units in one cycle. Removing it changes the interface between them.
- **KI-DSP-MODEL:** `rtl/dsp_mult.sv` instantiates MULT18X18D only under
  `SYNTHESIS`, so the RTL benches run its behavioural branch. The primitive
  branch is checked by `tb/dsp` and the gate-level engine bench against the
  project's own cell model `sim/gate/MULT18X18D.v`, which was written from the
  cell's documented registers and has not been compared with hardware. The
  tracking unit now uses the cell's registers too (69bf391), which cost it 7
  to 17 MHz out of context in an earlier trial but take about 1,360
  flip-flops per sector out of the fabric. Its stores instantiate DP16KD
  directly with the output register (REGMODE OUTREG), checked the same way
  against `sim/gate/DP16KD.v`. A 36-bit read sets OUTREG on both ports,
  because which port's setting governs the DOA half in the device was not
  found in the documents read.
- **KI-CHAIN-ENDS:** the carry-chain rewrite relies on the CCU2C behaviour
  that Yosys and the project's cell model describe (a half with its propagate
  term at 0 gives its generate term as carry out, whatever the carry in), on
  which nextpnr's own feed-in cell relies too. It is proven on the netlist,
  not on a device. The out-of-context unit runs do not use it.
- **KI-OUTREG-TIMING:** nextpnr-ecp5 0.11.1 reports a DP16KD output with
  the clock-to-output of an unregistered read (4.10 ns at grade 8) also when
  the port uses its output register, for which the Trellis timing database
  gives 0.68 to 0.72 ns. Paths behind the tracking unit's stores are
  therefore reported about 3.4 ns longer than they are, so the unit takes
  every store word into a register before any logic. A netlist pass that
  moved the registers behind other block RAMs into their output registers
  was tried on the transform engine out of context (reported 170.4 -> 99.7
  MHz, the same false delay) and not kept.
- **KI-SCHEDULE:** three area changes rest on schedules that simulation
  assertions now check. The estimator's edge RAM takes its write address as
  pos - 4 or pos - 5, which holds only while the inverse pass runs without
  gaps (asserted as pos four ahead of the bin written). The timing unit's
  `ts_*` outputs are steady only in the cycle `ts_valid` marks, the cycle
  the engines take them (asserted as unchanged from the cycle before). The
  estimator reads the tracking unit's store word through the store's
  two-way select into a carry chain in the same cycle (every estimator read
  asserted to fall under the grant). That path between the units is timed
  only in a routed image (8.14 ns, the worst path of seed 3 at 598eb1c).
- **KI-DOPPLER:** the channel model uses a 2 Hz Doppler spread. At 4 Hz the
  decision-directed tracking falls behind within a 46-symbol frame.
- **KI-EVM-ABS:** absolute 256-QAM EVM at 30 dB is about -17.6 dB pooled,
  because zero forcing on 2x2 Rayleigh bins is heavy-tailed. The requirement
  sets only the fixed-to-float difference.
