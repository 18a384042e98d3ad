Output link
-----------

The framer (``link``) takes the equalized-symbol streams of the three
sectors, cuts each symbol into 28 cells of 48 bins, each with the noise field
of its bins, and sends the cells of all
sectors on five LVDS lanes at 537.6 Mb/s. A cell carries its symbol header and
a CRC, so the decoder rebuilds each sector's symbol stream from the cells
alone. Alignment groups after every link reset, and every 1,024 groups, let
the decoder find the bit, word and lane alignment. Idle groups fill the link
when no cell is ready.

Framer ports
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - ``clk_proc``, ``rst_proc``
     - 1 each
     - proc
     - processing clock and its reset
   * - ``sector_rst``
     - 3
     - proc
     - sector soft resets, one bit per sector
   * - ``link_enable``
     - 1
     - proc
     - cells are sent while high and dropped while low
   * - ``eq_valid``, ``eq_ready``, ``eq_first``, ``eq_last``
     - 3 each
     - proc
     - equalized-symbol streams, bit k for sector k
   * - ``eq_header``, ``eq_data``
     - 3 x 32, 3 x 48
     - proc
     - header and bin word of each stream
   * - ``cnt_sent``
     - 3 x 32
     - proc
     - cells of each sector that have left the pins
   * - ``cnt_drop_sector``
     - 3 x 16
     - proc
     - open cells dropped by each sector's soft reset
   * - ``cnt_drop_format``
     - 16
     - proc
     - stream errors, see below
   * - ``cnt_drop_link``
     - 16
     - proc
     - cells dropped because the link was in reset or disabled
   * - ``clk_gear``, ``rst_gear``
     - 1 each
     - link gear
     - 134.4 MHz link gear clock (CLKDIVF output) and its reset
   * - ``clk_edge``
     - 1
     - link bit
     - 268.8 MHz edge clock of the data lanes (ECLKSYNCB output)
   * - ``cnt_cut``
     - 16
     - link gear
     - cells cut on the wire because the link FIFO emptied inside a cell
   * - ``link_lane``
     - 5
     - pins
     - the five data lanes, each the output of an ODDRX2F

Counters wrap and are cleared only by the reset of their own clock domain.
The forwarded clock (``link_clk``) is built in the top level by its own
ODDRX2F on the 90-degree edge clock, so it is not a port of the framer.

Stream input
^^^^^^^^^^^^

The three sectors share one write port of the cell store, so each sector may
transfer only on every third proc cycle (sector k when a free-running count
modulo 3 equals k). A word transfers on a cycle when ``eq_valid[k]`` and
``eq_ready[k]`` are both high, and the framer stores it on the next cycle.
``eq_ready[k]`` comes from a register, so it never depends on what the source
drives in the same cycle. It is high on the slot cycles of sector k when, on
the cycle before, the sector was out of reset, fewer than two complete cells
waited in its cell FIFO, and the FIFO had room for another word of its 127.
Both tests count the word taken on the previous slot, and room is judged on
the words read out up to two cycles before. Back-pressure is per word. A
header word (``eq_first``) opens a symbol, and every 60 words after it (12
quads of a noise word and four bin words) close a cell.

- A bin word with no open symbol is dropped, and ``cnt_drop_format`` counts
  each such word.
- A header word inside an open cell, or ``eq_last`` that is not the 60th word
  of a cell, drops the open cell and counts it in ``cnt_drop_format``.
- A cell is sent only once all its 60 words are stored, so a stream that
  stops inside a cell holds that cell back without blocking the other sectors.

The ready register cannot see a sector reset that starts on the current
cycle, so a source must hold ``eq_valid[k]`` low while ``sector_rst[k]`` is
high. A word taken on such a cycle is dropped with the open cell. The
tracking unit offers no word then, because the same reset clears its output
FIFO.

Arbitration
^^^^^^^^^^^

Two sectors never complete a cell on the same cycle, because each writes only
on its own slot, but several can hold a complete cell when the arbiter is
free. It then takes the first of them, in the order last served + 1, last
served + 2 and last served (modulo 3), judged on the cell counts of the
previous proc cycle, so waiting sectors are served round-robin per cell. A
cell dropped because the link is down or disabled takes its turn like a sent
one. After a proc reset sector 2 counts as served last, so sector 0 goes
first.

- A sector's own cells leave in the order they were completed.
- A complete cell waits for at most one cell of each other sector, besides
  the cell already being sent.
- A cell goes out whole, in 13 consecutive groups, unless a reset cuts it or
  the link FIFO empties inside it (``cnt_cut``).

