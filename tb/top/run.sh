#!/usr/bin/env bash
# The body is a function so that bash has read all of it before it runs.
# One case: inputs, the alignment run, the model chain, the full run.
run_case() {
  local entry=$1 dir=$2
  local name=${entry%%+*}
  local options=()
  [ "$entry" = "$name" ] || IFS=' ' read -r -a options <<< "$(echo "+${entry#*+}" | sed 's/+/ +/g')"
  local case_file="$root/tests/cases/$name.json"
  # +noise_field runs the case on the image built with NOISE = 1
  local case_obj=$obj noise=()
  if [[ "+${entry#*+}+" == *+noise_field+* ]] && [ "$entry" != "$name" ]; then
    case_obj=$obj_noise
    noise=(--noise)
  fi
  echo "== $entry"
  [ -f "$case_file" ] || { echo "FAIL: $case_file not found"; return 1; }

  (cd "$root" && python3 tb/top/case.py prepare "$dir" --case "$case_file") \
    || { echo "FAIL: $entry: inputs"; return 1; }

  # A first run to alignment fixes the pattern pairs that the capture passes
  # to the decimators ahead of the file. The model chain then runs on the same input.
  # The converter offset and the lane lags move the alignment, so those options are given to both runs.
  local align_options=() option
  for option in "${options[@]}"; do
    case $option in +converter_ppm=*|+lane_lag?=*) align_options+=("$option") ;; esac
  done
  timeout 600 "$case_obj/tb_top" +align_only "${training[@]}" $(cat "$dir/inputs.args") "${align_options[@]}" \
    > "$dir/align.log" 2>&1 || true
  local prefix
  mapfile -t prefix < <(awk '$1 == "PREFIX" { print $3 }' "$dir/align.log")
  if [ ${#prefix[@]} -ne 3 ]; then
    tail -20 "$dir/align.log"; echo "FAIL: $entry: converters did not align"; return 1
  fi
  local skip
  mapfile -t skip < <(awk '$1 == "SKIP" { print $3 }' "$dir/align.log")
  if [ ${#skip[@]} -ne 3 ]; then
    tail -20 "$dir/align.log"; echo "FAIL: $entry: sectors not released after power-up"; return 1
  fi
  (cd "$root" && python3 tb/top/case.py expect "$dir" --prefix "${prefix[@]}" --skip "${skip[@]}" "${noise[@]}") \
    || { echo "FAIL: $entry: expected output"; return 1; }

  local code=0
  timeout 1800 "$case_obj/tb_top" "${training[@]}" $(cat "$dir/inputs.args") $(cat "$dir/expect.args") "${options[@]}" \
    +out="$dir" +verilator+coverage+file+"$dir/coverage.dat" > "$dir/sim.log" 2>&1 || code=$?
  grep -E "^(PASS|FAIL)|^sector . (latency|estimate path|frame [0-9]+ estimate)|^RATE |passed, .* failed" "$dir/sim.log" || true
  local summary failed=0
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/sim.log" | tail -1 || true)
  if [ $code -ne 0 ] || [ -z "$summary" ] || ! [[ "$summary" =~ \ 0\ failed$ ]] \
     || grep -qE "%Error|Assertion failed" "$dir/sim.log"; then
    grep -E "%Error|Assertion" "$dir/sim.log" | head -5 || true
    failed=1
  fi
  grep -q "^RATE " "$dir/sim.log" || { echo "FAIL: no RATE line"; failed=1; }

  # EVENTS AND DISTURBED SECTORS
  # Every fault option must have left its event line, and every sector that an
  # event names, or all three for a proc reset, is judged by resume.py. A host
  # write prints its event once the transaction has ended, so the lines are
  # sorted by time.
  grep "^EVENT " "$dir/sim.log" | sort -s -n -k 2,2 > "$dir/events.txt" || true
  local option event sector
  for option in "${options[@]}"; do
    option=${option#+}
    case ${option%%=*} in
      clock_stop?|dco_stop?|dco_skip?|lane_errors?|lane_slip?) event=${option%%=*}; sector=${event: -1}; event=${event%?} ;;
      converter_reset?|short_reset?) event=domain_reset; sector=${option%%=*}; sector=${sector: -1} ;;
      sector_reset?) event=sector_reset; sector=${option%%=*}; sector=${sector: -1} ;;
      proc_reset_us|link_reset_us|ctrl_reset_us|link_reset_cells) event=domain_reset; sector=- ;;
      link_disable) event=link_disable; sector=- ;;
      *) continue ;;
    esac
    awk -v e="$event" -v s="$sector" '$3 == e && $4 == s { found = 1 } END { exit !found }' "$dir/events.txt" \
      || { echo "FAIL: $entry: no EVENT line $event $sector"; failed=1; }
  done
  local sectors=()
  mapfile -t sectors < <(awk '
    $3 ~ /^(clock_stop|dco_stop|dco_skip|lane_errors|lane_slip|sector_reset)$/ { hit[$4] = 1 }
    $3 == "domain_reset" && $5 >= 4 { hit[$5 - 4] = 1 }
    $3 == "domain_reset" && $5 == 1 { hit[0] = 1; hit[1] = 1; hit[2] = 1 }
    END { for (k = 0; k < 3; k++) if (k in hit) print k }' "$dir/events.txt")
  if [ ${#sectors[@]} -gt 0 ]; then
    local resume_args=()
    for sector in "${sectors[@]}"; do resume_args+=(--sector "$sector"); done
    (cd "$root" && timeout 1200 python3 tb/top/resume.py "$dir" "${resume_args[@]}" "${noise[@]}") > "$dir/resume.log" 2>&1 \
      || failed=1
    grep -E "^(PASS|FAIL)|passed, .* failed" "$dir/resume.log" || tail -5 "$dir/resume.log"
    grep -qE "^[0-9]+ passed, 0 failed$" "$dir/resume.log" || failed=1
  fi

  if [ $failed -ne 0 ]; then
    echo "FAIL: $entry (exit $code)"
    return 1
  fi
  echo "PASS: $entry"
}

main() {
  set -euo pipefail
  root=$(cd "$(dirname "$0")/../.." && pwd)
  out=$(realpath -m "${1:-$root/build/tb/top}")
  shift || true
  cases=("$@")

  # GRADE in the environment selects the processing PLL of the image (7 or 8).
  grade=${GRADE:-8}
  case $grade in
    7|8) ;;
    *) echo "FAIL: GRADE=$grade, must be 7 or 8"; exit 1 ;;
  esac

  # Grade 7 runs the short cases with every converter 5 ppm fast and 5 ppm
  # slow. In the grade 8 list the fault cases come first, because they run longest.
  # The worst_wait and late_peak cases need one fixed converter offset, because
  # drift between the converters would move their sectors out of alignment.
  if [ ${#cases[@]} -eq 0 ] && [ "$grade" = 7 ]; then
    cases=(
      short_pedb_qam256+converter_ppm=5 short_pedb_qam256+converter_ppm=-5
      short_veha_qam256+converter_ppm=5 short_veha_qam256+converter_ppm=-5
      short_qpsk+converter_ppm=5 short_qpsk+converter_ppm=-5
      worst_wait_bc+converter_ppm=5+wait_sectors=6 worst_wait_bc+converter_ppm=-5+wait_sectors=6
      worst_wait_ac+converter_ppm=5+wait_sectors=5 worst_wait_ac+converter_ppm=-5+wait_sectors=5
      late_peak_ac+converter_ppm=5+wait_sectors=5+peak_lag=128+lag_sectors=5
      late_peak_ac+converter_ppm=-5+wait_sectors=5+peak_lag=128+lag_sectors=5
      short_qpsk+front_end_limit_ns=300)
  fi
  [ ${#cases[@]} -gt 0 ] || cases=(
    events+proc_reset_us=1900 events+link_reset_us=1900 events+converter_reset0=1900 events+converter_reset1=1900
    events+converter_reset2=1900 events+converter_reset2=1900+short_reset2=3 events+sector_reset2=1900:20
    events+clock_stop0=1900:30 events+clock_stop1=2200:45 events+clock_stop2=2500:20 events+dco_stop0=1900:30
    events+dco_skip1=1900 events+lane_errors2=1:1900:200 events+lane_slip0=2:1900
    events+lane_slip0=2:1900+converter_reset0=2100
    in_step_pedb_qam256 in_step_pedb_qam256+link_disable=1180:30 short_qpsk short_pedb_qam256
    short_qpsk+lane_lag0=3:-2:1+lane_lag1=-1:2:0
    short_qpsk+ctrl_reset_us=900 short_veha_qam256
    worst_wait_bc+converter_ppm=5+wait_sectors=6 worst_wait_ac+converter_ppm=5+wait_sectors=5
    late_peak_ac+converter_ppm=5+wait_sectors=5+peak_lag=128+lag_sectors=5
    weak_acquisition+first_data_us0=886.9+first_data_us2=886.9 noise_first_symbol
    short_qpsk+front_end_limit_ns=300
    short_qpsk+noise_field events+sector_reset2=1900:20+noise_field)
  obj="$out/${TOP_OBJ:-obj}_grade$grade"
  obj_noise="$out/${TOP_OBJ:-obj}_grade${grade}_noise"
  mkdir -p "$out"

  for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
  done

  # BENCH MODELS
  # The link decoder and the converter model are checked against model/link.py
  # and model/converter.py before they judge the design.
  bash "$root/tb/top/run_bfm.sh" "$out/bfm" || { echo "FAIL: bench models"; exit 1; }

  # BUILD
  # Primitives come from sim/prims, and any other cell the RTL instantiates
  # (MULT18X18D) from its model in sim/gate.
  rtl=("$root/rtl/darter_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    [ "$file" = "$root/rtl/darter_pkg.sv" ] || rtl+=("$file")
  done
  # A restart that ends on gear clock toggles is met by the bench as they come.
  defines=()
  grep -qs "C_GEAR_CHECK" "$root/rtl/reset_ctrl.sv" && defines=(-DGEAR_CHECK)
  # Each image is built only when a case asks for it.
  builds=()
  printf "%s\n" "${cases[@]}" | grep -qv "+noise_field\(+\|$\)" && builds+=("$obj:0:build")
  printf "%s\n" "${cases[@]}" | grep -q "+noise_field\(+\|$\)" && builds+=("$obj_noise:1:build_noise")
  for build in "${builds[@]}"; do
    IFS=: read -r build_obj build_noise build_log <<< "$build"
    verilator --binary --timing --assert -O2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN ${TOP_VERILATOR_FLAGS:-} "${defines[@]}" \
      --top-module tb_top -GGRADE="$grade" -GNOISE="$build_noise" -Mdir "$build_obj" -o tb_top -j 4 \
      -y "$root/sim/prims" -y "$root/sim/gate" "${rtl[@]}" "$root"/sim/prims/*.v \
      "$root/tb/top/adc_bfm.sv" "$root/tb/top/link_decoder.sv" "$root/tb/top/tb_top.sv" \
      > "$out/$build_log.log" 2>&1 || { tail -30 "$out/$build_log.log"; echo "FAIL: build with NOISE = $build_noise"; exit 1; }

    # The R10 assertion of the tracking unit must be in the model that runs.
    grep -rqs "H written by the estimator" "$build_obj" || { echo "FAIL: R10 assertion not compiled in"; exit 1; }
    grep -rqs "read and written on one cycle" "$build_obj" \
      || { echo "FAIL: RAM collision assertions not compiled in"; exit 1; }
  done

  # Without a capture sequencer in the RTL, the converter models take their
  # test mode from the capture units' train_req instead of the configuration bus.
  training=()
  grep -qE "^\s*capture_seq\s" "$root"/rtl/*.sv || training=(+train_probe)

  # A case may carry bench options after its name, as in short_qpsk+ctrl_reset_us=900.
  # Cases run TOP_JOBS at a time (6 unless set), each into its own folder.
  # A case that ends well writes 0 to exit_code in its folder, and that file
  # decides, not the status from wait. A long list can outlive the shell's
  # record of a finished job once its pid is reused, and wait then fails.
  parallel=${TOP_JOBS:-6}
  dirs=()
  pids=()
  for entry in "${cases[@]}"; do
    dir="$out/$(echo "$entry" | tr '+=' '__')"
    rm -rf "$dir"
    mkdir -p "$dir"
    dirs+=("$dir")
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do sleep 1; done
    { run_case "$entry" "$dir" > "$dir/case.log" 2>&1; echo $? > "$dir/exit_code"; } &
    pids+=($!)
  done

  # A known miss runs like any case. Its failure is reported under its known
  # issue and does not fail the run, and a pass fails the run until the
  # entry is removed.
  declare -A known_miss=()

  # A negative run lowers one limit below what the design reaches. It must
  # fail on that check and on no other, which shows that the check can fail.
  declare -A must_fail=(
    ["short_qpsk+front_end_limit_ns=300"]="front end sector"
  )
  status=0
  for n in "${!pids[@]}"; do
    wait "${pids[$n]}" 2> /dev/null || true
    code=1
    [ "$(cat "${dirs[$n]}/exit_code" 2> /dev/null)" = 0 ] && code=0
    cat "${dirs[$n]}/case.log"
    entry=${cases[$n]}
    if [ -n "${must_fail[$entry]:-}" ]; then
      others=$(grep -E "^FAIL: " "${dirs[$n]}/case.log" | grep -vF "FAIL: ${must_fail[$entry]}" \
               | grep -vF "FAIL: $entry (exit" || true)
      if [ $code -ne 0 ] && grep -qF "FAIL: ${must_fail[$entry]}" "${dirs[$n]}/case.log" && [ -z "$others" ] \
         && ! grep -qE "%Error|Assertion failed" "${dirs[$n]}/sim.log"; then
        echo "PASS: $entry fails on its ${must_fail[$entry]} check alone, as it must"
      else
        echo "FAIL: $entry must fail on its ${must_fail[$entry]} check and on no other"
        status=1
      fi
    elif [ -n "${known_miss[$entry]:-}" ]; then
      if [ $code -ne 0 ]; then
        echo "KNOWN MISS: $entry (${known_miss[$entry]})"
      else
        echo "FAIL: $entry passes, so its known-miss entry (${known_miss[$entry]}) must go"
        status=1
      fi
    elif [ $code -ne 0 ]; then
      status=1
    fi
  done
  return $status
}

main "$@"
exit $?
