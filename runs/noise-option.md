# Noise-variance field as the build option NOISE

The field of the specification (Tracking, inversion and equalizer, Noise
variance) is in the RTL behind the parameter `NOISE` of `darter_top`, which
reaches the three tracking units and the link. The image is built with
`NOISE` = 0. These are the runs on the tree of de5d8a1 with the option added.

## NOISE = 0 against de5d8a1

Synthesis of both trees with the same commands. `flow/synth.sh` for the whole
image, and for one tracking unit and the link the `read_slang` and
`synth_ecp5` commands of `flow/units.sh`.

| Netlist | LUT4 | PFUMX | CCU2C | FF | DPR16X4 | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| whole image, de5d8a1 | 48,161 | 6,197 | 13,736 | 63,026 | 1,035 | 205 | 153 |
| whole image, NOISE = 0 | 48,130 | 6,180 | 13,736 | 63,026 | 1,035 | 205 | 153 |
| tracking unit, de5d8a1 | 7,230 | 1,020 | 1,446 | 6,802 | 120 | 31 | 19 |
| tracking unit, NOISE = 0 | 7,169 | 993 | 1,446 | 6,802 | 120 | 31 | 19 |
| link, de5d8a1 | 1,390 | 225 | 107 | 1,769 | 27 | 2 | 0 |
| link, NOISE = 0 | 1,401 | 233 | 107 | 1,769 | 27 | 2 | 0 |

Every count but the LUT4, PFUMX and L6MUX21 of the LUT mapping is the same.
Stopped before the LUT mapping (`synth_ecp5 -run :map_luts`), the tracking
unit and the link have the same count of every cell type on both trees
(tracking unit 1,621 `$_AND_`, 6,768 `$_MUX_`, 1,061 `$_NOT_`, 11
`$_ORNOT_`, 2,352 `$_OR_`, 471 `$_XOR_`; link 3,194, 4,468, 3,152, 0, 405,
562), and so has the whole image (54,173 wires against 54,128, every cell
count equal). Only the named wires differ, 15 more in the tracking unit (the noise
ports of `trk_datapath`, tied to zero, and `issue_main`) and one in the link
(`read_address`, unused). ABC maps the same gates differently when the names
change: one unused 7-bit wire added to the link front end of de5d8a1 alone
moves its LUT4 count from 1,390 to 1,396. So the NOISE = 0 image has the
gates of de5d8a1, but not its LUT netlist bit for bit, and its placement and
timing are not those of the de5d8a1 runs.

`link_front` with NOISE = 0 is proven equal to that of de5d8a1: both read
with `-D SYNTHESIS`, `proc`, `flatten`, `memory_map` and `async2sync`, then
`equiv_make`, `equiv_simple -seq 2` (816 cells) and `equiv_induct -seq 2`
(the other 25,592), 26,408 of 26,408 `$equiv` cells in 86 minutes. The
proof was not run on a netlist with a planted difference, and no such proof
was run for the tracking unit.

## Tracking unit size out of context

`flow/units.sh` commands, nextpnr-ecp5 at speed 8, 150 MHz, seed 1, static
placer. The first row is `runs/tracker-size.md` at 85ea63e.

| Netlist | LUT4 | CCU2C | LUT slots | TRELLIS_COMB | FF | DPR16X4 | EBR | MULT18 | Fmax |
|---|---|---|---|---|---|---|---|---|---|
| 85ea63e | 7,209 | 1,446 | 10,101 | | 6,802 | 120 | 32 | 19 | 133 MHz |
| NOISE = 0 | 7,169 | 1,446 | 10,061 | 11,363 | 6,802 | 120 | 31 | 19 | 140.9 MHz |
| NOISE = 1 | 7,644 | 1,511 | 10,666 | 12,068 | 7,266 | 130 | 34 | 20 | 135.5 MHz |

LUT slots are LUT4 + 2 CCU2C, TRELLIS_COMB is the count after packing. Both
worst paths run from the pointer of the determinant delay ring into its
distributed RAM. Synthesis takes about 30 s and place and route 148 s each.

## Benches

| Run | Result | Time |
|---|---|---|
| `make lint` (now with a second run at `-GNOISE=1`) | lint clean, both | 27 s |
| `tb/tracker/run.sh` | pass, NOISE = 0 runs unchanged (10,760 words at 20, 50 and 100% ready, 8,516 with the reset), NOISE = 1: 13,448 words (2,688 noise), 10,644 (2,128 noise, 1,123 lost to the reset), 40,344 (8,064 noise) at 50% and 20% ready, a noise word one bit off refused, every planted hazard refused | 84 s |
| `tb/unit_tracker/run.sh` | 6 passed, 0 failed with NOISE = 0 and with NOISE = 1, a changed value and a changed noise word refused | 71 s |
| `tb/link/run.sh` | pass for both formats: format 0 524 cells completed, 486 received; format 1 381 completed, 349 received; 3 of 3 planted hazards refused | 40 s |
| `tb/top/run_bfm.sh` | pass: both decoder formats on clean streams, 2,016 noise words compared, an inverted bit, a missing cell, a wrong noise word and a cell of the other format caught | 75 s |
| `tb/top/run.sh OUT short_qpsk short_qpsk+noise_field` | `short_qpsk` 48 passed, 0 failed. `short_qpsk+noise_field` fails at `case.py expect`, because the tracker model of this tree has no fold rule | 4 min 39 s |
| `python3 flow/mutants.py run` | 8 planted faults caught, M007 (format 1 read order) and M008 (restart of c) new | 82 s |
| `pytest tests/model/test_resume.py` | 27 passed | 8 s |

The tracker model of this tree forms the field by the earlier rules (code 63
only in the first symbol, no fold code, zeroed bins held). The NOISE = 1
cases were therefore also run with a tracker model that has the fold rule
(`NOISE_FOLD`, the count restart on a change of modulation, zeroed bins set
to 8,191), which is not part of this tree:

| Case | Result |
|---|---|
| `short_qpsk+noise_field` | 52 passed, 0 failed, 8,064 noise words compared |
| `events+sector_reset2=1900:20+noise_field` | 51 passed, 0 failed, 26,880 noise words of sectors 0 and 1 compared; `resume.py --noise`: 3 passed, 0 failed, sector 2 resumed in 1.37 frames |

The two cases took 4 min 42 s with the build. With that model
`tb/tracker/gen.py` found its codes equal to those of `tb/tracker/noise.py`
on the third tracker stimulus, and the format 1 cells of `tb/link/cells.py`
equal to its `build_cells` and `parse`. A noise word changed in `got2.txt`
of the events case makes `resume.py --noise` fail on that symbol.

Of the fields compared, `short_qpsk` has 5,376 of 64,512 other than 63 (its
last symbol in sectors A and C), and the events case 258,048 of 322,560.
