Output link framer
------------------

The framer has a front end in proc and a back end in link gear, joined by the
link FIFO (``cdc_fifo``, 16 words of 50 bits). The front end stores each
sector's bin words in a cell FIFO, picks complete cells round-robin, adds the
header and CRC words and streams each cell into the link FIFO at one word per
proc cycle. The back end gathers words into 240-bit groups, inserts alignment
and idle groups, and shifts each group out over 12 gear cycles as five 4-bit
nibbles per cycle into the ODDRX2F cells. The cell format and the pins are in
the interface note.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``link``
     - all
     - ``link_core`` and the five lane ODDRX2F
   * - ``link_core``
     - proc, link gear
     - front end, link FIFO, back end, the link reset and toggle
       synchronizers
   * - ``link_front``
     - proc
     - cell RAM, write slots, cell entries, arbiter, output queue, cells in
       flight, proc counters
   * - ``link_crc``
     - none
     - CRC-32 of one 48-bit word, as a parity table on the state folded
       into the top 32 data bits
   * - ``link_back``
     - link gear
     - group assembly, alignment timer, shift register, sent and cut toggles

Front end
^^^^^^^^^

The cell RAM is 512 x 48 bits, 128 words per sector (the last quarter is
unused). It has one write port, so the sectors write in fixed turns, one
cycle in three each. That gives a sector 16 bits per proc cycle against the
12 that an equalizer needs at one bin in four cycles.

Each sector's stream is registered at the input with no logic ahead of it,
and the word is written on the cycle after its transfer, together with
registered copies of the slot and the sector reset. ``eq_ready`` is a
register too, loaded on the cycle before the sector's slot, so the tracking
unit's FIFO pop sees no logic of the framer in its cycle.

Each sector has a write pointer, a commit pointer at the end of its last
complete cell and a read pointer. A cell becomes visible to the arbiter only
when its 48th word is written, through a two-entry list that holds the
header, cell index and last flag of each complete cell. Dropping an open cell
moves the write pointer back to the commit pointer. The free-space flag is
registered, and the ready register that it loads does not yet see the word
in the input register, so the flag asks for fewer than 126 words in use.
That keeps two words in hand and leaves 127 usable, as without the input
register. Simulation assertions fail if a word is taken with 127 words in
use or on a cycle of its sector's reset.

The arbiter takes a complete cell from the next sector in turn, sends the
header word, reads the 48 words from the RAM (two cycles of latency, the EBR
output is registered once more in the fabric) and sends the CRC word. A
four-word queue sits between the RAM and the link FIFO, and the arbiter
sustains one word per proc cycle while the link FIFO takes them. The CRC runs
one cycle behind the queue on a registered copy of each word.

The cell RAM is marked ``no_rw_check``, which removes the collision bypass of
its read port. A read is always of a committed cell and a write of the open
cell of the same or another sector, and the free-space flag keeps a sector's
write pointer within 127 words of its read pointer, so the two never share an
address.

Each word in the link FIFO carries start-of-cell and end-of-cell flags. A
cell is in flight from the cycle its last word enters the link FIFO until the
back end reports it sent or cut. The back end toggles a sent bit 16 gear
cycles after loading the last group of a cell, when that group has left the
ODDRX2F, and a cut bit when it cuts a cell. Both toggles reach proc through
a three-stage ``cdc_sync``. The front end keeps the sectors of up to four
cells in flight, counts ``cnt_sent`` for the sector at the head on a sent
toggle and drops the head on a cut toggle. It takes no new cell while the
cells in flight and those whose last word waits in the queue number four, so
the list never overflows. In normal operation no more than two are in flight.

Format 1 cells
^^^^^^^^^^^^^^

The parameter ``NOISE`` of ``link``, ``link_core`` and ``link_front`` (0
unless set, and set from ``darter_top``) selects the cell format. With
``NOISE`` = 0 the front end is the one described above and sends format 0
cells. With ``NOISE`` = 1 the tracking unit sends a noise word ahead of every
four bin words, and the front end sends format 1 cells of the interface note.

- A cell takes 60 stream words, 12 quads of a noise word and four bin words,
  so it becomes visible to the arbiter when its 60th word is written. The
  cell FIFO of 127 usable words still holds two cells.
- The cell is stored in the order of the stream and reordered as it is read.
  The arbiter reads offsets 0, 5, .. 55 of the cell first, the 12 noise words,
  then the 48 bin words in order, skipping every fifth offset. A 7-bit read
  address steps by 5, then by -54 to offset 1, then by 1 or, after the last
  bin of a quad, by 2. The read pointer moves to the end of the cell when its
  last word is read.
