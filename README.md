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
the design review table (`doc/design_review.rst`), the test plan
(`doc/verification.rst`, `doc/verification_gate.rst`) and the known issues
(`doc/known_issues.rst`). Run records are in `runs/`.

## Status

Release 1.0 on grade 8 is commit `e5d6c7d`. `make release` ran on it as
one command from a fresh clone into an empty build folder, with no allow-fail
or allow-unconstrained option, and every step passed (`runs/release-1.0.md`).
The second table below gives its figures.

Since then the RTL has changed for the grade 7 image:

- The tracking unit's inversion pass forms W for two bins per slot (0343892),
  so the estimate is in use 3,064 cycles earlier. The unit bench checks
  every W word against the model.
- The speed grade is a build option (`GRADE`, 22e6d65), which selects the
  processing PLL, the `proc_clk` constraint and the nextpnr speed.
- Grade 7 runs `proc_clk` at 98.56 MHz (0911476), because the grade 7
  netlist missed the first choice of 100.8 MHz on the committed seed
  (`doc/spec/budgets.rst`, "Change to 98.56 MHz").

Both grades close at 8ec4740. Both meet timing at 0911476 and at 8ec4740, whose synthesis and
place-and-route keys are the same (the commits between change tests, the
top-level bench and documents only). `make release` for grade 8 passed at
0911476. `make release GRADE=7` at 0911476 met timing on seeds 1 to 3 and
passed every step but `test`, where a flow test took the release's own
`GRADE=7` for its grade 8 plan; the test is fixed in faeeee1, and the grade 7
release repeated at 8ec4740 passed (`RELEASE: PASS`, seeds 1 to 3 meet
every clock, seed 4 misses, `runs/release-0911476.md`). CI passed from fresh clones at 8ec4740 (827 s)
and at 595b2a4 (752 s), which adds the unit-reset stimulus to the tracking
unit bench and its gate-level run and leaves every synthesis and
place-and-route key as it was. The per-bin noise-variance field is built in
the RTL as the option `NOISE` of `darter_top` (0 unless set), which gives each
tracking unit its noise store and one more multiplier and makes the link send
format 1 cells. The image is built with `NOISE` = 0, because the field needs 9
more block RAMs than the device has free and LUT slots that the image does not
have. With `NOISE` = 0 synthesis gives the gates of de5d8a1 before LUT mapping,
which ABC then maps to 31 fewer LUT4 in the whole image, so the placement
results above do not carry over unchanged (`runs/noise-option.md`). The
top-level list runs two cases on the `NOISE` = 1 image, which compare every
noise word with a tracker model of the fold rule and fail with one that lacks
it.

| Target | Grade 8, 112 MHz | Grade 7, 98.56 MHz |
|---|---|---|
| Every clock met, hold too | all four seeds, `proc_clk` 117.72, 113.07, 118.02, 115.96 MHz (release, 0911476) | seeds 1 to 3 (releases at 0911476 and 8ec4740), `proc_clk` 99.10, 99.68, 101.03 MHz (margins 0.5%, 1.1%, 2.5%); seed 4 misses at 91.85 MHz (KI-G7-FMAX) |
| RTL bit-exact with the model, short frames | CI at 8ec4740: 23 top-level cases, 21 pass, the known miss KI-LANE-SLIP, and a negative run that fails on its one check as it must | grade 7 list (short cases at +5 and -5 ppm, worst-wait cases): pass; the grade 8 fault list at grade 7: 16 cases, the same outcomes (`runs/grade7-bench.md`) |
| Estimate in use after T2 (228.6 us) | 195.6 us worst (`late_peak_ac`, worst wait and a 128-sample timing peak lag); 190.1 us on Pedestrian B | 222.2 us worst (`late_peak_ac`); 216.7 us on Pedestrian B; by count and bound 227.3 us (KI-R1-GRADE7) |
| Symbol latency (457 us) | 146.1 us (full length) | 177.4 us (full length) |
| Output rate, N = 46, three sectors | 1.656 Gb/s, no cell dropped | 1.657 Gb/s, no cell dropped |
| Converter clock loss: other sectors keep going, resume within two frames | pass (release `make test`) | pass, resume 0.87 to 1.31 frames |
| Line coverage (90%) | 93.8% | 93.8% |
| Chain proof, crossings, four-state run | pass | pass (569,233 cells; 172 groups, 0 unaccounted; 165 signals, 0 unknown) |
| LUT slots at pack | 81,210 of 83,640 (97.1%) | the same cells but the PLL |

Figures of release 1.0 (e5d6c7d, grade 8, one bin per slot):

