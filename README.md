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

Figures below come from the RTL of commit `177fd90` (the last functional RTL
change; later commits change documents, records and one RTL comment) unless a
line names another commit.

Met:

- RTL bit-exact with the model on short frames at the top level. The
  top-level testbench drives the converter lanes bit by bit with drifting
  clocks, configures the image over quad-SPI, decodes the link and compares
  every sector's symbols with the bit-exact model chain: 256-QAM Pedestrian B
  with the three sectors in step, QPSK, and a ctrl reset in mid-traffic, all
  bit for bit (`tb/top/run.sh`).
- 256-QAM EVM at 30 dB SNR, fixed point against float: within 0.08 dB under
  Pedestrian B and Vehicular A, against the 0.5 dB limit (`runs/evm.md`,
  model code of c106983, which is unchanged since).
- Latency: worst 174.6 us from a symbol's last sample at the pins to its last
  bin on the link, against 457 us (top-level bench, three sectors in step).
- Training estimate in use 213.1 us after T2's last sample at the pins at
  112 MHz, against two symbol periods (228.6 us), three sectors in step.
- No cell dropped with the three sectors in step (R9), no H write while a
  data symbol reads H (R10).
- Line coverage of the RTL by the top-level bench: 92.9% of 3,629 line
  points (target 90%, `make coverage`).
- Every port has its pin and I/O standard, checked against the Trellis
  database (`tests/model/test_pins.py`).
- Lint clean under the waivers of `flow/lint.vlt`, each with its reason.
- Planted faults: all six rows of `tests/cases/mutants.csv` are caught (run
  on 80199b5, whose RTL differs from 177fd90 only in the tracking unit's
  store and the engine buffers, where no fault is planted).
- Gate-level: the cell models match their RTL, and the link and an engine
  pass their benches on the synthesized netlist with its carry chains
  rewritten and its multiplier registers inside MULT18X18D (`make gate`).
  The whole-top smoke run passes on the netlist of the image (`make
  gate-top`, 10 checks), and its four-state run (`make xcheck`) finds none of
  its 117 monitored control signals unknown from 22 to 70 us.
- `.ci/run` (`make ci`) passed from a fresh clone at ad3b5cf with an empty
  HOME and only the system paths, in 9 min 7 s on this machine while five
  placements ran beside it.
- The carry-chain rewrite of the synthesized netlist is proven equivalent to
  the original by Yosys on the whole image (`make chain-equiv`, on the
  netlist of dd2fbe0) and on a test case in CI (`make test-flow`).

Open (details in the known issues):

- The image fits the device at pack: TRELLIS_COMB 75,247 of 83,640 (89%),
  TRELLIS_FF 68,963 (82%), DP16KD 208 of 208, MULT18X18D 153 of 156
  (`runs/synth-full.md`). No routed placement of it exists yet, so timing
  closure, the bitstream and the frozen pinout are open (KI-FIT).
- Grade 7 and the noise-variance field are not started.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command: lint, model tests, flow tests, unit benches, top-level bench, planted faults, full synthesis, pack check |
| `make test` | lint, model tests, flow tests, unit benches and the top-level bench |
| `make test-model` | `pytest tests/model` |
| `make test-flow` | `pytest tests/flow`: the carry-chain rewrite proven on a small case |
| `make synth` | Yosys synthesis of `darter_top` into `build/synth/<key>/`, then the carry-chain rewrite of `flow/chain_ends.py` |
| `make chain-equiv` | Yosys proof that the rewritten netlist equals the synthesized one (about an hour) |
| `make units` | out-of-context synthesis and timing of each processing unit |
| `make pnr SEED=n [PLACER=heap]` | place, route and pack one seed (static placer unless told), with the timing verdict |
| `make release` | tests, coverage, gate-level and four-state runs, and place and route on seeds 1 to 4, committed seed 1 |
| `make gate`, `make gate-top` | cell-model checks and gate-level smoke runs of the link, an engine and the whole top |
| `make xcheck` | four-state run of the top-level netlist in Icarus (about 1 h 45 min) |
| `make coverage` | line coverage of the top-level bench, failing below 90% |
| `make mutants` | every active planted fault, each on a copy of the tree |
| `python3 -m model.evm ...` | EVM runs (exact commands in `runs/evm.md`) |

`.ci/run` installs pytest and numpy when missing, checks that the tools are on
the path and runs `make ci`. Build results go under `build/`, which is meant
to be a link to a folder outside the checkout. Every stage folder is named by
a hash of its inputs and the tool versions, so a stage is redone when the
content of its inputs changes.

## Resources

Out-of-context synthesis and timing of each unit at 9e791b9, speed grade 8,
150 MHz target for the processing units, seed 1 (LUTs are LUT4 + 2 x CCU2C;
`make units`, `runs/units-ooc.md`).

