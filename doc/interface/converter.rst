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
the word 111000. The unit moves its boundary one bit at a time until 16
consecutive words of all four lanes show the pattern, then raises
``aligned`` and drops ``train_req``. The converter is then returned to normal
output. Pairs delivered between ``aligned`` rising and that return carry the
pattern value (-456 on both channels).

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
