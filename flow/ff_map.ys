# Flip-flop mapping of synth_ecp5 (its map_ffs step) with one change: an
# enable or synchronous set/reset that drives a single flip-flop is put into
# the data logic. A slice shares one enable and one set/reset between its two
# flip-flops, so such a flip-flop needs a slice of its own, which at this
# fill the placer finds far from its logic.
opt_clean
dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r -cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r -cell $_DLATCH_?_ x -mince 2 -minsrst 2
opt_merge
techmap -D NO_LUT -map +/lattice/cells_map_trellis.v
opt_expr -undriven -mux_undef
simplemap
lattice_gsr
attrmvcp -copy -attr syn_useioff
opt_clean
