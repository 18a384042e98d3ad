#!/usr/bin/env bash
# Usage: [GRADE=7|8] flow/gate_sim.sh UNIT [OUT_DIR [synth]]    UNIT is link, engine, tracker or top
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
unit=${1:?unit}
out=$(realpath -m "${2:-$root/build/gatelevel/$unit}")
stop=${3:-}
models=${GATE_MODELS:-$root/sim/gate}
grade=${GRADE:-8}
case $grade in
  7|8) ;;
  *) echo "FAIL: GRADE=$grade, must be 7 or 8"; exit 1 ;;
esac
mkdir -p "$out"
cd "$root"

for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# UNITS
# rtl is what synthesis reads, bench_rtl what the bench itself instantiates.
prims=""
bench_rtl=""
kept=""
cflags=""
parameters=""
case $unit in
  link)
    top=link
    rtl="rtl/darter_pkg.sv rtl/cdc_sync.sv rtl/reset_sync.sv rtl/cdc_fifo.sv $(ls rtl/link*.sv)"
    prims="ODDRX2F"
    bench=tb/link/tb_link.sv
    bench_top=tb_link
    bench_rtl="rtl/darter_pkg.sv rtl/reset_sync.sv"
    ;;
  engine)
    top=fft_engine
    rtl="rtl/darter_pkg.sv rtl/dsp_mult.sv $(ls rtl/fft_*.sv)"
    bench=tb/transform/tb_engine.sv
    bench_top=tb_engine
    bench_rtl="rtl/darter_pkg.sv"
    ;;
  tracker)
    top=tracker
    rtl="rtl/darter_pkg.sv rtl/trk_tables.sv rtl/trk_math.sv rtl/dsp_mult.sv rtl/trk_mult.sv rtl/trk_cmul.sv rtl/trk_cordic.sv rtl/trk_delay.sv rtl/trk_inverse_lane.sv rtl/trk_noise.sv rtl/trk_datapath.sv rtl/tracker.sv"
    bench=tb/tracker/tb_tracker.sv
    bench_top=tb_tracker
    bench_rtl="rtl/darter_pkg.sv"
    ;;
  top)
    top=darter_top
    rtl="rtl/darter_pkg.sv $(ls rtl/*.sv | grep -v darter_pkg.sv | tr '\n' ' ')"
    prims="CLKDIVF ECLKBRIDGECS ECLKSYNCB EHXPLLL IDDRX2F ODDRX2F"
    bench=tb/gate/tb_top_smoke.sv
    bench_top=tb_top_smoke
    bench_rtl="rtl/darter_pkg.sv"
    # The C++ of the whole netlist takes over an hour to build at -Os.
    cflags="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0"
    # handshakes between units and the domain resets, for the four-state run
    kept=$(cat tb/xcheck/nets.txt)
    parameters="-G GRADE=$grade"
    ;;
  *)
    echo "FAIL: unknown unit $unit"; exit 1 ;;
esac

rtl=$(echo $rtl)
prim_files=""
blackbox=""
for prim in $prims; do
  prim_files="$prim_files sim/prims/$prim.v"
  blackbox="$blackbox --blackboxed-module $prim"
done

