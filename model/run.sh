#!/usr/bin/env bash
set -euo pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(dirname "$model_dir")
out=$root/build/model
threads=4
time_limit=300

# PIPELINE CUTS
flow="FLOW_ONLY=true ORDER_TRACKING=false SLOT_TRACKING=false BIST_ENABLED=false STRAYS=false"
order="ORDER_TRACKING=true SLOT_TRACKING=false BIST_ENABLED=false STRAYS=false EGRESS_STALLS=false"
slots="ORDER_TRACKING=false SLOT_TRACKING=true BIST_ENABLED=false"
bist="ORDER_TRACKING=false SLOT_TRACKING=true BIST_ENABLED=true UNTRACKED_COPIES=false SOURCE_LIMIT=3"

# Two passes a header, with the FIFO and queue figures of LANES below 4 (specification, Flow control).
passes="LANES=1 FIFO_DEPTH=8 FIFO_HOLD=4 QUEUE_DEPTH=17 QUEUE_HOLD_FREE=15"

# RUNS
# name|model|expected result (pass, or the message of the property that must fail)|constants|rumur options
runs=(
  "protocol_slots|mcx_protocol|pass||"
  "protocol_order|mcx_protocol|pass|ORDER_TRACKING=true SLOT_COUNT=2 STRAYS=false|"
  "protocol_repeat|mcx_protocol|pass|ARBITER_REPEATS=true ORDER_TRACKING=true SLOT_COUNT=2 STRAYS=false RESETS=false|"
  "protocol_busy_slot|mcx_protocol|pass|ARBITER_REUSES_BUSY=true STRAYS=false RESETS=false|"
  "protocol_no_valid_bit|mcx_protocol|ordering drop of a write sent in order|ORDER_TRACKING=true SLOT_COUNT=2 STRAYS=false BUG_NO_VALID_BIT=true|"
  "protocol_no_sequence_only|mcx_protocol|ordering drop of a write sent in order|ORDER_TRACKING=true SLOT_COUNT=2 STRAYS=false BUG_NO_SEQUENCE_ONLY=true|"
  "protocol_no_advance|mcx_protocol|ordering drop of a write sent in order|ORDER_TRACKING=true SLOT_COUNT=2 STRAYS=false BUG_NO_ADVANCE=true|"
  "protocol_no_order_check|mcx_protocol|a port queues two copies of one write|ARBITER_REPEATS=true ORDER_TRACKING=true SLOT_COUNT=2 STRAYS=false RESETS=false BUG_NO_ORDER_CHECK=true|"
  "protocol_release_count|mcx_protocol|done sent with a copy not yet returned|BUG_RELEASE_COUNT=true RESETS=false|"
  "protocol_release_count_data|mcx_protocol|another write's payload|BUG_RELEASE_COUNT=true RESETS=false CHECK_OWNERSHIP=false|"
  "protocol_drop_before_busy|mcx_protocol|slot freed with|ARBITER_REUSES_BUSY=true STRAYS=false RESETS=false BUG_DROP_BEFORE_BUSY_CHECK=true|"
  "protocol_drop_before_busy_twice|mcx_protocol|free pending twice|ARBITER_REUSES_BUSY=true STRAYS=false RESETS=false BUG_DROP_BEFORE_BUSY_CHECK=true CHECK_OWNERSHIP=false|"
  "protocol_link_keeps_copy|mcx_protocol|done sent with a copy not yet returned|STRAYS=false BUG_LINK_KEEPS_COPY=true|"
  "protocol_no_hold|mcx_protocol|broadcast into a full FIFO|STRAYS=false RESETS=false BUG_NO_HOLD=true|"
  "protocol_no_empty_done|mcx_protocol|every slot can be freed|STRAYS=false RESETS=false BUG_NO_DONE_WITHOUT_MEMBERS=true|--deadlock-detection off"

  "pipeline_flow|mcx_pipeline|pass|$flow|"
  "pipeline_flow_passes|mcx_pipeline|pass|$flow $passes|"
  "pipeline_order|mcx_pipeline|pass|$order SOURCE_LIMIT=4|"
  "pipeline_order_passes|mcx_pipeline|pass|$order LANES=1 SOURCE_LIMIT=4|"
  "pipeline_slots|mcx_pipeline|pass|$slots SOURCE_LIMIT=3 EGRESS_STALLS=false|"
  "pipeline_slots_stalled|mcx_pipeline|pass|$slots UNTRACKED_COPIES=false|"
  "pipeline_bist|mcx_pipeline|pass|$bist|"
  "pipeline_fifo_threshold|mcx_pipeline|FIFO overflow|$flow FIFO_HOLD=3|"
  "pipeline_fifo_threshold_passes|mcx_pipeline|FIFO overflow|$flow $passes FIFO_HOLD=5|"
  "pipeline_no_queue_threshold|mcx_pipeline|queue overflow|$flow QUEUE_HOLD_FREE=0|"
  "pipeline_read_unwritten|mcx_pipeline|queue read before its RAM write|$flow BUG_READ_UNWRITTEN=true|"
  "pipeline_stale_table_read|mcx_pipeline|back-to-back copies miss the table update|$order SOURCE_LIMIT=4 BUG_P4_STALE_READ=true|"
  "pipeline_no_advance|mcx_pipeline|ordering drop of a write sent in order|$order SOURCE_LIMIT=4 BUG_NO_ADVANCE=true|"
  "pipeline_config_splits_passes|mcx_pipeline|configuration access between the passes of one header|$order LANES=1 SOURCE_LIMIT=4 BUG_CONFIG_SPLITS_PASSES=true|"
  "pipeline_release_before_set|mcx_pipeline|done sent with a copy not yet returned|$slots SOURCE_LIMIT=3 EGRESS_STALLS=false BUG_RELEASE_AFTER_ENQUEUE=true|"
  "pipeline_release_wrong_port|mcx_pipeline|release without an outstanding bit|$slots SOURCE_LIMIT=3 EGRESS_STALLS=false BUG_RELEASE_WRONG_PORT=true|"
  "pipeline_done_twice|mcx_pipeline|done for a clear mask bit|$slots SOURCE_LIMIT=3 EGRESS_STALLS=false BUG_DONE_KEEPS_ACTIVE=true|"
  "pipeline_bist_short_wait|mcx_pipeline|header arrives as BIST starts|$bist BIST_QUIET=1|"
  "pipeline_no_bist_held|mcx_pipeline|header reads an overlay word cleared by BIST|$bist BUG_NO_BIST_HELD=true|"
  "pipeline_bist_ignores_slots|mcx_pipeline|BIST runs on a quiescent partition|$bist BUG_QUIET_IGNORES_SLOTS=true|"
  "pipeline_egress_blocked_in_wait|mcx_pipeline|a BIST request is served|$bist BUG_EGRESS_BLOCKED_IN_WAIT=true|--deadlock-detection off"
)

