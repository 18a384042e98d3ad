# Frame clock as word clock and IDDRX2F input

The plan found the word boundary from the frame clock pattern, with the FCO
pad driving both the word clock network and its own IDDRX2F. A placed test
of one capture unit and its two decimators on bank 7 pins (DCO on G3, FCO on
F2, both LVDS on PCLK pairs, lanes on true legs) was built with the FCO also
feeding an IDDRX2F (`tb/frontend/place.sh`, its FCO variant). nextpnr-ecp5
0.11 stops in packing:

```
ERROR: IDDRX2F 'u_capture.u_fco_lane.u_iddr' D input must be connected only to a top level input
```

The pad cannot drive both, so we took the fall-back. The FCO pad drives only
the word clock, and the word boundary is trained on the converter's user
test pattern 0xE38, which the capture sequencer sets over the configuration
bus whenever a capture unit asks (`rtl/capture_seq.sv`). A slip of the bit
clock is found by comparing the word clock's phase with the gear clock's.

| Case | Result |
|---|---|
| FCO drives word clock and an IDDRX2F | pack error above |
| FCO drives the word clock only, training on the pattern | packs, places and routes; gear clock 196.6 to 234.1 MHz, word clock 151.7 to 158.9 MHz over seeds 1 to 3 (before the decimator area pass) |

`place.sh` repeats the FCO variant on every run and fails if nextpnr ever
accepts it, so a tool change that allows the plan's method will show.

Not checked: the word-to-gear phase comparison on hardware, and the assumed
converter register map, which no device datasheet backs here.
