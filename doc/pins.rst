Pin and bank plan
=================

The image is placed in an LFE5U-85F in the CABGA381 package. The converters
and the link use the side banks at 2.5 V, and the host port, the converter
configuration bus, the reference and the board reset use the top banks at
3.3 V. Bank 8 (configuration) is left to the configuration flash.

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Contents
   * - 7 (left, upper)
     - 2.5 V
     - converter 0 (sector A): DCO, FCO and 4 lanes
   * - 6 (left, lower)
     - 2.5 V
     - converter 1 (sector B): DCO, FCO and 4 lanes
   * - 3 (right, lower)
     - 2.5 V
     - converter 2 (sector C): DCO, FCO and 4 lanes
   * - 2 (right, upper)
     - 2.5 V
     - output link: 5 lanes and the forwarded clock
   * - 1 (top, right)
     - 3.3 V
     - reference, board reset, quad-SPI host port, host interrupt
   * - 0 (top, left)
     - 3.3 V
     - converter configuration bus

The bank supplies are also kept in ``constraints/banks.csv``, which the
generator reads, and the pin test fails if the two differ.

Rules
-----

The pin table (``constraints/pins.csv``) is the source. ``flow/pinplan.py``
checks it against the Trellis database of the device and writes
``constraints/darter.lpf``, with the ``proc_clk`` line of each speed grade in
``constraints/grade7.lpf`` and ``constraints/grade8.lpf``.
``tests/model/test_pins.py`` checks the generated files of each grade against
the top-level ports, the bank table and the same database. The rules are:

- Every top-level port has a site and an I/O standard: LVDS for converter
  and link ports, LVCMOS33 for the rest.
- LVCMOS33 only in a 3.3 V bank, LVDS only in the 2.5 V side banks.
- A differential port is constrained on its true leg (pio A or C of a pair),
  and the complement ball is not used by any other port.
- LVDS outputs only on an A/B pair, which has the true LVDS driver.
- Each converter's DCO and FCO on the two PCLK true inputs of its bank, so
  that the DCO reaches the bank edge clock and the FCO the primary clock
  network directly.
- The reference on a PLL input.
- Every LVCMOS33 pin states ``PULLMODE``, and every LVCMOS33 output and inout
  also ``DRIVE`` and ``SLEWRATE``. Each value must be one that LVCMOS33 takes
  and that the Trellis tile data of the ball lists. An input has no drive or
  slew setting, and an LVDS port has none of the three.
- The pull-ups that the interface note relies on stay in place.

Every LVDS input has the on-chip 100 ohm termination (``DIFFRESISTOR=100``).
The host data lines, ``cfg_sdio``, ``qspi_cs_n`` and ``reset_n`` have the
internal pull-up, so an idle or unpowered host reads as deselected and a
silent port reads as all ones.

LVCMOS33 buffer settings
------------------------

Every LVCMOS33 output runs at a few MHz into one load or the three converters,
so we use the lowest drive that gives the edge each signal needs, and slow
slew on all of them. Slow slew lowers the current step of each driver, and
with it the ringing on unterminated traces and the ground bounce in banks 0
and 1. Bank 1 also holds the reference pad (A19) and borders the link pairs
of bank 2, and its four host data lines switch together.

The edge is estimated from the time a driver takes to carry the load to the
1.65 V threshold, C × 1.65 V / I, with I the drive current. The driver is
rated for that current at 0.4 V from the rail and sinks or sources more over
the rest of the swing, so the estimate is an upper bound. We assume 15 pF for
one CMOS input on a short trace and 30 pF for the configuration bus with its
three converters.

.. list-table::
   :header-rows: 1

   * - Drive
     - Load
     - To threshold
   * - 4 mA
     - 15 pF
     - 6.2 ns
   * - 8 mA
     - 15 pF
     - 3.1 ns
   * - 8 mA
     - 30 pF
     - 6.2 ns
   * - 4 mA
     - 30 pF
     - 12.4 ns

