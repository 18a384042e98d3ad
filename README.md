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

The hand-off documents are in `doc/`: the specification
(`doc/specification.rst`, one section per unit in `doc/spec/`), the interface
note (`doc/interface.rst`), the pin and bank plan (`doc/pins.rst`), the clock
and reset plan (`doc/spec/clocks.rst`), the floorplan (`doc/floorplan.rst`),
the design review (`doc/design_review.rst`), the test plan
(`doc/verification.rst`, `doc/verification_gate.rst`) and the known issues
(`doc/known_issues.rst`). Run records are in `runs/`.

## Status

Release 1.0 (grade 8) is e5d6c7d (`runs/release-1.0.md`). Both grades last
closed at 8ec4740 with `make release` from fresh clones
(`runs/release-0911476.md`). Release 2.0, with the per-bin noise-variance
field, is not made: the field is built as the option `NOISE = 1` and passes
its benches, but the image has no room for it (KI-NOISE-FIELD).

The RTL of 2d600fd, unchanged at the head of the tree, mends acquisition on
a still-rising metric, the clipped bit across a new estimate and the sector
hold at power-up (19b0770), and adds that acquisition locks only on a peak
that the metric rose to and fell from, that the estimator drops its frame
at a new lock of the timing unit, and the estimator edge RAM in block RAM
(97.1% of the LUT slots). Placement and routing are now separate make
stages, so a routing run cut short keeps its placement. Both grades of
2d600fd were placed and routed on all four seeds (`runs/pnr-2d600fd.md`).
Grade 8 meets every clock, hold too, on the committed seed 1 (`proc_clk`
115.02 MHz against 114.57) but on none of the other three (95.68 to 106.72
MHz), and grade 7 on no seed (70.53 to 84.54 MHz against 100.54). Six of
the seven failing seeds lose on a flip-flop with a control net of its own
that the placer put far from its logic (KI-CTRL-SET). The crossing-delay
check under the restored bounds passes on grade 7 seed 1 and fails on
grade 8 seed 1, where one reset synchronizer input is 30 ps over its bound
(KI-SYNC-GEAR). Neither grade is closed on the current RTL. Since f576273
synthesis puts an enable or synchronous set/reset of a single flip-flop
into logic (321 such control sets to 3, 58 LUT slots fewer), so the netlist
of the head differs from the one laid out and has not been placed and
routed; CI and the grade 8 gate-level top run (`make gate-top`) pass on it.

