Converter lanes
---------------

Each dual 12-bit converter sends every sample of a channel on two LVDS lanes
at 537.6 Mb/s, six bits per lane, with a bit clock (DCO) and a frame clock
(FCO). Samples are two's complement. A word is the six bit periods of one
sample, and both channels send their words on the same bit periods.

.. list-table::
   :header-rows: 1

   * - Pin
     - Content
     - Bit order within a word
   * - ``adcK_d[0]``
     - channel 0, D[11:6]
     - D11 first
   * - ``adcK_d[1]``
     - channel 0, D[5:0]
     - D5 first
   * - ``adcK_d[2]``
     - channel 1, D[11:6]
     - D11 first
   * - ``adcK_d[3]``
     - channel 1, D[5:0]
     - D5 first
   * - ``adcK_fco``
     - 89.6 MHz frame clock
     - high for bit periods 0 to 2, low for 3 to 5
   * - ``adcK_dco``
     - 268.8 MHz bit clock
     - rising in the middle of bit periods 0, 2 and 4, falling in the middle
       of 1, 3 and 5

The capture takes a bit on each DCO edge, so the DCO must be centred in the
data eye. The converter is configured for this output mode, MSB-first,
two's complement and two lanes per channel, over the configuration bus.

Word alignment by training
^^^^^^^^^^^^^^^^^^^^^^^^^^

The frame clock drives only the word clock network, and the word boundary is
found by training. While ``train_req`` of a capture unit is high, the converter
is set to its user test pattern 0xE38 on both channels, so every lane repeats
the word 111000. Each lane trains its own bit offset (0 to 5). A lane whose
word misses the pattern moves its offset by one bit and starts its count
again, and the unit raises ``aligned`` and drops ``train_req`` once 16
consecutive words of every lane show the pattern. The converter is then
returned to normal output. Pairs delivered between ``aligned`` rising and that
return carry the pattern value (-456 on both channels).

The pattern repeats every word, so an offset alone cannot tell which sample a
lane's word belongs to. A lane's word is therefore taken from the sample of
lane 0: its skew against lane 0, (offset of the lane - offset of lane 0)
mod 6, is read as -3 to +2 bits. A lane that lags lane 0 by up to three bits,
or leads it by up to two, is assembled into the right sample.

Nothing checks the lanes between trainings, because normal output carries no
redundancy. A lane that leaves alignment in normal output is found at the next
training, which a converter reset, a slip of the word clock or a lost clock
starts. That training reports it in ``CAPTURE_STATUS`` (the offset of every
lane, and bit 28 set when the lanes train at different offsets), and the
sector resumes with the lane in its new place.

Capture unit ports
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction, domain
     - Meaning
   * - ``dco``, ``fco``, ``lane[3:0]``
     - in, pads
     - converter pins as above
   * - ``eclk_stop``
     - in, ctrl level
     - stops the ECLKSYNCB, held by the clock sequencer
   * - ``div_rst``
     - in, ctrl level
     - resets the CLKDIVF and the IDDRX2F cells
   * - ``gear_clk``, ``word_clk``
     - out
     - 134.4 MHz divided bit clock, 89.6 MHz frame clock on the primary
       network
   * - ``gear_rst``, ``word_rst``
     - in
     - domain resets, released on their own clocks
   * - ``aligned``
     - out, gear
     - the word boundary is trained and no slip has been seen since
   * - ``train_req``
     - out, gear
     - the converter must send its test pattern
   * - ``realign_count_gray[7:0]``
     - out, gear
     - slips detected since the gear reset, Gray-coded for a plain
       synchronizer
   * - ``lane_offsets[11:0]``
     - out, gear
     - trained offset of each lane, lane l in bits 3l + 2 to 3l; changes only
       while ``aligned`` is low, and crosses to ctrl with ``aligned`` in one
       handshake
   * - ``cap_valid``, ``cap_ch0``, ``cap_ch1``
     - out, word
     - one s12 sample per channel, on every word cycle in steady state

The parameter ``EDGE_BRIDGE`` routes the DCO through an ECLKBRIDGECS, which
the second converter on the left side needs for its edge clock.

Input timing
^^^^^^^^^^^^

The lanes are captured by IDDRX2F on the bank edge clock, which is the DCO
through ECLKSYNCB with no delay cell. The budget below is per side of a bit
centre, against half a bit period. Figures marked assumed are not yet taken
from a converter data sheet or the board layout.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - half bit period at 537.6 Mb/s
     - 930
     -
   * - DCO edge to data eye centre, converter
     - 200
     - assumed
   * - DCO duty cycle error, 5% of a bit
     - 93
     - assumed
   * - data and clock jitter, half of peak to peak
     - 50
     - assumed
   * - lane to DCO trace mismatch, board
     - 25
     - assumed, 4 mm
   * - IDDRX2F setup or hold at the pins, centred generic DDRX2 receive
     - 330
     - assumed, device data sheet to be checked
   * - margin
     - 232
     -

Drift of the converter clock does not enter the budget, because the DCO and
the data come from the same clock.

Converter configuration registers
---------------------------------

The three converters share ``cfg_sclk`` and ``cfg_sdio`` and each has its own
select (``cfg_cs_n[k]`` for converter k). A frame is 24 bits, MSB first: the
read flag, two zero bits, a 13-bit register address and 8 data bits. SCLK idles
low and the converter samples SDIO on its rising edge. A write takes effect on
the 24th rising edge, so a frame cut short by ``cfg_cs_n`` rising is ignored.
In a read the converter drives the data bits from the falling edge that ends
the 16th bit and releases SDIO when ``cfg_cs_n`` rises.

The register map below is the project's assumption. It is not taken from a
converter data sheet, and the sequencer's register constants
(``rtl/capture_seq.sv``) and the converter model
(``sim/models/converter_cfg.sv``) must be changed together once the part's
map is known.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
     - Power-on
   * - 0x001
     - ``CHIP_ID``
     - R
     - identifier (0x5A in the model)
     -
   * - 0x00D
     - ``TEST_MODE``
     - RW, shadowed
     - 3:0 output test mode: 0x0 normal samples, 0x8 user pattern
     - 0x00
   * - 0x019
     - ``USER_PATTERN_LOW``
     - RW, shadowed
     - 7:4 pattern bits 3:0, 3:0 zero
     - 0x00
   * - 0x01A
     - ``USER_PATTERN_HIGH``
     - RW, shadowed
     - 7:0 pattern bits 11:4
     - 0x00
   * - 0x0FF
     - ``TRANSFER``
     - W
     - 0 copies every shadowed register to the active setting; reads as zero
     - 0x00

The 12-bit pattern is left-justified in the 16 bits of the two pattern
registers. A write to a shadowed register changes nothing at the lanes until
``TRANSFER`` is written with bit 0 set, so test mode and pattern always change
together. Reading a shadowed register returns the value last written. In user
pattern mode the converter sends the active pattern as every sample of both
channels.

The capture sequencer sends two fixed sequences to a converter. Each ends on
``TRANSFER``.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Writes, in order (address: data)
   * - Enter training
     - 0x019: 0x80, 0x01A: 0xE3, 0x00D: 0x08, 0x0FF: 0x01
   * - Leave training
     - 0x00D: 0x00, 0x0FF: 0x01

Every write of both sequences can be repeated without effect, which the
sequencer relies on when a ctrl reset cuts one of its frames. The output mode
of the lanes (two lanes per channel, MSB first, two's complement) is set by
the host through ``CFG_COMMAND``. The sequencer does not touch it.
