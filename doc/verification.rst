Verification
============

The image is verified against the bit-exact model in ``model/``. The
top-level testbench drives the converter pins bit by bit, configures the
image over the host port and decodes the link pins, so it checks the design
only where the interface note defines it. Two unit benches check the
transform engine and the tracking unit against their models. They are
written from the specification and are separate from the benches in
``tb/transform`` and ``tb/tracker``. Every bench prints one line per check
and a summary ``N passed, M failed``, and its script exits non-zero unless
that line shows no failure.

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``tb/top/run.sh OUT_DIR [CASE ...]``
     - bench models, then the top-level bench on each case
   * - ``tb/top/run_bfm.sh OUT_DIR``
     - the link decoder against format 0 cells of ``model/link.py`` and
       format 1 cells of ``tb/link/cells.py``, and the converter model against
       ``model/converter.py``
   * - ``tb/top/coverage.sh OUT_DIR THRESHOLD [CASE ...]``
     - the top-level bench built with ``--coverage-line``, line coverage per
       RTL file, fails below the threshold in percent
   * - ``tb/unit_fft/run.sh [OUT_DIR]``
     - transform engine against ``model/fft.py``
   * - ``tb/unit_tracker/run.sh [OUT_DIR]``
     - tracking unit against ``model/tracker.py``, built with ``NOISE`` = 0
       and 1
   * - ``tb/regs/run.sh [OUT_DIR]``
     - register file, host port and reset control against the interface
       note, with accesses in the first and last cycles of each reset
   * - ``tb/frontend/run_lanes.sh [NAME:PLUSARGS ...]``
     - capture unit alone with each lane at its own skew against lane 0
       (part of ``tb/frontend/run.sh``)

Top-level testbench
-------------------

``tb/top/tb_top.sv`` instantiates ``darter_top`` with the primitive models of
``sim/prims`` and runs on Verilator (``--binary --timing --assert``, time
precision 1 fs so that the converter clocks can drift by fractions of a ppm).

Stimulus
^^^^^^^^

- The 44.8 MHz reference runs from time zero and ``reset_n`` is released
  after 2 us.
- The host model (quad-SPI, mode 0, SCK at 4 MHz) polls ``CLOCK_STATUS``
  until both PLLs are locked and proc and the link are out of reset, reads
  ``ID``, writes ``SECTOR_CONTROL`` of each sector (enable, modulation and N
  from the case), checks the status command and reads every setting back.
- Each converter model (``tb/top/adc_bfm.sv``) drives its four lanes, DCO and
  FCO per half bit from the converter file of the case. Its bit clock has its
  own offset and a slow sinusoidal drift on top: +30 +-12 ppm (period
  310 us), -45 +-20 ppm (470 us) and +12 +-8 ppm (230 us). It decodes the
  write frames of its configuration port with the register map of the
  interface note and sends the user pattern while the active test mode is
  0x8, so the capture sequencer trains it over the configuration bus. For an
  RTL tree without an instance of ``capture_seq``, ``run.sh`` passes
  ``+train_probe`` and the model instead follows the capture unit's
  ``train_req`` 1.5 us after it changes, which is the configuration delay
  that the front-end bench assumes.
- The link decoder (``tb/top/link_decoder.sv``) samples the five lanes on
  both edges of ``link_clk``, locks on two alignment groups in a row (up to
  8 bits of lane skew), follows a later alignment at another phase, parses
  cells of both formats, checks the trailing zeros, the CRC-32/MPEG-2 and
  the idle words of a format 1 cell, and rebuilds each sector's symbols from
  the headers. A cell of the format that the image under test does not send
  fails the link check.
- Resets, clock faults, lane faults and the link stall are options of a
  case entry (section "Faults and resets" below). The converter faults are
  plusargs of the converter model, and the host model writes the resets and
  ``LINK_CONTROL`` at the given time.

The capture passes the pattern pairs that arrive between ``aligned`` and the
return to normal output on to the decimators, as the interface note says. The
model chain must therefore see the same pairs ahead of the converter file,
or no output can match. ``run.sh`` runs the bench once to alignment
(``+align_only``), which reports the number of pattern pairs per converter
(2,359 to 2,367 with the capture sequencer, 138 with ``+train_probe``), and
then runs ``tb/top/case.py expect``, which runs the model chain on the file
with that many pattern pairs in front. The full run checks that the number
is the same. The expected files written by ``model/stimulus.py`` assume no
pattern pairs, so they differ from these in every value.

Checks
^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - host port
     - status 00 on every access, ``ID`` 0x44524551, settings read back
   * - capture
     - the pairs into each decimator are the pattern pairs, then the file in
       order with none lost or changed. The converter is asked for the
       pattern once, and once more for each retraining that a fault causes.
       Wrong pairs inside a fault's window are counted apart (see below)
   * - capture status
     - ``CAPTURE_STATUS`` of each converter once all three are aligned:
       status 00, bits 31 and 29 set, every lane offset 0 to 5, each lane's
       skew against lane 0 equal to minus its lag (``+lane_lag<k>``), and
       bit 28 set exactly when the offsets differ. The skew is (offset of
       the lane - offset of lane 0) mod 6, read as -3 to +2, so a lane one
       bit late reads -1
   * - symbols
     - every expected symbol of every sector that no fault disturbs arrives
       in order with its header and all 1,344 bin words bit for bit. A
       symbol is identified by sector, modulation, index and frame, and its
       status bits are compared as part of the symbol
   * - disturbed sectors
     - ``tb/top/resume.py`` on the case folder (see below)
   * - link
     - no cell with a bad CRC (one allowed after a proc or link gear reset),
       no unknown group, no cell that is not the next one of its sector, one
       alignment lock
   * - H store port
     - a read under the grant returns, two cycles after ``est_re``, the word
       the estimator last wrote to that bin in the same grant
   * - R1
     - T2's last sample at the pins to the rising ``w_valid`` of the tracking
       unit, every frame, at most two symbol periods (228.6 us)
   * - front end
     - T2's last sample at the pins to the timing unit's take of the
       decimator output that carries it, every frame, within the front end
       bound of the specification at the grade's clock (2,533 ns at
       98.56 MHz, 2,309 ns at 112 MHz). Every output word of the timing unit
       must follow a take by 13 cycles. Beside it the bench prints, in
       ``proc_clk`` cycles from the take of the last sample of T2's window,
       the last bin of T2 on both antennas and W ready
   * - worst wait
     - in a case aligned for the engine's worst wait (``+wait_sectors``, a
       mask of sectors A = 1, B = 2, C = 4), T2's last bin of each named
       sector at least 8,200 cycles after the take of T2's window end, so a
       case that drifts out of alignment fails
   * - peak lag (option ``+peak_lag=c``)
     - in every frame, T2's window of each sector in ``+lag_sectors`` (a
       mask as above, all three unless given) ends 128 - c takes before the
       take of T2's last sample. The bench prints c for every sector and
       frame
   * - latency
     - each symbol's last sample at the pins to the last bit of its last cell
       at the link pins, at most four symbol periods (457.1 us)
   * - first data (option ``+first_data_us<k>=limit``)
     - sector k's first file sample at the pins to the last bit of its first
       data symbol on the link, at most the limit in us
   * - R9
     - ``LINK_STATUS`` zero and the drop field of every ``SECTOR_STATUS``
       zero at the end, read over the host port, except for a sector that
       was reset or retrained
   * - sample FIFO
     - ``SAMPLE_DROPS`` of every sector zero at the end, with the same
       exception
   * - cells sent
     - ``CELLS_SENT`` of each sector equals the good cells of that sector
       that the decoder took (since the proc reset, if there was one). After
       a link gear reset it may fall short by up to 2
   * - cuts
     - ``LINK_CUTS`` equals the cells with a bad CRC, unless a link gear
       reset cleared it
   * - rate
     - the bench prints ``RATE symbols= bins= first_us= last_us= gbps=``:
       complete symbols and their bin words on the link, the times of the
       first and last, and 48 bits per bin word over that interval
   * - R10
     - the tracking unit's assertion is compiled in (``run.sh`` looks for its
       message in the generated model) and does not fire, and a bench
       monitor counts ``est_we`` while ``h_busy``
   * - R7 (option ``+ctrl_reset_us``)
     - a ctrl reset through ``DOMAIN_RESET`` in mid-traffic, after which every
       ``SECTOR_CONTROL`` reads back its setting and every other check still
       holds
   * - R3 (option ``+link_reset_cells``)
     - a link gear reset through ``DOMAIN_RESET`` once the decoder has taken
       the given number of cells, so in the middle of a burst. The decoder
       must align a second time, no cell may come twice or out of order, at
       most one cell may be cut, and every symbol must arrive, whole and bit
       for bit or with cells missing. The cells missing from symbols that
       arrived in part must equal the link-side drop count of
       ``LINK_STATUS`` or fall short of it by at most 2 (the interface note
       allows a cell just sent to be counted as dropped). A reset drops cells
       for a few microseconds, so a symbol with no cell at all fails

Faults and resets
^^^^^^^^^^^^^^^^^

