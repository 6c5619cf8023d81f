#!/bin/sh
# Port budget table of one level from its final database
# Usage: scripts/port_budgets.sh bank|top RESULTS_DIR RUN OUT_DIR [BANK_VIEWS_DIR]

set -u
if [ $# -lt 4 ]; then
  echo "usage: $0 bank|top RESULTS_DIR RUN OUT_DIR [BANK_VIEWS_DIR]" >&2
  exit 2
fi
level=$1
results=$2
run=$3
out=$4
views=${5:-}
script=$(cd "$(dirname "$0")" && pwd)/port_budgets.tcl
session_limit=3600

case $level in
  bank|top) ;;
  *) echo "port_budgets: level $level is not bank or top" >&2; exit 2 ;;
esac
if [ "$level" = top ] && [ -z "$views" ]; then
  echo "port_budgets: the top needs the bank's views folder" >&2
  exit 2
fi
mkdir -p "$out" || exit 2

# Setup and hold at SS, hold at FF, in each mode
for session in func:slow func:fast shift:slow shift:fast; do
  mode=${session%:*}
  corner=${session#*:}
  name=${level}_${mode}_${corner}
  bank_lib=
  if [ "$level" = top ]; then
    bank_lib=$views/disp_bank_$corner.lib
  fi
  start=$(date +%s)
  BUDGET_LEVEL=$level BUDGET_ODB=$results/6_final.odb BUDGET_SPEF=$results/6_final.spef \
  BUDGET_CORNER=$corner BUDGET_MODE=$mode BUDGET_BANK_LIB=$bank_lib BUDGET_RUN=$run \
  BUDGET_OUT=$out/$name.tsv \
    timeout $session_limit openroad -no_splash -no_init -threads 2 -exit "$script" >"$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    tail -n 3 "$out/$name.log" >&2
    echo "port_budgets: $name FAIL (status $status, see $out/$name.log)" >&2
    exit 1
  fi
  grep "port_budgets: peak" "$out/$name.log"
  echo "port_budgets: $name took $(( $(date +%s) - start )) s"
done

# One row a group, slack in ps with the failing endpoints in brackets
awk -F '\t' -v level="$level" -v run="$run" '
  FNR == 1 { next }
  {
    key = $5 " " $3
    if (!(key in seen)) {
      seen[key] = 1
      order[++count] = key
      group[key] = $5
      direction[key] = $6
      mode[key] = $3
      budget[key] = ($7 == "-") ? "-" : $7 " / " $8
    }
    column = ($9 == "setup") ? "setup_" $4 : "hold_" $4
    if ($10 == "")
      cell[key, column] = "no path"
    else
      cell[key, column] = sprintf("%+.1f", $10) ($11 > 0 ? " (" $11 ")" : "")
    if ($10 != "")
      paths[++path_count] = sprintf("%-18s %-6s %-11s %s -> %s", $5, $3, column, $12, $13)
  }
  END {
    printf "Port budgets of %s, run %s, in ps\n\n", level, run
    format = "%-18s %-7s %-6s %-15s %-14s %-14s %-14s\n"
    printf format, "group", "dir", "mode", "budget max/min", "setup SS", "hold SS", "hold FF"
    for (i = 1; i <= count; i++) {
      key = order[i]
      printf format, group[key], direction[key], mode[key], budget[key],
        cell[key, "setup_slow"], cell[key, "hold_slow"], cell[key, "hold_fast"]
    }
    printf "\nWorst paths\n"
    for (i = 1; i <= path_count; i++)
      print paths[i]
  }
' "$out/${level}_func_slow.tsv" "$out/${level}_func_fast.tsv" "$out/${level}_shift_slow.tsv" \
  "$out/${level}_shift_fast.tsv" >"$out/$level.txt" || exit 1
cat "$out/$level.txt"
