#!/bin/bash
# =============================================================================
# run.sh  Build and check the Murphi models
# =============================================================================
#
# Each model is checked as specified, which must end with no error and its
# whole state space explored. Each variant turns off one rule of the
# specification (or all rules that the plan lacked) and must fail with the
# counterexample named beside it, which shows that the check can fail.
#
# Usage: run.sh [all | specified | variants | NAME...]   (default all)
# Given names, only those models and variants run (for example protocol_case7).

set -u

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
what=${1:-all}
case $what in
  all|specified|variants) names= ;;
  *) names=" $* "; what=all ;;
esac

mkdir -p "$build"
failures=0
passes=0

# -----------------------------------------------------------------------------
# Build one model, with the named rules set to false
# -----------------------------------------------------------------------------
build_model() {
  local source=$1 name=$2
  shift 2
  local model=$build/$name.m
  cp "$here/$source.m" "$model"
  for rule in "$@"; do
    if ! grep -q "^  $rule *: true;" "$model"; then
      echo "$name: no rule $rule in $source.m"
      return 1
    fi
    sed -i "s/^\(  $rule *: \)true;/\1false;/" "$model"
  done
  rumur --threads "$threads" --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1 || {
    echo "$name: rumur failed, see $build/$name.rumur.log"
    return 1
  }
  gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1 || {
    echo "$name: compiler failed, see $build/$name.gcc.log"
    return 1
  }
}

# run the verifier under the time limit, print its summary line
run_model() {
  local name=$1
  local start end status
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  end=$(date +%s)
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | awk '{print $1}')
  seconds=$((end - start))
  return $status
}

# Only the named models run when names were given
wanted() {
  [ -z "$names" ] || [[ "$names" == *" $1 "* ]]
}

# -----------------------------------------------------------------------------
# A specified model must pass with the whole state space explored
# -----------------------------------------------------------------------------
expect_pass() {
  local source=$1
  local name=$source
  wanted "$name" || return 0
  if ! build_model "$source" "$name"; then
    failures=$((failures + 1))
    return
  fi
  run_model "$name"
  local status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $name: time limit of $limit s reached"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log" || [ -z "$states" ]; then
    echo "FAIL $name: $(grep -m1 -E 'Assertion failed|Invariant|deadlock|liveness|cover|error' "$build/$name.log")"
    failures=$((failures + 1))
  else
    echo "PASS $name: $states states in $seconds s"
    passes=$((passes + 1))
  fi
}

# -----------------------------------------------------------------------------
# A variant must fail with the expected counterexample
# -----------------------------------------------------------------------------
expect_fail() {
  local source=$1 name=$2 pattern=$3
  shift 3
  wanted "$name" || return 0
  if ! build_model "$source" "$name" "$@"; then
    failures=$((failures + 1))
    return
  fi
  run_model "$name"
  local status=$?
  local found
  found=$(grep -m1 -E 'Assertion failed|[Ii]nvariant .* failed|deadlock|liveness .*|cover .* not hit' "$build/$name.log" | sed 's/^[[:space:]]*//')
  if [ $status -eq 124 ]; then
    echo "FAIL $name: time limit of $limit s reached"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] && grep -qE "$pattern" "$build/$name.log"; then
    echo "PASS $name: counterexample as expected after $states states: $found"
    passes=$((passes + 1))
  else
    echo "FAIL $name: expected /$pattern/, got: ${found:-no error}"
    failures=$((failures + 1))
  fi
}

command -v rumur > /dev/null || {
  echo "FAIL: rumur is not installed (apt package rumur)"
  exit 1
}

# -----------------------------------------------------------------------------
# Models as specified
# -----------------------------------------------------------------------------
if [ "$what" = all ] || [ "$what" = specified ]; then
  expect_pass protocol
  expect_pass bank_pipeline
fi

# -----------------------------------------------------------------------------
# Variants: the plan as written, and one rule removed at a time
# -----------------------------------------------------------------------------
bank_rules="RULE_CANCEL_WRITEBACK RULE_WORD_BYPASS RULE_STALE_INFLIGHT"
plan_rules="RULE_MISS_OWNER RULE_STALE_BITS RULE_CANCEL_WORD RULE_CONFIRM RULE_RESTART_FIRST RULE_DIRECTORY_CLEAR RULE_MISS_BYPASS"

if [ "$what" = all ] || [ "$what" = variants ]; then
  # with two threads the first counterexample found can differ between runs
  expect_fail protocol protocol_plan        'error\(s\) found'                        $plan_rules
  expect_fail protocol protocol_case1       'ownership'                               RULE_MISS_OWNER
  expect_fail protocol protocol_case2       'data: committed block'                   RULE_STALE_BITS
  expect_fail protocol protocol_case3       'committed block'                         RULE_CANCEL_WORD
  expect_fail protocol protocol_case4       'confirm with no next block|order: committed block' RULE_CONFIRM
  expect_fail protocol protocol_case5       'order: committed block|ownership|restart: older redirect' RULE_RESTART_FIRST
  expect_fail protocol protocol_case6       'data: committed block'                   RULE_DIRECTORY_CLEAR
  expect_fail protocol protocol_case7       'restart: older redirect block|ownership' RULE_RESTART_CANCEL RULE_RESTART_MISSES
  expect_fail protocol protocol_case7_cancel 'restart: older redirect block'          RULE_RESTART_CANCEL
  expect_fail protocol protocol_case7_misses 'ownership|restart: older redirect block' RULE_RESTART_MISSES
  expect_fail protocol protocol_r1_epoch    'error\(s\) found'                        RULE_EPOCH_CHECK
  expect_fail protocol protocol_r1_kill     'error\(s\) found'                        RULE_FLUSH_YOUNGER
  expect_fail protocol protocol_r2          'committed block'                         RULE_HELD_WORD
  expect_fail protocol protocol_r5          'credits conserved'                       RULE_LINK_RESET
  expect_fail protocol protocol_r6          'deadlock|liveness'                       RULE_RESTART_BIT
  expect_fail protocol protocol_r9          'fetch continues past a miss" not hit'   RULE_MISS_CONTINUES
  expect_fail protocol protocol_bypass      'error\(s\) found'                        RULE_MISS_BYPASS
  expect_fail bank_pipeline bank_plan     'error\(s\) found'                        $bank_rules
  expect_fail bank_pipeline bank_case3    'write-back stores a word over a later fill|held word equals the table word' RULE_CANCEL_WRITEBACK
  expect_fail bank_pipeline bank_r2_loop  'held word equals the table word'         RULE_WORD_BYPASS
  expect_fail bank_pipeline bank_case2    'unmarked prediction'                     RULE_STALE_INFLIGHT
fi

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