The order between sectors is fixed by the RTL, but it follows the proc cycle
on which each cell completes. A testbench that does not model the tracking
units cycle by cycle must treat that order as free and check the order
within each sector. The decoder may assume only the three rules above, and
separates the sectors by the sector field of the header.

Link pins and timing
^^^^^^^^^^^^^^^^^^^^

Each lane carries 4 bits per link gear cycle, so the link moves 20 bits per
gear cycle. The ODDRX2F sends D0 first. Lanes are numbered 0 to 4 as bits of
``link_lane`` and of the top-level port ``link_d``.

The forwarded clock is centered. It comes from the 90-degree copy of the link
bit clock through an ODDRX2F with the fixed pattern 1010, so it rises in the
middle of the even bits of each lane (D0 and D2 of a nibble) and falls in the
middle of the odd bits. The decoder samples every lane on both clock edges. The decoder sees no
nibble, word or group boundary in the clock and takes all of them from the
alignment groups. The budget of the bit window (unit interval 1,860 ps) rests
on the figures below. The figures marked *assumed* are not measured or
derived in this project and must be confirmed with the decoder board.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
   * - Half unit interval, nominal margin each side of the sampling edge
     - 930 ps
   * - Skew between the data and forwarded-clock edge clock trees
     - 200 ps (*assumed*)
   * - Phase error of the 90-degree PLL output
     - 100 ps (*assumed*)
   * - Board skew between any lane and the clock pair
     - 100 ps (*assumed*)
   * - Half of the output jitter, peak to peak 150 ps
     - 75 ps (*assumed*)
   * - Decoder setup or hold requirement, the larger
     - 250 ps (*assumed*)
   * - Margin left each side
     - 205 ps

Lanes stop while the link gear domain is in reset, and the forwarded clock
stops with them. A decoder must expect the clock to stop and restart, and
must search for alignment again when it does.

Groups
^^^^^^

The link is a sequence of 240-bit groups. A group is five 48-bit words, sent
in 12 link gear cycles. Group bit g runs from 0 (bit 47 of word 0) to 239
(bit 0 of word 4), most significant bit of each word first. In the beat
(gear cycle) p of a group, 0 to 11, lane l sends group bits 20p + 4l to
20p + 4l + 3 in that order. Each lane thus carries 48 bits of every group.

Every group is one of three kinds.

.. list-table::
   :header-rows: 1

   * - Group
     - Content
   * - Alignment
     - lane l sends the 48-bit pattern B38F0E5AC6D (hexadecimal, 44 bits)
       followed by the lane number l in 4 bits, most significant bit first,
       so lane 0 sends B38F0E5AC6D0 and lane 4 sends B38F0E5AC6D4
   * - Idle
     - five idle words F0F0F0F0F0F0
   * - Cell
     - one of the 13 groups of a cell

As words, an alignment group is BBBBB3333388, 888FFFFF0000, 0EEEEE55555A,
AAAACCCCC666 and 66DDDDD01234. A cell always starts on a group boundary and
takes exactly 13 groups. After a link gear reset the framer sends 8
alignment groups before anything else. At every start of the forwarded clock
up to 12 bits of no meaning (four zeros and two nibbles B) precede them on
each lane, and the decoder finds the group boundaries from the groups. From then on it sends a burst of 2
alignment groups whenever 1,024 groups or more have passed since the start of
the previous burst, at the next group boundary outside a cell. A burst never
splits a cell.

