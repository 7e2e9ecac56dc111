#!/usr/bin/env bash
# ==============================================================================
# run.sh : generate, compile and check both protocol models
# ==============================================================================
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
threads=4

if ! command -v rumur > /dev/null; then
  echo "model: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
mkdir -p "$out"

# The window pipeline always has an idle clock edge to take, so its deadlock
# check is written into the model instead of the checker's stuck-state test.
declare -A deadlock=(
  [ord_messages]=stuck
  [ord_window_pipeline]=off
)

failed=0
for model in ord_messages ord_window_pipeline; do
  rumur --threads "$threads" --pack-state off \
        --deadlock-detection "${deadlock[$model]}" \
        --output "$out/$model.c" "$here/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  log=$out/$model.log
  start=$SECONDS
  if "$out/$model" > "$log" 2>&1 && grep -q 'No error found' "$log"; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 || true)
  echo "model $model: $result, ${states:-no state count}, $((SECONDS - start)) s, log $log"
  if [ "$result" = FAIL ]; then
    grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*/  /' || true
    grep -E 'not hit|deadlock' "$log" | head -2 | sed 's/^\s*/  /' || true
  fi
done

exit "$failed"
