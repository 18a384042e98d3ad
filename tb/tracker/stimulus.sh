#!/bin/bash
# Usage: tb/tracker/stimulus.sh OUT_DIR    run from the repository root
set -euo pipefail
out=$1

PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus.txt" --expected "$out/expected.txt" \
  --inverse "$out/inverse.txt" --seed 1 --frames 2 --data 3 --late --expected-noise "$out/expected_noise.txt"
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_reset.txt" --expected "$out/expected_reset.txt" \
  --inverse "$out/inverse_reset.txt" --seed 2 --frames 2 --data 2 --reset --overrun \
  --expected-noise "$out/expected_noise_reset.txt"
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_clamp.txt" --expected "$out/expected_clamp.txt" \
  --inverse "$out/inverse_clamp.txt" --seed 3 --frames 5 --data 2 --clamps 203:det1,202:zero,none,203:zero,202:det1
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_inversion_reset.txt" \
  --expected "$out/expected_inversion_reset.txt" --inverse "$out/inverse_inversion_reset.txt" --seed 5 --frames 8 \
  --data 2 --inversion-resets 60,1600,3100,3200
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_unit_reset.txt" \
  --expected "$out/expected_unit_reset.txt" --inverse "$out/inverse_unit_reset.txt" --seed 6 --frames 8 \
  --data 2 --inversion-resets 20,1000,3150,3211 --unit-reset

# noise field: 12 data symbols of one modulation, so that codes other than 63
# appear from the ninth, then a change that starts the count again, with a
# clamped bin that leaves the clamp in frames 2, 4 and 5
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_noise.txt" --expected "$out/expected_plain_noise.txt" \
  --expected-noise "$out/expected_noise_noise.txt" --inverse "$out/inverse_noise.txt" --seed 7 --frames 6 --data 4 \
  --modulations qam16,qam16,qam16,qpsk --clamps both,both,none,both,none,none

# clipped bit: QPSK on a flat channel, data three times stronger than the
# training in frames 0 and 1 so that it saturates, then at the training level
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_clip.txt" --expected "$out/expected_clip.txt" \
  --inverse "$out/inverse_clip.txt" --seed 8 --frames 4 --data 2 --modulations qpsk --profile flat --clamps none \
  --data-gains 3,3,1 --no-near-singular
