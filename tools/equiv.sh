#!/usr/bin/env bash
# Proves a netlist equal to the RTL, guided by the stages of its synthesis.
# equiv.sh TOP SYNTH_DIR SOURCES OUT [NETLIST]
# NETLIST defaults to the synthesized one; a placed netlist with scan works
# too, since the scan outputs are left out of both sides.
set -euo pipefail
top=$1
synth=$2
sources=$3
out=$(realpath -m "$4")
netlist=${5:-$synth/netlist.v}
threads=${TOOL_THREADS:-4}

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$out/in"
mapfile -t libraries < "$synth/libraries.txt"
lib_words=()
for library in "${libraries[@]}"; do lib_words+=(--lib "$library"); done

# reference
gatesyn ref --top "$top" "${lib_words[@]}" --threads "$threads" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/in/ref.findings" $(cat "$sources") > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 1; }
# The scan outputs carry chains in the netlist and zeros in the RTL, and are
# no function of the engine: the netlist's copy turns them into a wire.
python3 - "$netlist" "$out/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = text.index(f"module {top}")
end = text.index(");", start)
header = re.sub(r"\s*scan_out\s*,|,\s*scan_out\b", "", text[start:end], count=1)
if header == text[start:end]:
    sys.exit("equiv: no scan_out port in the netlist")
body, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[end:], count=1)
if count != 1:
    sys.exit("equiv: no scan_out declaration in the netlist")
open(target, "w").write(text[:start] + header + body)
PY
cp -r "$synth/hints" "$out/in/hints"

# An x in the RTL (undriven bits, full_case) may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$out/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the RTL holds x values (ref.findings), so golden_x is dont_care"
fi

# Layout repair may use any Vt, so the job reads all three.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in RVT LVT SLVT; do
  for library in "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz \
                 "$lib_dir"/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; do
    case " ${libraries[*]} " in *" $library "*) ;; *) libraries+=("$library") ;; esac
  done
done
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: $threads
budget_wall_s: 1500
report_json: report.json
log_file: eqcheck.log
JOB

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refusal.
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equiv: $top not proved (exit $status)" >&2
  exit 1
fi
