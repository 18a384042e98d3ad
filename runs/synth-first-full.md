# First full synthesis and pack

The first synthesis of the whole `darter_top` with every unit in place did
not fit the LFE5U-85F. It was run at commit 303228c (tracker as first built,
estimator before its area pass, transform core with 16 multipliers), with
`make synth` followed by `nextpnr-ecp5 --pack-only` against
`constraints/darter.lpf`.

```
Info: 	              DP16KD:     200/    208    96%
Info: 	          MULT18X18D:     171/    156   109%
Info: 	          TRELLIS_FF:   86530/  83640   103%
Info: 	        TRELLIS_COMB:  107113/  83640   128%
```

Synthesis took 10 min 27 s. Out-of-context synthesis of each unit
(`flow/units.sh`) showed where the area goes.

| Unit | Instances | LUT4 + 2 x CCU2C each | Flip-flops each | MULT18 each |
|---|---|---|---|---|
| Tracking unit | 3 | 12,302 | 14,485 | 25 |
| Estimator | 3 | 11,283 | 9,603 | 22 |
| Transform engine | 2 | 6,516 | 6,224 | 16 |
| Timing unit | 3 | 3,238 | 2,365 | 4 |
| Decimator | 6 | 937 | 1,086 | 3 |
| Link | 1 | 2,013 | 1,614 | 0 |

The tracking unit and the estimator are three to four times their estimates
in the requirements, and both carry wide words (108 to 144 bits) through
long register chains. The estimator also holds a full transform core, which
alone is above its unit estimate.

## Fix

An area pass on each unit, in order of size:

- transform core: three-multiplier twiddle products, delay lines read a
  cycle early (16 to 12 multipliers and 5,111 to 3,532 flip-flops per core,
  five cores);
- estimator: its own logic from 6 to 2 multipliers, 4,620 to 2,266
  flip-flops and 5,820 to 3,549 LUTs;
- tracking unit, timing unit, decimator and engines: see `runs/synth-full.md`.

## Not checked

No placement was attempted, because the pack already overflows.
