# Tracking unit size before the noise-variance field

The noise-variance field may grow each tracking unit by at most a tenth in
LUT slots, flip-flops, block RAMs and multipliers. These are the figures it
is measured against, from the tree of 85ea63e (synthesis key
`1cad416023a91935`, the same netlist as 0911476 and 8ec4740).

In the image, `make synth` and its `units.txt` (cells grouped by the scope of
their names, so a few cells at a unit's edge count in the neighbour; LUT
slots are LUT4 + 2 x CCU2C):

| Unit | LUT4 | CCU2C | LUT slots | FF | DPR16X4 | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| tracking unit, sector A | 6,996 | 1,440 | 9,876 | 6,567 | 120 | 32 | 19 |
| tracking unit, sector B | 7,150 | 1,434 | 10,018 | 6,681 | 120 | 32 | 19 |
| tracking unit, sector C | 7,028 | 1,436 | 9,900 | 6,620 | 120 | 32 | 19 |
| whole image | 47,711 | 13,598 | 74,907 | 60,558 | 1,035 | 208 | 153 |

Out of context, `make units` (`flow/units.sh`: synth_ecp5, then
nextpnr-ecp5 at speed 8, 150 MHz, seed 1, static placer):

```
unit             LUT4    CCU2C       FF    EBR  MULT18 Fmax MHz by clock
tracker          7209     1446     6802     32      19 clk 133
estimator        4174     1517     5550     16      14 clk 157
```

So the bar per tracking unit is about 990 LUT slots, 660 flip-flops, 3 block
RAMs and 1 multiplier. The packed image of this netlist had 81,210
TRELLIS_COMB of 83,640 (97.1%), where the distributed RAM and the carry
chains' feed cells count as well (`runs/release-0911476.md`).
