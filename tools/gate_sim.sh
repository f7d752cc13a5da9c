#!/usr/bin/env bash
# Runs one of the project's own harnesses (tests/scan, tests/xreset) in the
# simulator, in four states from X.
#   gate_sim.sh DIR TOP WORD
# DIR/files.f lists the sources and DIR/cells.f the kit's cell models, read as
# a library. DIR/delays.sdf, when present, is annotated on TOP.dut with
# timing checks off. The run passes when the simulator exits 0 and the
# harness's last verdict in DIR/sim.log is "WORD PASS", with no "WORD FAIL".
set -euo pipefail
dir=$1
top=$2
word=$3

options=(--threads "${TOOL_THREADS:-4}" --top "$top" --seed 1 -f "$dir/files.f")
if [ -s "$dir/cells.f" ]; then
  while IFS= read -r model; do
    options+=(-v "$model")
  done < "$dir/cells.f"
fi
if [ -s "$dir/delays.sdf" ]; then
  options+=(-notimingchecks -sdf "typ:$top.dut=$dir/delays.sdf")
fi

status=0
poppy sim "${options[@]}" > "$dir/sim.log" 2>&1 || status=$?
verdict=$(grep -E "^$word (PASS|FAIL)\$" "$dir/sim.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "$word PASS" ] || grep -q "^$word FAIL" "$dir/sim.log"; then
  echo "$top in $dir: simulator exit $status, verdict: ${verdict:-none}" >&2
  grep -E "$word (MISS|FAIL)|ERROR|Error" "$dir/sim.log" | head -12 >&2 || true
  exit 1
fi
grep -E "^(scan|xreset)" "$dir/sim.log" || true
echo "$top in $dir: $word PASS"