Against these, the configuration bus has an SCLK half period of 89.3 ns
(5.6 MHz), and the host port has a 100 ns half period at 5 MHz, of which the
SCK budget of the specification uses 85 ns with 8 ns for clock to pad. The
data sheet's delay adder for slow slew has not been checked against that
8 ns.

Without ``PULLMODE`` nextpnr writes no pull entry for a pin, which leaves the
tile default (``DOWN`` in the Trellis tile data), so every LVCMOS33 pin
states its pull. Push-pull outputs get ``NONE``, because they drive both
levels whenever the device is configured and a pull would only draw current.

Host port (bank 1):

.. list-table::
   :header-rows: 1

   * - Port
     - DRIVE
     - SLEWRATE
     - PULLMODE
     - Reason
   * - ``qspi_io[3:0]``
     - 8 mA
     - SLOW
     - UP
     - The read path sets the SCK limit, so the data lines get 3.1 ns into
       one host input. The pull-ups make every status read 0xFF while ctrl
       is in reset.
   * - ``host_irq_n``
     - 4 mA
     - SLOW
     - NONE
     - A push-pull level that follows register writes and has no timing
       requirement.
   * - ``qspi_sck``
     -
     -
     - DOWN
     - SCK idles low in mode 0, so a host that does not drive it reads as
       idle.
   * - ``qspi_cs_n``
     -
     -
     - UP
     - An idle or unpowered host reads as deselected.

Converter configuration bus (bank 0):

.. list-table::
   :header-rows: 1

   * - Port
     - DRIVE
     - SLEWRATE
     - PULLMODE
     - Reason
   * - ``cfg_sclk``
     - 8 mA
     - SLOW
     - NONE
     - Clock of three converters on one trace. 8 mA keeps the edge through
       the threshold near 6 ns, where 4 mA would take about 12 ns. Driven
       low from reset.
   * - ``cfg_sdio``
     - 8 mA
     - SLOW
     - UP
     - The same load as SCLK. The pull-up holds the line between frames and
       after the master releases it in a read.
   * - ``cfg_cs_n[2:0]``
     - 4 mA
     - SLOW
     - NONE
     - One converter each. A select falls 89.3 ns before the first rising
       SCLK edge. Driven high from reset.

Reference and board reset (bank 1):

.. list-table::
   :header-rows: 1

   * - Port
     - PULLMODE
     - Reason
   * - ``ref_clk``
     - NONE
     - Driven by the oscillator at all times, and a pull-down would only
       load it.
   * - ``reset_n``
     - UP
     - A board reset that is not driven reads as released.

nextpnr-ecp5 (0.11.1) copies ``DRIVE``, ``SLEWRATE`` and ``PULLMODE`` into the
configuration text without checking them. It took ``DRIVE=2``,
``SLEWRATE=MEDIUM`` and ``PULLMODE=KEEPER``, and only ecppack refused them,
because the tile data of the top-edge PIOs lists ``DRIVE`` 4, 8, 12 and 16,
``SLEWRATE`` ``SLOW`` and ``FAST``, and ``PULLMODE`` ``UP``, ``DOWN`` and
``NONE``. There is no bus keeper. ``tests/flow/test_pin_settings.py`` places,
routes and packs a shell of ``darter_top`` with the real port list and the
generated constraints, and compares the settings of every LVCMOS33 pin and
the VCCIO of each bank in the configuration with the constraints and the bank
table.

In the shell's configuration nextpnr writes a VCCIO of 3.3 V for banks 0
and 1 and 2.5 V for bank 2. It writes none for banks 3, 6 and 7, which hold
LVDS inputs only, so their 2.5 V rests on the board alone.
A ``BANK 0 VCCIO 2.5 V;`` line in the LPF was taken without a message and
changed nothing, and the generator writes no such line.

Reference
---------

