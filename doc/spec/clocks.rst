Clocks and resets
-----------------

Clocks
^^^^^^

The ctrl clock is the 44.8 MHz board reference itself, so the reset
sequencer, the clock monitors and the host port run before either PLL locks.
Two EHXPLLL take the same reference. The converter clocks come from the
converters and are built in the capture units.

.. list-table::
   :header-rows: 1

   * - Clock
     - MHz
     - Source
     - Net
   * - ctrl
     - 44.8
     - ``ref_clk`` pad (URC_GPLL1T_IN)
     - ``ref_clk``
   * - proc
     - 112 (grade 8), 98.56 (grade 7)
     - processing PLL, CLKOP
     - ``proc_clk``
   * - link bit
     - 268.8
     - link PLL CLKOP through ECLKSYNCB
     - ``link_bit_clk``
   * - link forwarded clock
     - 268.8
     - link PLL CLKOS (90 degrees) through ECLKSYNCB
     - ``link_bit90_clk``
   * - link gear
     - 134.4
     - CLKDIVF ÷2 of the link bit clock
     - ``link_gear_clk``
   * - bit k
     - 268.8
     - ``adcK_dco`` through ECLKSYNCB, in the capture unit
     - ``adcK_dco`` (pad)
   * - gear k
     - 134.4
     - CLKDIVF ÷2 of bit k, in the capture unit
     - ``gear_clk[k]``
   * - word k
     - 89.6
     - ``adcK_fco`` on the primary clock network
     - ``adcK_fco`` (pad)

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Phase detector
     - VCO
     - Outputs
   * - processing, grade 8
     - 2
     - 5
     - 22.4 MHz
     - 448 MHz
     - CLKOP ÷4 = 112 MHz
   * - processing, grade 7
     - 5
     - 11
     - 8.96 MHz
     - 591.36 MHz
     - CLKOP ÷6 = 98.56 MHz
   * - link
     - 1
     - 6
     - 44.8 MHz
     - 537.6 MHz
     - CLKOP ÷2 = 268.8 MHz, CLKOS ÷2 with phase 1 + 4/8 VCO cycles
       (90 degrees) = 268.8 MHz

Both PLLs feed back from CLKOP. The grade build option selects the
processing PLL's row (Sizes and margins, Grade 7 processing clock). The constraints file gives a frequency for
every clock in the table, on the pad for the three converter clocks and the
reference, on the net otherwise.

nextpnr has no term for clock jitter, so the ``proc_clk`` constraint takes
the processing PLL's period jitter off the period. We assume 200 ps peak to
peak for both grades (*assumed*, no figure for the EHXPLLL at these
settings is available to us), and take all of it as a shorter period, which
is conservative for a setup check between two edges of one clock. The
constraint is then 1 / (1 / f - 200 ps): 114.57 MHz for 112 MHz and
100.54 MHz for 98.56 MHz. The grade 7 setting runs its phase detector at
8.96 MHz with a feedback ratio of 66, so its jitter is the larger of the
two, and the one figure covers both. The converter and link clocks keep
their nominal constraints, because their paths are short and their
interfaces have budgets of their own. nextpnr warns that it overrides a
derived constraint of 114.6 MHz on ``proc_clk`` with the PLL's 112.0 MHz, but
it times the net at the figure of the constraints file, which its timing
report names and the release summary checks (seen on a one-PLL design and on
the image).

Edge clocks and dividers
^^^^^^^^^^^^^^^^^^^^^^^^

The device has two CLKDIVF on each side, and CLKDIVF n can only take edge
clock n (ECLK0 or ECLK1) of a bank on its side. The image needs all four:
converters 0 and 1 on the left, converter 2 and the link on the right. So on
each side one divider must run from ECLK1. nextpnr-ecp5 0.11 gives an edge
clock the lowest free index of its bank, and places a CLKDIVF by that index,
so two dividers on one side collide on CLKDIV0 unless something steers the
index. We steer it in two ways, and pack-only runs confirm both.