A case entry carries its faults after the case name, as in
``events+clock_stop1=2200:45``. Times are in us of simulation time. Every
fault prints one line ``EVENT <ps> <name> <sector or -> [detail]``, and
``run.sh`` copies these lines, sorted by time, into ``events.txt`` of the case
folder. A case fails if an option left no event line.

.. list-table::
   :header-rows: 1

   * - Option
     - Events
     - What happens
   * - ``+proc_reset_us=T``
     - ``domain_reset - 1``
     - ``DOMAIN_RESET`` bit 1 written at T, all three sectors restart
   * - ``+link_reset_us=T``
     - ``domain_reset - 2``
     - ``DOMAIN_RESET`` bit 2, the link gear domain
   * - ``+converter_reset<k>=T``
     - ``domain_reset k 4+k``
     - ``DOMAIN_RESET`` bit 4 + k, word k and gear k
   * - ``+short_reset<k>=<n>``, with ``+converter_reset<k>``
     - a second ``domain_reset k 4+k``
     - the same bit written again so that it lands 60 ctrl cycles into the
       n-th entry write of the retraining, and the 16-cycle reset ends
       while that transfer is on the bus. The write needs about 150 ctrl
       cycles after the first one, so n is 2 to 4
   * - ``+sector_reset<k>=T:L``
     - ``sector_reset``, ``sector_release``
     - ``SECTOR_RESET`` of sector k written 1 at T and 0 at T + L
   * - ``+link_disable=T:L``
     - ``link_disable``, ``link_enable``
     - ``LINK_CONTROL`` bit 0 written 0 at T and 1 at T + L
   * - ``+clock_stop<k>``, ``+dco_stop<k>``, ``+dco_skip<k>``,
       ``+lane_errors<k>``, ``+lane_slip<k>``
     - as named
     - converter k's faults at the pins, injected by ``adc_bfm.sv``
   * - ``+lane_lag<k>=<l1>:<l2>:<l3>``
     - none
     - lanes 1 to 3 of converter k late against lane 0 from the start
       (``adc_bfm.sv``), and given to the alignment run as well
   * - ``+ctrl_reset_us=T``, ``+link_reset_cells=C``
     - ``domain_reset - 0``, ``domain_reset - 2``
     - as before
   * - (any reset)
     - ``reset_end``
     - printed for the first ctrl cycle in which ``regs`` sees proc, the link
       gear, converter k or sector k out of reset again

Host writes are stamped with the rising SCK edge of their last nibble, where
they take effect.

After a converter reset the bench reads ``CAPTURE_STATUS`` k over and over
until bits 31 and 29 are set again, for at most 500 us. Every read must
answer with bits 28:16 zero while bit 31 is clear. The last read must give
the offsets of the capture status check, with a lane that slipped before the
reset counted one bit later, and bits 15:8 must exceed the value read 10 us
before the reset by the number of resets. With ``+short_reset<k>`` the bench
also decodes the frames to converter k at the pins. The reset must be
written 58 to 64 ctrl cycles after the start of the frame it aims at and end
before that frame does, and the frame must be the n-th entry write. A read right after that
transfer must show bit 30 set with bits 31 and 28:16 clear, and the next
four write frames must be the entry sequence from 0x019: 0x80.

A sector that a converter fault, a converter or sector reset or a proc reset
disturbs cannot be compared with the model run on the whole file, because
what it takes after the fault depends on the time of its restart. The bench
therefore writes three files into the case folder, and ``run.sh`` runs
``tb/top/resume.py`` on it for each disturbed sector. The case fails if it
fails.

- ``taken<k>.txt`` holds every pair that the timing unit of sector k takes
  from its sample FIFO, as 12 hex digits (i0, q0, i1, q1), with a line
  ``reset <ps>`` at each release of the unit's own reset copies. At power-up
  the proc reset and the sector reset are released separately, so the file
  starts with a release that has no pair after it.
- ``got<k>.txt`` holds every symbol of sector k that the decoder put
  together by header, whole or closed with words missing: the time of its
  last cell, the header, the number of words received and the 1,344 words,
  ``-`` for a word not received.
- ``events.txt`` as above.

``resume.py`` runs the model chain from its reset state on the pairs of each
segment of ``taken<k>.txt`` and requires every received symbol to equal the
model's, with losses only at a reset, and the sector to deliver its first
symbol after the last outage within two frames. After a clock stop or a DCO
stop the bench also requires that sector k was held in reset and released
after the fault, which is the restart of ``reset_ctrl``.

The capture check follows a fault. Its window opens at the fault and closes
when the capture is back on the file after pattern pairs (clock stop, DCO
stop or skip, converter reset), 1 us after a burst of lane errors, or never
after a lane slip. After the pattern pairs of a retraining the first file
pair is looked up among the last 400 words that the converter sent, and
every pair from there on is checked in order again. A wrong pair outside the
window fails, as does a retraining that the bench does not follow.

Each reset should be followed by a host access in the first ctrl cycle after
it ends. The bench finds that cycle from the hold levels that ``regs``
receives from ``reset_ctrl`` (``proc_in_reset``, ``link_in_reset``,
``converter_in_reset``, ``sector_in_reset``). A read reaches the bus on the
rising SCK edge of its last address nibble and a write on that of its last
data nibble, three ctrl cycles after the edge (two synchronizer stages and the
edge detect). Whether the first cycle can be reached depends on the reset.

- After a clock fault the restart sequence of ``reset_ctrl`` ends at a
  cycle that is known 4,480 cycles ahead (C_WAIT, then five steps of 9
  cycles, then the holds fall one cycle after C_RUN). The bench holds SCK
  low before the last edge and places the access on that cycle: a read of
  ``SECTOR_STATUS`` 0 (busy, data zero), a read of ``CAPTURE_STATUS`` 1
  (answered, bits 31:16 and 7:0 zero) and a write of ``SECTOR_CONTROL`` 2
  (taken). A ``reset_ctrl`` that ends the restart on two gear clock toggles (state
  ``C_GEAR_CHECK``, which ``run.sh`` looks for) gives no such notice, and the
  bench then raises SCK in the cycle in which the second toggle enters its
  synchronizer, which is three cycles before the holds fall.