| Unit | Instances | LUTs each | FF each | EBR each | MULT18 each | Fmax MHz |
|---|---|---|---|---|---|---|
| Decimator | 6 | 702 | 1,485 | 0 | 3 | 182 |
| Timing unit | 3 | 1,931 | 2,090 | 5 | 4 | 157 |
| Transform engine | 2 | 4,763 | 4,967 | 22 | 12 | 156 |
| Estimator | 3 | 7,146 | 6,993 | 16 | 14 | 149 |
| Tracking unit | 3 | 8,275 | 8,715 | 32 | 19 | 146 |
| Link | 1 | 1,606 | 1,509 | 2 | 0 | 172.2 proc, 193.7 link gear |

Whole image after `nextpnr-ecp5 --pack-only` at 9e791b9
(`runs/synth-full.md`): TRELLIS_COMB 79,613 of 83,640 (95%), TRELLIS_FF
75,399 (90%), DP16KD 208 of 208, MULT18X18D 153 of 156.

## Known issues

- **KI-FIT: no routed image yet.** The image packs at 89% of the LUT slots
  and 82% of the flip-flops (commit 177fd90), with every block RAM and 153 of
  156 multipliers in use, after area passes that took it from 110,678 LUT
  slots and 171 multipliers, a post-synthesis rewrite of the carry chains'
  ends (4,996 LUT slots that nextpnr spent on feed cells) and flip-flop
  passes (75,399 to 68,963). It has not been placed and routed to the end, so
  timing closure on grade 8 (every clock, hold, four seeds), the bitstream,
  the routed crossing delays, the placement picture and the frozen pinout
  are all missing. Every placer run on the whole image so far either stayed
  in its strict legalization for hours or, with the block RAMs cleared
  through their resets, never finished its analytical phase
  (`runs/pnr-grade8.md`). Reduced trial netlists (sector C's estimator and
  tracking unit removed) placed and routed: at 88% of the LUT slots and 66%
  of the flip-flops they reached 91.6 MHz on `proc_clk`, 78.9 MHz on
  converter C's word clock and 106.8 MHz on gear clock 1, and at 74% every
  clock but `proc_clk` (78.3 MHz, limited by the synchronized `proc_rst`),
  each limited by cross-device routes (`runs/pnr-trial.md`). The reset, the
  engine kill logic and the decimator multipliers behind those paths have
  since been changed: the same reduction of the RTL of 177fd90 (70% of the
  LUT slots, 65% of the flip-flops) placed and routed in 76 minutes with every word clock
  passing, `proc_clk` at 87.1 MHz (a tracking-unit multiplier placed across
  the device) and gear clocks 1 and 2 at 118.2 and 125.0 MHz against 134.4,
  no hold violation. At least 5,000
  fewer LUT slots, or placement help such as per-sector regions, look needed
  before the whole image legalizes.
- **KI-EBR:** 208 block RAMs, the whole device, against the release
  ceiling of 180 (review row R8).
- **KI-UNIT-FMAX:** out of context at 150 MHz, seed 1, on the RTL of
  177fd90 the estimator reaches 153.4 MHz (static placer) and the tracking
  unit 131.3 MHz (heap placer), below the 150 MHz that leaves a third of
  margin over 112 MHz. The tracking unit's worst path runs through the
  slicer's overflow logic with 6.1 of its 7.6 ns in routing; it reached
  145.7 MHz on the same seed before the flip-flop pass, and figures moved by
  10 to 20 MHz between seeds and between functionally equal netlists during
  the area passes. The static placer does not settle the tracking unit alone
  (its RAM group still 34% overlapping after 7,700 iterations), so that run
  was stopped, and only seed 1 was run.
- **KI-NO-RW-CHECK:** the tracking unit's stores, the estimator's buffers,
  the transform delay lines, the timing unit's two correlator lines and the
  link's cell RAM are marked `no_rw_check`, so a read and a write of one
  address on one cycle would return an undefined word in hardware.
  The schedules exclude it by reasoning, and no assertion checks it, and
  Verilator returns the old word, so the benches cannot see a violation.
  The transform stages 4, 6 and 8 now read their distributed RAM from a
  registered address on the next cycle, which gives the word of a registered
  read only under the same rule.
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
  every flip-flop and RAM unknown at power-up) shows all 117 monitored
  signals known from 22 to 70 us (again on the RTL of 177fd90), but it stops before
  the converter domains leave reset, so the capture, decimator and later
  units are not seen leaving reset with unknown state. The tracking unit's
  RAM delays read a never-written word until they fill, which the model
  treats as unknown although configuration loads it with zero, so a longer
  run would show those outputs unknown after reset. Icarus cannot read
  several RTL files, so it runs on the netlist
  (`doc/verification_gate.rst`).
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
- **KI-DOPPLER:** the channel model uses a 2 Hz Doppler spread. At 4 Hz the
  decision-directed tracking falls behind within a 46-symbol frame.
- **KI-EVM-ABS:** absolute 256-QAM EVM at 30 dB is about -17.6 dB pooled,
  because zero forcing on 2x2 Rayleigh bins is heavy-tailed. The requirement
  sets only the fixed-to-float difference.
