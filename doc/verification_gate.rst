Gate level and four-state runs
==============================

The release checks ask for the smoke test to pass on the synthesized netlist
and for a short four-state run to show no unknown control output after reset.
Both runs use the netlist that ``synth_ecp5`` writes for the top level or for
one unit, flattened and written out as Verilog. The ECP5 cells in it are
simulated with behavioural models of our own in ``sim/gate``. The clock and
I/O primitives that the RTL instantiates (EHXPLLL, ECLKSYNCB, ECLKBRIDGECS,
CLKDIVF, IDDRX2F, ODDRX2F) keep their RTL models from ``sim/prims``, so the
RTL and gate-level runs see the same clocks and pads.

Cell models
-----------

The models were written from the documented behaviour of the primitives and
then checked against the way ``synth_ecp5`` instantiates them. A model stops
the simulation with an error when it is given a setting it does not model,
so an unsupported cell never passes silently.

.. list-table::
   :header-rows: 1

   * - Cell
     - Modelled
     - Not modelled
   * - ``LUT4``
     - output ``INIT[{D,C,B,A}]``, as a select tree so that an unknown input
       the function ignores leaves the output known
     -
   * - ``PFUMX``, ``L6MUX21``
     - ``Z = C0 ? ALUT : BLUT`` and ``Z = SD ? D1 : D0``
     -
   * - ``CCU2C``
     - per half, the LUT4 of ``INITn`` is the propagate term and the LUT2 of
       ``INITn[3:0]`` on A and B the generate term, and the sum is propagate
       XOR carry in
     - ``INJECT1_n = "YES"``
   * - ``TRELLIS_FF``
     - ``CEMUX``, ``CLKMUX``, ``LSRMUX``, ``SRMODE`` (``LSR_OVER_CE`` and
       ``ASYNC``) and ``REGSET``, with the ``REGSET`` value at power-up
     - ``LSRMODE = "PRLD"``, the GSR net
   * - ``TRELLIS_DPR16X4``
     - clocked write with ``WCKMUX`` and ``WREMUX``, asynchronous read,
       ``INITVAL`` word i in bits 4i+3 to 4i
     -
   * - ``DP16KD``
     - widths 1, 2, 4, 9, 18 and 36 (port A writes and port B reads),
       ``WRITEMODE``, ``REGMODE``, ``RESETMODE``, ``CSDECODE``, ``CLKnMUX``,
       ``INITVAL``
     - pin inversions other than those of the clocks
   * - ``MULT18X18D``
     - signed and unsigned operands from ``SIGNEDA`` and ``SIGNEDB``, the
       A, B, C, pipeline and output registers on any of CLK0 to CLK3
     - ``MULT_BYPASS``, ``SOURCEB_MODE`` other than ``B_SHIFT``, cascade
       match
   * - ``$_TBUF_``
     - the tristate buffer that synthesis leaves at the bidirectional pads
     -

Some rules of the models are worth stating, because the netlists depend on
them:

- Block RAM contents are held as 1,024 rows of two 9-bit bytes.
  ``INITVAL_nn`` holds rows 16nn to 16nn+15, each in the low 18 bits of a
  20-bit field. Words of 9 bits and wider take consecutive bits, while words
  of 1, 2 and 4 bits use only the low 8 bits of each byte.
- At 18 and 36 bits the low address pins (``AD0`` to ``AD3``) are the byte
  enables. Synthesis maps a 512 x 36 memory to a ``DP16KD`` with both widths
  at 36, the write data on ``DIA`` and ``DIB`` and the read data on ``DOA``
  and ``DOB``. ``PDPW16KD`` itself never appears, so it has no model.
- A read on one port in the same edge as a write to that address on the other
  port returns the old contents.
- A synchronous read reset also blocks the write of its own port in that
  cycle, which is what the synthesis library assumes. No test covers this
  case, because synthesis put the read reset of ``cell_bram`` on a port that
  only reads.
- The multiplier's clock, enable and reset pins are left unconnected when
  its registers are not used, which is how ``synth_ecp5`` writes it.
