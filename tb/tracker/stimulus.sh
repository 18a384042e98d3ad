#!/bin/bash
# Usage: tb/tracker/stimulus.sh OUT_DIR    run from the repository root
set -euo pipefail
out=$1

PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus.txt" --expected "$out/expected.txt" \
  --inverse "$out/inverse.txt" --seed 1 --frames 2 --data 3 --late
PYTHONPATH=. python3 tb/tracker/gen.py --stimulus "$out/stimulus_reset.txt" --expected "$out/expected_reset.txt" \
  --inverse "$out/inverse_reset.txt" --seed 2 --frames 2 --data 2 --reset --overrun