| Target | Limit | Figure | Run |
|---|---|---|---|
| Every clock met, hold too, grade 8 | committed seed 1 and one of seeds 2 to 4 | all four seeds meet every clock with no hold violation; `proc_clk` 116.67, 123.78, 113.17 and 120.58 MHz against 112.01 (margins 4.2%, 10.5%, 1.0%, 7.7%) | release |
| RTL bit-exact with the model, short frames | every symbol | 18 top-level cases (resets, clock loss, lane faults, stalls, QPSK to 256-QAM, Pedestrian B and Vehicular A): 17 pass, one known miss (KI-LANE-SLIP) | release, `make test` |
| 256-QAM EVM at 30 dB, fixed against float | within 0.5 dB | -0.063 dB Pedestrian B, -0.074 dB Vehicular A (200 seeds) | `runs/evm.md`, 9f1453d |
| Symbol latency, last sample to last bin on the link | 457 us | 175.4 us worst over 414 symbols | release, `make full-length` |
| Training estimate in use after T2 | 228.6 us (two symbol periods) | 213.6 us worst | release, `make full-length` |
| Output rate, three sectors in step, N = 46 | 1.69 Gb/s of symbols on 2.69 Gb/s | 1.659 Gb/s over three frames (1.620 expected with two training symbols per 48), no cell dropped | release, `make full-length` |
| Converter clock loss: other sectors | drop no symbol | none dropped, bit for bit | release, `events+clock_stop0..2`, `dco_stop0` |
| Converter clock loss: resume | two frames of the clock's return | 0.86 to 1.31 frames (N = 8) | same cases |
| Each domain reset alone in mid-traffic | outcome of the specification | proc, link gear, converter, sector and ctrl resets pass; first-cycle access after converter restarts only (KI-FIRST-CYCLE) | release, `make test` |
| Line coverage of the RTL | 90% | 93.4% | release, `make coverage` |
| Pins and I/O standards | every port | 38 ports checked against the Trellis database, the bank table and the LVCMOS33 buffer settings (`doc/pins.rst`) | `tests/model/test_pins.py` |
| Clock crossings | listed, synchronized, bounded | 172 groups, 0 unaccounted; every group within its routed bound on seed 1, least margin 2.0 ns | release, `make crossings`, `make crossing-delays` |
| Gate-level smoke and four-state run | pass, no unknown control output after reset | smoke 10 of 10; four-state run (Icarus, every flip-flop unknown at power-up) to 150 us with every domain out of reset: 0 of 165 signals unknown | release, `make gate-top`, `make xcheck` |
| Carry-chain rewrite | proven equal | 536,311 cells proven | release, `make chain-equiv` |
| Bitstream | packs | all four seeds | release |
| Planted faults | every row caught | 6 of 6 | `make mutants` in CI |
| CI time | about 20 minutes | 13 min 49 s at 4ca3690 (fresh clone, empty HOME, system paths only, pass; eight place-and-route runs alongside) | `.ci/run`, fresh clone |