- ``ALU54B``, ``TRELLIS_IO``, ``DCCA`` and the DQS delay cells do not occur.
  Synthesis infers no ALU54B, nextpnr inserts the I/O cells, and the top
  level instantiates neither a DCCA nor a delay cell.

Each model is tested in isolation by ``tb/gate/cells.sh``. Six small designs
in ``tb/gate/cells`` are synthesized, and the RTL and its netlist run side by
side in Icarus on random stimulus for 20,000 cycles of one clock, with a
second, unrelated clock for the dual-port RAMs. The 128 result bits are
compared after every edge of both clocks. A bit that the RTL leaves unknown
is skipped, and an unknown gate-level bit against a known RTL bit counts as
a mismatch. The script also fails when a design's netlist lacks the cells
it is meant to exercise.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells exercised
     - Result
   * - ``cell_logic``
     - LUT4, PFUMX, L6MUX21, TRELLIS_FF with asynchronous and synchronous
       set and reset, clock enable, falling-edge clock, power-up values
     - pass, 0 mismatches
   * - ``cell_carry``
     - CCU2C in adders, subtractors, signed and unsigned comparators,
       counters
     - pass, 0 mismatches
   * - ``cell_lutram``
     - TRELLIS_DPR16X4, rising and falling write clocks
     - pass, 0 mismatches
   * - ``cell_bram``
     - DP16KD at 1, 2, 4, 9, 18 and 36 bits, byte enables, two clocks, all
       three write modes, synchronous read reset
     - pass, 0 mismatches
   * - ``cell_rom``
     - DP16KD tables at every width, which checks the ``INITVAL`` layout and
       the address bit mapping
     - pass, 0 mismatches
   * - ``cell_mult``
     - MULT18X18D, signed, unsigned and mixed products, a 24 x 20 product
       over several multipliers
     - pass, 0 mismatches

The checks were seen to fail on bad models. A LUT4 with the roles of A and D
swapped gave 2,136,352 mismatching bits in ``cell_carry``, and a DP16KD that
packed the 1, 2 and 4-bit words without skipping the ninth bit gave 116,202
in ``cell_rom``. ``GATE_MODELS`` points the scripts at another model folder
for such runs.

Gate-level smoke runs
---------------------

``flow/gate_sim.sh UNIT`` synthesizes a unit or the top level, writes its
netlist and runs a bench on the netlist in place of the RTL, in Verilator.
Nets that the bench probes inside the design are kept through synthesis and
reached by their flattened names. The script prints the probe list. Every
bench is built with ``GATE_LEVEL``, and the scan skips the code that this
leaves out (the ``ifndef GATE_LEVEL`` blocks), so a net read only by the RTL
checks is not kept. A bench whose conditionals do not pair up stops the
run. The keep attribute can block some merging, so these netlists may differ
slightly from the release netlist in size, but not in function.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bench
     - Pass criterion
     - Result
   * - ``link``
     - ``tb/link/tb_link.sv``, seed 1
     - the bench's own checker on the lane file, and the lane file equal bit
       for bit to the RTL run with the same seed
     - pass, 270,985 lane samples equal to the RTL run
   * - ``engine`` (``fft_engine``)
     - ``tb/transform/tb_engine.sv``
     - ``check_engine.py`` against the model, bit for bit
     - pass, 70 symbols, 0 failures
   * - ``tracker``
     - ``tb/tracker/tb_tracker.sv`` with ``GATE_LEVEL``, the five stimuli
       of ``tb/tracker/run.sh`` (first, sector reset, clamp, sector reset in
       the inversion pass, unit reset in the inversion pass)
     - the bench's own comparison with the model, every output word and
       every estimator read-back, ``est_gnt`` and ``eq_valid`` low in reset
     - pass, 10,760, 8,516 (899 lost to the reset), 13,450, 10,760 and
       10,760 words, 0 errors
   * - ``top`` (``darter_top``)
     - ``tb/gate/tb_top_smoke.sv``
     - ten checks, listed below
     - pass, 10 of 10 checks, 126 us simulated