The plan asks for the reference on URC_GPLL1T_IN in bank 1. The database
places that function on ball A19 (bank 1, column 121), which we use. It is a
dedicated input of the upper-right PLL. nextpnr places PLLs in name order,
each at the free PLL nearest its input pin, so the link PLL
(``clock_network.link_pll``) takes the upper-right PLL next to bank 2, and
the processing PLL goes to the lower-right corner and takes the reference
over the general clock routing. The same pad also drives the ctrl
clock network. Ball B20 (the complement function) and A18/B19 next to it are
left unused to keep switching signals away from the reference.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Complement
     - Bank
     - Standard
     - Site function
   * - ``ref_clk``
     - A19
     -
     - 1
     - LVCMOS33
     - URC_GPLL1T_IN
   * - ``reset_n``
     - B18
     -
     - 1
     - LVCMOS33
     -
   * - ``qspi_sck``
     - A16
     -
     - 1
     - LVCMOS33
     -
   * - ``qspi_cs_n``
     - B16
     -
     - 1
     - LVCMOS33
     -
   * - ``qspi_io[0]`` to ``qspi_io[3]``
     - C16, D16, B17, C17
     -
     - 1
     - LVCMOS33
     -
   * - ``host_irq_n``
     - A17
     -
     - 1
     - LVCMOS33
     -
   * - ``cfg_sclk``
     - C9
     -
     - 0
     - LVCMOS33
     -
   * - ``cfg_sdio``
     - D10
     -
     - 0
     - LVCMOS33
     -
   * - ``cfg_cs_n[0]`` to ``cfg_cs_n[2]``
     - E10, B9, C10
     -
     - 0
     - LVCMOS33
     -
   * - ``adc0_dco``
     - G3
     - F3
     - 7
     - LVDS
     - PCLKT7_1
   * - ``adc0_fco``
     - F2
     - E2
     - 7
     - LVDS
     - PCLKT7_0
   * - ``adc0_d[0]`` to ``adc0_d[3]``
     - H4, H5, C1, D2
     - G5, H3, D1, E1
     - 7
     - LVDS
     -
   * - ``adc1_dco``
     - G2
     - F1
     - 6
     - LVDS
     - PCLKT6_1
   * - ``adc1_fco``
     - H2
     - G1
     - 6
     - LVDS
     - PCLKT6_0
   * - ``adc1_d[0]`` to ``adc1_d[3]``
     - J4, J3, K2, H1
     - J5, K3, J1, K1
     - 6
     - LVDS
     -
   * - ``adc2_dco``
     - L20
     - M20
     - 3
     - LVDS
     - PCLKT3_1
   * - ``adc2_fco``
     - L19
     - M19
     - 3
     - LVDS
     - PCLKT3_0
   * - ``adc2_d[0]`` to ``adc2_d[3]``
     - L16, L18, N16, N18
     - L17, M18, M17, P17
     - 3
     - LVDS
     -
   * - ``link_d[0]``, ``link_d[1]``
     - D18, F17
     - E17, G18
     - 2
     - LVDS
     -
   * - ``link_clk``
     - H18
     - H17
     - 2
     - LVDS
     -
   * - ``link_d[2]`` to ``link_d[4]``
     - K16, C20, E20
     - K17, D19, F19
     - 2
     - LVDS
     -

Each converter's lanes sit in the rows next to its PCLK pair (one DQS group
per converter), and the link uses the A/B pairs of bank 2 nearest the
upper-right corner, with the clock pair in the middle of its lanes. The
URC_GPLL0 pair (C18, D17) is kept free as the second reference input of the
link PLL.

Status
------

The plan is frozen. The whole ``darter_top`` has been placed and routed
against the generated constraints file, with the block RAMs and multipliers
fixed as the floorplan describes, and at commit 598eb1c seeds 1 to 4 meet
every clock with no hold violation (``runs/pnr-grade8.md``, eleventh round).
Edge clock and divider allocation is in the clock and reset plan, and the
floorplan gives the bank and edge clock next to each unit's strip.

The LVCMOS33 buffer settings came later. They move no site and change no
clock constraint, and the whole image has not been placed and routed with
them. They have been through nextpnr and ecppack on the shell of the flow
test only.