- Right side: the forwarded link clock has its own edge clock
  (``link_bit90_clk``), and its ODDRX2F (``forward_clock`` in the top level)
  is packed before the link's data lanes, because the packer visits cells in
  name order. It takes bank 2 ECLK0, the data lanes take ECLK1, and the link
  divider becomes CLKDIV1. Converter 2 keeps bank 3 ECLK0 and CLKDIV0. A
  rename that puts a data-lane ODDRX2F ahead of ``forward_clock`` breaks the
  pack, which then fails with a routing error on CLKDIV0.
- Left side: the packer gives ECLK1 to an edge clock that enters its
  ECLKSYNCB through an ECLKBRIDGECS on the left. Converter 1's capture unit is
  built with ``EDGE_BRIDGE`` set, which passes its DCO through such a bridge
  (both inputs on the DCO, select low), so converter 1 takes bank 6 ECLK1 and
  CLKDIV1,
  and converter 0 keeps bank 7 ECLK0 and CLKDIV0. The bridge adds insertion
  delay to converter 1's bit clock that the other converters do not have,
  and the capture unit's bit alignment must absorb it.

.. list-table::
   :header-rows: 1

   * - Pack-only case
     - Result
   * - converter 0 and link divider
     - packs, bank 7 ECLK0
   * - converter 2 and link divider, one edge clock each in banks 2 and 3
     - fails, both on CLKDIV0
   * - converters 0 and 1, bridge on converter 1
     - packs, bank 6 ECLK1
   * - all four dividers, bridge on converter 1, separate forwarded clock
     - packs, places and routes (reduced top level)
   * - full top level without the bridge
     - fails, banks 7 and 6 both on CLKDIV0

Resets
^^^^^^

The board reset (``reset_n``) is synchronized to the ctrl clock and is the
power-on reset. It also resets both PLLs. Every other reset is asserted
asynchronously and released on its own clock by ``reset_sync``, except the
sector soft resets, which are synchronous levels in proc.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released on
   * - power-on (``por_rst``)
     - ``reset_n``
     - ctrl
   * - ctrl (``ctrl_rst``)
     - power-on, ``DOMAIN_RESET`` bit 0
     - ctrl
   * - proc (``proc_rst``)
     - power-on, processing PLL not locked, ``DOMAIN_RESET`` bit 1
     - proc
   * - sector k (``sector_rst[k]``)
     - ``SECTOR_RESET``, sector disabled, converter k clock down, converter
       k restarting (from a reset of its domains until it is trained again)
     - proc, synchronous
   * - link gear (``link_rst``)
     - power-on, link PLL not locked or its clock start not finished,
       ``DOMAIN_RESET`` bit 2
     - link gear
   * - word k, gear k
     - power-on, converter k clock down or restarting,
       ``DOMAIN_RESET`` bit 4 + k
     - word k, gear k

In proc, every unit takes its own registered copy of ``proc_rst`` and of the
sector resets it uses. The copies are made in the top level at the inputs of
the timing units (with the read sides of their sample FIFOs), the engines, the
estimators, the tracking units and the link. Each copy is one more register
stage on the proc clock, set asynchronously by ``proc_rst``, and drives a
single unit, so it is placed with that unit, and the reset controller no
longer drives the units' enable logic across the device. The copies carry
``keep``, because Yosys would otherwise merge registers that have the same
input. A proc or sector reset therefore takes effect in the units one proc
cycle after ``proc_rst`` or ``sector_rst[k]``, at both ends. The proc sides of
the host's status transfers take a copy of their own in the register file.
The configuration transfers and the reset controller's sector synchronizers
keep ``proc_rst``.

A host-requested domain reset lasts 16 ctrl cycles. The sequencer, the
clock monitors, the clock-control outputs (ECLKSYNCB stop, CLKDIVF reset,
DDRDLL freeze, which has no user while the capture units have no DDRDLL), the host reset pulses, the configuration holding registers
and their handshakes all run on the power-on reset, so a ctrl reset leaves
every data path and edge clock running.

A reset of one domain alone does the following.

- ctrl. The host port, the register file (interrupt state, counters' ctrl
  copies) and the configuration bus restart. Configuration readback comes
  from the holding registers, which keep the live setting.
- proc. All sectors restart acquisition and the link sends idle. The
  configuration registers in proc return to their defaults and are sent
  again from the ctrl copies as soon as proc runs.