Open: the 55 ps of `proc_clk` margin on grade 7's committed seed and no
lower clock to fall back on (KI-G7-MARGIN), grade 7 seed 4 (KI-G7-FMAX), the
thin `proc_clk` margin on some grade 8 seeds (KI-PROC-FMAX), the LUT fill of
97.1% (KI-FILL), the block RAM count over the release ceiling (KI-EBR), a
slipped lane that is found only at the next training (KI-LANE-SLIP), and the noise-variance field, which at 98.56 MHz also overruns the period of
the link-paced tracking unit (review row G17). The grade 7 clock and its budgets are
derived in `doc/spec/budgets.rst`, and the reviews of the plan, of the
two-bins-per-slot change and of the clock change are rows G1 to G20 of
`doc/design_review.rst`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI test command: lint, model tests, flow tests, unit benches, top-level bench, planted faults, full synthesis, crossing check, pack check |
| `make test` | lint, model tests, flow tests, unit benches and the top-level bench |
| `make test-model` | `pytest tests/model` |
| `make test-flow` | `pytest tests/flow`: the carry-chain rewrite proven on a small case, the floorplan and the crossing check on small synthesized cases, the crossing-delay check and the timing verdicts on a small routed case, the full-length parser and the release verdict on fabricated reports, the LVCMOS33 buffer settings through nextpnr and ecppack on a shell of the top level |
| `make synth` | Yosys synthesis of `darter_top` into `build/synth/<key>/`, then the carry-chain rewrite of `flow/chain_ends.py` |
| `make crossings` | every clock-domain crossing of the synthesized netlist into `crossings.txt` and `crossings.json`, failing on one that no synchronizer or line of `flow/crossings_allowed.txt` accounts for |
| `make shared-logic` | logic cells of the synthesized netlist that the engines' `bin_index` or a unit's bin copy feeds into registers of more than one estimator or tracking unit, failing on any (`flow/shared_logic.py`) |
| `make crossing-delays [SEED=n]` | routed delay and skew of every crossing group of the seed against its bound into `crossing-delays.txt`, with the kind of every cross-domain path that nextpnr reports (`doc/spec/clocks.rst`) |
| `make chain-equiv` | Yosys proof that the rewritten netlist equals the synthesized one (about an hour) |
| `make units` | out-of-context synthesis and timing of each processing unit |
| `make pnr SEED=n [PLACER=static] [ROUTER=router2] [FLOORPLAN=none] [PNR_ARGS=...]` | place, route and pack one seed (HeAP placer, router1 and the anchored floorplan unless told), with the timing verdict; `PNR_ARGS` passes extra nextpnr options, never `--timing-allow-fail` or `--lpf-allow-unconstrained` |
| `make release` | from a clean checkout into an empty build folder, eight jobs side by side (`RELEASE_JOBS`): tests, coverage, gate-level and four-state runs, chain proof, crossing check, routed crossing delays, full-length run, place and route on seeds 1 to 4, then the summary in `build/grade<N>/release/summary.txt` (the grade and its `proc_clk` target, every step, and Fmax against constraint, hold, packing and run time of each seed); passes when every step passes and the committed seed 1 and one other seed meet every clock with no hold violation and pack |
| `make release GRADE=7` | the same release for the grade 7 image: synthesis with the grade 7 PLL, place and route at speed 7 with `proc_clk` at 98.56 MHz, and the chain proof, crossings, gate-level, four-state, full-length, coverage and top-level runs of that image, with the summary in `build/grade7/release/summary.txt` |
| `make full-length` | top-level bench on `product_n46` (three sectors in step, N = 46, three frames, about 6 minutes) and its summary: output rate, cells dropped, worst latency, training estimate and frames seen |
| `make gate`, `make gate-top` | cell-model checks and gate-level runs of the link, an engine, the tracking unit and the whole top |
| `make xcheck` | four-state run of the top-level netlist in Icarus to 150 us, after every domain has left reset (about 1 h 45 min with `make gate-top`) |
| `make coverage` | line coverage of the top-level bench, failing below 90% |
| `make mutants` | every active planted fault, each on a copy of the tree |
| `python3 -m model.evm ...` | EVM runs (exact commands in `runs/evm.md`) |
| `python3 -m model.noise evaluate ...` | noise-variance field against the true error variance (exact commands in `runs/noise-variance.md`) |

`GRADE` (7 or 8, 8 unless set) selects the image for every target above. It
sets the processing PLL in synthesis, the `proc_clk` constraint (98.56 or
112 MHz, the other clocks are the same) and the nextpnr speed. Synthesis
and place-and-route folders are keyed by it, and every other result of a
grade goes under `build/grade<N>/`, so both grades can be built one after
the other in one build folder. The grade-independent steps (model tests, unit
benches, unit gate-level runs) share their folders, so two releases must
not run in one build folder at the same time. For the top-level bench alone,
`GRADE=7 bash tb/top/run.sh OUT` runs the grade 7 list (`short_pedb_qam256`,
`short_veha_qam256`, `short_qpsk` and the two `worst_wait` cases, each with
every converter at +5 and -5 ppm, and the negative front end run), and any
case takes `+converter_ppm=<ppm>` to put every converter at that offset
without drift, as in `short_qpsk+converter_ppm=5`. The two `worst_wait`
cases at +5 ppm and the negative run are also in the grade 8 list, which
they lengthen by three short cases of about a minute each.

`.ci/run` installs pytest and numpy when missing, checks that the tools are on
the path and runs `make ci`. Build results go under `build/`, which is meant
to be a link to a folder outside the checkout. Every stage folder is named by
a hash of its inputs and the tool versions, so a stage is redone when the
content of its inputs changes.

## Resources

Whole image after packing at 0343892 (two bins per slot): TRELLIS_COMB
81,210 of 83,640 (97.1%), TRELLIS_FF 60,558 (72%), DP16KD 208 of 208,
MULT18X18D 153 of 156. At e5d6c7d it was 74,860 (89%) and 57,138. The units
out of context and per unit in the image are in `runs/units-ooc.md` and
`runs/synth-full.md`, and in the unit sections of `doc/spec/`.

## Known issues

Each entry is one or two sentences here, with the cause and the figures in
`doc/known_issues.rst`.