- A reset requested over the port lasts 16 ctrl cycles, and the holds fall
  19 cycles after the write's access, or 2 cycles after it for
  ``SECTOR_RESET``. The next transaction needs the chip select high, two
  command nibbles and four address nibbles, at least 1.2 us (54 cycles) at
  the port's 5 MHz. So no access can reach the first cycle after these
  resets, and the bench reads and writes as soon as the port allows instead
  (70 to 90 cycles after the end at the bench's 4 MHz), with the outcome
  that the busy rules give at that distance.

.. list-table::
   :header-rows: 1

   * - Reset
     - Read right after
     - Write right after
   * - proc
     - ``CELLS_SENT`` 0 busy or zero
     - ``SECTOR_CONTROL`` 0 taken and read back
   * - link gear
     - ``LINK_CUTS`` busy or zero
     - ``LINK_CONTROL`` taken
   * - converter k
     - ``CAPTURE_STATUS`` k answered, not aligned, no slip, bits 28:16 zero
     - ``CFG_COMMAND`` to an unused converter register, taken
   * - sector k
     - ``SECTOR_STATUS`` k busy with data zero, or answered
     - ``SECTOR_CONTROL`` k taken and read back

With ``+link_disable`` the decoder allows missing cells and absent symbols,
no cell may be cut, and the link-side drop count of ``LINK_STATUS`` must
equal the cells of the expected symbols that did not arrive.

The last sample of a symbol is taken from the uplink model as converter
sample ceil(4 (p + 2047 (1 + sco))) + 3, where p is the baseband position of
the symbol's useful part, and no later than the last sample of the file. Its
time at the pins is the end of that word as the converter model sent it.

Sectors that restart
^^^^^^^^^^^^^^^^^^^^

The model of ``case.py expect`` runs from the start of the file, so it cannot
predict a sector whose timing unit is reset in mid-traffic. For such a sector
``tb/top/resume.py`` runs the model chain again from the decimator output,
using the pairs that the timing unit actually took (``taken<k>.txt``). Each
``reset`` line of that file starts a segment, and ``SectorChain.run_baseband``
runs every segment from the units' reset state with the same chunking and
sync path as ``run()``. The received symbols (``got<k>.txt``) are then
matched segment by segment, and the script's help gives the exact rules.

- A symbol belongs to the segment that was running when it was done. Within
  10 us after a reset it can still be the next symbol of the segment before,
  and it is the only one allowed to lack words. The figure is the framer's
  latency budget (specification, Output link framer, Sizes and latency),
  which covers the complete cells that a sector soft reset keeps and sends.
- In the last segment every symbol that the model gives must arrive whole
  and bit for bit, with nothing extra. Because the model sees only pairs that
  were taken, the bench must run for the latency limit after its input ends.
- An earlier segment may lose a tail to the reset, but only symbols whose
  last sample lies within 10,240 pairs (four symbol periods, the latency
  limit) of the segment's last pair.
- The resume time runs from the event that ends the outage to the first
  symbol of the last segment, and must not exceed two frames of N + 2 symbol
  periods.

Note that a short case cannot meet the two-frame limit after a clock loss.
After the clock returns, samples need up to 0.27 ms (2.4 periods). The
timing unit emits within 3.3 periods of its release, the next T1 begins
within one frame, and T1, T2 and the first data symbol take three periods,
followed by the latency (1.5 periods measured, 4 allowed). In the worst phase
this is 2.4 + 3.3 + 3 + 1.5 = 10.2 periods beyond one frame, so N + 2 must be
at least 10.2 (N >= 9) with the measured latency and 12.7 (N >= 11) with the
limit. At N = 2 two frames are 8 periods (914 us) against up to 14.2, so
top-level restart cases need N >= 11.

Noise field
^^^^^^^^^^^

A case entry with the option ``+noise_field`` runs on the image built with
``NOISE`` = 1, which ``run.sh`` builds only when a case asks for it.
``case.py expect --noise`` then runs the tracking units of the model chain
with ``noise=True`` and writes each sector's 336 noise words per symbol to
``noise<k>.hex``. The decoder compares the 12 noise words of every cell it
checks against them, and for a sector that restarts, ``resume.py --noise``
compares the noise words of ``got<k>.txt`` as it compares the bin words. The
bench fails if a sector it judges has no noise words or if none were
compared. The tracker model must have the fold rule of the specification
(``model.tracker.NOISE_FOLD``), and ``case.py`` and ``resume.py`` fail
without it rather than compare against another rule. The option given to an
image built with ``NOISE`` = 0 stops the bench.

Code 63 fills every field of the first eight data symbols after a reset or a
change of modulation, so only the cases with more than eight data symbols
of one modulation per sector compare other codes. ``short_qpsk`` has them in
its last symbol of sectors A and C only, and the ``events`` case from the
ninth data symbol of every sector.

``tests/model/test_resume.py`` builds the files from the model for
``tests/cases/restart_short.json`` (sector B cut into two segments, N = 2,
with done times chosen to stay within the limit). It checks that the script
passes them and fails on a flipped bit, a missing or extra symbol, a tail
lost too early, a cut symbol outside the drain window, a slow resume, a
clock that never returns, and a missing or unparsable file. It also checks
that ``run_baseband`` on the decimator output gives exactly the symbols of
``run()`` on the converter samples, and that one LSB changed in its input
changes them. The file takes about 5 s.

Noise-variance field, independent checks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tests/model/noise_reference.py`` is a second implementation of the field
written from the specification (Tracking, inversion and equalizer, Noise
variance) and the interface note (Tracking unit to link, Cells). It shares no
code with ``model/``: it has its own slicer, error, logarithm, average, code
and fold rule, noise word and format 1 cell with its own CRC-32/MPEG-2.
``tests/model/test_noise_field.py`` holds it to hand-worked values (table,
s16 saturation, l from p = 0 to 2^31, the k schedule, codes, the fold codes
F of the four modulations, eleven symbols of the fast start) and to stated
properties: l within 6/256 octave of 256 log2 p, the interval of code F
holding 1 / (2 (M - 1)), an unbiased steady state for complex Gaussian
errors at -40, -30 and -20 dB, code 63 and state 8,191 in a zeroed bin in
every symbol, and a restart of c on a change of modulation and on a reset.

We then run ``TrackerModel`` with ``noise=True`` on 36 data symbols and
compare every code with the reference, which takes s and the header from the
model and the zeroed bins from the plan of the run. The run has 15 QPSK
symbols over three estimates (data bin 100 singular and bin 300 forced by
``forced_clamp`` in the first, bin 700 forced in the second, so both forced
bins leave the clamp at 62 at c >= 9), 12 symbols of 256-QAM after the
change of modulation with bin 100 singular, then a reset and 9 more symbols
of 256-QAM, so the reset alone restarts c. The test also requires a 256-QAM
bin whose code crosses F = 27 between two symbols at c >= 9. The format 1
cells that ``link.build_cells`` makes of two of these symbols (codes 63, 62
and below in each) must equal the reference's packing word for word, all
65 words of the 28 cells. The file takes about 3 s.

Each test failed at least once on a planted fault in a scratch copy of the
tree: in the reference T[0] = 7, sat16 to +2^15, k = 4 from c = 8, offset
7,168, F = 28 for 256-QAM, code 63 only at c = 1, no restart on a change of
modulation, the state kept in a zeroed bin, a reset that keeps c, the two
layers swapped in a noise word, CRC initial value 0, noise words after the
bins, and a decision value one LSB high; in the model F = 28, code 63 only
at c = 1, the state kept in a zeroed bin, no 63 in a zeroed bin, no restart
on a change of modulation, and in ``model/link.py`` noise words after the
bins. The model has no reset method, so the test takes a new unit as a
reset and no fault in the model's reset is covered.

Cases
^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``in_step_pedb_qam256``
     - 256-QAM, Pedestrian B, N = 2, three frames, the three sectors in step
   * - ``short_qpsk``
     - QPSK on sectors A and B, 16-QAM on C, N = 3 or 2, sectors offset
   * - ``short_pedb_qam256``
     - 256-QAM, Pedestrian B, N = 2 or 3, sectors offset by up to 1,913
       samples
   * - ``short_qpsk+ctrl_reset_us=900``
     - ``short_qpsk`` with a ctrl reset at 900 us
   * - ``short_veha_qam256``
     - 256-QAM, Vehicular A, N = 2 or 3, sectors offset by up to 1,203
       samples
   * - ``in_step_pedb_qam256+link_disable=1180:30``
     - ``link_enable`` low for 30 us while the three sectors in step send
       their first symbols (review row R9)
   * - ``events+proc_reset_us=1900``
     - proc reset, all three sectors restart
   * - ``events+link_reset_us=1900``
     - link gear reset
   * - ``events+converter_reset1=1900``
     - word 1 and gear 1 reset, converter 1 retrains
   * - ``events+converter_reset2=1900+short_reset2=3``
     - converter 2 reset, and a second reset that lands in the third entry
       write (0x00D: 0x08) of its retraining (KI-SEQ-SHORT-RESET)
   * - ``events+sector_reset2=1900:20``
     - sector 2 held in its soft reset for 20 us
   * - ``events+clock_stop0=1900:30``, ``events+clock_stop1=2200:45``,
       ``events+clock_stop2=2500:20``
     - bit and frame clocks of one converter stopped, one case per
       converter at a different frame phase, so the other two sectors are
       checked against the whole file
   * - ``events+dco_stop0=1900:30``
     - bit clock of converter 0 stopped with the frame clock running
   * - ``events+dco_skip1=1900``
     - one DCO cycle of converter 1 lost (review row S4)
   * - ``events+lane_errors2=1:1900:200``
     - 200 bits inverted on lane 1 of converter 2
   * - ``events+lane_slip0=2:1900``
     - lane 2 of converter 0 one bit late from 1900 us on
   * - ``events+lane_slip0=2:1900+converter_reset0=2100``
     - the same slip, then a converter 0 reset at 2100 us. After the
       retraining lane 2 must read skew -1 with bit 28 set, and sector 0
       must resume within two frames of the end of the reset (known miss,
       KI-LANE-SLIP)
   * - ``short_qpsk+lane_lag0=3:-2:1+lane_lag1=-1:2:0``
     - ``short_qpsk`` with the lanes of converter 0 at skews -3, +2 and -1
       against lane 0, those of converter 1 at +1, -2 and 0, and converter
       2 unchanged
   * - ``worst_wait_bc+converter_ppm=5+wait_sectors=6``,
       ``worst_wait_ac+converter_ppm=5+wait_sectors=5``
     - ``in_step_pedb_qam256`` with the sectors moved so that T2 of sectors B
       and C, or of A and C, waits the longest in its engine (section
       "Engine worst-case wait"). Grade 7 also runs both at -5 ppm
   * - ``late_peak_ac+converter_ppm=5+wait_sectors=5+peak_lag=128+lag_sectors=5``
     - 256-QAM on the ``late_main`` profile, with T2 of sectors A and C
       read third and their timing peaks 128 samples behind the first path
       (section "Engine worst-case wait"). Grade 7 also runs it at -5 ppm
   * - ``short_qpsk+front_end_limit_ns=300``
     - negative run, which must fail on the three front end checks and on
       no other check. The option refuses a limit above the bound
   * - ``short_qpsk+noise_field``
     - ``short_qpsk`` on the image built with ``NOISE`` = 1, every noise word
       compared with the model
   * - ``events+sector_reset2=1900:20+noise_field``
     - ``events+sector_reset2=1900:20`` on the image built with ``NOISE`` =
       1, the noise words of sectors 0 and 1 compared with ``case.py``'s
       model and those of sector 2 with ``resume.py``'s
   * - ``weak_acquisition+first_data_us0=886.9+first_data_us2=886.9``
     - sector A at 50 LSB rms per converter channel, 18 dB under the
       nominal level, on a clean static 2x2 channel with 16-QAM, sector B
       with QPSK on Pedestrian B at the nominal level, and sector C with
       QPSK on a static channel at 80 LSB rms, all with N = 2 and on the
       air from power-up. Sectors A and C must be acquired by their first
       search (see below)
   * - ``noise_first_symbol``
     - three sectors on clean static 2x2 channels at 24 dB in-band SNR from
       the first file sample, QPSK on sector A and 16-QAM on B and C, N = 2,
       each silent until its first symbol starts 3,606 to 7,405 samples
       after its release. Every decision must be the point sent (see below)
   * - ``in_step``, ``product_n46``
     - mixed profiles and modulations in step, and N = 46 in step (not in the
       default list)

A sector of a case file may carry three keys that only ``tb/top/case.py``
reads. ``level_lsb`` sets the converter level in LSB rms per channel (400
when absent). ``static_gains`` gives the magnitudes [rx][tx] of a static 2x2
channel that replaces the profile, with phases drawn from the seed and no
sample clock offset. With ``decisions`` set, every decision of the model's
output for the sector must be the point sent. A case without these keys is
generated exactly as before.

The ``weak_acquisition`` case has three lead symbols, so T1 is the fourth
symbol of the file. The timing units are released at about the first file
sample, and a lock by the first search starts the first window on T1 (the
model places it 8,069 samples after the release). A lock one period later
misses the first training pair, and the first data symbol found is then that
of the second frame. The limit of 886.9 us is derived as follows:

- The first data symbol of the first frame ends six periods (685.7 us) after
  the first file sample.
- Its latency is at most 201.2 us at 112 MHz (specification, budgets,
  Latency), and the bench measured about 134 us.
- The first data symbol of the second frame ends ten periods (1,142.9 us)
  after the first file sample, above the limit whatever its latency.

The limit holds at grade 8 only, and the case is in the grade 8 list. The
expected output fails in ``case.py`` as well if the model of sector A
acquires late, because the model then equalizes fewer data symbols than
were sent.

In the ``noise_first_symbol`` case the sectors are silent after their
release until their first symbol, and receiver noise is present from the
first file sample. With ``snr_db`` set, ``case.py`` adds the noise of a
static channel over the lead samples as well. The channels have the gains
0.9 and 0.85 on the diagonal and 0.2 and 0.25 across, the carrier offsets
are 0.1, -0.2 and 0 bin, and the case has three lead symbols and two frames.
At grade 8 the first take of each timing unit is decimator output 591 or
592, with 2,360 to 2,368 pattern pairs ahead of the file, so the release
lies about six baseband samples ahead of the first file sample. The lead
samples of 3,600, 5,500 and 7,400 therefore start the first symbols 3,606,
5,506 and 7,405 samples after the release, and the model locks each sector
on the last sample of its first symbol.

The case needs no option to require frame 0. ``case.py`` fails when the
model of a sector equalizes fewer data symbols than were sent, and with
``decisions`` set it fails on any wrong decision, so a frame 0 that the
model loses or decides wrongly fails the expected output before the RTL
runs. A frame 0 that the RTL alone loses fails the symbol and latency
checks. The case simulates about 2.0 ms.

The ``events`` case has N = 8 in every sector, five frames of 1,143 us, and
its sectors are offset by up to 1,811 samples. We size N from the worst case
of a restart, in symbol periods P (114.3 us) from the clock's return:

- 0.9 P until the monitor has seen the clock for 100 us and the capture has
  retrained,
- 3.2 P until the timing unit emits symbols after its reset (the timing
  unit's acquisition in the specification),
- up to one frame, N + 2 P, until the next training pair starts,
- 3 P for T1, T2 and the first data symbol, and about 1.5 P of latency to
  its last bin on the link.

The sum, N + 10.6 P, fits in two frames of 2 (N + 2) P only for N of 7 or
more. With N = 4 the ``clock_stop1`` and ``clock_stop2`` faults at their
frame phases gave 2.14 frames from the clock's return to the first symbol
on the link, so a shorter frame would fail the bound for reasons of the case
alone. The faults come at 1,900 to 2,500 us, within the second frame, and
the sector must be seen through a whole frame after it resumes, which five
frames allow.

A short case simulates about 2.3 ms and an ``events`` case about 4.7 ms, at
about 53 us of simulated time per second with six cases side by side.
``run.sh`` runs six cases at a time by default (``TOP_JOBS``).

Engine worst-case wait
^^^^^^^^^^^^^^^^^^^^^^

The estimate deadline is tightest when a sector's T2 waits longest in its
transform engine. Engine 0 serves A0, A1 and B0 and engine 1 serves B1, C0
and C1. Each engine reads its ready streams in round-robin order, from
stream 0 after reset. The last in that order of three streams that complete
on one cycle, or a stream that completes just after two others, is read
third, 4,098 cycles after its last sample (specification, Transform engines,
Schedule). A sector's T2 job needs the bins of both antennas, so each sector
reaches the worst wait under its own order of arrival:

- Sector A is third on engine 0 when B completes just ahead of it (B0, A0,
  A1).
- Sector B is third when it completes just after A (A0, A1, B0) or just
  after C (C0, C1, B1).
- Sector C is third on engine 1 when B completes just ahead of it or on the
  same cycle (B1, C0, C1).

No single alignment gives the worst wait to both A and B, so we use two
cases. Both keep the sectors of ``in_step_pedb_qam256`` and move them with
``lead_samples``, where one sample is 44.6 ns (4.4 cycles at 98.56 MHz). In
``in_step_pedb_qam256`` at +5 ppm the timing units take the last sample of
T2's window at 855.35, 859.72 and 864.01 us, because the converters leave
training at different times. From these times we chose the first lead
samples, and the runs of the cases set the last sample of each:

- ``worst_wait_bc`` (lead samples 196, 95 and 0), in which B completes 4 to
  11 cycles after A and C 4 to 9 cycles after B, over both grades and
  offsets.
- ``worst_wait_ac`` (lead samples 199, 95 and 0), in which A completes 2 to
  11 cycles after B and C 4 to 9 cycles after B.

Sector A's acquisition search starts inside a symbol whose peak does not
qualify, because the metric has not fallen to half since the search began,
so A locks on the next symbol's peak. On Pedestrian B that peak lies 4 to 5
samples earlier in its symbol (c of -1 to 0), which the lead of A allows
for. With A's lead four samples shorter in either case, A is read second
in ``worst_wait_ac`` (6,202 cycles at grade 8, +5 ppm) and B waits only
8,221 to 8,226 cycles in ``worst_wait_bc``.

The gaps must stay positive in every frame. The timing loop moves a
Pedestrian B window by one sample now and then, which changed a gap by up to
two samples between frames of the same run. The converters must also run at
one fixed offset, because the default converter clocks drift apart by up to
75 ppm plus their wander, so both cases are listed with ``+converter_ppm``.

The table gives the sectors at the worst wait in runs of ``tb/top/run.sh``
on the RTL of 4ae8c0c with the lead samples above. Cycles are counted from
the take of the last sample of T2's window.

.. list-table::
   :header-rows: 1

   * - Run
     - Sectors
     - Last bin of T2 (cycles)
     - W ready (cycles)
     - R1 worst (us)
     - Front end worst (ns)
   * - ``worst_wait_bc``, grade 7, +5 ppm
     - B, C
     - 8,246, 8,246
     - 21,834, 21,832
     - 216.6
     - 687
   * - ``worst_wait_bc``, grade 7, -5 ppm
     - B, C
     - 8,243, 8,246
     - 21,830, 21,832
     - 216.6
     - 676
   * - ``worst_wait_ac``, grade 7, +5 ppm
     - A, C
     - 8,245, 8,246
     - 21,831, 21,832
     - 216.4
     - 687
   * - ``worst_wait_ac``, grade 7, -5 ppm
     - A, C
     - 8,248, 8,246
     - 21,835, 21,832
     - 216.5
     - 676
   * - ``worst_wait_bc``, grade 8, +5 ppm
     - B, C
     - 8,246, 8,245
     - 21,835, 21,831
     - 190.0
     - 683
   * - ``worst_wait_ac``, grade 8, +5 ppm
     - A, C
     - 8,244, 8,245
     - 21,831, 21,831
     - 189.8
     - 683

Every check of these runs passed. We read the figures as follows:

- The wait reaches 8,248 cycles, against the 8,251 that the transform and
  timing sections derive and the 8,550 that the count of the estimate uses.
  A sector read second takes 6,202 cycles and one read first 4,154.
- W ready comes at most 21,835 cycles after the take, 313 cycles below the
  count's 22,148, which is about the 299 cycles by which the count's wait
  exceeds the derived one.
- The front end took at most 687 ns in the grade 7 runs and 683 ns in the
  grade 8 runs, against 2,533 and 2,309 ns. The FIFO hold of the
  bound's largest row did not meet T2's last sample in any run.
- R1 at the pins reached 216.6 us at 98.56 MHz, 12.0 us within the 228.6 us
  deadline, where the count and the front end bound leave 1.3 us. Most of
  the difference comes from the window. The timing unit takes the last
  sample of T2's window 545 to 568 cycles before it takes T2's last sample,
  because the window starts 128 - c samples into the prefix (Timing,
  frequency and prefix removal, Window and channel position). The count
  starts at the window's end, about 5 us before T2's last sample reaches the
  pins, and the bench measures R1 from the pins. The bench counts c of -1
  to 4 in both cases at 98.56 MHz and +5 and -5 ppm.

Timing peak at the window limit
"""""""""""""""""""""""""""""""

The other term of the deadline is the window. On a channel whose timing
peak falls 128 samples after the first path, the window ends on T2's last
sample and the count starts there. ``late_peak_ac`` puts both terms on
sectors A and C.

- The ``late_main`` profile of ``model/channel.py`` has a first path 10 dB
  below a main path 128 samples (5,714 ns) later. The prefix correlation
  peaks on the main path, so c = 128, and the spread of 128 samples is well
  within the 384 + c that the window covers.
- Each sector ends with 512 quiet samples (``tail_samples``), which pass
  through the channel. The last symbol's window ends on that symbol's own
  last sample, which the decimator's group delay holds back, and without
  the tail the model equalized only five of the six data symbols.
- The lead samples are 198, 96 and 0. A's window ends 1 to 11 cycles after
  B's and C's 9 to 15 cycles after B's, over both grades and both offsets,
  so A is read third on engine 0 and C third on engine 1. Since 2d600fd
  B's window ends one or two samples later than before (c of 129 to 130 in
  the first frame), and B's lead went from 98 to 96 so that A stays behind
  it in every frame.

The bench counts c as 128 less the takes from the end of T2's window to the
take of T2's last sample. Whether the peak falls on the take that carries
the main path's last sample or on the one before depends on the decimator's
phase, which is set by the number of pattern pairs. We chose the seeds with
the model at the counts that the converters deliver (A 2,372 and 2,360, C
2,360 and 2,367 at +5 and -5 ppm, the same at both grades). With the
acquisition of 2d600fd, C's former seed 521 gave c = 127 in the first frame
at -5 ppm. Seed 505 gives 128 in every frame at both counts, and over the
counts 2,357 to 2,370 the model misses 128 only at counts of 4m + 1. Sector
B gets 129 and then 128 at +5 ppm (2,362 pairs) and 130 and then 129 at -5
ppm (2,368 pairs), and is not held to the lag. On other seeds of the
profile the model placed the acquisition peak 119 to 136 samples behind the
first path, and beyond 128 the vote loop moved the window back one sample
per frame, so the seeds must not change without a new look at c.

.. list-table::
   :header-rows: 1

   * - Run
     - c of A, C
     - Last bin of T2 (cycles)
     - W ready (cycles)
     - R1 worst (us)
     - Front end worst (ns)
   * - grade 7, +5 ppm
     - 128, 128
     - 8,245, 8,241
     - 21,832, 21,828
     - 222.2
     - 675
   * - grade 7, -5 ppm
     - 128, 128
     - 8,248, 8,241
     - 21,836, 21,829
     - 222.2
     - 663
   * - grade 8, +5 ppm
     - 128, 128
     - 8,244, 8,240
     - 21,832, 21,827
     - 195.6
     - 669
   * - grade 8, -5 ppm
     - 128, 128
     - 8,249, 8,241
     - 21,837, 21,828
     - 195.6
     - 659

The table comes from runs of ``tb/top/run.sh`` on the RTL of 4ae8c0c with
the lead samples and seeds above. Every check of these runs passed, bit for
bit in every sector. In both named sectors T2's last sample was taken on the
cycle of the window end's take, where Pedestrian B at 98.56 MHz took it 545
to 568 cycles later. The wait and W ready match the Pedestrian B cases, so
the window alone moves R1, from 216.6 to 222.2 us at 98.56 MHz. That leaves
6.4 us, where the count and the front end bound leave 1.3 us. Of the
difference, 3.2 us is the count's pessimism (312 cycles) and 1.9 us the
bound's (2,533 ns against at most 675 ns). The grade 8 list runs the case
at +5 ppm only.

``worst_wait_ac+converter_ppm=5+wait_sectors=5+peak_lag=128+lag_sectors=5``
at grade 8 fails the lag check on A (c of -1 to 0) and C (-1 to 0) and
passes every other check (run on 4ae8c0c with the lead samples above).

Converter faults
^^^^^^^^^^^^^^^^

Each converter model can inject one fault of each kind, selected by a plusarg
that ends in the converter index k (``+clock_stop1=1200:20`` stops converter
1). Times are simulation times in us. When a fault takes effect the model
prints one line ``EVENT <ps> <name> <k> [detail]`` with the time in integer
picoseconds. A plusarg that does not parse stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Events
     - At the pins
   * - ``+clock_stop<k>=<start>:<length>``
     - ``clock_stop``, ``clock_start``
     - DCO, FCO and the lanes are held low from the first word boundary at or
       after the start until the first word boundary at least the length
       later
   * - ``+dco_stop<k>=<start>:<length>``
     - ``dco_stop``, ``dco_start``
     - DCO is held low over the same span, counted in whole DCO cycles from
       the first rising edge at or after the start. FCO and the lanes run on
   * - ``+dco_skip<k>=<time>``
     - ``dco_skip``
     - the first DCO cycle that would rise at or after the time is left out,
       so DCO stays low for three bit periods (the lost cycle of review row
       S4)
   * - ``+lane_errors<k>=<lane>:<start>:<bits>``
     - ``lane_errors`` with ``<lane> <bits>``
     - the next ``<bits>`` bits of the lane from the first bit that starts at
       or after the start are inverted
   * - ``+lane_slip<k>=<lane>:<time>``
     - ``lane_slip`` with ``<lane>``
     - from the first bit that starts at or after the time, the lane repeats
       its previous bit once and stays one bit late for the rest of the run
   * - ``+lane_lag<k>=<l1>:<l2>:<l3>``
     - none
     - lane 0 is three bits late against the bit and frame clocks for the
       whole run, and lanes 1 to 3 are later than lane 0 by their lags. A
       lag is -2 to 3 bits, and a negative lag makes the lane early. The
       send times stay those of the clock grid, so a word reaches the pins
       up to 6 bits (11 ns) after the time from which the latency and front
       end checks count

Lane 0 and 1 carry the high and low halves of channel 0, lanes 2 and 3 those
of channel 1. Lane faults act only on bits that reach the pins.

The converter keeps sampling while its clocks are stopped. The file words of
a clock stop are taken but not sent, so after the return the pins carry the
same words at the same times as without the fault. Once the clocks have
stopped, the pattern of a retrain also replaces file words instead of
delaying the file, and each new entry into the test mode counts as a pattern
request. ``sent_ps`` stays zero for a sample that never reached the pins. The
DCO faults and the lane faults leave the words and their send times as they
are.

Bench models
^^^^^^^^^^^^

``tb/top/run_bfm.sh`` checks the bench models before they judge the design.
The decoder reads a lane stream that ``model/link.py`` serialized from random
symbols of three sectors with idle groups between the cells, and must rebuild
every symbol. The same stream with one bit inverted inside a cell must give
a CRC failure and a failed symbol, and a stream with one cell left out must
give one missing cell where gaps are allowed and a failed symbol where not. The converter model is sampled on every
bit clock edge and ``model/converter.py`` recovers the words, which must be
pattern words and then the file, once with ``+train_probe`` and once with the
test mode written over the configuration port (with a cut frame in between
that must change nothing). The measured clock must span its offset and
drift, and a file with one sample changed must be refused.

Every converter fault is then run once on converter 0 with the test mode set
over the configuration port, and its pin changes are compared with a clean
run of the same file, which fixes the bit and word grid:

- ``clock_stop``: the pins match before the stop, make no change and are low
  while stopped for the length plus less than one word, and after the return
  match the clean run, with pattern words in one block where a retrain
  followed (``+retrain_us``, two pattern requests). Exactly the samples of the
  stopped and replaced words have no send time.
- ``dco_stop`` and ``dco_skip``: FCO, the lanes and the send times match, and
  DCO lacks exactly the clean edges from the stop to the return (two edges
  for a skip) and no other.
- ``lane_errors`` and ``lane_slip``: every other pin matches, the lane
  changes only at bit starts, and sampled at the clean bit centres it differs
  in exactly the given bits, or equals the clean lane one bit late from the
  slip on.
- ``lane_lag``: DCO, FCO and the send times match, and each lane sampled at
  the clean bit centres equals the clean lane 3 + lag bits late.

Each check must also refuse its run when told of a fault one step off (one
bit more, another lane, another length or time) and when one lane 3 level
late in the run has been changed, and the model must refuse lane 4.

Unit benches
------------

Timing unit
^^^^^^^^^^^

The model tests of ``tests/model/test_timing.py`` and the RTL bench
``tb/timing/run.sh`` are described in the specification (Timing, frequency
and prefix removal, Verification). The tests below add acquisition when
receiver noise is present before a subscriber's first symbol. In each, the
subscriber is silent ahead of its first symbol while independent white noise
is on both channels, and it sends at 400 LSB rms per part. The first symbol,
a data symbol, is followed by two data symbols and frames of T1, T2 and two
data symbols. The static channel has the gains 0.9 and 0.85 on the diagonal
and 0.2 and 0.25 across, with random phases.

.. list-table::
   :header-rows: 1

   * - Test
     - Input
   * - ``test_first_symbol_after_noise_static``
     - static channel, noise of 41.2 LSB rms per part with the first symbol
       starting 3,203 to 7,874 samples after the release (six cases), and of
       29.2 LSB rms (three cases)
   * - ``test_first_symbol_after_noise_carrier_offset``
     - static channel, 41.2 LSB rms, carrier offset of 0.2 bin
   * - ``test_first_symbol_after_noise_pedestrian_b``
     - Pedestrian B, 41.2 LSB rms, three seeds
   * - ``test_reacquisition_after_noise``
     - static channel, 41.2 LSB rms throughout. A first subscriber stops and
       lock is lost on the noise, and a second one starts 4,000 samples after
       the search that follows the loss opens

Each test requires exactly one lock and no loss of lock (in the last test
one loss and one lock after it), and the lock must be taken on the first
symbol's last sample:

- The peak must lie within 4 samples of that sample on the static channel,
  and within 47 samples of the first path's last sample on Pedestrian B.
- The carrier estimate loaded at the lock must be within 0.005 bin (328
  units of 2^-16 bin) of the offset. Its rms error is about 0.0005 bin at
  41.2 LSB rms.
- The first window must start 2,945 samples after the peak, on the second
  symbol after the first, and every later window on the next symbol, 128
  +-4 samples ahead of its useful part. On Pedestrian B it must be within 47
  samples of 128 and at least 8 samples clear of the neighbouring symbols.
- Every emitted training pair must take effect, except in the last test.

Case 11 of ``tb/timing/run.sh`` runs such an input through the RTL at 55%
offered: the static channel, 41.2 LSB rms of noise per part, the first
symbol starting 6,097 samples after the release and three frames with
N = 2. Its stimulus is refused unless the model locks once and keeps the
lock, on a peak within 4 samples of the first symbol's last sample, with at
least three tracked peak errors of at most 12 samples. The RTL must then
match the model word for word, with the same ``relock`` counts.

Transform engine
^^^^^^^^^^^^^^^^

``tb/unit_fft`` drives one ``fft_engine`` with three streams in step, as the
timing units of two sectors write them at 112 MHz. Every symbol is 2,048
samples after a 512-sample gap, one sample per 5-cycle slot at a random cycle
of the slot, and the last sample of all three streams falls on one cycle. The
samples are Gaussian at the nominal 566 LSB rms, some symbols at twice that.
When stream 2's transform of symbol 2 has sent 700 bins the bench raises that
stream's sector reset for 40 cycles and mutes the stream until its next first
sample.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - bins
     - index and value of every bin against ``model/fft.py``, in output
       order, ``bin_first`` and ``bin_last`` in place, tag and stream constant
   * - completeness
     - every symbol written in full and not reset is transformed in full
   * - sector reset
     - the stopped transform sends no bin later than two cycles after the
       reset, has no ``bin_last``, and ``drop_count`` counts it on its stream
       alone
   * - schedule
     - last sample to last bin at most 8,261 cycles
   * - buffer
     - high-water mark at most 2,356 (2,355 plus one for the slot jitter), no
       overflow, no framing error

Tracking unit
^^^^^^^^^^^^^

``tb/unit_tracker`` drives one ``tracker`` as the engines, the estimator and
the link would, one transform per symbol period of 12,800 cycles. The second
antenna starts up to 3,000 cycles after the first. Each classification comes
1 to 60 cycles after the later ``bin_last``. The estimator side takes the
grant, writes random scratch words, reads every eighth back, writes the final
H and raises ``est_done``. While the final H goes in, the word written eight
bins earlier is read back on the same cycles, as the interface allows. Every
driver changes its signals after a falling edge, because Verilator runs a
non-blocking assignment in an initial block as a blocking one. The channel is a smooth random 2x2 channel per
bin at 32 dB SNR, 16-QAM, and the data symbols carry a carrier residue of
0.004 bin per symbol period and an 8 ppm sample-clock offset, both growing
from the training on. ``eq_ready`` is random at 100, 20, 50 and 70%.

Two frames run normally. In the third the estimator holds the grant while
three data symbols arrive, so two wait for W and the third finds no free
slot. The model sees the same order of store events.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - output
     - every header and bin word against ``model/tracker.py``, ``eq_first``
       and ``eq_last`` in place
   * - hold
     - an offered word does not change or go away until it is taken
   * - H store
     - scratch and final words read back two cycles after ``est_re``
   * - grant
     - ``est_gnt`` is not high two cycles after ``est_req`` fell
   * - overrun
     - ``overrun_count`` is 1 after the one symbol dropped
   * - R5
     - the generator stops unless the model's worst symbol EVM is below
       -20 dB with pilot correction and at least 6 dB worse without it
       (-32.3 dB and -16.9 dB), so a bit-exact output shows that the RTL
       removes both offsets

This bench asserts ``rst`` only at power-up. Resets in an inversion pass
are run by ``tb/tracker/run.sh``, the RTL bench of the specification
(Tracking, inversion and equalizer, Verification). Its inversion-reset stimulus asserts
``sector_rst`` and its unit-reset stimulus asserts the unit's own ``rst``,
each at four points of the pass:

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Reset, cycles after ``est_done``
     - W words written before the reset
     - After the reset
   * - inversion reset (seed 5)
     - ``sector_rst`` at 60, 1,600, 3,100, 3,200
     - 0, 730, 1,480, 1,530
     - next pass 1,536 of 1,536 words equal, 10,760 data words equal
   * - unit reset (seed 6)
     - ``rst`` at 20, 1,000, 3,150, 3,211
     - 0, 430, 1,504, 1,535
     - ``pair_pass`` and the X26 and X35 counters zero at each of the 5
       reset ends, next pass 1,536 of 1,536 words equal, 10,760 data words
       equal

The last unit reset falls between the even and the odd W write of the final
pair. A planted ``rst`` left out of the unit's reset fails the unit-reset run
and passes the four other stimuli of the script (run by hand, the script
runs the plant on the unit-reset stimulus only), so only this stimulus
covers the ``rst`` input of the unit.

Multiplier cell
^^^^^^^^^^^^^^^

``tb/dsp/run.sh`` synthesizes ``dsp_mult`` for each of the seven parameter
sets the RTL uses, checks that the netlist is one MULT18X18D and nothing else,
and compares it, simulated with ``sim/gate/MULT18X18D.v``, with the
behavioural branch on every cycle. The operands are random with corner
values, a window of most negative times most negative, and random enable
phases. The bench fails with the product register removed or on the wrong
clock enable.

Register file
^^^^^^^^^^^^^

``tb/regs`` connects ``regs``, ``host_spi``, ``reset_ctrl``, ``capture_seq``
and ``cfg_bus`` as ``host_top`` does, with its own proc, link gear, word and
bit clocks and the gear clocks divided as in ``tb/host``. The bench drives the
access port of ``regs`` from the falling ctrl edge, so an access lands in the
ctrl cycle it chooses, and uses ``host_spi`` for the checks that need the
status byte. A second ``regs`` on the same inputs reads ``CLOCK_STATUS`` in
every cycle, which gives the proc, link gear and converter levels as the
register file reads them (bits 11, 12 and 8 + k). The sector level is not
readable, so the bench takes it from ``sector_in_reset`` of ``reset_ctrl``.

Every status and counter source is a 16-bit field of an epoch in bits 15:12
and a count. The epoch counts the resets of the field's domain, so a word
sampled before the last reset is seen at once.

Each reset is run once to find its rise and fall in cycles from the write
that requests it. Proc, link gear, converter k and ctrl are reset through
``DOMAIN_RESET``, a sector through ``SECTOR_RESET`` or its enable bit,
written and cleared 40 cycles apart. Every trial then repeats the reset with
one access in one cycle and checks that the level read as planned around it.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - reset slots
     - a read or a write of each register that the interface note lists for
       the reset, in the cycle before the level rises, the first cycle in
       which it reads 1, the last cycle in which it reads 1 and the first in
       which it reads 0, answered, busy, accepted or refused as the note's
       table gives. After a write the readback and the setting in proc must
       match. Copies are also read one and two cycles after the rise
   * - fresh copies
     - the first answer after the reset carries the epoch of that reset
   * - capture restart
     - ``CAPTURE_STATUS`` in the first cycle after a converter reset has bits
       31:16, 30:29 and 7:0 zero, bit 30 set in the next cycle and bits 15:8
       one more. A converter reset while the sequencer's test-mode write is
       on the bus must restart from the first entry write
   * - port writes at a proc reset
     - ``SECTOR_CONTROL`` and ``LINK_CONTROL`` written through the port,
       landing from the cycle before bit 11 reads 1 to the fourth cycle in
       which it does. Only the first is accepted, the others are ``BUSY`` and
       report ``REFUSED`` at the next status command, and readback and proc
       keep the earlier word
   * - read ahead
     - a one-word read of ``LINK_CUTS``, one cut in its status byte and a
       read of 0x000B cut before its status byte leave ``UNMAPPED`` clear. A
       two-word read from ``LINK_CUTS``, and one cut after the first nibble
       of the second status byte, set it
   * - clock events
     - converter 1 stopped in normal output, in its capture training, in the
       100 us wait and in the edge clock restart steps sets ``INT_STATUS``
       bit 1 each time. A bit clock missing for the check at the end of the
       restart raises neither bit, and neither do converter 2 held stopped
       from power-on and converter 1 stopped for 60 us after a loss.
       ``INT_STATUS`` bit 4 must rise one cycle after ``CLOCK_STATUS`` bit 3
   * - power-on hold
     - from the first cycle after power-on until converter k is first trained,
       the soft reset of sector k is asserted, and it is released from the
       second cycle after. ``CAPTURE_STATUS``, ``SECTOR_STATUS`` and
       ``STORE_OVERRUNS`` of every sector are read in turn from the first
       cycle that the port answers. Both copies must be ``BUSY`` in every
       read before ``CAPTURE_STATUS`` bit 29 is seen, answer within 90 cycles
       (2 us) after it, and stay answered. Reads with the converter clock
       good but the converter not yet trained must have been made

The bench cuts the 100 us wait to 1,000 ctrl cycles and stretches every
restart step to 128 cycles. A word clock stopped 1.5 us into the steps is
therefore found gone, after 256 silent cycles, before the five steps end at
645 cycles. Direct accesses show a refused write as ``BUSY`` at the access
port, so ``REFUSED`` at the status command is checked only for the port
writes. The run simulates about 3.1 ms and takes under a minute with its
build.

``tests/flow/test_clock_good.py`` synthesizes ``reset_ctrl`` alone with
``synth_ecp5`` and requires every ``clock_good`` bit to be the Q pin of a
``TRELLIS_FF``. The same check must refuse a small module whose output is a
state compare.

Capture lanes
^^^^^^^^^^^^^

``tb/frontend/run_lanes.sh`` drives one ``capture`` unit alone for 3,000
words of the front-end stimulus, with the bit clock and the configuration
delay of ``tb_frontend``. Each lane is delayed by whole bits: all four by a
common delay against the bit and frame clocks, and lanes 1 to 3 by their lag
against lane 0 on top. ``check_lanes.py`` requires pattern pairs, then one
run of the stimulus bit for bit to within 24 words of its end, and no other
pair, so a lane taken from a neighbouring sample fails. The bench requires
``aligned`` to rise once and stay high, ``train_req`` low at the end and no
slip counted. Before the cases the checker must refuse a capture whose
lane 2 comes from the next sample. The unit has no port for its offsets in
the interface note, so the offsets and bit 28 are checked through
``CAPTURE_STATUS`` at the top level (``short_qpsk+lane_lag0=3:-2:1+lane_lag1=-1:2:0``).

.. list-table::
   :header-rows: 1

   * - Case
     - Lags of lanes 1 to 3, bits
     - Skews against lane 0
     - Common delay, bits
   * - ``skew_a``
     - 3, -2, 1
     - -3, +2, -1
     - 3
   * - ``skew_b``
     - -1, 2, 0
     - +1, -2, 0
     - 4
   * - ``equal``
     - 0, 0, 0
     - 0
     - 0
   * - ``equal_late``
     - 0, 0, 0
     - 0
     - 5

A lane three bits early (skew +3) is outside the range of the interface
note, which promises nothing for it. ``run_lanes.sh out_of_range:+lag1=-3``
runs it by hand and is not part of ``tb/frontend/run.sh``. The script takes
about 15 s with its build.

Capture sequencer resets
^^^^^^^^^^^^^^^^^^^^^^^^

``tb/sequencer/run.sh`` puts a 16-cycle converter reset into a sequencer
transfer twice: into the third entry write (0x00D: 0x08) to converter 1 and
into the first exit write (0x00D: 0x00) to converter 0. Each reset ends while
its transfer is still on the bus.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - first cycle after the reset
     - ``training`` and ``trained`` of the converter low
   * - writes
     - the next four writes to the converter after the one on the bus are
       0x019: 0x80, 0x01A: 0xE3, 0x00D: 0x08, 0x0FF: 0x01
   * - training
     - ``training`` set from the first of them, and ``retrain_count`` one
       more than before the reset
   * - recovery
     - the converter trained and in normal output within 400 us

The two cases add about 1 ms of simulated time, under a second of run time.

Netlist rewrite
---------------

``tests/flow`` (``make test-flow``) synthesizes ``tests/cases/chain_ends.sv``,
a set of adders, subtractors and compares of odd and even widths, rewrites its
carry chains with ``flow/chain_ends.py`` and proves the result equal to the
synthesized netlist with ``flow/chain_equiv.py``. It also checks that the
rewrite saves LUT slots at pack, and that both the pass's own check and the
proof fail when a rewritten carry is wrong. ``make chain-equiv`` runs the
same proof on the whole image, which takes about an hour.

Pin settings
------------

``tests/flow/test_pin_settings.py`` writes a shell of ``darter_top`` with the
real port list and one path through every pin, then synthesizes, places,
routes and packs it with the generated grade 8 constraints, leaving out the
clock lines. It reads the configuration text back and checks that every
LVCMOS33 pin has its base type and the ``DRIVE``, ``SLEWRATE`` and
``PULLMODE`` of the constraints, and that each bank with an output has the
VCCIO of the bank table. A drive of 2 mA passes nextpnr and is refused by
ecppack, which the test also runs.

Place and route stages
----------------------

Placement and routing run as two make stages, each in a folder named by the
content of its inputs. ``flow/place.sh`` packs and places one seed and writes
the placed netlist into ``build/place``, and ``flow/pnr.sh`` routes that
netlist at the same seed, writes the reports and packs the bitstream into
``build/pnr``. A placement therefore survives a routing run that is cut short,
and ``make place`` places the four release seeds ahead of a release.

The placed netlist no longer holds the LPF's clock nets under their own names,
nor the constraints that packing derives for the PLL and edge clock outputs.
``flow/route_clocks.py`` reads them from the placement log and sets each
again, on the net that packing made of it, before routing starts. A net that
cannot be found stops the routing run. ``flow/pnr_report.py`` then fails a run
whose routed clocks or targets differ from those of the placement timing
report. ``tests/flow`` runs both stages on a small case and fails a run with a
missing placement log, with a placement whose clocks differ from the routing's
and with a failed placement. Note that a routing run from a stored placement
is not the same as one that follows placement in one process. On a test
design of two counters and a PLL (not kept in the tree), seed 1 placed the
same cells in both, and its input clock routed to 149.9 MHz in one process
and 147.1 MHz from the stored placement.

Results
-------

The figures below come from the RTL at commit c106983, run with
``tb/top/run.sh build/lead/top1`` (the four default cases, two at a time) and
``tb/top/coverage.sh build/lead/cov 90``.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
     - R1 worst, T2 last sample to W ready
     - Latency worst, last sample to last bin on the link
   * - ``in_step_pedb_qam256``
     - 37 passed, 0 failed, 6 symbols per sector bit for bit
     - 213.0 us (limit 228.6 us)
     - 174.6 us over 18 symbols (limit 457.1 us)
   * - ``short_qpsk``
     - 37 passed, 0 failed
     - 210.5 us
     - 160.8 us over 24 symbols
   * - ``short_pedb_qam256``
     - 37 passed, 0 failed
     - 210.5 us
     - 162.5 us over 21 symbols
   * - ``short_qpsk+ctrl_reset_us=900``
     - 40 passed, 0 failed, register readback after the ctrl reset matches
     - 210.5 us
     - 160.8 us over 24 symbols

In every case the sample drop counters, the link drop counters and the
store overrun counters read zero over the host port, the estimator's 13,824
H reads per sector return the word written, and no H write falls in a data
symbol's reads. The first data symbol of a frame takes 161 to 175 us and the
others 127 to 139 us. Line coverage of the RTL by ``short_qpsk`` is 92.6% of
3,391 line points at c106983, 92.7% of 3,400 at f95399d, 92.6% of 3,575 at
9e791b9 and 92.8% of 3,574 at 7da2624. Files whose lines carry no Verilator coverage point
(``reset_sync``, ``link_crc`` and the wrappers) are left out of the total.

.. list-table::
   :header-rows: 1

   * - Command
     - Result at c106983
   * - ``tb/top/run_bfm.sh``
     - pass: cells rebuilt, an inverted bit, a missing cell and a changed
       sample caught
   * - ``tb/unit_fft/run.sh``
     - pass, 7 checks: bins bit for bit, worst latency 8,237 cycles,
       high-water mark 2,356
   * - ``tb/unit_tracker/run.sh``
     - pass, 6 checks: all symbols bit for bit with random back-pressure and
       both offsets, including those held while the grant was held

Fault cases
^^^^^^^^^^^

The figures below come from the top-level run of ``make release`` at
e5d6c7d (``tb/top/run.sh``, six cases at a time). The resume time is that of
``resume.py``, from the return of the converter's clock, or from the end of
the reset, or from the fault when the sector is not reset, to the sector's
first symbol on the link, in frames of N + 2 = 10 symbols (1,143 us).

.. list-table::
   :header-rows: 1

   * - Case
     - Bench, ``resume.py``
     - Figures
   * - ``events+proc_reset_us=1900``
     - 36 passed, 9 passed
     - sectors resume after 1.32, 1.34 and 1.40 frames. A ``CELLS_SENT``
       read after the reset reads zero, and a ``SECTOR_CONTROL`` write is
       taken
   * - ``events+link_reset_us=1900``
     - 43 passed
     - two alignment locks, no cell lost, all 120 symbols bit for bit
   * - ``events+converter_reset1=1900``
     - 41 passed, 2 passed
     - one retraining, 2,012 file pairs skipped, sector 1 resumes after
       0.01 frames
   * - ``events+sector_reset2=1900:20``
     - 41 passed, 3 passed
     - sector 2 resumes after 1.39 frames
   * - ``events+clock_stop0=1900:30``
     - 42 passed, 3 passed
     - read in the first cycle out of reset (busy), sector 0 resumes 1.29
       frames after its clock returns
   * - ``events+clock_stop1=2200:45``
     - 42 passed, 3 passed
     - read in the first cycle (answered), 1.05 frames
   * - ``events+clock_stop2=2500:20``
     - 42 passed, 3 passed
     - write in the first cycle (taken), 0.86 frames
   * - ``events+dco_stop0=1900:30``
     - 42 passed, 3 passed
     - the lost bit clock is detected and sector 0 held in reset, read in
       the first cycle (busy), 1.31 frames after the bit clock returns
   * - ``events+dco_skip1=1900``
     - 39 passed, 2 passed
     - 14 wrong pairs inside the window (the front-end bench saw 15 or
       16), one retraining, sector 1 resumes after 0.02 frames
   * - ``events+lane_errors2=1:1900:200``
     - 39 passed, 2 passed
     - 34 wrong pairs, no retraining, output equal to the model on the
       pairs taken
   * - ``events+lane_slip0=2:1900``
     - 39 passed, 2 passed
     - the slip is not detected, 372,996 wrong pairs after it, sector 0
       delivers nothing after it and its symbols before it are bit for bit
   * - ``events+lane_slip0=2:1900+converter_reset0=2100``
     - passes
     - the converter reset retrains every lane on its own offset, lane 2
       one bit from the others with bit 28 set, and sector 0 resumes 1.10
       frames after its reset ends; sectors 1 and 2 bit for bit
   * - ``in_step_pedb_qam256+link_disable=1180:30``
     - 42 passed
     - 45 cells not received and 45 counted in ``LINK_STATUS``, none cut
   * - ``short_veha_qam256``
     - 41 passed
     - 21 symbols bit for bit, latency 152.2 us worst

The four cases without faults give the same R1 and latency figures as
before. The sectors that no fault touches stay bit for bit in every case.
The ``RATE`` lines show 1.05 to 1.43 Gb/s over these short runs, in which
the link idles between bursts. The full-length run gives the rate at N = 46.

The reset accesses that the port can reach come 70 ctrl cycles (proc, link
gear, converter) and 87 cycles (sector) after the first cycle out of reset
(KI-FIRST-CYCLE).

Each check added here was run once on a bad input and failed: ``CELLS_SENT``,
``LINK_CUTS``, the ``link_enable`` drop count and the access after a proc
reset compared with a value one off, the pattern requests with one more
expected, the lane error window closed before the burst and the retraining
window closed at the fault (34 and 233,681 wrong pairs), the first-cycle
read placed one cycle late, the ``RATE`` line left out, the fault cases run
without the converter faults in the model (no event line) and without
``resume.py``. On the RTL before the gear-clock monitor,
``events+dco_stop0`` failed, because the sector was never held in reset.

Faults found
^^^^^^^^^^^^

- A slip of one lane by one bit is not detected until the next training.
  The slip monitor watches the word clock against the gear clock, which a
  lane slip leaves alone, so the capture keeps the old offset on that lane
  and the sector delivers no symbol for the rest of the run
  (``events+lane_slip0``). Since each lane trains its own offset, a
  converter reset recovers the lane. Sector 0 first resumed 2.13 frames
  after the reset ends, because its timing unit locked on the pattern pairs
  of the retraining. The sector is now held until its converter is trained
  again, and it resumes after 1.10 frames
  (``events+lane_slip0=2:1900+converter_reset0=2100``).
- A bit clock lost with the frame clock running does not reset the sector
  (``events+dco_stop0``), as the front-end limits already say.
- A read of ``LINK_CUTS`` (0x0A) alone set ``UNMAPPED`` in the next status
  command, because the port read ahead into 0x0B for a second word that the
  host never clocks out. A read word now counts only once the host has
  clocked in the first nibble of its status byte. The bench still judges
  its writes by ``REFUSED`` alone.

- The timing unit holds its input for about 160 cycles at each search end,
  but the sample FIFO of 16 words covered only 52 cycles at 89.6 MHz. Every
  sector dropped 345 to 405 pairs and lost its symbol timing. The FIFO is now
  64 deep and the drop counters read zero.
- The tracking unit had one H store address, and the top level chose the
  write address whenever ``est_we`` was high, against the separate read port
  of the interface note. The tracking unit now has ``est_raddr``.
- R1 has 7% margin at 112 MHz (213.0 us measured). At 89.6 MHz the same
  cycle counts give about 279 us, above the 228.6 us deadline.
- The expected files of ``model/stimulus.py`` assume that the decimators
  start with the first sample of the converter file, which the capture does
  not do (see the stimulus section).

Review faults
-------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Covered by
     - State
   * - R1
     - top level, three sectors in step, 112 MHz
     - passes, 213.0 us worst
   * - R3
     - top level, proc, link gear, converter and sector resets in
       mid-traffic (``events+proc_reset_us``, ``+link_reset_us``,
       ``+converter_reset1``, ``+sector_reset2``)
     - passes in this run, cells lost counted, none repeated
   * - R4
     - not covered: the processing clock cannot be set to 89.6 MHz from the
       bench
     - open
   * - R5
     - ``tb/unit_tracker``
     - passes
   * - R7
     - top level, ``+ctrl_reset_us``
     - passes, every symbol bit for bit around a ctrl reset at 900 us
   * - R9
     - top level, drop counters over the host port, three sectors in step,
       N = 46 in ``product_n46``, and ``link_enable`` low with the three
       sectors in step
     - counters zero in every default case without a fault, the link drop
       count equal to the cells not received with ``link_enable`` low
       (``product_n46`` not rerun)
   * - R10
     - top level, assertion compiled in and a bench monitor
     - does not fire
   * - S4
     - top level, ``events+dco_skip1``
     - passes in this run, the capture retrains and the sector resumes

Requirements
------------

.. list-table::
   :header-rows: 1

   * - Requirement
     - Covered by
     - State in this run
   * - each domain reset alone in mid-traffic, and an access in the first
       cycle after it ends
     - ``events`` cases with proc, link gear, converter and sector resets,
       and the first-cycle accesses after clock restarts
     - every reset passes. The first cycle is reached after clock restarts
       only, the host-requested resets end before the port can make a
       second access (section "Faults and resets")
   * - a converter that loses its clock takes down only its own sector,
       which resumes within two frames of the clock's return, and the other
       sectors drop no symbol
     - ``events+clock_stop0``, ``clock_stop1``, ``clock_stop2``,
       ``dco_stop0``
     - all four pass, first symbol 1.29, 1.05, 0.86 and 1.31 frames after
       the clock's return, with N = 8
   * - stalls, errors, resets and drifting clocks in the CI run
     - the default list, converter clocks drifting in every case
     - passes, the lane slip with a retraining converter reset included
   * - Pedestrian B and Vehicular A at 256-QAM bit for bit at the top level
     - ``short_pedb_qam256``, ``in_step_pedb_qam256``, ``short_veha_qam256``
     - passes

Not covered
-----------

- At the top level, an access in the first ctrl cycle after a reset
  requested over the host port, which the port's own speed rules out
  (section "Faults and resets"). The first-cycle access is made there after
  the clock restarts only. ``tb/regs`` makes it at the access port of
  ``regs`` for every reset.
- The two-frame bound with N = 46, and a clock loss during a restart.
- ``product_n46`` is not in the default list, because it takes about 17 ms
  of simulated time and 6 minutes. It runs in ``make full-length``, part of
  ``make release``.
- R1 and the latency bound at 89.6 MHz.
- A link gear reset while a cell is on the wire is in ``+link_reset_cells``,
  which is not in the default list (``short_qpsk+link_reset_cells=100``
  passed once in this run, 6 cells missing and 6 counted as dropped).
  ``+link_reset_us=1900`` falls between bursts, so no cell is lost there.
- Quad-SPI bursts at the top level (the host bench covers them), register
  reads during traffic other than those above,
  configuration-bus reads and the interrupt.
- The converter model does not answer configuration reads.