- The CRC runs on the words as they enter the queue, so it covers words 0 to
  60 in the order sent. The back end fills the 13th group with three idle
  words after the CRC word, as it fills any group that a cell leaves short.
- The stream needs 1.25 words per four cycles, 15 bits per proc cycle against
  the 16 of a sector's write turn.

The reorder is possible because a cell is sent only when it is complete, so
all of its words are in the RAM when its header leaves. A cell now occupies
the wire for 13 groups instead of 10, and Link budget gives the figures of
both formats.

Back end
^^^^^^^^

The back end gathers five words in the first ten beats of a group, chooses
the next group in beat 10 and loads the 240-bit shift register at the end of
beat 11. A cell group is sent only when all five words are present.

- Outside a cell, only a word with the start flag can begin a group, so the
  tail of a cut cell is read and discarded.
- A word with the start flag always restarts the group. After a proc reset
  clears the link FIFO, the head of a cell that had not yet started on the
  wire is therefore replaced by the next cell and never sent in front of it.
- In a cell, a group that is not complete at beat 10, or that begins with a
  start flag, cuts the cell. The link sends idle in its place, ``cnt_cut``
  counts it and the partial words are discarded.

The front end writes a cell at one word per proc cycle (0.83 words per gear
cycle) and the back end takes five words per 12 gear cycles, so once the
first group of a cell is complete the following groups are always complete in
time. A cut happens only when a proc reset clears the link FIFO inside a
cell, and the bench fails if a cut is counted at any other event.

Link budget
^^^^^^^^^^^

The link carries 5 x 537.6 Mb/s, which is 307,200 bits or 1,280 groups per
symbol period of 114.29 us. With the three sectors in step, each period
brings 84 cells.

.. list-table::
   :header-rows: 1

   * - Bits per symbol period
     - Without the field
     - With the noise-variance field
   * - Payload, bins
     - 193,536 (63.0%)
     - 193,536 (63.0%)
   * - Payload, noise words, 6 bits per bin and layer
     - 0
     - 48,384 (15.8%)
   * - Header and CRC words, 84 cells x 96 bits
     - 8,064 (2.6%)
     - 8,064 (2.6%)
   * - Idle words filling the last group of a cell
     - 0
     - 12,096 (3.9%)
   * - Alignment, 2 groups per 1,024
     - 600 (0.2%)
     - 600 (0.2%)
   * - Idle
     - 105,000 (34.2%)
     - 44,520 (14.5%)
   * - Link busy with cells and alignment
     - 65.8%, 75.2 us
     - 85.5%, 97.7 us

With the noise-variance field a cell carries 12 noise words (48 bins x 2
layers x 6 bits) ahead of its bin words, four bins to a noise word, so it
has 62 words and three idle words complete its 13th group. Headers, CRC,
the idle words and alignment take 6.7% beside the 78.8% payload, with 14.5%
of the link idle. The field's width follows from what the decoder needs
(Tracking, inversion and equalizer, Noise variance). Its quantization step
of 1.0 dB adds 0.29 dB rms to an estimate whose own spread is about 1 dB, and
64 codes span the -54 to +8 dB that the bins occupy. Eight bits would have
made a cell of 66 words in 14 groups and the link 92.1% busy, which puts
the link-paced tracking unit 33 cycles over its period at 98.56 MHz by the
count of review rows G1 and G17, for steps finer than the estimate can use.

Sizes and latency
^^^^^^^^^^^^^^^^^

Three equalizers in step emit 36 bits per proc cycle at one bin in four
cycles, against 24 that the link drains at 112 MHz and 30 at 89.6 MHz. The
cell FIFOs therefore fill, and back-pressure stretches the equalizers' main
pass from its own 6,288 cycles (56.1 us at 112 MHz, 70.2 us at 89.6 MHz) to
the link's 75.2 us, which is 8,422 cycles at 112 MHz and 6,738 at 89.6 MHz.
The link paces the equalizers at any clock above 83.6 MHz, and Sizes and
margins counts the paced time in the tracking unit's schedule and in the
latency. With the noise-variance field the link takes 97.7 us per period,
22.5 us more. The worst latency there then grows by about 24 us (Sizes and
margins), still far inside 457 us.

A cell FIFO holds two complete cells (96 words, 120 with the noise words)
and part of a third, so the
arbiter always has a whole cell of a busy sector while its equalizer fills
the next. Because a cell is sent only when complete, the link FIFO never
starves inside a cell in normal operation. More depth would not carry more
data, since the link is the bottleneck during the burst, and would only add
latency. The link FIFO is 16 words, enough to cover the pointer synchronizers
in both directions (about four cycles each way) while the front end writes
one word per cycle.

