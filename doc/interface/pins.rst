Top-level ports
---------------

The top level (``darter_top``) has the ports below. A differential pair is
named by its true leg only. Its complement ball is implied, and the ball
of every port is given in the pin and bank plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Meaning
   * - ``ref_clk``
     - in
     - LVCMOS33
     - 44.8 MHz board reference, the ctrl clock and the input of both PLLs
   * - ``reset_n``
     - in
     - LVCMOS33
     - board reset, active low, asynchronous; the power-on reset of the image
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - LVCMOS33
     - host port clock and select
   * - ``qspi_io[3:0]``
     - inout
     - LVCMOS33
     - host port data, pulled up
   * - ``host_irq_n``
     - out
     - LVCMOS33
     - host interrupt, active low
   * - ``cfg_sclk``, ``cfg_cs_n[2:0]``
     - out
     - LVCMOS33
     - converter configuration bus clock and one select per converter
   * - ``cfg_sdio``
     - inout
     - LVCMOS33
     - converter configuration bus data, pulled up
   * - ``adcK_dco``
     - in
     - LVDS
     - converter K bit clock, 268.8 MHz, K = 0, 1, 2
   * - ``adcK_fco``
     - in
     - LVDS
     - converter K frame clock, 89.6 MHz
   * - ``adcK_d[3:0]``
     - in
     - LVDS
     - converter K lanes at 537.6 Mb/s: channel 0 on lanes 0 and 1,
       channel 1 on lanes 2 and 3
   * - ``link_d[4:0]``
     - out
     - LVDS
     - output link lanes at 537.6 Mb/s
   * - ``link_clk``
     - out
     - LVDS
     - forwarded link clock, 268.8 MHz, half a bit (930 ps) after the data edges

The LVDS inputs use the on-chip 100 ohm termination. The link clock is
centered in the data eye, so the decoder board samples the lanes on both
edges of ``link_clk`` without a delay of its own.