- Sector k. Timing, estimator and tracking of sector k restart acquisition.
  Other sectors are not affected.
- link gear. The link resends its alignment pattern, then idle.
- Word k and gear k. Capture and decimation of sector k stop. The sample
  FIFO of sector k is cleared as one unit, and nothing else changes.

Power-up
^^^^^^^^

After ``reset_n`` rises, the ctrl domain runs four reference cycles later,
through the power-on and ctrl reset synchronizers in series. The
processing PLL's lock releases proc. The link clock starts in this order once
the link PLL locks: both link ECLKSYNCB stopped and the divider in reset for
8 ctrl cycles, the divider released, 8 cycles later the edge clocks started,
and 8 cycles after that the link gear domain is released. Each converter
comes up through the restart sequence below once its clock has been present
for 100 µs.

Clock monitors and restart
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each converter has two clock monitors, one on its word clock and one on its
gear clock, which is the CLKDIVF ÷2 of its bit clock. A monitor is a 5-bit
counter in the monitored domain, reset only by the power-on reset through a
``reset_sync`` of its own, so a host domain reset never stops it. The
counter's top bit reaches the ctrl domain through a two-flop ``cdc_sync``.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Top bit toggles every
     - Loss acted on in
   * - word k
     - 16 word cycles (0.18 µs)
     - every state except ``C_DOWN``
   * - gear k
     - 16 gear cycles (0.12 µs)
     - ``C_RUN``

A clock is lost when its monitor shows no toggle for 256 ctrl cycles
(5.7 µs), so a loss is seen within 6.1 µs. In ``C_RUN`` a loss of either
clock returns the sequencer to ``C_DOWN``, pulses ``clock_lost[k]``
(``INT_STATUS`` bit k), asserts the word k, gear k and sector k resets and
clears ``clock_good[k]``. The sequencer leaves ``C_DOWN`` only with the word
clock present, so a word clock loss in any other state is reported the same
way, with one ``clock_lost[k]`` pulse on the edge that returns it to
``C_DOWN``. In ``C_DOWN`` a missing word clock raises nothing, so a word clock
that stays away after its loss, or has not been seen since power-on, adds no
further report.

``clock_good[k]`` is a flip-flop of the sequencer. It is set on the edge that
enters ``C_RUN``, together with ``clock_restored[k]``, and cleared on the edge
that leaves it, together with ``clock_lost[k]``, so it equals the decode of
``C_RUN`` in every cycle but cannot glitch. The converter and sector holds
take it in place of the state decode. An assertion in ``reset_ctrl`` checks the equality in
simulation. ``INT_STATUS`` takes either pulse one ctrl cycle later than
``CLOCK_STATUS`` shows the change of ``clock_good[k]``.

When word toggles have arrived without a gap of 256 cycles for 4,480 ctrl
cycles (100 µs), the sequencer restarts the edge clock in 8-cycle steps:
freeze the DDRDLL, stop the ECLKSYNCB, reset the CLKDIVF, release the
CLKDIVF, start the ECLKSYNCB, release the freeze. It then waits in
``C_GEAR_CHECK`` for the gear monitor to show the bit clock running. Only
toggles seen in this state count, and the check passes on the second one, so
a level left in the synchronizer from before the restart and a single stray
toggle are both ignored. With the bit clock running the check takes at most
about 14 ctrl cycles. The sequencer then raises ``clock_restored[k]``
(``INT_STATUS`` bit 3 + k) and enters ``C_RUN``, which releases word k, gear k
and sector k. The capture unit realigns its lanes after its reset, and the
sector reacquires on the next training pair.

If the second toggle has not arrived after 256 ctrl cycles in
``C_GEAR_CHECK``, the sequencer returns to ``C_DOWN`` and sets no
``INT_STATUS`` bit, because the bit clock has not been seen since the last
event (a loss in ``C_RUN`` or power-on). While the bit clock is missing and
the word clock runs, the restart is therefore retried every 4,783 ctrl
cycles (106.8 µs) without a report. Once the bit clock is back, the sector
is released within about 102 µs, plus the capture unit's realignment.

