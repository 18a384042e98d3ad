# planted_hazards LOG_STEM MARK COMMAND...
# Runs COMMAND +plant=NAME for each line NAME|MESSAGE of standard input. Each
# run must end non-zero, and its log must hold MARK, which the bench prints
# once it has passed the clean part of its run, and MESSAGE, a grep pattern
# of the assertion that the plant must trip. The log is LOG_STEM_NAME.log.
planted_hazards() {
  local stem=$1 mark=$2 name message log status count=0 failed=0
  shift 2

  while IFS='|' read -r name message; do
    [ -n "$name" ] || continue
    count=$((count + 1))
    log=${stem}_$name.log
    if [ -z "$message" ]; then
      echo "FAIL: planted $name hazard has no message to look for"
      failed=$((failed + 1))
      continue
    fi

    status=0
    timeout 300 "$@" +plant="$name" < /dev/null > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ]; then
      echo "FAIL: planted $name hazard was not refused ($log)"
    elif [ $status -eq 124 ]; then
      echo "FAIL: planted $name hazard run timed out ($log)"
    elif ! grep -q -- "$mark" "$log" || ! grep -q -- "$message" "$log"; then
      tail -5 "$log"
      echo "FAIL: planted $name hazard run ended without its assertion ($log)"
    else
      echo "PASS: planted $name hazard refused by its check ($(basename "$log"))"
      continue
    fi
    failed=$((failed + 1))
  done

  if [ $count -eq 0 ]; then
    echo "FAIL: no planted hazard given"
    return 1
  fi
  echo "planted hazards refused: $((count - failed)) of $count"
  [ $failed -eq 0 ]
}
