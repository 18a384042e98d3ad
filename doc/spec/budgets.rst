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