The tracking unit's stores instantiate DP16KD with the output register
only under ``SYNTHESIS``, so the RTL benches never see them, and the
``tracker`` run is the check of that branch. With a copy of the cell models
whose DP16KD ignores REGMODE OUTREG (``GATE_MODELS``), the first stimulus
fails with 10,757 of 10,760 words wrong. The bench's pass timing, R10 count,
W store check and reset-state check read the unit's own state and are left
out at gate level, so there the resets in the inversion pass are checked by
the data after them only. On the RTL of 28ba1bf the five tracker stimuli
take 134 s at gate level after a 185 s build (3 cores), against under 1 s
each on the RTL.

The top-level bench in ``tb/top`` reads nets inside generate blocks, which a
flattened netlist does not have, so the top level has its own smoke bench.
It drives the 44.8 MHz reference and three converters that send their test
pattern from 1.5, 2.2 and 2.9 us, releases ``reset_n`` at 2 us and checks:

- both PLLs locked and proc and link out of reset (``CLOCK_STATUS``)
- ``ID`` over the quad-SPI port
- a write and read-back of ``INT_ENABLE`` and of ``SECTOR_CONTROL`` of sector 0
- the alignment word of its own lane on every link lane, sampled on both
  edges of the forwarded clock, and at least eight idle words on every lane
- the converter clocks good and the converter domains out of reset
- every capture unit aligned (``CAPTURE_STATUS`` bit 31)

The same bench passes on the RTL in Verilator. The netlist of the whole top
level has about 190,000 cells. The ``tracker`` row was last run on the RTL
of 28ba1bf and the other three rows on that of fc88bce (``make gate``,
``make gate-top``). The top level's Verilator model takes about 22 minutes to
build with the C++ compiled at ``-O0`` (over an hour at the default ``-Os``)
and about 3 minutes to run the 126 us of the bench.

Four-state run
--------------

``tb/xcheck/run.sh`` runs the top-level smoke bench in Icarus on the top-level
netlist, compiled with ``GATE_X_INIT``. Every flip-flop, every multiplier
register and every RAM output latch then powers up unknown. RAM contents
start from ``INITVAL``, as configuration loads them in the device. Synthesis
leaves ``INITVAL`` unknown for a distributed RAM without contents, so such a
RAM still powers up unknown. A block RAM whose ``INITVAL`` is all zero is
taken as a RAM without contents and powers up unknown, because synthesis
writes zeros for a block RAM without contents, and the ROM tables keep their
values. The RTL cannot be run instead, because Icarus stops at these
constructs (the first errors it reports, so the list may not be complete):

- named assignment patterns for packed structs (``est_frame.sv``,
  ``link_front.sv``, ``timing.sv``)
- a variable declared ``automatic`` inside a loop (``fft_engine.sv``)
- a packed array parameter (``link_crc.sv``)
- two package imports in a module header (``tracker.sv``)

We keep the configured RAM contents but not the configured flip-flop values
for the following reason. A RAM word that is never written holds its
``INITVAL`` through every later domain reset, so logic may rely on it. The
tracking unit's RAM delays (``trk_delay`` with ``RAM = 1``) read ring word
15, which is never written, until DELAY words have arrived after reset.
A flip-flop without a reset holds whatever it had when a domain reset alone
ends, so logic that relies on its configured value fails after such a reset,
and the run must show it. The run cannot find a RAM word that was written
before a domain reset and is read after it, because that word is stale but
known. ``GATE_X_RAM`` makes every distributed RAM word unknown whatever its
``INITVAL``, as in the first three runs of the table below.

Reset is released at 2 us. From 20 us after that, every signal below (165
in all) is sampled every 1,999 ps, so that the samples drift across every clock phase,
until ``STOP_US`` (150 us by default). Any unknown or floating sample fails
the run, and the monitor prints each signal when it is first seen unknown.
The run also fails when the power-on, ctrl, proc, link, word and gear
resets are not all released at the stop, or when the smoke bench has not
passed all its ten checks by then. The resets, clock controls and converter
status are printed at every change.

