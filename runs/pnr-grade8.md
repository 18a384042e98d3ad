# First placement attempts of the whole image, grade 8

The netlist of commit 9e791b9 (synthesis key `327fa36e3a7b03a1`, the same
netlist as the later commits up to the tracking unit's assertions, which
synthesis drops) was placed with `make pnr SEED=1` to `SEED=4`
(`flow/pnr.sh`: static placer, router1, 112 MHz and the other clocks from
`constraints/darter.lpf`, LFE5U-85F, CABGA381, grade 8). Two further runs per
placer used the same command line with only the placer changed.

```
Info: 	              DP16KD:     208/    208   100%
Info: 	          MULT18X18D:     153/    156    98%
Info: 	          TRELLIS_FF:   75399/  83640    90%
Info: 	        TRELLIS_COMB:   79613/  83640    95%
```

| Placer | Seeds | Outcome |
|---|---|---|
| static | 1 to 4 | analytical placement done in 12 minutes, then `Strict legalising 83295 cells` still running after 90 minutes, with no further output |
| heap | 1, 2 | stopped at once: `Unable to find legal placement for cell 'cfg_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_2' of type 'TRELLIS_COMB' after 10001 attempts` (seed 2 names a tracking-unit flip-flop); `--placer-heap-cell-placement-timeout 1000000` gave the same message |
| sa | 1, 2 | random initial placement stalled at 106,500 and 105,000 of 156,195 cells for more than ten minutes; stopped |

## Cause

The image fits by the pack count, but with 95% of the LUT slots, 90% of the
flip-flops and every block RAM in use, the placers find no legal slice for
the last cells quickly or at all. Slices take two LUTs and two flip-flops
that share their clock, set/reset and enable, and the netlist has 1,527
such control sets. The reduced trial of `runs/pnr-trial.md`, at 88% of the
LUT slots and 66% of the flip-flops, placed in about 25 minutes and took router1
nearly two hours. A routable image needs the LUT slots and the flip-flops well below
this fill, which the area passes so far have not reached.

## Not checked

No run reached routing, so there is no timing, hold, crossing delay,
placement picture or bitstream of the whole image.
