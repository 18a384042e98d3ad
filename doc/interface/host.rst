Host port
---------

The host reaches the register file over a quad-SPI port on the top banks.
The port runs on the ctrl clock (44.8 MHz) and oversamples ``qspi_sck``, so
SCK is limited to 5 MHz (the budget is in the specification). Every
transaction is SPI mode 0: the host drives a nibble on ``qspi_io[3:0]``
while SCK is low and both sides sample on the rising edge, most significant
nibble first.

Transactions
^^^^^^^^^^^^

A transaction starts when ``qspi_cs_n`` falls and ends when it rises. All
phases use the four data lines. Addresses count 32-bit words.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Phases after the command byte
   * - Write
     - 0x02
     - 16-bit address, then 32-bit words, each written to the next address
   * - Read
     - 0x0B
     - 16-bit address, 2 dummy SCK cycles, then per word an 8-bit status and
       32-bit data, from consecutive addresses
   * - Status
     - 0x05
     - 2 dummy SCK cycles, then the 8-bit status, repeated

The host releases the data lines after the last address nibble (or after the
command byte of a status read). The port drives them from the falling edge
that ends the second dummy cycle until ``qspi_cs_n`` rises. A word of a write
takes effect on the rising edge of its last nibble. A burst may be cut at any
nibble, and only complete words are written. An unknown command is ignored to
the end of its transaction, as is a transaction that was already open when a
ctrl reset ended. After a write that sets ``DOMAIN_RESET`` bit 0, the host
keeps ``qspi_cs_n`` high for at least 0.6 us; a transaction opened earlier is
ignored.

Status byte
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - the logic behind this address is in reset, or its last transfer has
       not finished; read data is zero
   * - 1
     - ``UNMAPPED``
     - no register at this address; read data is zero. In the status
       command, an unmapped access since the last status command
   * - 2
     - ``REFUSED``
     - a write since the last status command was dropped, because it was
       busy or unmapped
   * - 7:3
     - zero
     - always zero from a running port

The status command clears ``REFUSED`` and ``UNMAPPED``. A read fetches the
word of the next address while the current one is shifted out. A read word
counts as an access, for ``UNMAPPED`` and for any other effect, only once the
host has clocked in the first nibble of its status byte, on the rising SCK
edge after the port drives it. The port drives that nibble from the falling
edge that ends the word before, so a word fetched ahead and never shifted
out, because ``qspi_cs_n`` rose first, leaves no trace. While the ctrl domain
is in reset the port does not drive the data lines, and the pull-ups make
every status read as 0xFF. A host treats any status with bits 7:3 set as
"port not answering" and retries.

Registers
^^^^^^^^^

