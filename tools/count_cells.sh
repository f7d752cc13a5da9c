#!/usr/bin/env bash
# Cell counts of one synthesized level from the synthesis tool's cell report.
# count_cells.sh LEVEL SYNTH_DIR OUT.tsv
set -euo pipefail
level=$1
report=$2/cells.txt
out=$3

awk -v level="$level" '
  /^=== / || /^$/ || /ports$/ || /port bits$/ || /Chip area/ || /sequential elements/ { next }
  $NF == "cells" && NF == 3 { total = $1; area = $2; next }
  NF == 3 && $3 ~ /_ASAP7_75t_(R|L|SL|SRAM)$/ {
    count[$3] += $1; sum += $1
    vt = $3; sub(/.*_ASAP7_75t_/, "", vt); by_vt[vt] += $1
    if ($3 ~ /^(DFF|SDF|DHL|DLL)/) registers += $1
    if ($3 ~ /^ICG/) gates += $1
    if ($3 ~ /^(BUF|INV|HB)/) buffers += $1
    next
  }
  NF == 3 && $3 ~ /^fakeram_/ { macros += $1; sum += $1; next }
  NF == 3 && ($3 == "vue_tile" || $3 == "vue_hub") { partitions += $1; sum += $1; next }
  { printf "count_cells: unparsed line %d: %s\n", NR, $0 > "/dev/stderr"; bad = 1 }
  END {
    if (bad || total == "" || sum != total) {
      printf "count_cells: report %s incomplete (total %s, summed %s)\n", FILENAME, total, sum > "/dev/stderr"
      exit 1
    }
    standard = total - macros - partitions
    printf "level\tcells\tstandard_cells\tregisters\tclock_gates\tbuffers_inverters\tmacros\tpartitions\trvt\tlvt\tslvt\tslvt_pct\tarea_um2\n"
    printf "%s\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%d\t%.1f\t%.1f\n", level, total, standard, registers, gates, buffers,
      macros, partitions, by_vt["R"], by_vt["L"], by_vt["SL"], standard ? 100 * by_vt["SL"] / standard : 0, area
  }
' "$report" > "$out"