The decoder locks when every lane shows its pattern at the same group
position for two groups in a row. It may allow some bits of skew between
lanes (the project's parser allows 8). Once locked it reads groups at the same
phase and moves to any later alignment that appears at a different bit phase,
which is what a link gear reset produces.

Cells
^^^^^

A cell is 65 words: a header word, the 12 noise words of its bins, 48 bin
words in ascending used index, a CRC word and three idle words
(F0F0F0F0F0F0) that fill its last group. The header word and the noise
words make the cell's header, so the decoder has the weights of a cell's
bins before their values. The tracking unit sends the field in quads (a
noise word ahead of its four bin words), and the framer moves the noise
words of each cell ahead of its bins when it sends the cell. The symbol's
336 quads fill cells 0 to 27 in order, so cell c carries the bin words 48c
to 48c + 47 of the symbol and their noise fields.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - Header (word 0)
     - 47:40
     - start code D3 (hexadecimal)
   * -
     - 39:8
     - ``sym_header_t`` of the symbol: 39:38 sector, 37:36 modulation (coded
       as in ``SECTOR_CONTROL``),
       35:30 symbol index, 29:16 frame, 15:8 status
   * -
     - 7:3
     - cell index in the symbol, 0 to 27
   * -
     - 2
     - last cell of the symbol (cell 27)
   * -
     - 1:0
     - format, 1
   * - Noise (words 1 to 12)
     - 47:0
     - word j + 1 holds the codes of bins 4j to 4j + 3 of the cell, 6 bits
       each: bin 4j layer 0 in 47:42, bin 4j layer 1 in 41:36, and so on to
       bin 4j + 3 layer 1 in 5:0 (Tracking unit to link)
   * - Bin (words 13 to 60)
     - 47:0
     - ``eq_data`` as it entered: layer 0 I, layer 0 Q, layer 1 I, layer 1 Q,
       s12 each, layer 0 I in bits 47:36
   * - CRC (word 61)
     - 47:32
     - zero
   * -
     - 31:0
     - CRC-32 over words 0 to 60 in the order sent
   * - Idle (words 62 to 64)
     - 47:0
     - F0F0F0F0F0F0

The CRC is CRC-32/MPEG-2: polynomial 04C11DB7, initial value FFFFFFFF,
input and output not reflected, no final XOR. It runs over the 61 words in
the order sent, each word most significant bit first, which is the same as
over their 366 bytes with the most significant byte of each word first. Its
check value over the ASCII bytes "123456789" is 0376E6E7.

A decoder takes a group whose word 0 has start code D3 and format 1 as the
start of a cell, reads 13 groups and accepts the cell if bits 47:32 of the
CRC word are zero and the CRC matches. It drops a cell that fails and goes
on with the next group after its header, because a cut cell is followed by
idle groups. A bin word can show D3 and format 1 in its top and bottom bits
by chance, so a decoder that fails a cell's CRC goes back to the group after
that false header, and must keep the 13 groups it read to do so. Format 0 is
the cell of 48 bin words without noise words (10 groups): a header word, the
48 bin words and the CRC word over the 49. The image is built without the
noise field and sends format 0. The field is a build option of the RTL that
sends format 1, off until the device has room for it (README).

Rebuilding the symbols
^^^^^^^^^^^^^^^^^^^^^^

Cells of one sector arrive in order. A symbol is complete when cells 0 to 27
of one header have arrived, cell 27 with the last flag set. A cell with a new
header, or a cell index that does not follow, starts a new symbol. Cells are
never sent twice, and a cell that was not sent is counted (see below), so a
symbol with holes is one the framer dropped part of, or one whose cells
failed their CRC. The frame and symbol index in the header identify the
symbol, so a decoder can tell a stale or repeated cell from a new one.

Resets, enable and counters
^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Event
     - What the framer does
     - Counted in
   * - sector k soft reset
     - ``eq_ready[k]`` is low from the second cycle of the reset to the
       first cycle after it. The open cell of sector k is dropped. Complete
       cells of sector k are kept and sent.
     - ``cnt_drop_sector[k]``, one per open cell
   * - proc reset
     - cell FIFOs, arbiter and proc counters clear, and the link FIFO clears
       as one unit. A cell on the wire is cut and followed by idle groups,
       so it fails its CRC. Cells waiting in proc are lost.
     - ``cnt_cut`` for the cut cell, the rest not at all
   * - link gear reset
     - lanes and clock stop, then 8 alignment groups and idle. Every cell in
       the link FIFO, in the output queue or on the wire is dropped, and so
       is the cell being written. While proc sees the reset, complete cells
       are taken from the cell FIFOs and dropped, so the equalizers are never
       held back.
     - ``cnt_drop_link``
   * - ``link_enable`` low
     - complete cells are taken and dropped. A cell already started is sent
       in full.
     - ``cnt_drop_link``

In the first cycle after a reset ends:

- sector k soft reset: ``eq_ready[k]`` can be high on the first slot k cycle
  after the first cycle on which the framer's copy of the reset is low. The
  copy falls one proc cycle after ``sector_rst[k]``.
- proc reset: the slot count starts at 0, and the space flags and the ready
  register are cleared by the reset, so no sector is ready on the first two
  cycles after the framer's copy of ``proc_rst`` falls. Sector 2 can
  transfer on the third cycle, sector 0 on the fourth and sector 1 on the
  fifth.
- link gear reset: proc sees the reset as ``link_down``, through a
  ``reset_sync`` and a two-stage ``cdc_sync`` on the proc clock. Complete
  cells are dropped while it is high, and the first cell taken after it
  falls leaves after the 8 alignment groups.

``cnt_sent`` counts a cell once its last group has left the ODDRX2F. A cell
that leaves within a few proc cycles before a link gear reset is seen in proc
can be counted in ``cnt_drop_link`` although the decoder received it. A cell
that the decoder did not receive is never counted as sent.
