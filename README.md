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
closed together at 8ec4740 with `make release` from fresh clones
(`runs/release-0911476.md`). Grade 8 closed again at 70a3b9f on the routes
of a248264 (`runs/pnr-a248264.md`) and grade 7 did not. On the routes of
bae61fb it is the other way round (`runs/pnr-bae61fb.md`). Release 2.0, with
the per-bin noise-variance field, is not made: the field is built as the
option `NOISE = 1` and passes its benches, but the image has no room for it
(KI-NOISE-FIELD).

The RTL of bae61fb acquires a subscriber from 50 LSB rms per part (18 dB
under the nominal level, acquisition level 2^12), ends acquisition only on
a peak that the metric rose to and fell from and that stood 2,176 samples,
so the first symbol after receiver noise is taken on its own peak, drops
the estimator's frame at a new lock of the timing unit, and sets each
converter's reset synchronizers from `converter_hold` alone. Synthesis puts
an enable or synchronous set/reset of a single flip-flop into logic
(`flow/ff_map.ys`). Both grades of bae61fb were synthesized, placed and
routed on four seeds from fresh clones into empty build folders, and
`make release GRADE=8` and `GRADE=7` ran from fresh clones of 9de86d0 on
those routes.

- Grade 8 meets every clock, hold too, on seed 4 alone (`proc_clk`
  116.59 MHz against 114.57). The committed seed 1 misses (111.11 MHz), as
  do seeds 2 and 3 (111.33 and 111.87 MHz), so grade 8 fails the release on
  `proc_clk` (KI-G8-LAYOUT). Two of the misses are one net of the tracking
  unit, which efed963 splits.
- Grade 7 meets every clock, hold too, on the committed seed 1 (`proc_clk`
  102.45 MHz against 100.54) and on seeds 2 and 3 (104.82 and 101.39 MHz);
  seed 4 misses (90.63 MHz), so grade 7 meets the release timing rule.
- Every release step passes at both grades (test, gate, gate-top, xcheck,
  chain-equiv, crossings, crossing-delays, full-length, coverage). The
  summary reads RELEASE: FAIL at grade 8 (committed seed) and RELEASE: PASS
  at grade 7 over the four seeds, the latter run by hand with the release's
  command because seeds 1 and 3 were still routing when the release started
  (`runs/pnr-bae61fb.md`).
- The crossing-delay check passes on seed 1 of both grades, every one of
  the 181 groups within its bound.
- The head of the tree (efed963 and later) gives each inversion lane of the
  tracking unit its own copy of the determinant part select. That RTL
  passes CI (50650e7). It is placed on the four seeds of both grades, and
  no route of it has finished (`runs/pnr-efed963.md`), so no timing figure
  of this README is of it.

No ECO or metal-change script exists in the tree. Every layout is a full
place and route of the committed netlist.