| Target | Grade 8, 112 MHz | Grade 7, 98.56 MHz | Run |
|---|---|---|---|
| Every clock met, hold too | not met at 2d600fd: seed 1 115.02 MHz against 114.57, no hold violation, bitstream packed; seeds 2 to 4 95.68, 106.00, 106.72 MHz (release rule needs one of them); met at 8ec4740 against 112.01 | not met at 2d600fd: 80.65, 81.18, 84.54, 70.53 MHz against 100.54 (KI-G7-MARGIN, KI-CTRL-SET) | `runs/pnr-2d600fd.md` |
| RTL bit-exact with the model, short frames | CI at f576273 (fresh clone, empty HOME, 1,365 s beside the release steps and placements; 774b011 passed too, 1,067 s): every case of the default list passes, with resets, clock loss, lane faults, stalls and two with the noise field, and the negative run fails on its one check | grade 7 list passes at 774b011 (release test step) | `make ci`, `GRADE=7 bash tb/top/run.sh` |
| 256-QAM EVM at 30 dB, fixed against float (0.5 dB) | -0.063 dB Ped B, -0.074 dB Veh A, 200 seeds | same model | `runs/evm.md`, repeated at c9e29ee |
| Symbol latency (457 us) | 146.3 us at 774b011 | 177.4 us at 774b011 | `make full-length` in the releases of 774b011 |
| Estimate in use after T2 (228.6 us) | 195.6 us (timing peak 128 samples late, worst engine wait) at 4ae8c0c; 186.2 us in the full-length run | 222.2 us (same case) at 4ae8c0c; 212.7 us in the full-length run | `late_peak_ac`, `make full-length` |
| Converter clock loss: other sectors keep going, resume within two frames | pass, clock stops resume in 0.84 to 1.28 frames, every restart case within 1.37, lane-slip recovery 1.10 frames | pass at 8ec4740 (0.87 to 1.31 frames) | CI at b230045 |
| Line coverage (90%) | 93.5% at 774b011 | 93.5% at 774b011 | `make coverage` in the releases of 774b011 |
| Pins, I/O standards and buffer settings | every port, DRIVE, SLEWRATE and PULLMODE on every LVCMOS33 pin, checked against the bank plan and the Trellis database | same pins | `tests/model/test_pins.py` |
| Crossings | every group listed and synchronized, 0 unaccounted; routed check under the restored bounds (Gray pointer skew within the shorter period, mixed DSP block paths within the faster clock) on seed 1 of 2d600fd: 180 of 181 groups within bound, one reset synchronizer 7.47 ns against 7.44 (KI-SYNC-GEAR); mixed block paths met, earliest arrival 1.48 ns against a largest multiplier hold of 0.147 ns | seed 1 of 2d600fd: every group within its bound, mixed block paths met, earliest 1.64 ns against 0.158 ns | `make crossings` in CI, `make crossing-delays`, `runs/pnr-2d600fd.md` |
| Device | 81,217 of 83,640 LUT slots (97.1%), 63,149 FF, 208 of 208 DP16KD, 153 of 156 MULT18X18D at 2d600fd (nextpnr pack of the grade 8 runs) | the same cells but the PLL | CI pack check |
| Noise-variance field | option `NOISE = 1`: bit-exact with the model in the unit benches and two top-level cases; not in the image | same | `runs/noise-variance.md`, `runs/noise-option.md` |


## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command, run by `.ci/run`: lint, model and flow tests, unit benches, the top-level list, planted faults, full synthesis, crossing check and pack check |
| `make test` | lint, model tests, flow tests, unit benches and the top-level bench |
| `make synth`, `make pnr SEED=n` | synthesis, then place, route and pack one seed with the timing verdict (stages in `doc/verification.rst`) |
| `make place [GRADE=7]` | placement of the four release seeds alone, which a later release routes from |
| `make release [GRADE=7]` | every release step from a clean checkout into an empty build folder, four seeds, summary in `build/grade<N>/release/summary.txt` |
| `make full-length` | three sectors in step, N = 46, three frames: output rate, cells dropped, latency and estimate in use |
| `make crossings`, `make crossing-delays`, `make shared-logic`, `make chain-equiv` | netlist checks |
| `make gate`, `make gate-top`, `make xcheck`, `make coverage`, `make mutants`, `make units` | gate-level, four-state, coverage, planted-fault and out-of-context runs |
| `python3 -m model.evm`, `python3 -m model.noise evaluate` | EVM and noise-field evaluations (commands in `runs/evm.md`, `runs/noise-variance.md`) |

`GRADE` (8 unless set) selects the processing PLL, the `proc_clk` constraint
and the nextpnr speed; `NOISE` on `darter_top` (0 unless set) builds the
noise field. `GRADE=7 bash tb/top/run.sh OUT` runs the grade 7 list. Build
results go under `build/`, a link to a folder outside the checkout, in
folders named by a hash of their inputs.

## Known issues

One line each; the causes and figures are in `doc/known_issues.rst`.