.. list-table::
   :header-rows: 1

   * - State
     - Ctrl cycles
     - On leaving
   * - ``C_DOWN``
     - 1, or until the word clock is present
     - none
   * - ``C_WAIT``
     - 4,481
     - none
   * - ``C_FREEZE``
     - 9 (DDRDLL frozen on entry)
     - ECLKSYNCB stopped
   * - ``C_STOP``
     - 9
     - CLKDIVF reset
   * - ``C_DIVIDER``
     - 9
     - CLKDIVF released
   * - ``C_START``
     - 9
     - ECLKSYNCB started
   * - ``C_UNFREEZE``
     - 9
     - DDRDLL freeze released
   * - ``C_GEAR_CHECK``
     - up to 256
     - ``C_RUN`` on the second gear toggle (``clock_restored[k]``,
       ``clock_good[k]`` set), else ``C_DOWN``
   * - ``C_RUN``
     - until a loss
     - ``clock_lost[k]``, ``clock_good[k]`` cleared

The edge-clock controls change only where the table says, so the gear clock
runs whenever the bit clock runs while the ECLKSYNCB is started and the
CLKDIVF is out of reset. After power-on both hold it until ``C_START`` ends,
and every restart stops it in ``C_STOP``, ``C_DIVIDER`` and ``C_START``.
After a loss in ``C_RUN`` the edge clock is left running, so the gear clock
comes back with the bit clock in ``C_DOWN`` or ``C_WAIT``, before the restart
begins. We keep it that way because the gear domain is held in reset
meanwhile, and the restart stops the edge clock and resets the divider before
that reset is released.

Clock crossings in the control blocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Mechanism
   * - ctrl
     - proc
     - sector control, link control
     - ``cdc_handshake``
   * - proc
     - ctrl
     - sector status, link status
     - ``cdc_handshake``, repeat mode
   * - word k
     - ctrl
     - sample drop count
     - ``cdc_handshake``, repeat mode
   * - gear k
     - ctrl
     - aligned with the trained lane offsets
     - ``cdc_handshake``, repeat mode
   * - word k
     - ctrl
     - monitor toggle
     - ``cdc_sync``
   * - gear k
     - ctrl
     - training request, aligned, Gray-coded slip count, monitor toggle
     - ``cdc_sync``
   * - PLLs
     - ctrl
     - lock
     - ``cdc_sync``
   * - ctrl
     - proc, link gear, word k, gear k
     - domain resets
     - ``reset_sync``
   * - ctrl
     - proc
     - sector resets
     - ``cdc_sync``
   * - pads
     - ctrl
     - SCK, CS_n, host data
     - ``cdc_sync``

Crossings in the netlist
^^^^^^^^^^^^^^^^^^^^^^^^

The table above covers the control blocks. Every crossing of the image is
listed from the synthesized netlist by ``make crossings``, which runs
``flow/crossings.py`` on the netlist with the allow list
``flow/crossings_allowed.txt`` and writes ``crossings.txt`` next to the
netlist, with ``crossings.json`` (the groups with their launch cells and
capture pins, and the clocks of every multiplier) for the routed check below.
The script traces each clock pin back to its pad, PLL output, ECLKSYNCB or
CLKDIVF, and follows every path from a register, RAM, PLL lock or input pad
through the logic to a register input (data, enable, reset or address) or to
the stop or reset pin of an edge clock. A path whose two ends are in different
domains is a crossing. The crossings are grouped by launch domain, capture
domain and the scope of the capture cell, and a group is accounted for in one
of these ways:

- it ends in the first stage of a ``cdc_sync``, or in the asynchronous set of
  a ``reset_sync``,
- it ends in the destination word of a ``cdc_handshake`` and starts only at
  the held word of the same handshake,
- it ends in the read side of a ``cdc_fifo`` and starts only at the RAM of
  the same FIFO,
- it is a converter lane into its IDDRX2F, or the gearing inside an IDDRX2F
  or ODDRX2F whose SCLK is the CLKDIVF of its ECLK.