- the top-level outputs: ``link_clk``, ``link_d``, ``host_irq_n``,
  ``cfg_sclk``, ``cfg_cs_n``, and ``qspi_io`` and ``cfg_sdio`` as the board's
  pull-ups resolve them
- the output enables of the two bidirectional pins and the interrupt before
  its inverter
- the handshakes between units: capture valid, decimator valid, sample FIFO
  valid and ready, ``ts_valid``, ``ts_first``, ``sync_valid``,
  ``bin_valid``, ``bin_first``, ``bin_last``, the estimator's classification
  valid, its H store request, grant, write, read and done, and ``eq_valid``,
  ``eq_ready``, ``eq_first``, ``eq_last``
- the domain resets: power-on, ctrl, proc, link, sector, word and gear
- in each converter's gear and word domains: ``capture_aligned``,
  ``train_req``, the capture unit's lane and word strobes, gearbox FIFO
  write and read valid, its read enable (``running``) and the slip monitor's
  ``slip``, and both decimators' stage valids (``stage1_go``, ``u_valid``,
  ``result_valid``)
- the converter clock controls and status: ``conv_eclk_stop``,
  ``conv_div_rst``, ``conv_dll_freeze``, ``clock_good``, ``clock_lost``,
  ``clock_restored``, ``converter_in_reset``, and ``link_eclk_stop``
- the timing units' ``timing_locked`` and ``timing_synced``

The reset sequencer sets the pace of the run. In the long run below, on the
RTL of 598eb1c, the events fall at these times:

.. list-table::
   :header-rows: 1

   * - Event
     - Time (us)
   * - power-on reset released
     - 2.04
   * - proc and link released
     - 3.60, 4.22
   * - converter restart (divider reset to edge clock start)
     - 102.9 to 104.0
   * - word and gear released, converters 0, 1 and 2
     - 103.37, 103.52, 104.23
   * - capture 0 aligned
     - 103.63
   * - capture 0 slip unknown, then ``capture_aligned[0]``
     - 103.68, 103.69

The converter domains leave reset about 101 us after the power-on reset,
which is the sequencer's 100 us wait for a present clock and its restart
steps, and capture 0 aligns 0.3 us after its release.

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Samples
     - Unknown signals
   * - ``SETTLE_US=20``, ``STOP_US=70``, RTL before f95399d
     - 22 to 70 us
     - 24,012 of each of 117 signals
     - ``eq_first``, ``eq_last`` (bus of the three sectors)
   * - ``SETTLE_US=20``, ``STOP_US=70``, RTL of commit 9c78427
     - 22 to 70 us
     - 24,012 of each of 117 signals
     - none
   * - ``SETTLE_US=20``, ``STOP_US=70``, RTL of commit fc88bce
     - 22 to 70 us
     - 24,012 of each of 117 signals
     - none
   * - ``STOP_US=30``, ``GATE_X_RAM``, RTL of 598eb1c, 174 signals (the
       165 of the list above and the outputs of the nine RAM delays of the
       tracking units)
     - 22 to 30 us
     - 4,002
     - the nine RAM delay outputs, at every sample
   * - ``STOP_US=1000``, RTL of 598eb1c, 174 signals as above, stopped
       by hand at 142 us
     - 22 to 142 us
     - 60,000
     - none to 103.6 us, then ``slip`` of every capture unit and all that
       follows from it, 145 signals by 142 us
   * - ``make xcheck`` (``STOP_US=150``, 165 signals), RTL of e300365
       (run at 2a10e95 and again in the release run of e5d6c7d)
     - 22 to 150 us
     - 64,032
     - none

In every run the bench's host port and link checks (``CLOCK_STATUS``,
``ID``, both register read-backs, the alignment and idle words) pass with
every flip-flop and RAM starting unknown.

The first run failed on ``eq_first`` and ``eq_last`` of the tracking units,
which were unknown at every sample. Both were read straight from the
tracker's output FIFO storage, which has no reset, so they stayed unknown
until the first equalized word was written, while ``eq_valid`` was low. The
tracker now gates both flags with ``eq_valid``, and the second run
(``make xcheck`` on 9c78427, whose RTL is that of f95399d) found no unknown
sample. The third run repeats it on the RTL after the area round of the
tracking unit, the estimator, the transform core and the front end.

