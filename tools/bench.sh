#!/usr/bin/env bash
# Runs each line of DIR/runs.txt as one simulation of the bench.
# A run passes when its last line is BENCH PASS and the simulator exits 0.
set -euo pipefail
top=$1
dir=$2
period_ns=$3
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

failed=0
passed=0
index=0
while IFS= read -r plusargs; do
  index=$((index + 1))
  log=$dir/run$index.log
  echo "$plusargs" > "$log.args"
  # shellcheck disable=SC2086
  if poppy sim --threads "${TOOL_THREADS:-4}" -f "$dir/files.f" -v "$cell_models" --top "$top" \
       $plusargs "+period_ns=$period_ns" --seed 1 > "$log" 2>&1 \
     && ! grep -q 'BENCH FAIL' "$log" \
     && [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass  $plusargs"
  else
    failed=$((failed + 1))
    echo "FAIL  $plusargs (see $log)"
    tail -5 "$log"
  fi
done < "$dir/runs.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
