#!/usr/bin/env bash
# Overflow rule proof of the bank on the patched copy; "faults" runs it on copies that each carry one fault
set -u

mode=${1:-check}
root=$(cd "$(dirname "$0")/../.." && pwd)
source_tree=${ECO_SOURCE:-$root/build/eco/src}
build=${FORMAL_BUILD:-$root/build/formal_eco}
limit_seconds=${FORMAL_TIMEOUT:-600}
proof=$root/eco/formal/ltm_bank_overflow.sby
export OVERFLOW_PROOF=$root/eco/formal

for tool in sby yosys yices-smt2 timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "formal overflow FAIL: $tool not found"
    exit 2
  fi
done

if [ ! -f "$source_tree/rtl/ltm_bank.sv" ] || ! grep -q hist_rhalved "$source_tree/rtl/ltm_bank.sv"; then
  echo "formal overflow FAIL: no patched bank in $source_tree (make eco-sources)"
  exit 2
fi

mkdir -p "$build"

# prove TREE NAME TASK, from TREE's root; returns the sby status (0 pass, 2 fail) or 124 on a time-out
prove() {
  local log=$build/$2.$3.log
  local start=$SECONDS
  (cd "$1" && timeout "$limit_seconds" sby -f -d "$build/$2.$3" "$proof" "$3") > "$log" 2>&1
  local status=$?
  echo "formal overflow: $2 $3 took $((SECONDS - start)) s" >&2
  return $status
}

# patched design: every assertion holds and every cover is reached
if [ "$mode" = check ]; then
  failed=0
  for task in rule cover; do
    prove "$source_tree" design "$task"
    status=$?
    grep -E "DONE|failed assertion|unreached cover" "$build/design.$task.log"
    if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS" "$build/design.$task.log"; then
      echo "formal overflow: task $task status $status, see $build/design.$task.log"
      failed=1
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "formal overflow FAIL"
    exit 1
  fi
  echo "formal overflow PASS"
  exit 0
fi

# fault cases
# Each patch breaks the overflow rule in a copy of the patched RTL. A case is caught when the rule task ends
# with a failed assertion. A patch that no longer applies, an error or a time-out fails the mode.
if [ "$mode" = faults ]; then
  scratch=$(mktemp -d)
  trap 'rm -rf "$scratch"' EXIT
  missed=0
  for fault in "$root"/eco/formal/faults/*.patch; do
    name=$(basename "$fault" .patch)
    mkdir -p "$scratch/$name/tests"
    cp -r "$source_tree/rtl" "$scratch/$name/rtl"
    cp -r "$source_tree/tests/formal" "$scratch/$name/tests/formal"
    if ! patch --batch --forward --fuzz=0 -s -p1 -d "$scratch/$name" < "$fault"; then
      echo "formal overflow: fault $name does not apply to the patched RTL"
      missed=1
      continue
    fi
    prove "$scratch/$name" "fault_$name" rule
    status=$?
    if [ "$status" -eq 2 ] && grep -q "DONE (FAIL" "$build/fault_$name.rule.log" \
        && grep -q "failed assertion" "$build/fault_$name.rule.log"; then
      echo "formal overflow: fault $name caught"
      grep -m 1 "failed assertion" "$build/fault_$name.rule.log"
    else
      echo "formal overflow: fault $name not caught (status $status), see $build/fault_$name.rule.log"
      missed=1
    fi
  done
  if [ "$missed" -ne 0 ]; then
    echo "formal overflow faults FAIL"
    exit 1
  fi
  echo "formal overflow faults PASS: every fault case failed the proof"
  exit 0
fi

echo "usage: $0 [check|faults]"
exit 2
