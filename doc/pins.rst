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

Rules
-----

The pin table (``constraints/pins.csv``) is the source. ``flow/pinplan.py``
checks it against the Trellis database of the device and writes
``constraints/darter.lpf``, with the ``proc_clk`` line of each speed grade in
``constraints/grade7.lpf`` and ``constraints/grade8.lpf``.
``tests/model/test_pins.py`` checks the generated files of each grade against
the top-level ports and the same database. The rules are:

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

Every LVDS input has the on-chip 100 ohm termination (``DIFFRESISTOR=100``).
The host data lines, ``cfg_sdio``, ``qspi_cs_n`` and ``reset_n`` have the
internal pull-up, so an idle or unpowered host reads as deselected and a
silent port reads as all ones.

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
