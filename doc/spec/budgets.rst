Sizes and margins
-----------------

Every steady-state schedule fits 80% of a symbol period at 89.6 MHz, which is
8,192 of 10,240 cycles, so the same RTL can later run its processing clock at
89.6 MHz for grade 7. At 112 MHz a symbol period is 12,800 cycles.

Symbol period and rates
^^^^^^^^^^^^^^^^^^^^^^^

A symbol is 2,560 samples at 22.4 MS/s, so a symbol period is 114.29 us and
8,750 symbols leave each sector per second. A frame of two training symbols
and 46 data symbols lasts 5.486 ms.

The payload is 3 sectors x 2 layers x 1,344 bins x 24 bits = 193,536 bits per
symbol period, or 1,693 Mb/s. The link carries 5 x 537.6 = 2,688 Mb/s, which is
307,200 bits per symbol period, so the payload takes 63%. The later
noise-variance field adds 8 bits per bin per layer (64,512 bits per symbol
period) and brings the payload to 84%. The link section derives the cell
overhead within the remaining 16%.

Schedules
^^^^^^^^^

Each unit's steady work per symbol period, as measured in its unit bench.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles per symbol period
     - At 89.6 MHz (10,240)
     - At 112 MHz (12,800)
   * - Timing unit, 2,560 sample pairs
     - 7,854
     - 77%
     - 61%
   * - Transform engine, three transforms
     - 6,145
     - 60%
     - 48%
   * - Tracking unit, 1,536 bins at 4 cycles plus pilot and control passes
     - 7,216
     - 70%
     - 56%

Every schedule is within the 80% limit at 89.6 MHz. The tracking unit may
take up to 5 cycles per bin (7,680) when the link holds it back, which is
still 75%. The estimator works once per frame and is bounded by the
estimate deadline instead.

Block RAM
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Store
     - Per
     - Count
     - Organisation
     - EBR each
     - Total
   * - Prefix correlation lines
     - sector
     - 3
     - 2,048 x 36 and 512 x 36
     - 5
     - 15
   * - Engine input buffers
     - stream
     - 6
     - 3,072 x 27
     - 5
     - 30
   * - Engine delay lines and twiddle tables
     - engine
     - 2
     - five for the longest delay spans, one each for the 2,048 and 512-point tables
     - 7
     - 14
   * - Estimator core, LS buffers, window buffer, training table
     - sector
     - 3
     - core 7, LS 2 x 3, window 2, table 1
     - 16
     - 48
   * - Symbol store
     - sector
     - 3
     - 2 antennas x 3 banks of 1,024 x 36
     - 12
     - 36
   * - H and W stores
     - sector
     - 3
     - 1,536 x 108 each, in 512-deep banks
     - 18
     - 54
   * - Tracking sine table
     - sector
     - 3
     - 4,096-point quarter wave, one block per read port
     - 2
     - 6
   * - Cell FIFOs
     - device
     - 1
     - 512 x 48
     - 2
     - 2
   * - Sample FIFOs, 36 of 48 bits
     - converter
     - 3
     - 64 x 36 (512 x 36 block)
     - 1
     - 3
   * - Total
     -
     -
     -
     -
     - 208

The total fills the device and exceeds the 180 of the release ceiling, which
is listed in the known issues. The other crossing FIFOs, and the low 12 bits
of each sample FIFO, are in distributed RAM.

Multipliers
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Each
     - Total
   * - Decimator
     - 6
     - 3
     - 18
   * - Timing unit
     - 3
     - 4
     - 12
   * - Transform engine
     - 2
     - 12
     - 24
   * - Estimator (core 12, bridge and scaling 2)
     - 3
     - 14
     - 42
   * - Tracking unit
     - 3
     - 19
     - 57
   * - Total
     -
     -
     - 153

The device has 156.

Latency and estimate deadline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top-level testbench measures both bounds at the pins with the three
sectors in step at 112 MHz.

.. list-table::
   :header-rows: 1

   * - Bound
     - Limit
     - Measured worst
   * - Last sample of a symbol at the converter pins to its last bin on the
       link
     - 457.1 us (four symbol periods)
     - 174.6 us
   * - Last sample of T2 at the pins to W ready for that frame
     - 228.6 us (two symbol periods)
     - 213.1 us

A first data symbol of a frame takes 161 to 175 us, because it waits for W,
and later data symbols 127 to 139 us. Counting cycles, the estimate path is
the engine wait and drain (up to 8,237 cycles), the estimator's T2 job
(10,364 cycles) and the tracking unit's inversion (about 6,200 cycles at 4
cycles per bin). At 89.6 MHz the same counts give about 279 us, which misses
the deadline. That is grade-7 work.

Link capacity
^^^^^^^^^^^^^

A cell carries 48 bins in 50 words with its header and CRC, and takes 10
groups of 240 bits. With the three sectors in step the link is 65.8% busy,
and 92.1% with the later noise-variance field. The link section derives the
cell format and the alignment overhead.