- **KI-NOISE-FIELD:** the noise field is built as an option but not in the image, which lacks 6 block RAMs and about 1,700 LUT slots for it; for 256-QAM decision errors fold the estimate, so most bins carry only the "trust least" code.
- **KI-FILL:** at 97.1% of the LUT slots (2d600fd) every seed places in under 47 minutes and routes in under 3 h, but flip-flops with control nets of their own land far from their logic (KI-CTRL-SET); the delay rings in flip-flops stopped the placer's legalisation (07c781a, taken back).
- **KI-CTRL-SET:** six of the seven failing seeds of 2d600fd lose `proc_clk` on a flip-flop with its own enable or set/reset net, placed 40 to 90 tiles from its logic; grade 8 meets the clock on seed 1 only; the mapping change of f576273 that removes such control sets is not yet laid out.
- **KI-SYNC-GEAR:** on grade 8 seed 1 of 2d600fd one reset synchronizer input arrives 30 ps after its bound of one gear period, so `make crossing-delays` fails; its path through `por_rst` is removed at a248264, not yet laid out.
- **KI-EBR:** 208 block RAMs against the release ceiling of 180, which no listed change reaches.
- **KI-G7-MARGIN:** grade 7 met 98.56 MHz by 55 ps at 8ec4740; at 2d600fd no seed meets 100.54 MHz (70.53 to 84.54 MHz); no lower PLL clock keeps the estimate deadline.
- **KI-JITTER:** the 200 ps of PLL jitter in the constraint is assumed.
- **KI-PACED-80:** with the field the link-paced tracking unit takes 93.8% of its period, over the 80% design rule.
- **KI-PROC-FMAX:** the worst `proc_clk` paths are routes between units; register stages are built but not yet placed.
- **KI-G7-FMAX:** grade 7 seed 4 missed at 91.85 MHz at 8ec4740.
- **KI-R1-GRADE7:** the estimate deadline at 98.56 MHz holds by 379 cycles by count (6.4 us measured with the peak 128 samples late).
- **KI-UNIT-FMAX:** the tracking unit and estimator miss 150 MHz out of context.
- **KI-LANE-SLIP:** a lane slip in normal output is found only at the next training; a converter reset recovers it.
- **KI-FIRST-CYCLE:** the host port cannot reach the first cycle after a reset it requested; `tb/regs` covers that cycle at the register file.
- **KI-DSP-CLOCK:** nextpnr times a MULT18X18D on one clock pin, so shared DSP blocks show false crossings; their paths are bounded by the faster clock, their hold is not checked.
- **KI-NO-RW-CHECK:** read-write collisions of the `no_rw_check` memories are guarded in simulation only.
- **KI-SCHEDULE:** three area changes rest on schedules that only simulation assertions check.
- **KI-RESET-OR:** the proc and link gear reset synchronizers take a LUT OR of two ctrl registers, reasoned but not tested.
- **KI-ACQ-EXTEND:** acquisition searches on silence without end, at 79% of the 89.6 MHz schedule, and some figures behind its level (lowest acquired level, noise level that locks) come from model runs not kept as tests.
- **KI-TIMING-LOOP:** the timing unit can lag the drift by a few samples, and white noise alone from about 70 LSB rms per part (15 dB under the nominal level) can reach the acquisition level.
- **KI-4STATE:** the four-state run reaches no data symbol.
- **KI-LINK-COUNT:** a cell sent just before a link gear reset can be counted as dropped.
- **KI-EST-FRAMES:** the frame number counts training pairs found since reset.
- **KI-FCO:** the word boundary is trained on the converter pattern through an assumed register map.
- **KI-BENCH-GAPS:** two small blocks are checked only by reasoning or inside the cores.
- **KI-DSP-MODEL:** the DSP and block RAM cell models are not compared with hardware.
- **KI-CHAIN-ENDS:** the carry-chain rewrite is proven on the netlist, not on a device.
- **KI-OUTREG-TIMING:** nextpnr times a block RAM output register as an unregistered read.
- **KI-DOPPLER:** tracking falls behind at 4 Hz Doppler within a 46-symbol frame.
- **KI-EVM-ABS:** absolute 256-QAM EVM at 30 dB is about -17.6 dB; the requirement sets only fixed against float.
