Floorplan
=========

Every block RAM (DP16KD) and multiplier (MULT18X18D) of the image is fixed to
a strip of the device before placement, and the logic is left to the placer.
The placer gathers a unit's logic around them, and in the placements of
``runs/pnr-grade8.md`` each unit occupies one compact area of its strip.
``flow/anchor.py`` runs between synthesis and placement (``make pnr
FLOORPLAN=anchor``, the default) and sets the ``BEL`` attribute of each of
these cells. It changes no cell of the netlist. It stops with an error when a unit has more of these cells than its
strip gives it, when a unit has no strip, or when the plan names a unit that
has none, so a change in a unit's count shows at the next place and route.

Sites and strips
----------------

The LFE5U-85F has four block RAM rows (tile rows 22, 46, 70 and 82) and three
multiplier rows (tile rows 10, 34 and 58). Each row has 52 sites in groups of
four, one group every nine columns from column 4. The groups right of the
centre spine (group 7 on) start two columns later. In a group the block RAMs
sit in columns +0, +2, +4 and +6 (EBR0 to EBR3) and the multipliers in
columns +0, +1, +4 and +5 (MULT18_0, _1, _4 and _5). A group of four
multiplier sites is one DSP block, and its multipliers share their clock
inputs.

The strips are cut by site index, the same in every row, so every strip is
full height.

.. list-table::
   :header-rows: 1

   * - Strip
     - Site index
     - DP16KD columns
     - MULT18X18D columns
     - Sites per row
   * - A
     - 0 to 11
     - 4 to 28
     - 4 to 27
     - 12
   * - B
     - 12 to 23
     - 31 to 55
     - 31 to 54
     - 12
   * - shared
     - 24 to 39
     - 58 to 93
     - 58 to 92
     - 16
   * - C
     - 40 to 51
     - 96 to 120
     - 96 to 119
     - 12

Units
-----

Each unit's cells are taken in name order and fill its sites in the order of
the rows below, lowest site index first. The counts are those of the anchor
report of the grade 8 image with the estimator's edge RAM in block RAM
(``anchor-<key>.txt`` next to the synthesized netlist), where every unit
fills exactly the sites that it is given.

.. list-table::
   :header-rows: 1

   * - Strip
     - Unit (instance)
     - DP16KD by row
     - MULT18X18D by row
     - DP16KD
     - MULT18X18D
   * - A, B, C (one sector each)
     - estimator (``g_sector[k].estimator_unit``)
     - 22: 12, 46: 5
     - 10: 12, 34: 2
     - 17
     - 14
   * -
     - tracking unit (``g_sector[k].tracker_unit``)
     - 46: 7, 70: 12, 82: 12
     - 34: 10, 58: 9
     - 31
     - 19
   * -
     - decimator 0 (``g_front[k].mixer0``)
     -
     - 58: 3
     - 0
     - 3
   * -
     - strip total against capacity
     -
     -
     - 48 of 48
     - 36 of 36
   * - shared
     - transform engine 0 (``g_engine[0].engine``)
     - 22: 16, 46: 6
     - 10: 12
     - 22
     - 12
   * -
     - transform engine 1 (``g_engine[1].engine``)
     - 82: 16, 70: 6
     - 58: 12
     - 22
     - 12
   * -
     - timing units A, B, C (``g_front[k].timing_unit``)
     - 46: 5 (A), 46: 5 (B), 70: 5 (C)
     - 10: 4 (A), 34: 4 (B), 58: 4 (C)
     - 5 each
     - 4 each
   * -
     - decimator 1 of each converter (``g_front[k].mixer1``)
     -
     - 34: 3 each
     - 0
     - 3 each
   * -
     - link (``link_unit``)
     - 70: 2
     -
     - 2
     - 0
   * -
     - sample FIFOs A, B, C (``g_front[k].sample_fifo``)
     - 70: 1 each
     -
     - 1 each
     - 0
   * -
     - strip total against capacity
     -
     -
     - 64 of 64
     - 45 of 48

The whole device is used for block RAM (208 of 208), and 153 of the 156
multipliers, so a unit that gains one block RAM has no free site. The three
free multiplier sites are indices 37 to 39 of row 34.

In the sector strips the estimator takes the upper rows and the tracking unit
the lower ones, and the two meet in rows 34 and 46. The decimator 0
multipliers share a DSP block with the tracking unit's last
multiplier, and the decimator 1 multipliers of different converters share
blocks in row 34 of the shared strip. The 135 multipliers on ``proc_clk`` and
the 18 of the decimators would need 40 blocks to keep every block in one
domain, against the 39 of the device (KI-DSP-CLOCK).

Interfaces
----------

Each converter sits on the side of its sector's strip, and the link on the
right next to sector C. The balls are in the pin and bank plan, and the
reasons for the edge clock and divider choice are in the clock and reset
plan.

