# LUT mapping shared by flow/synth.sh and flow/gate_sim.sh, run after
# flow/ff_map.ys and before "synth_ecp5 -run map_cells:".
# LUTs are mapped up to five inputs (LUT4 pairs with a PFUMX). A six- or
# seven-input LUT takes the L6MUX21 of a whole logic tile, and at this fill
# the placer's legalizer finds such a tile only far from the rest of the
# path.
check -latchonly -assert
techmap -map +/lattice/latches_map.v
# Two rounds of choice computation, mapping and don't-care optimization
# (the first is abc9's default script) take about 600 LUT slots off the
# image, which routing needs at this fill (runs/room-2.0.md, "ABC script").
abc9 -W 300 -lut 4:5 -script +&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v;&mfs;&st;&dch,-f,-r;&if,-W,300,-v;&mfs
clean