Sector k (0 to 2) has its registers at 0x10 × (k + 1). Fields not listed read
as zero and ignore writes. The reset column gives the domain whose reset
returns the field to its default. Fields on the power-on reset keep their
value through a ctrl reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ``ID``
     - R
     - 0x44524551
     - none
   * - 0x01
     - ``VERSION``
     - R
     - 0x00010000
     - none
   * - 0x02
     - ``INT_STATUS``
     - R, write 1 to clear
     - 2:0 converter clock lost, 5:3 converter clock restored,
       6 configuration bus transfer done (section "Converter clock events")
     - ctrl
   * - 0x03
     - ``INT_ENABLE``
     - RW
     - 6:0, one bit per ``INT_STATUS`` bit; ``host_irq_n`` is low while any
       enabled bit is set
     - ctrl
   * - 0x04
     - ``CLOCK_STATUS``
     - R
     - 0 proc PLL locked, 1 link PLL locked, 4:2 converter word and bit clocks good,
       10:8 converter domain in reset, 11 proc in reset, 12 link in reset
     - none
   * - 0x05
     - ``DOMAIN_RESET``
     - W
     - 0 ctrl, 1 proc, 2 link gear, 6:4 converter k; writing 1 resets that
       domain for 16 ctrl cycles
     - none
   * - 0x06
     - ``LINK_CONTROL``
     - RW
     - 0 link enable (default 1)
     - power-on
   * - 0x07
     - ``LINK_STATUS``
     - R
     - 31:16 cells dropped on the link side, 15:0 cells dropped for a bad
       format; free-running counts
     - proc
   * - 0x08
     - ``CFG_COMMAND``
     - RW
     - 31:30 converter (3 selects none), 29 read, 20:8 register address,
       7:0 write data; a write starts a transfer
     - ctrl
   * - 0x09
     - ``CFG_STATUS``
     - R
     - 31 host command pending or running, 30 the running transfer is the
       capture sequencer's, 7:0 SDIO sampled during the last host transfer
       (the data of a read, and of no use after a write)
     - ctrl
   * - 0x0A
     - ``LINK_CUTS``
     - R
     - 15:0 cells cut on the wire because the link FIFO emptied inside a
       cell, wrapping
     - link gear
   * - base + 0
     - ``SECTOR_CONTROL``
     - RW
     - 0 enable (default 1), 5:4 modulation: 0 QPSK (default), 1 16-QAM,
       2 64-QAM, 3 256-QAM,
       13:8 data symbols per frame N (default 46)
     - power-on
   * - base + 1
     - ``SECTOR_RESET``
     - RW
     - 0 soft reset of the sector's processing
     - power-on
   * - base + 2
     - ``SAMPLE_DROPS``
     - R
     - 15:0 every pair that the sector's sample FIFO does not take, including
       pairs that arrive while the sector is held in reset, free-running
     - converter k
   * - base + 3
     - ``SECTOR_STATUS``
     - R
     - 31 timing locked, 30 frame synchronized, 15:0 open cells of the sector
       that the link dropped at its soft reset, free-running
     - 31:30 sector, 15:0 proc
   * - base + 4
     - ``CAPTURE_STATUS``
     - R
     - 31 capture aligned, 30 training (from the first entry write until the
       last exit write is done), 29 trained (normal output with the capture
       aligned), 28 the lanes trained at different offsets, 27:16 trained
       offset of each lane (lane l in bits 3l + 18 to 3l + 16, 0 to 5),
       15:8 trainings started after the first completed one since
       power-on, wrapping, 7:0 word slips seen since the converter's last
       reset. Bits 28:16 read zero while bit 31 is clear.
     - 31:16 and 7:0 converter k, 30:29 and 15:8 power-on
   * - base + 5
     - ``CELLS_SENT``
     - R
     - 31:0 cells of the sector that have left the pins, wrapping
     - proc
   * - base + 6
     - ``TRANSFORM_DROPS``
     - R
     - 31:16 antenna 1, 15:0 antenna 0: symbols that the transform engine
       dropped or stopped because of a sector reset, saturating
     - proc
   * - base + 7
     - ``TRANSFORM_OVERFLOWS``
     - R
     - 31:16 antenna 1, 15:0 antenna 0: symbols that the transform engine
       dropped because its input buffer was full, saturating
     - proc
   * - base + 8
     - ``STORE_OVERRUNS``
     - R
     - 15:0 symbols that the tracking unit dropped because both symbol-store
       slots were busy, wrapping
     - sector

A disabled sector is held in its soft reset. The host never clears a counter.
It takes differences of a wrapping counter modulo 2 to the power of the field
width, and a saturating counter stays at 0xFFFF until its domain is reset.
A status copy is at most about 0.5 µs old.

Converter clock events
^^^^^^^^^^^^^^^^^^^^^^

``CLOCK_STATUS`` bit 2 + k (clock good) is a register, set in the ctrl cycle
in which converter k's restart ends and cleared in the cycle in which its
clock is found gone. ``INT_STATUS`` bit k (clock lost) is set whenever
converter k's word clock stops after it had been seen present, in every
state of the restart sequencer:

- running, which includes every state of the capture training,
- waiting for the clock to stay present for 100 us,
- stepping the edge clock restart,
- checking the bit clock at the end of the restart.

While running, a stopped bit clock is a loss too. A bit clock that does not
arrive for the check at the end of a restart is not a loss, because it has
not been seen since the last event; the sequencer starts the restart again
and raises nothing until the clocks come back or the word clock stops. So a
clock that stays away raises one loss, and a word clock that comes and goes
during a restart raises one each time it goes. ``INT_STATUS`` bit 3 + k (clock
restored) is set when a restart ends. Both ``INT_STATUS`` bits are set one
ctrl cycle after their event, so bit 3 + k rises one cycle after bit 2 + k,
and a loss in the running state sets bit k one cycle after bit 2 + k falls. A
host therefore sees one or more losses between two restores, and a converter
is running when the last of its events was a restore.

Busy rules
^^^^^^^^^^

- ``SECTOR_CONTROL`` and ``LINK_CONTROL`` always read from their ctrl-side
  copy, which is the live setting, and a read of them is never busy. A write
  is refused (``BUSY``) from the first ctrl cycle in which ``CLOCK_STATUS``
  bit 11 (proc in reset) reads 1 until the register's transfer has seen proc
  leave reset and sent the held word again (below), and while the previous
  transfer of that register is in flight.