The latency that the framer adds to a symbol runs from the last bin word
entering its cell FIFO to the last bit of its last cell leaving the pins. In
the worst case the sector has one complete cell ahead of the last one, and
each of its two cells waits for one cell of each other sector, so at most
seven cells (one already on the wire) and a burst of alignment groups go
first.

.. list-table::
   :header-rows: 1

   * - Term
     - Without the field
     - With the field
   * - 7 cells of 10 or 13 groups (0.893 or 1.161 us each)
     - 6.25 us
     - 8.13 us
   * - Link FIFO, queue and group stage, 25 words
     - 0.45 us
     - 0.45 us
   * - One alignment burst of 2 groups
     - 0.18 us
     - 0.18 us
   * - Total, against 10 us budgeted
     - 6.9 us
     - 8.8 us

The bench measured at most 5.6 us from a cell's completion to its last bit.

Resets
^^^^^^

Every crossing FIFO is cleared as one unit from either side's reset, so a
reset of one side never replays stale words or overwrites unread ones. The
framer adds the cell-level rules given in the interface note. The link gear
reset reaches proc through ``reset_sync`` on the proc clock, which stretches
a short pulse, and then ``cdc_sync``. While proc sees it (``link_down``), the
front end empties its output queue, drops the cell it is writing, clears the
cells in flight and drops complete cells from the cell FIFOs, one every two
cycles, all counted in ``cnt_drop_link``. When the reset ends, the link FIFO
has been cleared and the back end discards words until the next start flag.

A reset clears the sent and cut toggles on its own side, which can make a
false edge. The toggles cross with three stages and the link reset with two,
so the false edge of a gear reset reaches the arbiter no earlier than
``link_down``, which wins in that cycle and clears the cells in flight. A
toggle edge that arrives with nothing in flight is ignored, which covers the
false edge after a proc reset. The sent toggle is issued only after the cell
has left the pins, so a link reset can count a delivered cell as dropped (if
it falls within a few proc cycles after the toggle) but never counts a lost
cell as sent.

A proc reset clears the proc counters, so the cells it loses inside proc are
not counted. Only the cell it cuts on the wire is, in ``cnt_cut`` in link
gear.

Hand-over rules
^^^^^^^^^^^^^^^

The hand-over of cells under resets depends on these timing facts of the
RTL, and each is a rule that later changes must keep:

- The back end never starves inside a cell unless a proc reset has cleared
  the link FIFO under it, because the arbiter writes a whole cell at one
  word per proc cycle. Without this, a starved cell is counted once as cut
  and again as dropped by a later link reset.
- The sent or cut toggle of the cell that was on the wire at a proc reset
  reaches proc before a new cell is handed over (about 20 cycles against at
  least 150 to refill a cell). Without this, the toggle would pop a new cell
  from the list of cells in flight.
- The false toggle edge of a gear reset reaches proc no earlier than
  ``link_down`` (three stages against two).
- Proc sees a gear reset before the link FIFO opens again after it, because
  the FIFO reopens only after its clear handshake crosses both ways.

Two faults were fixed in the RTL. A full list of cells in flight
could overflow when a cell's last word was still in the queue as the next
cell was taken, so the queue's cells now count as in flight. A start word now
restarts the group being gathered, so the head of a cell that a proc reset
cleared cannot be sent in front of the next cell (the bench has a case for
this, and it fails when the restart is removed).

Not modelled: the second and third sectors and the arbitration between them,
alignment groups, the sector soft reset, ``link_enable``, and the inside of
``cdc_fifo``.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

Yosys 0.69 ``synth_ecp5`` of ``link`` and nextpnr-ecp5 0.11 out of context
(``link_core``, because the ODDRX2F cells need real pads) on the 85k,
CABGA381, speed 8, with targets of 150 MHz (proc) and 180 MHz (link gear)
and the nextpnr options of ``tb/link/ooc.sh``. TRELLIS_COMB is read from
``nextpnr-ecp5 --pack-only`` of ``link_core``. The second column is the unit
after the area pass described below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - LUT4 (``link``)
     - 1,733
     - 1,406
   * - CCU2C
     - 140
     - 101
   * - TRELLIS_COMB after packing (``link_core``)
     - 2,371
     - 1,834
   * - Flip-flops
     - 1,614
     - 1,509
   * - DPR16X4 (link FIFO, output queue, cells in flight)
     - 27
     - 27
   * - EBR (DP16KD)
     - 2
     - 2
   * - MULT18X18D
     - 0
     - 0
   * - Fmax proc
     - 169.3, 172.5, 171.8 MHz (seeds 1 to 3)
     - 172.2, 172.0 MHz (seeds 1 and 2)
   * - Fmax link gear
     - 197.1, 191.5, 214.9 MHz (seeds 1 to 3)
     - 193.7, 204.7 MHz (seeds 1 and 2)