Any other group must have a line in the allow list with its reason. The check
fails on a group that is neither accounted for nor allowed, on an allow line
that matches no group, and on a netlist, cell type or clock net it cannot
trace. On the full netlist it takes about 10 s and 0.8 GB.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Mechanism
   * - word k
     - proc
     - samples
     - ``cdc_fifo`` (sample FIFO), block RAM and distributed RAM read
   * - gear k
     - word k
     - sample pairs
     - ``cdc_fifo`` (gearbox FIFO), distributed RAM read
   * - proc
     - link gear
     - cell words
     - ``cdc_fifo`` (link FIFO), distributed RAM read
   * - FIFO writer
     - FIFO reader, and back
     - Gray pointers, clear request and acknowledge
     - ``cdc_sync`` inside each ``cdc_fifo``
   * - word k
     - gear k
     - word clock toggle of the slip monitor
     - ``cdc_sync``
   * - link gear
     - proc
     - sent and cut toggles
     - ``cdc_sync``, 3 stages
   * - link gear
     - proc
     - link reset
     - ``reset_sync``
   * - ctrl
     - proc
     - sector and link configuration
     - ``cdc_handshake``
   * - proc
     - ctrl
     - sector status, link status, sector counters
     - ``cdc_handshake``, repeat mode
   * - word k
     - ctrl
     - sample drop count
     - ``cdc_handshake``, repeat mode
   * - link gear
     - ctrl
     - link cut count
     - ``cdc_handshake``, repeat mode
   * - gear k
     - ctrl
     - aligned with the trained lane offsets
     - ``cdc_handshake``, repeat mode
   * - handshake destination
     - handshake source
     - acknowledge, destination reset
     - ``cdc_sync`` inside each ``cdc_handshake``
   * - word k
     - ctrl
     - monitor toggle
     - ``cdc_sync``
   * - gear k
     - ctrl
     - training request, aligned, Gray-coded slip count, monitor toggle
     - ``cdc_sync`` (sequencer and register file)
   * - PLLs
     - ctrl
     - lock
     - ``cdc_sync``
   * - ctrl
     - proc
     - sector resets
     - ``cdc_sync``
   * - ctrl
     - proc, link gear, word k, gear k
     - domain resets, monitor resets of word k and gear k
     - ``reset_sync``
   * - pads
     - ctrl
     - SCK, CS_n, host data, ``reset_n``
     - ``cdc_sync``, ``reset_sync``
   * - pads
     - bit k
     - converter lanes
     - IDDRX2F on the DCO edge clock
   * - bit k
     - gear k
     - lane words
     - IDDRX2F gearing
   * - link gear
     - link bit
     - lane words
     - ODDRX2F gearing
   * - ctrl
     - bit k, gear k, link bit, link forwarded clock, link gear
     - ECLKSYNCB stop, CLKDIVF reset, IDDRX2F reset
     - allowed, changed only while the edge clock is stopped
   * - pad
     - ctrl
     - ``cfg_sdio`` readback
     - allowed, sampled by ``cfg_bus`` on its own SCLK timing

