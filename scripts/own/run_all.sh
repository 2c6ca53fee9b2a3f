#!/usr/bin/env bash
# The project's own layout checks on the built databases; the last line counts them.
# Each check's output is also kept in build/own/logs/NAME.log.

set -u
cd "$(dirname "$0")/../.."
mkdir -p build/own/logs

openroad_check() {
  openroad -no_init -no_splash -threads 4 -exit "scripts/own/$1.tcl"
}

passed=0
failed=0
run() {
  local name=$1
  shift
  local log=build/own/logs/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^$name PASS" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -q "^$name \(PASS\|FAIL\)" "$log" || echo "$name FAIL: cannot run (exit $status), see $log"
  fi
  grep -A 12 "^$name \(PASS\|FAIL\)" "$log" || tail -n 5 "$log"
}

run slvt_share openroad_check slvt_share
run outline openroad_check outline
run layer_rc_fit python3 scripts/own/layer_rc_fit.py
run slack_correlation python3 scripts/own/slack_correlation.py
run stage_margins python3 scripts/own/stage_margins.py

echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