- A register copied from another domain is busy while the domain that
  clears it is in reset. It stays busy after that reset until a word taken
  from the running source has landed in ctrl, so a read never returns a value
  from before the reset. A ctrl reset clears every copy and has the same
  effect. The word lands within about 0.5 µs once the source runs, and a
  source whose clock starts late keeps the register busy until it runs.

  .. list-table::
     :header-rows: 1

     * - Register
       - Busy while in reset
     * - ``LINK_STATUS``, ``CELLS_SENT``, ``TRANSFORM_DROPS``,
         ``TRANSFORM_OVERFLOWS``
       - proc
     * - ``SECTOR_STATUS``, ``STORE_OVERRUNS``
       - the sector, by proc, its soft reset, its enable bit or a restart of
         its converter
     * - ``SAMPLE_DROPS``
       - converter k's domains
     * - ``LINK_CUTS``
       - link gear

- ``CAPTURE_STATUS`` is busy exactly while converter k's domains are in
  reset (``CLOCK_STATUS`` bit 8 + k).
- A ``CFG_COMMAND`` write is refused while the previous host command waits
  for the bus. Once the bus master has taken it, a new command is accepted
  and waits behind the running transfer, so ``CFG_STATUS`` bit 31 can be set
  while ``CFG_COMMAND`` accepts a write.
- Every other register answers whenever the port itself runs.

Resets at the register file
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The register file sees the reset of each domain as a level in ctrl, a
register of ``reset_ctrl`` that rises and falls on a ctrl edge. For proc,
link gear and converter k it is the hold register that drives the domain's
reset synchronizer, and it reads as the in-reset bit of ``CLOCK_STATUS``
(bits 11, 12 and 8 + k). The level of sector k is not readable. It is the OR
of the sector's ``SECTOR_RESET`` bit, a cleared enable bit in the held
``SECTOR_CONTROL`` (so a disabled sector is in reset), a cleared converter
clock good bit, a restart of converter k and the proc level one cycle late.
A restart of converter k begins with any reset of its domains (a host
``DOMAIN_RESET`` bit 4 + k or a clock loss, ``CLOCK_STATUS`` bit 8 + k) and ends
when the capture sequencer has trained the converter again
(``CAPTURE_STATUS`` bit 29), so the sector never runs on the test pattern
that the converter sends while it trains.

The domain's own reset net is released two edges of the domain's clock after
its level falls (a two-stage ``reset_sync``), and the proc units release one
proc edge later still, on their registered copies. The sector reset reaches
the proc units as a level through a two-stage ``cdc_sync`` and the same
copies. The first cycle after a reset ends is, at the register file, the first
ctrl cycle in which the level reads 0, while the domain is still in reset for
two of its own clock edges (three for the proc units). A host access lands in the ctrl cycle in
which its bus strobe is high, two or three ctrl cycles after the rising SCK
edge of the last nibble of its address (a read) or word (a write).

For the ctrl reset the first cycle is the first with ``ctrl_rst`` low. No
register access can land in it, because a new transaction needs its command
and address nibbles first, and a transaction whose select was already low
(through the pin synchronizer) when the reset ended is ignored.