| Target | Grade 8, 112 MHz | Grade 7, 98.56 MHz | Run |
|---|---|---|---|
| Every clock met, hold too | not met at bae61fb: seed 4 116.59 MHz against 114.57, committed seed 1 111.11 MHz, seeds 2 and 3 111.33 and 111.87 MHz, no hold violation (KI-G8-LAYOUT); met at a248264 on seeds 1 and 2 (120.66, 123.62 MHz) | met at bae61fb: seeds 1, 2 and 3 102.45, 104.82 and 101.39 MHz against 100.54, no hold violation, bitstreams packed; seed 4 90.63 MHz | `runs/pnr-bae61fb.md` |
| RTL bit-exact with the model, short frames | CI at 50650e7, with the tracker change of efed963 (fresh clone, empty HOME, 1,490 s beside eight place-and-route runs; 661dfed passed too, 1,488 s): every case of the default list passes, with resets, clock loss, lane faults, stalls, a weak subscriber, receiver noise ahead of every sector's first symbol and two with the noise field, and the negative run fails on its one check; release test step at 9de86d0 | grade 7 list passes at 9de86d0 (release test step) | `make ci`, `GRADE=7 bash tb/top/run.sh` |
| 256-QAM EVM at 30 dB, fixed against float (0.5 dB) | -0.063 dB Ped B, -0.074 dB Veh A, 200 seeds | same model | `runs/evm.md`, repeated at c9e29ee |
| Symbol latency (457 us) | 146.3 us at 9de86d0 | 177.4 us at 9de86d0 | `make full-length` in the releases of 9de86d0 |
| Estimate in use after T2 (228.6 us) | 195.6 us (timing peak 128 samples late, worst engine wait) at 4ae8c0c; 186.2 us in the full-length run at 9de86d0 | 222.2 us (same case) at 4ae8c0c; 212.7 us in the full-length run at 9de86d0 | `late_peak_ac`, `make full-length` |
| Converter clock loss: other sectors keep going, resume within two frames | pass, clock stops resume in 0.83 to 1.28 frames, every restart case within 1.37, lane-slip recovery 1.10 frames (CI at 661dfed) | pass at 8ec4740 (0.87 to 1.31 frames) | CI |
| Line coverage (90%) | 93.5% at 9de86d0 | 93.5% at 9de86d0 | `make coverage` in the releases of 9de86d0 |
| Pins, I/O standards and buffer settings | every port, DRIVE, SLEWRATE and PULLMODE on every LVCMOS33 pin, checked against the bank plan and the Trellis database | same pins | `tests/model/test_pins.py` |
| Crossings | every group listed and synchronized, 0 unaccounted; routed check (Gray pointer skew within the shorter period, mixed DSP block paths within the faster clock) on seed 1 of bae61fb: all 181 groups within bound, the gear and word reset synchronizers 1.18 to 2.28 ns, mixed block paths met, earliest arrival 1.47 ns | seed 1 of bae61fb: all 181 groups within bound, mixed block paths met, earliest 1.29 ns | `make crossings` in CI, `make crossing-delays`, `runs/pnr-bae61fb.md` |
| Device | 81,148 of 83,640 LUT slots (97.0%), 63,149 FF, 208 of 208 DP16KD, 153 of 156 MULT18X18D at bae61fb (nextpnr pack) | the same cells but the PLL | CI pack check |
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
- **KI-FILL:** at 97.0% of the LUT slots every seed places in under 52 minutes and takes 2 h 47 min to 4 h 24 min to place and route (a248264, bae61fb); the delay rings in flip-flops stopped the placer's legalisation (07c781a, taken back).
- **KI-CTRL-SET:** flip-flops with a control net of their own land far from their logic at this fill; since f576273 only 3 remain, and the worst path of every seed of bae61fb ends on a data input.
- **KI-EBR:** 208 block RAMs against the release ceiling of 180, which no listed change reaches.
- **KI-G7-MARGIN:** grade 7 met 98.56 MHz by 55 ps at 8ec4740; at a248264 no seed met 100.54 MHz (best 100.21 MHz); at bae61fb seeds 1 to 3 meet it (102.45, 104.82, 101.39 MHz) on a new placement, not a change; no lower PLL clock keeps the estimate deadline.
- **KI-G8-LAYOUT:** at bae61fb grade 8 meets `proc_clk` on seed 4 alone (116.59 MHz); the committed seed misses at 111.11 MHz on one tracking-unit net that feeds both inversion lanes, split at efed963 but not yet placed and routed.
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
- **KI-RESET-OR:** the proc and link gear reset synchronizers take a LUT OR of two ctrl registers, reasoned but not tested; the converter monitor synchronizers take `por_rst`'s device-wide net.
- **KI-ACQ-EXTEND:** acquisition searches on silence without end, at 79% of the 89.6 MHz schedule, and some figures behind its level and its stand (lowest acquired level, noise level that locks, the noise sweep ahead of the first symbol) come from model runs not kept as tests.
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
