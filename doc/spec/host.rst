Host port and registers
-----------------------

The host port (``host_spi``), the register file (``regs``), the converter
configuration bus master (``cfg_bus``) and the capture sequencer
(``capture_seq``) sit in the ctrl domain, which runs directly on the
44.8 MHz board reference. ``host_top`` groups them.

SPI slave
^^^^^^^^^

SCK, CS_n and the four data lines pass through one two-flop synchronizer
each, with no reset, so their levels are known in the first cycle after a
ctrl reset ends. An SCK edge is taken from the synchronized level and its
copy one cycle older. The data lines go through the same two flops as SCK,
so a nibble is sampled at the same ctrl edge that sees SCK high. After a
reset the slave waits for CS_n high before it decodes a command, so a
transaction cut by the reset is ignored to its end.

A read issues its register access on the rising edge of the last address
nibble. The answer is registered one ctrl cycle later and is loaded into the
output shifter on the falling edge that ends the second dummy cycle. The next
address is read as each word is loaded, ten SCK cycles before it is needed.

The answer to a write sets the sticky ``REFUSED`` and ``UNMAPPED`` bits of
the status command at once. The answer to a read sets neither. A read word
marks ``UNMAPPED`` only on the first rising SCK edge after its load, when the
host clocks in the first nibble of its status byte. The word after the last
one is loaded on the falling edge that ends the last nibble, before CS_n
rises, so counting at the load would still record the word read ahead (0x0B
after a read of ``LINK_CUTS``). No other register has a read side effect.

SCK budget
^^^^^^^^^^

The read path sets the limit. After the falling SCK edge the port needs up to
three ctrl cycles to change its output (two synchronizer flops and the output
register), and the host samples the nibble on the next rising edge. Figures
marked (a) are assumptions about the board and the host.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - SCK flight from host to FPGA (a)
     - 1
   * - Input buffer and routing to the first flop (a)
     - 3
   * - Synchronizer and output register, 3 × 22.32 ns
     - 67
   * - Clock to pad, LVCMOS33 output (a)
     - 8
   * - Data flight back to the host (a)
     - 1
   * - Host input setup (a)
     - 5
   * - Total, must fit in half an SCK period
     - 85

Half a period of 85 ns allows 5.9 MHz. We set the maximum SCK to 5 MHz
(100 ns half period, 15 ns margin). On writes, the host changes the data on
the falling edge and the port samples it one synchronizer delay after the
rising edge. Both need a level to last at least one ctrl cycle plus the skew
between the SCK and data paths (about 25 ns), which 100 ns meets. CS_n must
stay high for at least 100 ns between transactions, and the first rising SCK
edge must come at least 100 ns after CS_n falls.

A write word costs 8 SCK cycles and a read word 10, after 6 cycles of command
and address (8 for a read), so a single register read takes 18 SCK cycles
(3.6 µs at 5 MHz).

Register file and configuration transfers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each configuration register that proc uses (``SECTOR_CONTROL`` of each sector
and ``LINK_CONTROL``) is the holding register of its own ``cdc_handshake``.
The holding register, the handshake's source side and the soft-reset bits run
on the power-on reset, not on the ctrl reset. The readback of these registers
is the holding register itself, so a ctrl reset leaves the readback equal to
the setting in use, and a transfer that was started finishes.

The handshake is a four-phase request and acknowledge. The source takes a
word into its holding register and raises the request, the destination
copies the held word when it sees the request and raises the acknowledge,
and the source drops the request when it sees the acknowledge. The held word
does not change between the request and the return of the acknowledge. A
destination register returns to the power-on default when its own domain is
reset. The source follows the destination reset through a synchronizer and
sends the held word again once the destination runs, so proc holds the
default for about ten of its cycles after a proc reset and then the live
setting. A word is never read back from a destination domain, because a
converter domain whose clock has stopped could not answer.

The synchronizer sees ``proc_rst`` two ctrl cycles after ``reset_ctrl``
raises its proc level (``proc_in_reset``, ``CLOCK_STATUS`` bit 11). The
configuration transfers therefore also take that level as ``src_dst_hold``.
It makes the source busy in the same cycle, so a write that lands while bit
11 reads 1 is refused, and it arms the resend. A write that lands in the
cycle before is taken into the holding register and requested, and the
resend sends the same word again once proc runs, so proc never ends up with
the earlier word. The source stays busy until the handshake of that resend
has completed, about nine ctrl cycles after the level falls when the proc
clock runs, and this holds for a level of a single cycle too.

Status words and counters cross the other way on the same handshake in
repeat mode. The source sends its current value whenever the previous
transfer is complete, so the ctrl copy is at most about 0.5 µs old. Every
counter is a register in its own domain, and the handshake copies it from
the held word, so no counter needs a Gray code. Each sector's proc counters
travel in one 112-bit word.

