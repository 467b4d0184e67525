#!/usr/bin/env bash
# Broken models that must fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD:-$here/../build/model}/mutants
threads=${THREADS:-4}
mkdir -p "$build"

passed=0
failed=0

# Apply one exact text change to a model, run it, and expect the named failure.
mutant() {
  local name=$1 model=$2 old=$3 new=$4 expect=$5
  local source=$build/$name.m
  python3 - "$here/$model.m" "$source" "$old" "$new" <<'PY'
import sys
text = open(sys.argv[1]).read()
if text.count(sys.argv[3]) != 1:
    sys.exit("mutation text not found exactly once")
text = text.replace(sys.argv[3], sys.argv[4])
# one reset keeps the broken runs short
text = text.replace("RESETS: 2;", "RESETS: 1;")
open(sys.argv[2], "w").write(text)
PY
  rumur --quiet --threads "$threads" --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  if timeout 300 "$build/$name" > "$build/$name.log" 2>&1; then
    echo "mutant $name: not caught"
    failed=$((failed + 1))
  elif grep -qE "$expect" "$build/$name.log"; then
    echo "mutant $name: caught ($expect)"
    passed=$((passed + 1))
  else
    echo "mutant $name: failed without the expected report ($expect)"
    failed=$((failed + 1))
  fi
}

# handshake and engine messages
mutant core_reset_clears_handshake update_messages \
  '  core_reset := true;
  ResetEngine();' \
  '  core_reset := true;
  core_half := CORE_IDLE;
  ResetEngine();' \
  'request executed twice'

mutant no_request_low_time update_messages \
  '  & core_half = CORE_IDLE & !answer_sync
==>' \
  '==>' \
  'answer of another transfer'

mutant commit_during_fill update_messages \
  'if commit.phase != COMMIT_IDLE | RowBufferBusy() then' \
  'if commit.phase != COMMIT_IDLE then' \
  'offer to a filling partition'

mutant enable_before_recommit update_messages \
  '(command = ENABLE & software.disabled_seen & !software.active)' \
  '(command = ENABLE & software.disabled_seen)' \
  'enabled lookups find their own rule and action'

mutant slave_reset_waits_for_answer update_messages \
  '  & core_half = CORE_IDLE & !answer_sync
==>' \
  '  & core_half = CORE_ANSWERED
==>' \
  'deadlock|liveness'

mutant taken_survives_hreset update_messages \
  '  taken := false;
  request := false;
end;' \
  '  request := false;
end;' \
  'never forwarded'

# lookup pipeline
mutant no_pending_bypass update_pipeline \
  '        pipe[11].bypass := true;' \
  '        pipe[11].bypass := false;' \
  'lookup returned a stale action'

mutant reuse_before_drain update_pipeline \
  'DRAIN_CYCLES: 12;' \
  'DRAIN_CYCLES: 9;' \
  'free row unreferenced'

mutant enable_without_recommit update_pipeline \
  '(choice = ENABLE -> software.disabled_seen & !software.active)' \
  '(choice = ENABLE -> software.disabled_seen)' \
  'lookup returned a stale action|offer not taken in its first cycle'

mutant effect_bound_zero update_pipeline \
  'EFFECT_BOUND: 1;' \
  'EFFECT_BOUND: 0;' \
  'committed rule not in effect within the bound'

echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