- **KI-PROC-FMAX:** at the release `proc_clk` meets 112.01 MHz on all four seeds with 1.0% to 10.5% of margin (113.17 MHz on seed 3, 116.67 MHz on the committed seed 1). The worst paths are routes of 5.5 to 7.7 ns between units across the memory columns, and one seed of the twelfth round missed `link_gear_clk` through one misplaced link register.
- **KI-DSP-CLOCK:** nextpnr 0.11.1 times a MULT18X18D on its CLK0 pin only, so decimator multipliers that share a DSP block with another domain appear as crossings between word clocks or into `proc_clk`. `make crossing-delays` lists these pairs apart from the real crossings.
- **KI-EBR:** the image uses 208 block RAMs, the whole device, against the release ceiling of 180 (review row R8).
- **KI-UNIT-FMAX:** out of context at 150 MHz the tracking unit reaches 119.8 to 138.1 MHz and the estimator 150 to 154 MHz, short of the third of margin over 112 MHz asked of each unit.
- **KI-NO-RW-CHECK:** the read-write collisions of the `no_rw_check` memories are guarded by simulation assertions, which see only the stimulus of the benches, and the gate-level runs carry none.
- **KI-SCHEDULE:** three area changes rest on schedules that only simulation assertions check, and the assertion on the timing unit's `ts_*` words would miss a reload two cycles before the take.
- **KI-RESET-OR:** four reset synchronizers take their asynchronous set through a LUT OR of two ctrl registers, which the RTL keeps from changing together. This is reasoned, not tested.
- **KI-R1-GRADE7:** at 98.56 MHz the estimate is in use at most 22,149 cycles after the take of T2's window end by count, 379 cycles within two symbol periods; with the front end bound on top (a timing peak 128 samples behind the first path) 1.3 us remain. The worst-wait cases measure 216.7 us against 228.6 us.
- **KI-G7-FMAX:** at 98.56 MHz grade 7 seed 4 misses `proc_clk` at 91.85 MHz on the H store route into the estimator (8.47 ns of routing); seeds 1 to 3 meet it. The same netlist missed 100.8 MHz on seeds 1, 2 and 4.
- **KI-G7-MARGIN:** grade 7's committed seed meets 98.56 MHz by 55 ps with no term for PLL jitter (8.96 MHz phase detector), and no lower clock keeps the estimate deadline, so a netlist change that costs 0.6% there leaves grade 7 without a clock. Register stages on the routes between units are built but not yet placed and routed.
- **KI-FILL:** the second lane of the inverse tail takes the grade 8 image to 97.1% of the LUT slots and the register stages between units to 98.0%. Routing at 97.1% takes about two hours per seed, and the noise-variance field will not fit without a cut elsewhere.
- **KI-TIMING-LOOP:** the timing unit steps on the sign of each symbol's peak error, so under Pedestrian B its window can lag the drift by a few samples, and with no signal-quality check it locks on noise until its sync timeout.
- **KI-4STATE:** the four-state run reaches every domain out of reset, the converter domains included, but no data symbol, which would need about 630 us of simulated time (about 7 hours of Icarus) and a gate-level bench with frame traffic.
- **KI-LINK-COUNT:** a cell that leaves just before a link gear reset can be counted as dropped although it was delivered, and a proc reset clears the proc-side counters.
- **KI-EST-FRAMES:** the header's frame number counts training pairs found since reset, and a missed pair holds the H store request until the next pair.
- **KI-FCO:** nextpnr refuses an FCO pad that drives both an IDDRX2F and the word clock, so the word boundary is trained on the converter test pattern through an assumed converter register map.
- **KI-BENCH-GAPS:** the edge of the training metric test and the registered form of the small twiddle blocks are checked only by reasoning or inside the cores.
- **KI-DSP-MODEL:** the MULT18X18D and DP16KD cell models behind the primitive branches were written from the documented registers and have not been compared with hardware.
- **KI-CHAIN-ENDS:** the carry-chain rewrite relies on the CCU2C behaviour that Yosys and the project's cell model describe, proven on the netlist but not on a device.
- **KI-OUTREG-TIMING:** nextpnr 0.11.1 times a DP16KD output register as an unregistered read, so paths behind the tracking unit's stores are reported about 3.4 ns longer than they are.
- **KI-DOPPLER:** the channel model uses a 2 Hz Doppler spread. At 4 Hz the decision-directed tracking falls behind within a 46-symbol frame.
- **KI-EVM-ABS:** absolute 256-QAM EVM at 30 dB is about -17.6 dB, because zero forcing on 2x2 Rayleigh bins is heavy-tailed. The requirement sets only the fixed-to-float difference.
- **KI-FIRST-CYCLE:** the host port cannot reach the first cycle after a reset that it requested, so that cycle is tested at the register file (`tb/regs`) and through the port only after converter clock restarts.
- **KI-LANE-SLIP:** a one-bit slip of one lane in normal output is found only at the next training, because the data carries no check; a converter reset recovers it (sector 0 resumes in 1.10 frames).
