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
its benches, but the image has no room for it (KI-NOISE-FIELD). The RTL of
19b0770 mends acquisition on a still-rising metric, the clipped bit across a
new estimate and the sector hold at power-up, and holds the sample FIFO
clear while its sector is held; its place and route of both grades under
the `proc_clk` constraint with 200 ps of assumed PLL jitter is
`runs/pnr-19b0770.md`: placed, and after three hours of routing still
unfinished when the runs were stopped. To route in less time, 27857ac maps
LUTs with a second ABC round (98.6% to 97.8% of the LUT slots, same RTL as
19b0770); moving the delay rings to flip-flops as well (07c781a, 96.5%) left
the placer's legalisation unfinished after two hours, so that was taken
back. Both grades of 27857ac were placed (seven of eight seeds) and routed
for up to 2 h 5 min, when the leading seeds still had 52k of 389k arcs
queued, falling about twice as fast as at 98.6% but by the rates about
three hours short (`runs/pnr-27857ac.md`). Neither grade is closed on the current
RTL, and the crossing-delay check under its restored bounds has not run on
a routed image.

| Target | Grade 8, 112 MHz | Grade 7, 98.56 MHz | Run |
|---|---|---|---|
| Every clock met, hold too | met at 8ec4740: 117.72, 113.07, 118.02, 115.96 MHz against 112.01; open against 114.57 MHz on the current RTL (27857ac placed, routing unfinished, `runs/pnr-27857ac.md`) | met at 8ec4740 on seeds 1 to 3 (99.10, 99.68, 101.03 MHz against 98.56); open against 100.54 MHz (KI-G7-MARGIN; 27857ac placed, routing unfinished) | releases at 0911476 and 8ec4740 |
| RTL bit-exact with the model, short frames | CI at 1df5b36 (fresh clone, empty HOME, 1,288 s beside eight place-and-route runs): every case of the default list passes, 28 cases with resets, clock loss, lane faults, stalls and two with the noise field, and the negative run fails on its one check | grade 7 list passes at 27857ac (release test step) | `make ci`, `GRADE=7 bash tb/top/run.sh` |
| 256-QAM EVM at 30 dB, fixed against float (0.5 dB) | -0.063 dB Ped B, -0.074 dB Veh A, 200 seeds | same model | `runs/evm.md`, repeated at c9e29ee |
| Symbol latency (457 us) | 146.1 us at 27857ac | 177.4 us at 27857ac | `make full-length` in the runs of 27857ac |
| Estimate in use after T2 (228.6 us) | 195.6 us (timing peak 128 samples late, worst engine wait), CI at b230045 | 222.2 us (same case) at e83e341 | `late_peak_ac` |
| Converter clock loss: other sectors keep going, resume within two frames | pass, clock stops resume in 0.84 to 1.28 frames, every restart case within 1.37, lane-slip recovery 1.10 frames | pass at 8ec4740 (0.87 to 1.31 frames) | CI at b230045 |
| Line coverage (90%) | 93.4% at 27857ac | 93.4% at 27857ac | `make coverage` in the runs of 27857ac |
| Pins, I/O standards and buffer settings | every port, DRIVE, SLEWRATE and PULLMODE on every LVCMOS33 pin, checked against the bank plan and the Trellis database | same pins | `tests/model/test_pins.py` |
| Crossings | every group listed and synchronized, 0 unaccounted; the routed check under the restored bounds (Gray pointer skew within the shorter period, mixed DSP block paths within the faster clock) passes its tests on small routed designs but has not run on a routed image | same | `make crossings` in CI, `make crossing-delays`, `tests/flow/test_crossing_delays.py` |
| Device | 81,838 of 83,640 LUT slots (97.8%), 63,029 FF, 205 of 208 DP16KD, 153 of 156 MULT18X18D at 27857ac (nextpnr pack of the grade 8 runs) | the same cells but the PLL | CI pack check |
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
- **KI-FILL:** at 98.6% of the LUT slots (b230045) no seed finished routing (19b0770: 44k to 82k arcs queued after three hours); the second ABC round takes it to 97.8% (27857ac), where routing goes twice as fast but by its rates still needs about five hours per seed, more than a working session leaves after synthesis and placement; the delay rings in flip-flops (96.5%, 67,046 FF) stopped the placer's legalisation (07c781a, taken back), and one grade 7 seed of 27857ac stalled there too.
- **KI-EBR:** 208 block RAMs against the release ceiling of 180, which no listed change reaches.
- **KI-G7-MARGIN:** grade 7 met 98.56 MHz by 55 ps at 8ec4740 and misses the new 100.54 MHz constraint on those placements; no lower PLL clock keeps the estimate deadline.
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
- **KI-RESET-OR:** four reset synchronizers take a LUT OR of two ctrl registers, reasoned but not tested.
- **KI-ACQ-EXTEND:** acquisition searches on silence without end, at 79% of the 89.6 MHz schedule, and the figures that set its level come from model runs not kept as tests.
- **KI-TIMING-LOOP:** the timing unit can lag the drift by a few samples, and noise from 3 dB under the nominal level can still reach the acquisition level.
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
