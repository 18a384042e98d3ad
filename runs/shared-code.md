# One collision checker, one inversion lane, one hazard loop

These changes on 41d5dd1 move code that was written several times into one
place each:

- the read-write collision assertions of the memories without a collision
  bypass are instances of `rtl/rw_check.sv` (the est_capture LS banks, the
  est_smooth window and edge RAMs, both timing correlator lines, the fft_stage
  lines, the fft_buffer banks and the link_front cell RAM). The tracking
  unit's stores keep their own flag, which is checked where a bin takes the
  word. The est_smooth window RAM's write enable is now `window_we`.
- both lanes of the tracking unit's inversion tail are instances of
  `trk_inverse_lane`, and the datapath's rounding helpers are in the package
  `trk_math`. The unused helper `bits_of` was dropped.
- the planted-hazard loops of `tb/estimator`, `tb/timing`, `tb/tracker`,
  `tb/transform` and `tb/link` call `planted_hazards` of `tb/hazards.sh`,
  and the tracking bench runs its two reset-in-pass stimuli through one
  function.
- `flow/gate_sim.sh` builds every gate-level bench with `GATE_LEVEL` and
  keeps no probe from an `ifndef GATE_LEVEL` block.

## Synthesis

We synthesized each unit as `flow/units.sh` reads it (every RTL file,
`synth_ecp5`, no place and route), before and after.

| Unit | LUT4 | TRELLIS_FF | CCU2C | DP16KD | MULT18X18D | TRELLIS_DPR16X4 | PFUMX |
|---|---|---|---|---|---|---|---|
| tracker, before | 7,209 | 6,802 | 1,446 | 32 | 19 | 120 | 1,032 |
| tracker, after | 7,136 | 6,802 | 1,446 | 32 | 19 | 120 | 978 |
| estimator, before | 4,174 | 5,550 | 1,517 | 16 | 14 | 128 | 529 |
| estimator, after | 4,180 | 5,550 | 1,517 | 16 | 14 | 128 | 527 |
| timing | 1,118 | 1,499 | 395 | 5 | 4 | 0 | 221 |
| fft_engine | 2,669 | 4,233 | 1,127 | 22 | 12 | 84 | 436 |
| link | 1,386 | 1,509 | 107 | 2 | 0 | 27 | 224 |

Timing, fft_engine and link give the same count of every cell before and
after, because their changes sit under `ifndef SYNTHESIS`. The tracker and
the estimator differ in LUT4 and PFUMX only. Stopped before LUT mapping
(`synth_ecp5 -run :map_luts`), both units have the same count of every cell
type before and after (tracker: 1,621 `$_AND_`, 6,768 `$_MUX_`, 1,061
`$_NOT_`, 2,352 `$_OR_`, 471 `$_XOR_`; estimator: 914, 3,980, 845, 1,308,
473), so the LUT mapper packs the same gates differently when the cells come
in another order. The synthesis step of `tb/tracker/synth.sh` gives 7,136
LUT4 as well.

## Equivalence

- Estimator: `equiv_make`, `equiv_simple` and `equiv_induct` on the
  flattened RTL netlists (memories kept as cells and matched by name, the
  bias ROM mapped to logic) proved all 18,034 `$equiv` cells.
- fft_engine: 14,232 of 14,232 proven the same way. For timing and link
  `equiv_simple` proved 3,351 of 3,371 and 3,371 of 3,455, and
  `equiv_induct` stopped on their memory cells, for which it has no model.
- trk_datapath: the lane registers have new names, so `equiv_struct` paired
  them by structure before the proof (memories mapped to flip-flops,
  `dsp_mult` read without `SYNTHESIS` on both sides, comparators and
  reductions paired in forward sweeps only). `equiv_simple` proved 13,517
  of 13,519 `$equiv` cells and `equiv_induct` the other two, in 89 s. The
  induction shows that the two netlists never diverge once every paired
  signal has agreed for two cycles. The same script with 27 in place of 28
  in the lane's `base_low_31` leaves 4 cells unproven and fails. The lane keeps the X35 exponent, clamp and W
  mantissas as arrays, as the datapath did, because `equiv_struct` cannot
  pair a register array with ports and scalars (218 cells were left
  unproven that way). An ABC `dprove` of the sequential miter (27,944
  latches) stopped on an internal assertion after 11 minutes, and with
  retiming off it did not finish in 20.

## Benches

| Bench | Before | After |
|---|---|---|
| `tb/estimator/run.sh` | pass, 4 of 4 planted hazards, 68 s | pass, 4 of 4, 61 s |
| `tb/timing/run.sh` | pass, 3 of 3, 49 s | pass, 3 of 3, 61 s |
| `tb/tracker/run.sh` | pass, 17 of 17, 74 s | pass, 17 of 17, 65 s |
| `tb/transform/run.sh` | pass, 2 of 2, 199 s | pass, 2 of 2, 226 s |
| `tb/link/run.sh` | pass, 1 of 1, 26 s | pass, 1 of 1, 26 s |
| `tb/unit_fft/run.sh` | pass, 32 s | pass, 19 s |
| `tb/unit_tracker/run.sh` | 6 passed, 0 failed, 38 s | 6 passed, 0 failed, 26 s |
| `flow/gate_sim.sh tracker` | pass, probes `w_store.waddr`, `w_store.wdata`, `w_store.we`, 333 s | pass, no probe, 313 s |
| `flow/gate_sim.sh link`, `engine` | not run | pass (270,985 lane samples equal to the RTL run, 70 symbols with 0 failures), probe lists as before |
| `tb/top/run.sh` `short_qpsk` | 45 passed, 0 failed, 244 s | 45 passed, 0 failed, 154 s |
| `make lint` | clean, 53 modules | clean, 56 modules |

Apart from the planted-hazard lines, whose wording changed, and source line
numbers, the bench outputs are the same line for line, and the gate-level
word counts of the five tracker stimuli are the same. Each planted
collision of the estimator, timing, transform and link benches now stops in
`rw_check`, as in

```
%Error: rw_check.sv:16: Assertion failed in tb_est_hazards.smooth.window_check: est_smooth: window word 0 read and written on one cycle, the read returns an undefined word in hardware
```

The fft_buffer message now reads `symbol buffer word N read and written on
one cycle`. The run times were taken on a shared machine and vary by tens of
percent between runs.

Each new check was seen to fail once: `planted_hazards` on a link plant that
no longer collides (`FAIL: planted cell_ram hazard was not refused`), the
reset-in-pass function with a drain pattern given once for two cut passes
and with the wrong reset kind, the probe scan on a bench with an `endif`
removed, and `gen.py` with `--unit-reset` but no `--inversion-resets`.

Not run: full-chip synthesis, place and route, the chain proof, the
coverage run, the other gate-level units and the rest of the top-level
list.