The four configuration transfers share one synchronizer of ``proc_rst`` into
ctrl, because synthesis merges their identical flip-flops, and the repeat-mode
transfers keep none, because nothing reads it. The reset synchronizers of
proc, link gear, word k and gear k take their asynchronous set through one
LUT (the OR of the power-on reset and the domain's hold register), and the
power-on reset synchronizer and the CS_n synchronizer have the inverter of
their pad ahead of them. The read of the sample FIFO passes two LUT levels
(the multiplexer of its distributed RAM banks). Every other crossing goes from
a register straight into the capture cell.

Routed delays of the crossings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make crossing-delays`` bounds every group of the crossing list in the
routed delays of the committed seed. Place and route write nextpnr's
detailed timing report, which gives the arrival at every register input from
the launching clock edge (clock-to-out, routing and logic), and an SDF file.
The check (``flow/crossing_delays.py``) takes the worst arrival over the
capture pins of each group, and for a Gray pointer or a handshake word also
the skew, the latest arrival less the earliest over the bits. nextpnr does not
time the lock output of a PLL, so for a lock the check takes the wire from the
PLL to its synchronizer out of the SDF file. nextpnr also gives the output of
a LUT one launch clock, so a crossing whose LUT takes a signal of the capture
domain too (the word of a handshake whose load enable synthesis put into a
LUT, for example) can be missing from the report. The check then sums the
SDF path from the launch flip-flop, its clock-to-out, the LUTs and the wires,
up to four cells deep. The clock periods are the
constraints in the ``fmax`` section of the report. The check writes
``crossing-delays.txt`` in the seed's folder and fails on a bound exceeded, on
a capture pin missing from the report, on a clock whose period a bound needs
but the report does not give, and on anything it cannot read. It also lists
the clock pairs that nextpnr reports as cross-domain paths, each with the kind
of its worst path, and fails on one that is not a listed crossing, a path to
an output pad or a path through a multiplier of a mixed DSP block (below).

.. list-table::
   :header-rows: 1

   * - Mechanism
     - Bound on the worst arrival
     - Bound on the skew
   * - ``cdc_fifo`` pointer or clear flag
     - destination period
     - the shorter of the source and destination periods
   * - ``cdc_handshake`` word
     - two destination periods
     - two destination periods
   * - ``cdc_sync``, ``cdc_handshake`` request and acknowledge
     - destination period
     - none
   * - ``reset_sync`` asynchronous set
     - destination period
     - none
   * - ``cdc_fifo`` RAM read
     - destination period on the read path of a distributed RAM, none for a
       block RAM, whose read is inside the cell
     - none
   * - DDR input and gearing, allowed groups
     - none, the transfer is inside the I/O cell or reasoned in the allow list
     - none
   * - reported path through a multiplier of a mixed DSP block
     - the shorter of the two clock periods, on nextpnr's maximum delay of
       the clock pair (setup time included)
     - none

A bound is met at equality. A group whose skew is bounded has a skew only
when more than one of its capture pins is outside a cell. Every
``cdc_fifo`` pointer group needs the period of its source clock as well as
that of its destination, and it fails (``NO PERIOD``) when the report gives
either one no constraint.

A Gray pointer changes one bit per source edge, and the destination decodes a
valid pointer only if at most one bit is in flight at its capture edge. The
gearbox FIFO is written on the gear clock (7.44 ns) on two cycles in three and
read on the word clock (11.16 ns), so its write pointer can change on
consecutive gear edges, and the read pointer of the link FIFO changes on
consecutive link gear edges and is read on ``proc_clk``. A skew longer than
the source period leaves two bits in flight, and the reader can then decode a
pointer one or more entries past the one written. The skew is therefore
bounded by the shorter of the source and destination periods. The source
period is the one that keeps a single bit in flight, and the destination
period only repeats the arrival bound, because the skew never exceeds the
worst arrival. We keep the arrival bound at one destination period. A late
pointer reads as an older, valid value, so its arrival changes only the
latency, and within one destination period it reaches the first synchronizer
stage at most one destination edge after a pointer on a wire without delay
would.

A handshake word is held for the synchronizer latency. The source loads
``hold`` and sets ``request`` on the same edge, and changes neither until the
acknowledge returns. The request passes the two stages of ``sync_request``,
and the destination loads the word on the edge after the second stage goes
high. That edge comes at least two destination periods after the edge of the
first stage that catches the request, and that edge cannot come before the
source edge, so every bit of the word that arrives within two destination
periods is steady when it is loaded.

nextpnr has no timing arc from the write clock of a distributed or block RAM
to its read data, so for a FIFO's RAM read the check takes the read path in
the destination domain. The write and the pointer update are on the same
source edge, and an entry is read only after its pointer has passed the
synchronizer, at least one destination period later. The arrivals do not
include the setup time of the capture register.

Multipliers in mixed DSP blocks
"""""""""""""""""""""""""""""""

nextpnr times a MULT18X18D on its CLK0 pin only (KI-DSP-CLOCK), so in a DSP
block whose multipliers run on two clocks some paths of one clock are reported
as crossings. The check exempts only the multipliers of such blocks, and it
takes the blocks from the placement of the same run. The site of each
MULT18X18D is its ``NEXTPNR_BEL`` attribute in the routed netlist
(``routed.json`` next to the report, or ``--routed``). A missing routed
netlist, a multiplier without a site and a multiplier of the crossing list
that the routed netlist lacks are errors (exit 2).

nextpnr gives one set of CLK, CE and RST inputs to the cells of a block
(``remap_dsp_blocks`` in nextpnr-ecp5), which are MULT18_0, MULT18_1,
MULT18_4 and MULT18_5 in columns X, X+1, X+4 and X+5 of one row, with the
ALU54 sites at X+3 and X+7. The block of a site is therefore its column less
the number of its MULT18 (X8/Y58/MULT18_4 is in block X4/Y58). These are
the four sites of one group of ``mult_site`` in ``flow/anchor.py``.
nextpnr logs the move of a second clock off CLK0 (``Connection to CLK0
remapped to CLK2``). It does so in the ``mixed`` test case, with the second
multiplier at X5/Y13 next to the first at X4/Y13, and in trial runs of that
case with the second multiplier at X8 or X9, but not at X13. A routed netlist
with an ALU54B is an error, because the crossing list gives no clocks for it.

A block is mixed when its multipliers use more than one clock. The clocks of
each multiplier are those of the registers it uses, which
``flow/crossings.py`` writes into the crossing list (``multiplier_clocks``).
A multiplier in a block of one clock is not exempt, and a reported path
through it is classed like any other path.

In the image the anchor step fixes the multiplier sites, so the blocks are
those of the anchor plan. With the plan and the image's 153 multipliers the
mixed blocks are:

.. list-table::
   :header-rows: 1

   * - Block
     - Plan row, sites
     - Multipliers
     - Clocks
   * - X22/Y58
     - 58, 8 to 11
     - last of ``g_sector[0].tracker_unit`` in name order, the three of
       ``g_front[0].mixer0``
     - proc, word 0
   * - X49/Y58
     - 58, 20 to 23
     - last of ``g_sector[1].tracker_unit`` in name order, the three of
       ``g_front[1].mixer0``
     - proc, word 1
   * - X114/Y58
     - 58, 48 to 51
     - last of ``g_sector[2].tracker_unit`` in name order, the three of
       ``g_front[2].mixer0``
     - proc, word 2
   * - X69/Y34
     - 34, 28 to 31
     - the three of ``g_front[0].mixer1``, first of ``g_front[1].mixer1``
     - word 0, word 1
   * - X78/Y34
     - 34, 32 to 35
     - last two of ``g_front[1].mixer1``, first two of ``g_front[2].mixer1``
     - word 1, word 2

``make crossing-delays`` passes ``--anchor-plan`` when ``FLOORPLAN=anchor``.
The check then fails (``OFF PLAN``) on a multiplier of a planned unit that is
not on the site ``flow/anchor.py`` gives it (by unit, in name order, on the
unit's strip), and stops (exit 2) when no multiplier is in a planned unit.
A run with ``FLOORPLAN=none`` is classed on its own placement, and its sites
are not compared with the plan.

A reported cross-domain path whose cells include one of these multipliers is
a path of one of its two clocks, timed on the other. Its delay is nextpnr's
maximum delay of the clock pair, and it must not exceed the shorter period
of the two clocks, because the path may belong to either. A path over that
bound fails (``EXCEEDED``), and so does one whose clock pair has no period or
no maximum delay in the log (``NO PERIOD``, ``NO DELAY``). nextpnr reports
only the worst path of each clock pair, so a multiplier path under a worse
listed crossing of the same pair is not seen, and it is then bounded only by
that crossing's delay.

The hold of these paths is not checked. nextpnr 0.11.1 checks hold only
where launch and capture are on one clock or on clocks that it traces to one
source, which a word clock and ``proc_clk`` are not. Its report gives the
earliest arrival at each register input but neither the hold time nor the
clock skew, so the check lists the earliest arrival at the end of each path
and states in its report that hold is not checked.

The report has these sections, in this order. Each failure adds a line
before the summary that begins with its verdict.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - ``ROUTED DELAYS OF THE CROSSINGS``
     - one row per group: launch, capture, capture scope, mechanism, bits,
       worst ns, skew ns, bound ns, skew bound ns and verdict (``met``,
       ``in cell``, ``allowed``, ``EXCEEDED``, ``MISSING``, ``NO PERIOD`` or
       ``UNKNOWN MECHANISM``)
   * - ``LEAST MARGIN``, ``LEAST SKEW MARGIN``
     - the ten groups nearest their arrival bound, and the ten nearest their
       skew bound (``none`` when no group has a skew)
   * - ``CROSS-DOMAIN PATHS REPORTED BY NEXTPNR``
     - one row per clock pair with its maximum delay, the number of listed
       groups between the two clocks, the kind of its worst path (``crossing``
       with the group's mechanism and scope, ``path to an output pad``,
       ``DSP block timing artefact (KI-DSP-CLOCK)`` or ``UNEXPLAINED``) and
       the path's two ends
   * - ``MIXED DSP BLOCKS``
     - one row per exempt multiplier: block, placed site, clocks and name
       (``none`` when no block is mixed)
   * - ``MULTIPLIERS AGAINST THE ANCHOR PLAN``
     - the multipliers off their planned site with both sites, the count of
       those compared when all are on it, or ``not checked`` without
       ``--anchor-plan``
   * - ``PATHS IN MIXED DSP BLOCKS``
     - one row per reported path through an exempt multiplier: launch,
       capture, max ns, bound ns, earliest ns, verdict (``met``,
       ``EXCEEDED``, ``NO PERIOD`` or ``NO DELAY``), the multiplier, its
       placed site and the path's end, then the statement on hold
   * - ``FROM THE SDF``
     - the groups timed on the SDF wire, when there are any
   * - ``THROUGH LOGIC, FROM THE SDF``
     - the groups timed on an SDF path through logic, when there are any

A failed group is reported as ``VERDICT: launch -> capture scope`` with the
missing pins, the missing clock or the exceeded figure in parentheses, and a
failed multiplier path as ``VERDICT: mixed DSP block path launch -> capture
ending at pin`` with its figure, and a multiplier off the plan as ``OFF PLAN:
multiplier name placed at site, planned at site``. The summary line counts the groups by
verdict, the clock pairs, the unexplained pairs, and the paths in mixed DSP
blocks with those that failed. The check exits 1 on a failure and 2 on input
it cannot read.

The release run of e5d6c7d, committed seed 1, bounds every group
(``flow/crossing_delays.py`` on the routed seed, with the rules of that
commit). The worst arrival and skew of each mechanism over its groups are:

.. list-table::
   :header-rows: 1

   * - Mechanism
     - Groups
     - Worst arrival (ns)
     - Worst skew (ns)
     - Least margin to its bound (ns)
   * - ``cdc_fifo`` pointer or clear flag
     - 28
     - 1.66
     - 0.72
     - 6.01
   * - ``cdc_fifo`` RAM read
     - 7
     - 5.55 (sample FIFO into ``proc_clk``)
     - -
     - 3.38
   * - ``cdc_handshake`` word
     - 15
     - 2.13
     - 1.09
     - 15.73
   * - ``cdc_handshake`` request and acknowledge
     - 31
     - 1.86
     - -
     - 6.07
   * - ``cdc_sync``
     - 24
     - 2.35
     - -
     - 6.26
   * - ``reset_sync`` asynchronous set
     - 16
     - 5.57 (power-on reset into the gear clock of converter 1)
     - -
     - 2.01
   * - DDR input and gearing
     - 29
     - inside the I/O cell
     - -
     - -
   * - allowed (``flow/crossings_allowed.txt``)
     - 22
     - reasoned
     - -
     - -

That run predates the skew bound of the shorter period and the bound of the
paths in mixed DSP blocks. Its worst pointer skew (0.72 ns) and its
multiplier paths (3.3 to 4.5 ns) lie within them by the figures above, but the
check in its present form has not been run on a routed image.

nextpnr reports 36 clock pairs with cross-domain paths in that run. In 25 of
them the worst path is a listed crossing and in one a path to an output pad
(``host_irq_n``). The other ten are multiplier paths of KI-DSP-CLOCK: the
word clocks of converters 0 and 1 and of converters 1 and 2 in both
directions (four pairs, with no real crossing between them), each word clock
to ``proc_clk`` and ``proc_clk`` to each word clock (3.3 to 4.5 ns). The real
crossings between a word clock and ``proc_clk`` are the sample FIFOs and their
pointers, bounded in the table above.
