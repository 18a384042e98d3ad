# Router choice on a reduced trial netlist

Before the image fitted, a trial netlist was placed and routed to learn how
nextpnr behaves near this fill. It is the RTL of commit 9c78427 with the
estimator and tracking unit of sector C removed and their outputs tied off,
everything else (all I/O, six decimators, three timing units, both engines,
the link, the host) in place. It is not a candidate image and its timing is
not a result. Seed 1, grade 8, the committed LPF.

```
Info: 	              DP16KD:     153/    208    73%
Info: 	          MULT18X18D:     128/    156    82%
Info: 	          TRELLIS_FF:   55424/  83640    66%
Info: 	        TRELLIS_COMB:   74243/  83640    88%
```

| Run | Placer | Placement | Router | Outcome |
|---|---|---|---|---|
| 1 | static | 783 s | router2 | overuse fell to 19,808 wires at iteration 11, then rose every iteration to 44,352 at 19; stopped |
| 2 | heap | 630 s | router2 | overuse 27,000 to 30,000 from iteration 6 to 10, 45,454 at 15; stopped |
| 3 | static | 873 s | router1 | routed in 6,703 s (1 h 52 min) |

The router2 congestion map (`--router2-heatmap`, run 2, iteration 8) puts
the overused wires on the general H02, V02, H06 and V06 tracks, spread over
the nets of the two remaining sectors' estimators and tracking units, not on
a few clock or reset nets. Router2 did not converge on either placement,
while router1 kept reducing its queue, so `flow/pnr.sh` now uses router1.

Run 3 finished routing, with no hold violation. It shows what limits the
timing once the logic is spread over the device. `flow/pnr_report.py` on its
log:

```
clock                                    Fmax MHz  target MHz  verdict
$glbnet$adc0_fco$TRELLIS_IO_IN              107.43       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN               99.30       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN               78.86       89.61  FAIL
$glbnet$gear_clk[0]                         172.74      134.41  PASS
$glbnet$gear_clk[1]                         106.76      134.41  FAIL
$glbnet$gear_clk[2]                         222.22      134.41  PASS
$glbnet$link_gear_clk                       173.07      134.41  PASS
$glbnet$proc_clk                             91.58      112.01  FAIL
$glbnet$ref_clk$TRELLIS_IO_IN               144.95       44.80  PASS
hold violations after routing: 0
```

The three failing paths are all mostly routing:

- `proc_clk`, 10.92 ns (9.02 ns routing): a sector reset leaves its
  synchronizer in `reset_control` at (91,83) and crosses the device to the
  transform engine at (88,27), where it passes seven LUT levels of the
  engine's stream kill logic into a buffer's `dropped` flag. The reset needs
  a register at the engine, and the kill logic fewer levels.
- `adc2_fco` (the converter C word clock), 12.68 ns (9.22 ns routing): the
  mixer's coefficient register at (98,56) drives a MULT18X18D placed at
  (9,34), on the far side of the device, and the product returns to (71,60).
  With the multipliers nearly all in use, the decimator's multiplier landed
  far from its logic. Registers inside the multiplier block, or a placement
  region per converter, would shorten both hops.
- `gear_clk[1]`, 9.37 ns (8.61 ns routing): the capture's `aligned` flag at
  (7,93) feeds a LUT placed at (46,45) whose output returns to an enable at
  (11,88), so one shared LUT pulls the path across the device.

The picture (`runs/pnr-trial-placement.png`, one colour per top-level
instance, the two kept sectors in yellow, the engines in red, the front ends
in green, the host in blue and the link in orange) shows the sector logic
filling most of the upper two thirds and the front ends spread along the
bottom.

Not checked: any other seed, and the other commands of the release (the
bitstream was not written, because this run did not pass `--textcfg`).

## Second trial on the RTL of fc88bce