The pass keeps every output on the same cycle:

- The CRC state and the top 32 data bits meet the same taps, so they are
  XORed first and the parity table acts on 48 bits instead of 80.
- The cell RAM lost its collision bypass (``no_rw_check``, above).
- The idle group is loaded through the shift register flops' synchronous set
  and reset, which leaves one LUT per bit for the shift, the stage and the
  alignment group. The group flags are decoded a cycle ahead, because they
  gate the stage writes.
- The lost-cell and format-error counts are summed before the 16-bit
  counters, and the space, queue and in-flight limits are tested on bits
  instead of through compare chains. Pointers and counters of six bits or
  fewer step in logic.

After the pass the proc limit is the sent-cell counter (seed 1) or the cell
RAM write address (seed 2), and the gear limit is the stage write enable,
all with 3.5 to 4.5 ns of routing. The Fmax before the pass is from the
earlier runs of ``tb/link/ooc.sh``, and the same flow gives 171.3 MHz (proc)
and 202.4 MHz (gear) for it on seed 1 with the present tools.

The unit budget is 1,800 LUTs and 2 EBR. In the runs before the pass, the
worst routed crossing in each direction, on all three seeds, was a Gray
pointer or an acknowledge toggle into the first stage of its synchronizer, at
most 1.18 ns against the 7.44 ns gear and 8.93 ns proc periods.

Verification
^^^^^^^^^^^^

``model/link.py`` builds cells from each sector's symbols, arbitrates them,
serializes groups to lane bits with the forwarded clock and parses lane bits
back to cells and symbols. ``tests/model/test_link.py`` covers the CRC check
value, the cell layout, round-robin order, a round trip of three sectors, a
lock at any bit offset, lane skew, a corrupted bit, relock after a phase
change, the periodic alignment and the budget above. The model builds and
parses both the format 0 cell that the RTL sends and the format 1 cell of the
interface note (``cell_format``, ``noise``), with format 0 the default of
every function until the RTL carries the noise field. The tests of format 1
cover the noise word against a hand-packed value, the cell layout, a round
trip of three sectors with their noise codes, a flipped noise bit caught by
the CRC, the idle words outside the CRC and the budget with 6-bit fields.

``tb/link/run.sh`` runs the Verilator bench: three streams with random gaps,
back-pressure from the framer, a soft reset of each sector inside an open
cell, a link gear reset of 24 and of 2 cycles, a proc reset inside a cell and
another just as a cell ends (so that the back end holds only the head of the
next cell), a full-rate phase with the sectors in step, a 6 us pause of
``link_enable`` and a symbol that ends inside a cell followed by three bin
words with no header, all in mid-traffic. The bench samples the lanes on both
edges of a forwarded clock built as in the top level, and ``tb/link/check.py``
parses them with the model. It fails on any duplicated, stale, corrupted or
out-of-order cell, on a cell lost after recovery, on any loss that the
counters do not account for reset by reset, on a mismatch between ``cnt_sent``
and the cells received, on a latency over 10 us, and unless the lanes up to
the first reset equal the model's stream bit for bit. A second bench
(``tb_link_hazards``) plants three cases in separate runs: a cell RAM read
and write of one word on one cycle, a forced space flag after one cell FIFO
has filled with the link FIFO stopped (the fill must end at exactly 127
words), and a word offered on the first cycle of a sector reset after a
reset with the source held off. Each planted case must trip its assertion,
after the clean part of the run has passed. The main bench's sources hold
their words off while their sector is in reset, as a tracking unit does. Verilator line coverage
of the bench is 195 of 198 points in ``link_front`` (the missed ones are a
link reset in the single header cycle) and every run-time point in
``link_back``.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
   * - Model tests
     - ``python3 -m pytest tests/model/test_link.py``
   * - Bench, optional output folder and seed
     - ``tb/link/run.sh [OUT [SEED]]``
   * - Synthesis and place and route, three seeds
     - ``tb/link/ooc.sh``

Not covered: the bench does not run the ODDRX2F model against the device's
real gearing, does not drift the clocks against each other (proc and link
gear are fixed at 112 and 134.4 MHz), and has no four-state run (Icarus does
not accept the packed parameter arrays and structure literals of the RTL).