.. list-table::
   :header-rows: 1

   * - Reset
     - Register
     - While in reset
     - First cycle after, and later
   * - proc
     - ``SECTOR_CONTROL``, ``LINK_CONTROL`` (write)
     - Refused from the first ctrl cycle in which bit 11 reads 1. A write that
       lands in the cycle before is accepted, and proc takes it, either before
       its reset or with the held word that is sent again after it.
     - Refused in the first cycle. Accepted once the transfer has seen
       ``proc_rst`` low through its two-stage synchronizer and the held word
       has been sent to proc again.
   * - proc
     - ``LINK_STATUS``, ``CELLS_SENT``, ``TRANSFORM_DROPS``,
       ``TRANSFORM_OVERFLOWS``
     - Busy from the ctrl cycle after bit 11 rises.
     - Busy in the first cycle. Answered once a word sampled after the
       units left reset has landed, so it holds the counts since the reset.
   * - proc, sector k
     - ``SECTOR_STATUS``, ``STORE_OVERRUNS``
     - Busy from the ctrl cycle after the sector's level rises, which for a
       proc reset is two cycles after bit 11.
     - Busy in the first cycle. The first word to land afterwards can have
       been sampled a few proc cycles before the sector's units left reset,
       and then shows their reset values. Bits 15:0 of ``SECTOR_STATUS``
       survive a sector reset.
   * - link gear
     - ``LINK_CUTS``
     - Busy from the ctrl cycle after bit 12 rises.
     - Busy in the first cycle, answered once a word from link gear has
       landed. ``LINK_CONTROL`` and ``LINK_STATUS`` are behind proc and
       answer through a link gear reset.
   * - converter k
     - ``SAMPLE_DROPS``
     - Busy from the ctrl cycle after bit 8 + k rises.
     - Busy in the first cycle, answered once a word from word k has landed.
   * - converter k
     - ``CAPTURE_STATUS``
     - Busy while bit 8 + k is set.
     - Answered in the first cycle, with bits 31:16 and 7:0 zero because gear
       k is still in reset. The capture sequencer has gone back to its first
       step, whatever the length of the reset and even if a transfer of the
       sequencer to converter k was on the bus, so bits 30:29 are zero. From
       the next cycle (or once that transfer has finished) it trains the
       converter again from the first entry write (bit 30 set), and bits 15:8
       count one more if the converter had finished a training before.
   * - ctrl
     - every register
     - The port does not drive the data lines.
     - ``INT_STATUS``, ``INT_ENABLE``, ``CFG_COMMAND`` and ``CFG_STATUS`` read
       as cleared. A copy from a running domain lands again within one
       handshake, before the first access of a new transaction can arrive.

A sector's soft reset, its enable bit and its converter reset refuse no
write: ``SECTOR_CONTROL`` and ``SECTOR_RESET`` are accepted in every case, and
only proc refuses ``SECTOR_CONTROL``. ``DOMAIN_RESET``, ``SECTOR_RESET``,
``INT_STATUS`` and ``INT_ENABLE`` are never refused while the port runs, and
``CFG_COMMAND`` is refused only by the rule above, whatever the other domains
do.

Requests that meet
^^^^^^^^^^^^^^^^^^

- A hardware event and a host clear of the same ``INT_STATUS`` bit in the same
  cycle leave the bit set, so no event is lost. An event that arrives while
  ctrl is in reset is not recorded, and ``CLOCK_STATUS`` still shows the
  clock state.
- A ``SECTOR_CONTROL`` or ``LINK_CONTROL`` write that finds the previous
  transfer of the same register in flight is refused (``BUSY``, and
  ``REFUSED`` at the next status command), and both the readback and proc
  keep the earlier word. A transfer is a four-phase handshake through
  two-stage synchronizers, much shorter than the eight SCK periods between
  two words, so at an SCK of 5 MHz or less a write meets a transfer in flight
  only when a proc reset or a stopped proc clock holds it.
- The soft reset of a sector is the OR of its ``SECTOR_RESET`` bit and the
  cleared enable bit of the held ``SECTOR_CONTROL``, both in ctrl, so each
  acts from the ctrl cycle after its write lands, whatever the state of the
  transfer to proc. A refused write that clears the enable bit leaves the
  sector running.
- A ``DOMAIN_RESET`` bit written 1 while its pulse runs restarts the count, so
  the pulse ends 16 ctrl cycles after the later write. The bits are
  independent, and writing 0 does nothing. Pulses run on the power-on reset,
  so a write that sets the ctrl bit with others still gives the others their
  full pulse. The rest of a burst after a word that sets the ctrl bit is
  ignored, with no ``REFUSED``, because the port restarts.
- A burst never writes one register twice. The address steps by one after
  each word and wraps only after 0xFFFF, and each word is judged alone by the
  rules above.
- The estimator latches N and the modulation at each T1. A ``SECTOR_CONTROL``
  write applies from the first T1 that is latched after the word reaches
  proc, which is at most 0.2 µs after the rising SCK edge of its last nibble.
  Both fields move in one transfer, so a frame never pairs an old N with a new
  modulation. A write that lands during a frame leaves that frame unchanged.
- A ctrl reset during a configuration transfer does not stop it. The holding
  registers and their handshakes run on the power-on reset, so the transfer
  completes, and the readback after the reset is the new value.
- The configuration bus serves the capture sequencer first when both ask in
  the same cycle, and a running transfer is never cut. A host command that
  loses waits with ``CFG_STATUS`` bit 31 set and starts when the bus is free.
- A ctrl reset cuts a configuration transfer on the wire, and the converter
  ignores the short frame. A host command is lost with the reset. A write of
  the capture sequencer is sent again, starting in the first cycle after the
  reset ends, and the sequencer's state carries on.