usage() {
  echo "usage: $0 [NAME...]" >&2
  echo "       $0 --variant MODEL EXPECT [CONSTANT=VALUE...]" >&2
  exit 2
}

# ONE RUN
passed=0
failed=0

run_model() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$model_dir/$model.m
  local variant=$out/$name.m
  local log=$out/$name.log

  if [[ ! -f $source ]]; then
    echo "FAIL $name: $source is missing"
    failed=$((failed + 1))
    return
  fi

  cp "$source" "$variant"
  local setting constant value
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -Eq "^[[:space:]]*$constant:" "$variant"; then
      echo "FAIL $name: constant $constant is not in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -E -i "s/^([[:space:]]*$constant:[[:space:]]*)[^;]*;/\1$value;/" "$variant"
  done

  # shellcheck disable=SC2086
  if ! rumur --threads "$threads" ${rumur_options:-} --output "$out/$name.c" "$variant" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur rejected the model (see $out/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $out/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  local start status=0
  start=$(date +%s)
  timeout "$time_limit" "$out/$name" > "$log" 2>&1 || status=$?
  local seconds=$(( $(date +%s) - start ))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 || true)

  local verdict
  if [[ $status -eq 124 ]]; then
    verdict="FAIL $name: timed out after ${time_limit}s"
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q 'No error found' "$log"; then
      verdict="PASS $name: no error, $states, ${seconds}s"
    else
      verdict="FAIL $name: $(grep -m 1 -E 'failed|violated|deadlock' "$log" || echo "exit status $status")"
    fi
  else
    if [[ $status -ne 0 ]] && grep -qF "$expect" "$log"; then
      verdict="PASS $name: fails as expected ($expect), $states, ${seconds}s"
    else
      verdict="FAIL $name: expected '$expect', got: $(grep -m 1 -E 'failed|violated|deadlock|No error' "$log" || echo "exit status $status")"
    fi
  fi
  echo "$verdict"
  if [[ $verdict == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# MAIN
command -v rumur > /dev/null || { echo "FAIL: rumur is not installed (apt-get install rumur)"; exit 1; }
mkdir -p "$out"

if [[ ${1:-} == --variant ]]; then
  [[ $# -ge 3 ]] || usage
  model=$2
  expect=$3
  shift 3
  run_model "${model}_variant" "$model" "$expect" "$@"
else
  for row in "${runs[@]}"; do
    IFS='|' read -r name model expect constants options <<< "$row"
    if [[ $# -gt 0 ]]; then
      selected=false
      for wanted in "$@"; do
        [[ $wanted == "$name" ]] && selected=true
      done
      $selected || continue
    fi
    # shellcheck disable=SC2086
    rumur_options=$options run_model "$name" "$model" "$expect" $constants
  done
fi

echo "model: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]