The ``GATE_X_RAM`` run shows the RAM delays of the tracking units unknown
from the start, because their ring word 15 was never written. With the
configured contents they stay known until the sector leaves reset. The RAM
delays carry data, not control, and after the sector's release they carry
the unknown words of the idle pipeline like every other datapath register,
so they are not in the monitored set.

The long run fails at 103.68 us, 46 ns after capture 0 aligns. The slip
monitor compares the phase of ``word_toggle`` with the gear clock, and
``word_toggle`` (``rtl/capture.sv``) has no reset and relies on its
configured value of zero, so it stays unknown, and so do ``quiet``,
``slip`` and then ``aligned`` once the monitor is armed. The decimators,
sample FIFOs, timing units, engines, estimators and trackers of the three
sectors follow within 3.3 us, the link lanes (``link_d``) at 107.28 us and
the host port (``qspi_io``) at 113.67 us, when the bench reads a capture
unit's status. The RTL needs an asynchronous reset on
``word_toggle`` from the power-on reset synchronized to the word clock, for
example the sequencer's existing ``g_converter[k].monitor_rst`` brought out
as a port, and not ``word_rst``, which must not stop the toggle. Commit
e300365 does exactly that (the capture's ``toggle_rst``), and the run to
150 us then finds none of the 165 signals unknown, with every domain out of
reset from 104.45 us and all three captures aligned.

We read every RAM of the netlist for a read of a word that was never
written and reaches a control path. Apart from the RAM delays above, every
such read is qualified by a fill or valid flag: the FIFOs (gearbox, sample,
link, tracker output) by their pointers, the decimators' even-output ring by
its full flag, the timing units' sample and product lines by the sliding
sum's add and subtract valids, the link's queue and in-flight tags by its
handshakes, the tracking unit's index ring by its slot valid, and the
transform cores' sideband (``out_inverse``, ``out_user``) by ``out_valid``.
That last sideband is unknown while a core is idle after power-up, which the
run cannot see until bins flow.

The monitor itself was checked on a small stand-in design with one toggling
and one unknown net, where it fails, and without the unknown net, where it
passes. The check of the released domains failed as intended in the
``GATE_X_RAM`` run, which stopped at 30 us with word and gear still in
reset.

Run time
~~~~~~~~

On the 598eb1c netlist, Icarus compiles the bench in 811 to 899 s and runs
at about 175 simulated us per hour until the converter domains leave reset,
and at 80 to 90 us per hour after it, measured with the unknown values
above spread through the front ends. ``make xcheck`` runs ``make gate-top``
first, which takes about 20 minutes when the netlist must be synthesized
again. A stop at 150 us then takes about 1 h 10 min of simulation and about
1 h 45 min in all, so a release can run it in under two hours. The stop
comes after the ten smoke checks, which end near 126 us, and 46 us after
the last converter domain is released.

The first equalized symbol cannot leave on the link in this run. The smoke
bench sends the converters' test pattern only, and a data symbol needs a
frame after the converters are released: two training symbols and the data
symbol (3 x 114.3 us) and up to 174.6 us of latency, so at least about
630 us of simulated time. At the speeds above this is about 7 hours in
Icarus, without the further cost of real traffic.

What was not run
----------------

- No symbol reaches the link in the four-state run or in the smoke run,
  and the top-level bench of ``tb/top`` with its symbol traffic was not run
  at gate level.
- The four-state run has not been seen to pass since the converter domains
  were included, because of the unknown ``word_toggle`` of the capture
  units.
- The top-level netlist of these runs was synthesized from the RTL of the
  commit named in the table. ``flow/gate_sim.sh`` synthesizes again whenever
  the content of an input changes.
- ``INJECT1_n = "YES"``, ``LSRMODE = "PRLD"`` and the multiplier's registers
  are modelled or rejected but never produced by synthesis, so no test covers
  them.
- No timing is simulated. The netlists carry no delays, and the
  synchronizers are checked by the clock crossing report, not here.
