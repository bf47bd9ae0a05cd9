#!/usr/bin/env bash
# Counter wrap proof of the slice register block; "faults" runs it on patched copies, which must fail
set -u

mode=${1:-check}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FORMAL_BUILD:-$root/build/formal}
limit_seconds=${FORMAL_TIMEOUT:-120}
proof=tests/formal/ltm_slice_counters.sby

for tool in sby yosys yices-smt2 timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal FAIL: $tool not found"
    exit 2
  fi
done

mkdir -p "$build"

# prove TREE NAME TASK, from TREE's root; returns the sby status (0 pass, 2 fail) or 124 on a time-out
prove() {
  local log=$build/$2.$3.log
  (cd "$1" && timeout "$limit_seconds" sby -f -d "$build/$2.$3" "$proof" "$3") > "$log" 2>&1
}

# design as it stands: every assertion holds and the wrap is reached in every counter
if [ "$mode" = check ]; then
  failed=0
  for task in wrap cover; do
    prove "$root" design "$task"
    status=$?
    grep -E "DONE|failed assertion|unreached cover" "$build/design.$task.log"
    if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$build/design.$task.log"; then
      echo "formal: task $task status $status, see $build/design.$task.log"
      failed=1
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "formal FAIL"
    exit 1
  fi
  echo "formal PASS"
  exit 0
fi

# fault cases
# Each patch breaks the counters in a copy of the RTL. A case is caught when the wrap task ends
# with a failed assertion. A patch that no longer applies, an error or a time-out fails the mode.
if [ "$mode" = faults ]; then
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
  missed=0
  for fault in "$root"/tests/formal/faults/*.patch; do
    name=$(basename "$fault" .patch)
    mkdir -p "$scratch/$name/tests"
    cp -r "$root/rtl" "$scratch/$name/rtl"
    cp -r "$root/tests/formal" "$scratch/$name/tests/formal"
    if ! patch --batch --forward -s -p1 -d "$scratch/$name" < "$fault"; then
      echo "formal: fault $name does not apply to the current RTL"
      missed=1
      continue
    fi
    prove "$scratch/$name" "fault_$name" wrap
    status=$?
    if [ "$status" -eq 2 ] && grep -q "DONE (FAIL" "$build/fault_$name.wrap.log" \
        && grep -q "failed assertion" "$build/fault_$name.wrap.log"; then
      echo "formal: fault $name caught"
      grep -m 1 "failed assertion" "$build/fault_$name.wrap.log"
    else
      echo "formal: fault $name not caught (status $status), see $build/fault_$name.wrap.log"
      missed=1
    fi
  done
  if [ "$missed" -ne 0 ]; then
    echo "formal faults FAIL"
    exit 1
  fi
  echo "formal faults PASS: every fault case failed the proof"
  exit 0
fi

echo "usage: $0 [check|faults]"
exit 2
