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
| 3 | static | 873 s | router1 | arcs left in the queue fell from 134,886 to 62,664 over 45 minutes |

The router2 congestion map (`--router2-heatmap`, run 2, iteration 8) puts
the overused wires on the general H02, V02, H06 and V06 tracks, spread over
the nets of the two remaining sectors' estimators and tracking units, not on
a few clock or reset nets. Router2 did not converge on either placement,
while router1 kept reducing its queue, so `flow/pnr.sh` now uses router1.

The placement estimates after run 1 already missed 112 MHz for `proc_clk`
(62.3 MHz) and 89.6 MHz for the three converter word clocks (56 to 77 MHz).
No critical path is printed before routing, so their cause is taken from the
routed runs of the whole image (`runs/pnr-grade8.md`).
