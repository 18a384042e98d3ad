Host port and registers
-----------------------

The host port (``host_spi``), the register file (``regs``), the converter
configuration bus master (``cfg_bus``) and the capture sequencer
(``host_training``) sit in the ctrl domain, which runs directly on the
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

Status words from proc and from the converter word domains cross the other
way on the same handshake in repeat mode. The source sends its current value
whenever the previous transfer is complete, so the ctrl copy is at most
about 0.5 µs old.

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

Capture sequencer
^^^^^^^^^^^^^^^^^

A capture unit raises ``train_req`` while it looks for the word boundary,
and the converter must send its test pattern during that time. The capture
sequencer (``host_training``) follows the three ``train_req`` levels through
a synchronizer. When a converter asks for training and has not been set to
its pattern, the sequencer sends the enabled ``TRAIN_ENTER`` commands to it,
in order, and marks it as training. When the request drops it sends the
``TRAIN_EXIT`` commands. Converters are served round-robin, one transfer at a
time. The converter register map belongs to the converter part, so the
commands are registers that the host loads once after power-up, and an entry
with bit 31 clear is skipped. A converter whose domains are reset loses its
training mark, because a converter that lost its clock may also have lost its
settings, so it is set to its pattern again when its capture unit asks.

The sequencer runs on the ctrl reset and its commands on the power-on reset.
After a ctrl reset it starts with no converter marked and sends the entry
commands again to every converter still asking for training, which a
converter accepts as a repeat of its current setting.