The same reduction (sector C's estimator and tracking unit removed) was made
of the RTL after the area round and run through `flow/pnr.sh` unchanged
(static placer, router1, seed 1), with `--timing-allow-fail` added because it
is not the image. It packed at 62,114 LUT slots (74%), 59,952 flip-flops
(71%), 160 block RAMs and 120 multipliers, placed, routed in 3,543 s and
packed its bitstream (not kept). `flow/pnr_report.py` on it:

```
run : nextpnr exit 0, 4685 s, bitstream packed
$glbnet$adc0_fco$TRELLIS_IO_IN               90.39       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN              119.85       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN               90.59       89.61  PASS
$glbnet$gear_clk[0]                         167.22      134.41  PASS
$glbnet$gear_clk[1]                         173.43      134.41  PASS
$glbnet$gear_clk[2]                         166.58      134.41  PASS
$glbnet$link_gear_clk                       165.89      134.41  PASS
$glbnet$proc_clk                             78.25      112.01  FAIL
$glbnet$ref_clk$TRELLIS_IO_IN               163.29       44.80  PASS
hold violations after routing: 0
```

Every clock but `proc_clk` meets its target on this seed, the word clocks
by less than 1 MHz on converters A and C. The `proc_clk` path is 12.78 ns,
11.11 ns of it routing: the synchronized `proc_rst` leaves `reset_control`
at (120,6), enters a LUT of the timing unit's `clear` at (81,57), a LUT of
the tracking unit's output FIFO pop at (109,21) and the tracking unit's pass
logic at (94,65). Synthesis merged the reset into the enable logic of units
on opposite sides of the device, so the synchronous use of `proc_rst` needs
a registered copy in each unit. Placement picture:
`runs/pnr-trial2-placement.png`. Only seed 1 was run.

## Third trial on the RTL of 177fd90

The same reduction (sector C's estimator and tracking unit removed) of the
RTL after this round's reset, multiplier-register, flip-flop and carry-chain
changes was synthesized with `flow/synth.sh` (so with the carry-chain
rewrite) and run through `flow/pnr.sh` with the static placer, seed 1, and
`--timing-allow-fail`. It packed at 58,704 LUT slots (70%), 54,527
flip-flops (65%), 160 block RAMs and 120 multipliers, and was placed within
about 15 minutes of starting. The placer's estimate after placement, before
routing, was 63.8 MHz on `proc_clk`, 83.4 and 85.7 MHz on gear clocks 1 and
2 and 88.1 MHz on converter C's word clock, with the other clocks above
their targets. These are estimates from the placer's delay model, not routed
figures.

Router1 finished after 4,573 s in all (placement and
routing, about 70 minutes, the last thousand iterations up to three minutes each) and the
bitstream packed (not kept). `flow/pnr_report.py` on it:

```
run s1: nextpnr exit 0, 4573 s, bitstream packed
$glbnet$adc0_fco$TRELLIS_IO_IN              157.48       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN              145.84       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN              125.14       89.61  PASS
$glbnet$gear_clk[0]                         195.54      134.41  PASS
$glbnet$gear_clk[1]                         118.16      134.41  FAIL
$glbnet$gear_clk[2]                         125.02      134.41  FAIL
$glbnet$link_gear_clk                       175.56      134.41  PASS
$glbnet$proc_clk                             87.05      112.01  FAIL
$glbnet$ref_clk$TRELLIS_IO_IN               129.99       44.80  PASS
hold violations after routing: 0
```

Against the second trial, the word clocks now pass with margin (converter
C 90.6 -> 125.1 MHz, its decimator's multiplier registers now inside the
cell) and `proc_clk` rose from 78.3 to 87.1 MHz, still failing. The
`proc_clk` path is 11.49 ns, 8.03 ns of it routing, and no longer a reset:
a register of sector B's tracking unit (adjugate unit, `b_re_q`) at (18,38)
feeds a MULT18X18D at (87,34), whose unregistered product returns to
(27,67). The tracking unit keeps its multiplier registers in the fabric
(KI-DSP-MODEL), and with most multipliers in use its cells land far from its
logic. Gear clocks 1 and 2 fail by 16 and 9 MHz; their paths were not read.

Placement (`runs/pnr-trial4-placement.png`, `flow/placement_png.py` on the
routed netlist, one colour per top-level instance: the two kept sectors in
yellow, the engines in red, the front ends in green, the host in blue and
the link in orange): the sectors fill most of the device and the engines
sit along the top and right edges and in patches across it.

Only seed 1 was run. The `--svg` mode of `flow/placement_png.py`, added
while the route was running, draws used bels per tile from nextpnr's
`--placed-svg` for runs that never finish.