# PROBES
# Nets that the bench reads inside the design are kept through synthesis and
# reached by their flattened names, which are escaped identifiers. The bench
# is built with GATE_LEVEL, so names under `ifndef GATE_LEVEL (or the `else
# of `ifdef GATE_LEVEL) are skipped. A conditional left open or closed twice
# stops the scan, and so does an `elsif on GATE_LEVEL.
built=$(awk '
  $1 == "`ifdef" || $1 == "`ifndef" {
    depth++
    gate[depth] = $2 == "GATE_LEVEL"
    hidden[depth] = gate[depth] && $1 == "`ifndef"
    next
  }
  $1 == "`elsif" { if (depth == 0 || gate[depth]) exit 1; next }
  $1 == "`else" { if (depth == 0) exit 1; if (gate[depth]) hidden[depth] = !hidden[depth]; next }
  $1 == "`endif" { if (depth == 0) exit 1; depth--; next }
  { for (level = 1; level <= depth; level++) if (hidden[level]) next; print }
  END { if (depth != 0) exit 1 }
' "$bench") || { echo "FAIL: conditionals of $bench not understood by the probe scan"; exit 1; }
probes=$(echo "$built" | grep -oE "\bdut(\.[A-Za-z_][A-Za-z0-9_]*){2,}" | sed 's/^dut\.//' | sort -u || true)
echo "probes: $(echo ${probes:-none})"
keep=""
count=0
for probe in $probes; do
  keep="$keep w:$probe"
  count=$((count + 1))
done
keep_commands=""
[ -z "$keep" ] || keep_commands="setattr -set keep 1 $keep; select -assert-count $count $keep;"
for net in $kept; do
  keep_commands="$keep_commands setattr -set keep 1 w:$net; select -assert-min 1 w:$net;"
done

# SYNTHESIS
# A netlist is used again only when the content of every input and the
# Yosys version are unchanged, whatever the file dates.
netlist=$out/${top}_gate.v
key=$( (cat $rtl $prim_files "$bench" flow/gate_sim.sh flow/ff_map.ys flow/lut_map.ys flow/chain_ends.py tb/xcheck/nets.txt; yosys -V; echo "$parameters") \
  | sha256sum | cut -c1-16)
if [ -f "$netlist" ] && [ "$(cat "$out/netlist.key" 2>/dev/null)" = "$key" ]; then
  echo "== netlist of $top is up to date"
else
  # flip-flops and LUTs are mapped as in flow/synth.sh
  echo "== synthesis of $top"
  start=$SECONDS
  yosys -q -l "$out/synth.log" -p "
    read_slang $rtl $prim_files --top $top $parameters $blackbox
    hierarchy -top $top
    flatten
    $keep_commands
    synth_ecp5 -top $top -run :map_ffs
    script flow/ff_map.ys
    script flow/lut_map.ys
    synth_ecp5 -top $top -run map_cells: -json $out/${top}_raw.json
    tee -q -o $out/stat.txt stat
  " > /dev/null 2>&1 || { tail -20 "$out/synth.log"; echo "FAIL: synthesis"; exit 1; }
  # the carry chains are rewritten as for place and route
  python3 flow/chain_ends.py --simulation --top "$top" "$out/${top}_raw.json" "$out/${top}_chains.json" > "$out/chains.txt" \
    || { cat "$out/chains.txt"; echo "FAIL: chain_ends"; exit 1; }
  yosys -q -l "$out/write.log" -p "read_json $out/${top}_chains.json; write_verilog -noattr $out/${top}_gate.v" > /dev/null 2>&1 \
    || { tail -20 "$out/write.log"; echo "FAIL: netlist write"; exit 1; }
  echo "$key" > "$out/netlist.key"
  echo "synthesis took $((SECONDS - start)) s"
fi
grep -E "^\s+[0-9]+\s+[A-Z\$][A-Za-z0-9_\$]+$" "$out/stat.txt" | awk '{ printf " %s %s", $2, $1 } END { print "" }'

# Every cell type in the netlist needs a model.
for cell in $(grep -oE "^\s+[0-9]+\s+[A-Z\$][A-Za-z0-9_\$]+$" "$out/stat.txt" | awk '{ print $2 }'); do
  file=$cell
  [ "$cell" != '$_TBUF_' ] || file=TBUF
  [ -f "$models/$file.v" ] || [ -f "sim/prims/$file.v" ] || { echo "FAIL: no model of $cell"; exit 1; }
done

[ "$stop" != synth ] || exit 0

cp "$bench" "$out/bench.sv"
for probe in $probes; do
  sed -i "s/\bdut\.$probe\b/dut.\\\\$probe /g" "$out/bench.sv"
done

# BUILD
echo "== build of the gate-level bench"
start=$SECONDS
verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module "$bench_top" -Mdir "$out/obj" -o "$bench_top" -j 4 -DGATE_LEVEL $cflags \
  $bench_rtl "$out/${top}_gate.v" "$models"/*.v $prim_files "$out/bench.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }
echo "build took $((SECONDS - start)) s"

# RUN AND CHECK
echo "== run"
start=$SECONDS
case $unit in
  link)
    "$out/obj/tb_link" +out="$out" +seed=1 > "$out/sim.log" 2>&1 \
      || { tail -20 "$out/sim.log"; echo "FAIL: simulation"; exit 1; }
    python3 tb/link/check.py "$out"
    # The RTL bench on the same seed must give the same lane bits.
    bash tb/link/run.sh "$out/rtl" 1 > "$out/rtl.log" 2>&1 || { tail -5 "$out/rtl.log"; echo "FAIL: RTL bench"; exit 1; }
    cmp "$out/lanes.txt" "$out/rtl/lanes.txt" || { echo "FAIL: lanes differ from the RTL run"; exit 1; }
    echo "lanes.txt identical to the RTL run, $(wc -l < "$out/lanes.txt") samples"
    ;;
  engine)
    (cd "$out" && python3 "$root/tb/transform/check_engine.py" engine.stim -)
    (cd "$out" && "$out/obj/tb_engine" +stim=engine.stim +resp=engine.resp > sim.log 2>&1) \
      || { tail -20 "$out/sim.log"; echo "FAIL: simulation"; exit 1; }
    (cd "$out" && python3 "$root/tb/transform/check_engine.py" engine.stim engine.resp)
    ;;
  tracker)
    bash tb/tracker/stimulus.sh "$out"
    for case in ":+overruns=0" "_reset:+overruns=1" "_clamp:+overruns=0" "_inversion_reset:+overruns=0" \
                "_unit_reset:+overruns=0"; do
      set=${case%%:*}
      case_start=$SECONDS
      "$out/obj/tb_tracker" +stimulus="$out/stimulus$set.txt" +expected="$out/expected$set.txt" +ready=50 +lag=0 \
        ${case#*:} > "$out/sim$set.log" 2>&1 || { tail -20 "$out/sim$set.log"; echo "FAIL: simulation of stimulus$set"; exit 1; }
      echo "stimulus$set: $(grep -h "^words" "$out/sim$set.log"), $((SECONDS - case_start)) s"
    done
    ;;
  top)
    "$out/obj/tb_top_smoke" > "$out/sim.log" 2>&1 || true
    grep -E "^(PASS|FAIL|CHECK)|passed, " "$out/sim.log" || true
    grep -qx "PASS" "$out/sim.log" || { echo "FAIL: top-level smoke"; exit 1; }
    ;;
esac
echo "run took $((SECONDS - start)) s"
echo "PASS: $unit at gate level"
