#!/usr/bin/env bash
# Four-state reset check of ltm_top in Icarus; "faults" runs the fault cases, which must fail
set -u

mode=${1:-check}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RESET_X_BUILD:-$root/build/reset_x}
limit_seconds=${RESET_X_TIMEOUT:-120}
# test and reg_clk phase in ns
tests="both:1.3 core:3.45 register:0.2"

for tool in iverilog vvp timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_x FAIL: $tool not found"
    exit 2
  fi
done

mkdir -p "$build"

# compile RTL_DIR NAME
compile() {
  local log=$build/$2.compile.log
  if ! iverilog -g2012 -o "$build/$2.vvp" -s ltm_top_reset_x \
      "$root/tests/reset_x/ltm_top_reset_x.sv" \
      "$root/tests/models/ICGx2_ASAP7_75t_L.v" \
      "$root"/tb/models/*.v \
      "$1"/*.sv > "$log" 2>&1; then
    grep -v "sorry: constant selects" "$log" | head -n 20
    echo "reset_x FAIL: $2 does not compile, see $log"
    return 1
  fi
}

# simulate NAME TEST:PHASE, writes PASS, FAIL, TIMEOUT or BROKEN to NAME.TEST.result
simulate() {
  local test=${2%%:*}
  local log=$build/$1.$test.log
  local result
  timeout "$limit_seconds" vvp -n "$build/$1.vvp" +test="$test" +reg_phase_ns="${2#*:}" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    result=TIMEOUT
  elif [ "$status" -eq 0 ] && grep -q "^RESET_X PASS test=$test:" "$log" && ! grep -q "^RESET_X FAIL" "$log"; then
    result=PASS
  elif [ "$status" -ne 0 ] && grep -q "^RESET_X FAIL test=$test:" "$log"; then
    result=FAIL
  else
    result=BROKEN
  fi
  echo "$result" > "$build/$1.$test.result"
}

# simulate_all NAME, the three tests side by side
simulate_all() {
  for entry in $tests; do
    rm -f "$build/$1.${entry%%:*}.result"
    simulate "$1" "$entry" &
  done
  wait
}

# result NAME TEST
result() {
  cat "$build/$1.$2.result" 2> /dev/null || echo BROKEN
}

# design as it stands
if [ "$mode" = check ]; then
  compile "$root/rtl" design || exit 1
  simulate_all design
  failed=0
  for entry in $tests; do
    test=${entry%%:*}
    result=$(result design "$test")
    grep -E "^(UNKNOWN|ERROR|RESET_X)" "$build/design.$test.log"
    if [ "$result" != PASS ]; then
      echo "reset_x: test $test $result, see $build/design.$test.log"
      failed=1
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "reset_x FAIL"
    exit 1
  fi
  echo "reset_x PASS"
  exit 0
fi

# fault cases
# Each patch removes one reset from a copy of the RTL. A case is caught when a test compiles,
# runs to its end and reports FAIL. A copy that fails to compile, a run that times out or a
# patch that no longer applies makes the mode fail.
if [ "$mode" = faults ]; then
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
  missed=0
  for fault in "$root"/tests/reset_x/faults/*.patch; do
    name=$(basename "$fault" .patch)
    mkdir -p "$scratch/$name"
    cp -r "$root/rtl" "$scratch/$name/rtl"
    if ! patch --batch --forward -s -p1 -d "$scratch/$name" < "$fault"; then
      echo "reset_x: fault $name does not apply to the current RTL"
      missed=1
      continue
    fi
    compile "$scratch/$name/rtl" "fault_$name" || { missed=1; continue; }
    simulate_all "fault_$name"
    caught=0
    for entry in $tests; do
      test=${entry%%:*}
      result=$(result "fault_$name" "$test")
      echo "reset_x: fault $name, test $test $result"
      if [ "$result" = TIMEOUT ] || [ "$result" = BROKEN ]; then
        missed=1
      elif [ "$result" = FAIL ]; then
        caught=1
        grep -m 1 -E "^(UNKNOWN|ERROR)" "$build/fault_$name.$test.log"
      fi
    done
    if [ "$caught" -eq 0 ]; then
      echo "reset_x: fault $name not caught"
      missed=1
    fi
  done
  if [ "$missed" -ne 0 ]; then
    echo "reset_x faults FAIL"
    exit 1
  fi
  echo "reset_x faults PASS: every fault case reported FAIL"
  exit 0
fi

echo "usage: $0 [check|faults]"
exit 2