.. list-table::
   :header-rows: 1

   * - Interface
     - Bank
     - Edge clock
     - Divider
     - Strip of its logic
   * - converter 0 (sector A)
     - 7 (left, upper)
     - bank 7 ECLK0, bit clock 0
     - CLKDIV0 left, ``gear_clk[0]``
     - A
   * - converter 1 (sector B)
     - 6 (left, lower)
     - bank 6 ECLK1 through the left edge clock bridge, bit clock 1
     - CLKDIV1 left, ``gear_clk[1]``
     - B
   * - converter 2 (sector C)
     - 3 (right, lower)
     - bank 3 ECLK0, bit clock 2
     - CLKDIV0 right, ``gear_clk[2]``
     - C
   * - link data lanes
     - 2 (right, upper)
     - bank 2 ECLK1, ``link_bit_clk``
     - CLKDIV1 right, ``link_gear_clk``
     - shared (cell RAM at columns 84 and 87 of row 70)
   * - link forwarded clock
     - 2 (right, upper)
     - bank 2 ECLK0, ``link_bit90_clk``
     - none of its own, its ODDRX2F takes ``link_gear_clk``
     - top level
   * - host port, configuration bus
     - 1 and 0 (top)
     - none
     - none
     - not anchored (no block RAM or multiplier)

The PLL sites are given in the pin and bank plan.

Routes between units
--------------------

The worst ``proc_clk`` paths of every release run are single routes between
units, 7 to 8.5 ns with 5.5 to 7.7 ns of routing, across the memory columns
(KI-PROC-FMAX, KI-G7-FMAX). Each of these interfaces has a register stage at
its receiving unit, so that no path between units is one long route with
logic on either end. The stages are in the RTL and pass the unit and
top-level benches, but no image with them has been placed and routed.

.. list-table::
   :header-rows: 1

   * - Route
     - Stage
     - Cost
   * - H store read port, tracking unit to estimator (``est_rdata``)
     - a register of the 108-bit word at the estimator (``store_word`` in
       ``est_smooth``) with no logic ahead of it. The read address is issued
       one cycle earlier, from the first register of the forward result, so
       the data still meets the result at the fifth.
     - 108 FF per sector, no cycle
   * - engine bins into the tracking units and estimators (``bin_*``)
     - a register of both antennas' bins for each unit of each sector, in
       ``darter_top`` and marked ``keep``. Each unit decodes the stream from
       its own copy, and of the tag only the sequence number is copied.
     - 60 FF per unit and antenna, 240 per sector, one cycle
   * - used-index logic of the estimator's capture and the tracking unit's
       input stage
     - no stage of its own. Each unit's used-index functions now read that
       unit's bin copy, so synthesis has no common input on which to share
       them.
     - none
   * - cells into the link (``eq_*``)
     - a register of each sector's stream at the link input, written to the
       cell RAM on the next cycle. ``eq_ready`` leaves from a register that
       is loaded one word early, so that the word still in the input register
       cannot overrun the cell FIFO.
     - 86 FF per sector and 2 shared, one cycle

The bin stage adds one ``proc_clk`` cycle to the estimate path, and the H
store stage adds none. At 98.56 MHz the estimate is in use after at most
22,149 cycles by count, 379 cycles within the deadline (Sizes and margins).
The bin and link stages add two cycles to the symbol latency, which is far
from its bound.

Without the copies, synthesis had also merged the input registers that the
units keep on the same engine bus (the LS capture's ``s0_i`` and ``s0_q``
with the tracking unit's ``bd``, and ``bu`` of two sectors' tracking units),
so registers and logic were shared across units and sectors. The stages
themselves are about 1,300 flip-flops, but the grade 8 image grows by 2,098
flip-flops (60,558 to 62,656) and by 789 LUT slots at pack (81,210 to
81,999 of 83,640, 97.1% to 98.0%), because that sharing is gone.

``make shared-logic`` (``flow/shared_logic.py``) traces the logic cone of
the engines' ``bin_index`` and of each unit's copy in the synthesized image
to the first registers, and fails if any logic cell reaches registers of
two units. The netlist without the copies fails it with 16 such cells (the
used and pair tests of the LS capture, one copy serving the units of two
sectors), and the netlist with them passes.

Why
---

Without the floorplan no placement of the whole image routed. The placers
spread each unit's block RAMs and multipliers over every row, so every unit
was smeared over the height of the device, and the inputs of the block RAMs
and multipliers averaged 12 to 34 tiles from their drivers. Router2's
overuse turned back up after its fifth iteration on every placement tried,
and router1 finished on none (``runs/pnr-grade8.md``, second to fifth
rounds). A quadrant per sector, tried as a pre-place script with the HeAP
placer, ended in the placer with no placement written, and the cause was not
looked into.

.. list-table::
   :header-rows: 1

   * - Placement of the 7da2624 netlist (synthesis key ``b2100e8c007e3b96``)
     - Wirelength
     - Routing
   * - placer alone, eleven placements (fifth round)
     - 840,813 to 1,001,639
     - router1 finished on none, router2 diverged
   * - anchored, static placer, timing-driven, seeds 1 to 4
     - 625,151 to 634,286
     - router1 finished on every seed, 1,641 to 2,650 s

The summed minimum spanning tree length of every net fell by 32% (996,894
tile lengths unanchored, static placer without timing-driven placement,
seed 5, against 682,770 anchored, seed 1). Every routed image since has used the floorplan, and at 598eb1c the
HeAP placer with router1 meets every clock on seeds 1 to 4 with no hold
violation (eleventh round).

Not checked
-----------

- Other cuts of the strips, and a floorplan of the logic itself.
- The placer alone on any netlist after the fifth round, so whether the
  later area and path changes would now route without the floorplan is not
  known.
- The end of the quadrant attempt was not explained.
