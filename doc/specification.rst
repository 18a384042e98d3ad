Specification
=============

The hub receiver equalizes the 2x2 uplink of three sectors on one LFE5U-85F.
Each sector's two antennas come from one dual 12-bit converter that samples a
156.8 MHz IF at 89.6 MS/s. Per sector the image mixes, decimates, recovers
symbol timing and carrier frequency, drops the prefix and transforms. It then
estimates each bin's 2x2 channel from the two training symbols, smooths the
estimate in the delay domain, inverts it and equalizes every data symbol,
tracking the channel from its own decisions. The equalized values of all three
sectors leave on one LVDS link to the decoder board.

The interface note gives the ports, streams and formats between the units. This
document gives each unit's algorithm and fixed-point detail, the sizes and
margins derived from them, and the behaviour under resets and clock loss.

.. include:: spec/air.rst

.. include:: spec/frontend.rst

.. include:: spec/timing.rst

.. include:: spec/transform.rst

.. include:: spec/estimator.rst

.. include:: spec/tracker.rst

.. include:: spec/link.rst

.. include:: spec/host.rst

.. include:: spec/clocks.rst

.. include:: spec/budgets.rst
