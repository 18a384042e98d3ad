# Edge clock and divider allocation

The image needs all four CLKDIVF of the device: converters 0 and 1 on the left side, converter 2 and the link on the right. The first pack of a reduced top level (both PLLs, the generated constraints file, IDDRX2F on every converter lane, ODDRX2F on every link lane) failed.

```
Info: Promoted 'bit_clk[0]' to bank 7 ECLK0.
Info: Promoted 'bit_clk[1]' to bank 6 ECLK0.
Info: Promoted 'bit_clk[2]' to bank 3 ECLK0.
Info: Promoted 'link_bit_clk' to bank 2 ECLK0.
ERROR: failed to route bank 7 ECLK0 to X0/Y46/CLKDIV0.CLKI
```

## Cause

nextpnr-ecp5 0.11 gives each edge clock the lowest free ECLK index of its bank, and places a CLKDIVF on the divider whose index equals that of its edge clock. With one edge clock per bank every divider asks for CLKDIV0 of its side, so two dividers on one side collide. Pack-only runs with one divider pair at a time confirmed it: converter 0 with the link and converter 1 with the link pack, converter 2 with the link does not.

The packer gives ECLK1 in two cases: the bank already has an edge clock on ECLK0, or the ECLKSYNCB is fed by an ECLKBRIDGECS on the left side. It visits IOLOGIC cells in name order.

## Fix

- Right side. The forwarded link clock gets its own edge clock from a 90 degree PLL output (`link_bit90_clk`), which also centers it in the data eye. Its ODDRX2F is the top-level cell `forward_clock`, which sorts ahead of `link_unit.*`, so it takes bank 2 ECLK0 and the data lanes take ECLK1 and CLKDIV1. The link's own clock ODDRX2F has no load and is removed by synthesis.
- Left side. Converter 1's DCO passes through an ECLKBRIDGECS (the capture unit's `EDGE_BRIDGE` parameter, set for converter 1 in the top level), so it takes bank 6 ECLK1 and CLKDIV1.

| Case | Before | After |
|---|---|---|
| Reduced top level, pack | fails on CLKDIV0 | packs |
| Reduced top level, place and route | not reached | routes, all gear clocks above 570 MHz |
| Full `darter_top`, pack | fails, banks 7 and 6 on CLKDIV0 | packs |

Full top level after the fix:

```
Info: Promoted 'link_bit90_clk' to bank 2 ECLK0.
Info: Promoted 'g_front[0].capture_unit.eclk' to bank 7 ECLK0.
Info: Promoted 'g_front[1].capture_unit.eclk' to bank 6 ECLK1.
Info: Promoted 'g_front[2].capture_unit.eclk' to bank 3 ECLK0.
Info: Promoted 'link_bit_clk' to bank 2 ECLK1.
Info:              CLKDIVF:       4/      4   100%
```

## Not checked

- The full top level was not placed, because its logic does not fit yet (TRELLIS_COMB 121,649 of 83,640, MULT18X18D 195 of 156 at this pack).
- The extra insertion delay of the bridge on converter 1's bit clock was not measured against the lane timing.
- The fix relies on cell names. A rename that sorts a link lane ahead of `forward_clock` brings the pack failure back, which the pack step shows.
