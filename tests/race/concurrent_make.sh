#!/bin/bash
# Two makes reaching the same always-run rules at once, as the side-by-side
# sign-off runs do under -j: the synthesis stamp of the hub (a FORCE rule)
# and revision B's patched packer (its stamp and the patch in a scratch
# tree). Repeats ROUNDS times in a scratch build folder and fails if any
# make failed or the patched copy differs from a single make's.
# Usage: tests/race/concurrent_make.sh [ROUNDS]
set -u
rounds=${1:-40}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
targets="$scratch/build/stamps/synth-vue_hub.sha $scratch/build/revb/src/rtl/vue_hub_packer.sv"
make -s BUILD="$scratch/build" $targets > /dev/null 2> "$scratch/single.err" || {
	echo "concurrent_make: a single make failed" >&2; cat "$scratch/single.err" >&2; exit 1; }
cp "$scratch/build/revb/src/rtl/vue_hub_packer.sv" "$scratch/reference.sv"
failed=0
for round in $(seq 1 "$rounds"); do
	rm -f "$scratch/build/revb/src/rtl/vue_hub_packer.sv"
	make -s BUILD="$scratch/build" $targets > /dev/null 2> "$scratch/a.err" & first=$!
	make -s BUILD="$scratch/build" $targets > /dev/null 2> "$scratch/b.err"; second=$?
	wait $first; first=$?
	if [ $first -ne 0 ] || [ $second -ne 0 ]; then
		failed=$((failed + 1)); head -2 "$scratch/a.err" "$scratch/b.err" >&2
	elif ! cmp -s "$scratch/reference.sv" "$scratch/build/revb/src/rtl/vue_hub_packer.sv"; then
		failed=$((failed + 1)); echo "round $round: the patched copy differs" >&2
	fi
done
if [ $failed -ne 0 ]; then
	echo "concurrent_make: FAIL, $failed of $rounds rounds" >&2; exit 1
fi
echo "concurrent_make: PASS, $rounds rounds of two makes at once"
