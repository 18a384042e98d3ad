Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. A second review of the plan added the cases
marked S. Each row gives the failing case, its severity, the fix taken and the
test or run that covers it. A row whose test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two smoothing pipelines per sector and a per-cycle inverse needed about
       36 multipliers per sector (200 on the device against 156), and the
       schedule counted one pipeline latency where the chain has two.
     - high
     - One pipeline per sector. T1 is smoothed during T2's period, T2 as its
       bins leave the engines, and the tracking unit forms W at up to 2 cycles
       per bin.
     - not yet built
   * - R2
     - With DC and the guard bins at zero, the delay-domain window leaks. A
       flat channel gets 22% error beside DC and about 40% at the band edges,
       worse than raw least squares.
     - high
     - DC is filled from its neighbours and the band edges are continued into
       the guard with a taper before the inverse transform. Raw estimates are
       kept on outer bins where smoothing is still worse.
     - not yet built
   * - R3
     - Resetting one side of a Gray-pointer FIFO alone replays stale words (a
       reader reset with W = 100, R = 90 re-sends 28 old cells).
     - high
     - Every crossing FIFO is reset as one unit, and the writer waits for the
       reader to report empty.
     - not yet built
   * - R4
     - Schedules sized for 112 MHz use 100% of a symbol at 89.6 MHz, so a
       converter 2 ppm fast overflows the sample FIFO.
     - medium
     - Every schedule fits 80% of a symbol at 89.6 MHz.
     - not yet built
   * - R5
     - H and W held data bins only, but the pilot fit needs H on the pilots.
     - medium
     - H and W are 1,536 deep.
     - not yet built
   * - R6
     - The sliding prefix correlation needs r[n-2560], which a 2,048-deep line
       cannot supply.
     - medium
     - A 2,560-deep line with 9-bit components.
     - not yet built
   * - R7
     - A ctrl reset alone restarted every converter and returned the registers
       to defaults while the data paths kept their settings.
     - medium
     - Sequencer, monitors and clock controls are on the power-on reset only,
       and the register file is reloaded from the live configuration.
     - not yet built
   * - R8
     - The block RAM reserve did not cover the later noise-variance store.
     - medium
     - Recounted to 176 now and 182 with the later field, ceiling 180 for the
       first release.
     - not yet built
   * - R9
     - Three equalizers in step emit more than the link drains, so small cell
       FIFOs overflow.
     - medium
     - The link back-pressures the equalizers and arbitrates per cell.
     - not yet built
   * - R10
     - The estimator can write H while the tracking unit still reads it for
       the previous frame's last data symbol.
     - medium
     - The first write of a frame waits for the tracking unit's grant.
     - not yet built