.. list-table::
   :header-rows: 1

   * - Word
     - Source domain and reset
     - Width
   * - ``SECTOR_STATUS`` of each sector, ``LINK_STATUS``
     - proc
     - 32
   * - ``SAMPLE_DROPS`` of each sector
     - converter word k
     - 16
   * - ``CELLS_SENT``, ``TRANSFORM_DROPS``, ``TRANSFORM_OVERFLOWS`` and
       ``STORE_OVERRUNS`` of each sector
     - proc (the overrun count also clears with the sector reset)
     - 112
   * - ``LINK_CUTS``
     - link gear
     - 16

The ctrl side keeps a fresh flag for each copy. The flag clears while the
source's reset is reported in ctrl (``proc_in_reset``, ``sector_in_reset``,
``converter_in_reset`` or ``link_in_reset``) and sets when a word lands
after that, and the register reads busy while its flag is clear. The flag
is needed because the reset sequencer reports the end of a reset before the
source domain's own synchronizer has released it, and a word in the copy at
that moment is from before the reset. The engine counters map to the sector
registers through the engine and stream of each sector antenna, which the top
level resolves.

Configuration bus
^^^^^^^^^^^^^^^^^

``cfg_bus`` drives the three converters' three-wire serial ports. A transfer
is 24 bits, MSB first: the read flag, two zero bits, a 13-bit register address
and 8 data bits. SCLK idles low and runs at 5.6 MHz (four ctrl cycles per
half period). The converter samples on the rising edge. For a read the master
releases SDIO after the sixteenth bit, and it samples SDIO on each rising
edge, one ctrl cycle after the input register.

The host (through ``CFG_COMMAND``) and the capture sequencer each have a
command port. When the bus is idle the sequencer's port is served first. A
transfer is never cut, and the losing command stays pending until the bus is
free. The master runs on the ctrl reset, so a ctrl reset cuts a transfer in
progress and the converter sees CS_n rise early, which it ignores.

Both ready outputs are gated with the reset. The state register reads idle
while the reset is held, so an ungated port would accept a command and then
lose it. The reset comes from a synchronizer flop in ctrl, so the gate adds
no asynchronous path, and a command offered in the first cycle after the
reset ends is accepted.

Capture sequencer
^^^^^^^^^^^^^^^^^

The capture sequencer (``capture_seq``) writes the converter's user test
pattern while a capture unit trains and returns the converter to normal
output once the unit is aligned. Its writes follow the converter register
map of the interface note (section "Converter configuration registers"), so
the host loads nothing. The states, the bus timing and the sequencer's own
bench are in the front-end specification (section "Capture training").

In ``host_top`` the sequencer runs on the power-on reset and takes the ctrl
reset as ``bus_rst``, which only closes its bus port. A ctrl reset therefore
leaves every converter's training state as it was, and a write cut by the
reset is sent again in the first cycle after it. The sequencer's
``training``, ``trained`` and ``retrain_count`` outputs appear in
``CAPTURE_STATUS``.

Verification
^^^^^^^^^^^^

``tb/host/run.sh`` runs ``host_spi``, ``regs``, ``cfg_bus``, ``capture_seq``
and ``reset_ctrl`` together under a quad-SPI host model, on Verilator and
again on Icarus, and exits non-zero on any failure. Status and counter
sources in the bench stand in for proc, the converter word domains and the
link gear domain. It covers:

- power-on training of the three converters, with the exact write sequence
  on converter 2, and a retraining with a host command waiting behind it;
- every register's default and readback, and each counter register against
  its source;
- busy answers during a sector soft reset, a proc reset, a link reset and a
  converter clock loss, and the first access after each;
- a proc reset whose release is held back by a stopped proc clock, during
  which the counters must read busy;
- a ctrl reset alone, in the middle of a configuration transfer, with the
  live settings kept;
- a ``cfg_bus`` instance with its own reset and both ports always asking,
  which must accept nothing while in reset, accept in the first cycle after
  it and close at once when the reset is asserted in mid-transfer;
- converter 2's bit clock stopped while its word clock runs, which must be
  seen within 6.1 µs with one ``clock_lost`` pulse, its word, gear and sector
  resets and ``INT_STATUS`` bit 2, must release nothing through 40 µs of
  failed restarts, which pulse neither ``clock_lost`` nor
  ``clock_restored``, and must release the domains with one
  ``clock_restored`` pulse and no further loss once the bit clock returns
  just after a failed restart.

Each gear clock of the bench is divided from its own bit clock by the
``ECLKSYNCB`` and ``CLKDIVF`` models, with the sequencer's edge clock stop and
divider reset, as in the capture unit. It therefore stops while the edge
clock is stopped, while the divider is held and while the bit clock is
missing, and the word clock runs on. The bench shortens the 100 µs wait for a
present clock to 400 ctrl cycles (8.9 µs), so a restart is tried about every
15.6 µs, and the release bound of 110 µs becomes 848 ctrl cycles (18.9 µs).

Three planted faults must each make the bench fail: the ``cfg_bus`` ports
left open in reset, the counter fresh flag dropped, and ``LINK_CUTS`` never
busy.
