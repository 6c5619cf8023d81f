#!/bin/bash
# Four-state power-up of the top in Icarus, run as: scripts/fourstate_reset.sh [DESIGN.json]
set -u -o pipefail

cd "$(dirname "$0")/.."
design=${1:-designs/disp_top.json}
work=build/checks/fourstate
orders="together core_first register_first"

fail() {
  echo "fourstate_control_unknown none limit 0 FAIL ($1)"
  exit 2
}

# Sources in the design's order, after the bench and the macro and clock-gate models
[ -f "$design" ] || fail "no $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
[ -n "$files" ] || fail "$design lists no files"
for file in tb/fourstate_tb.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_128x64.sv \
    rtl/models/ICGx1_ASAP7_75t_R.sv $files; do
  [ -f "$file" ] || fail "missing $file"
done
top_file=$(grep -l '^module disp_top\b' $files | head -n 1)
[ -n "$top_file" ] || fail "no module disp_top in $design"
# Scan ports: two chains a bank and the top's own, from the package
grep -q 'scan_out' "$top_file" || fail "no scan_out in $top_file"
banks=$(sed -n 's/^ *localparam int BANKS = \([0-9]*\);.*/\1/p' rtl/disp_pkg.sv)
top_chains=$(sed -n 's/^ *localparam int TOP_SCAN_CHAINS = \([0-9]*\);.*/\1/p' rtl/disp_pkg.sv)
[ -n "$banks" ] && [ -n "$top_chains" ] || fail "cannot read BANKS and TOP_SCAN_CHAINS from rtl/disp_pkg.sv"
scan_high=$((2 * banks + top_chains - 1))

mkdir -p "$work"
rm -f "$work/fourstate.vvp" "$work"/*.log

# Icarus widens the sensitivity of an always_* block that selects constant
# bits; that is only slower, so this message alone is accepted.
timeout 600 iverilog -g2012 -P fourstate_tb.SCAN_HIGH="$scan_high" -s fourstate_tb \
  -o "$work/fourstate.vvp" tb/fourstate_tb.sv rtl/models/fakeram7_64x256.sv \
  rtl/models/fakeregfile_128x64.sv rtl/models/ICGx1_ASAP7_75t_R.sv $files \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"
other=$(grep -v 'sorry: constant selects in always_\* processes are not fully supported' "$work/compile.log" | head -n 1)
[ -z "$other" ] || fail "iverilog said: $other"

# One run for each release order
control=0
data=0
samples=0
unknown_outputs=""
for order in $orders; do
  log="$work/$order.log"
  timeout 300 vvp -n "$work/fourstate.vvp" +order="$order" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "vvp stopped with status $status in order $order, see $log"
  results=0
  while IFS= read -r line; do
    case "$line" in
      "FOURSTATE RESULT $order control "*)
        set -- $line
        [ $# -eq 9 ] && [ "$4" = control ] && [ "$6" = data ] && [ "$8" = samples ] \
          || fail "cannot read '$line' in $log"
        control=$((control + $5))
        data=$((data + $7))
        samples=$((samples + $9))
        results=$((results + 1))
        ;;
      "FOURSTATE UNKNOWN "*)
        set -- $line
        unknown_outputs="$unknown_outputs $3@$order"
        ;;
      "FOURSTATE SETTLED "* | "FOURSTATE FINAL "* | *": \$finish called at "*)
        ;;
      *)
        fail "unexpected line in $log: $line"
        ;;
    esac
  done < "$log"
  [ $results -eq 1 ] || fail "no result in $log"
done
[ $samples -gt 0 ] || fail "no samples taken"

# Control outputs, then the data outputs as the stronger check
verdict() {
  [ "$1" -eq 0 ] && echo PASS || echo FAIL
}
unknown_control=$(echo $unknown_outputs | tr ' ' '\n' | grep -v '^\(rd_data\|rd_map\|reg_rdata\)@' | paste -s -d ' ')
unknown_data=$(echo $unknown_outputs | tr ' ' '\n' | grep '^\(rd_data\|rd_map\|reg_rdata\)@' | paste -s -d ' ')
echo "fourstate_control_unknown $control limit 0 $(verdict $control) ($samples samples in $(echo $orders | wc -w) release orders after both resets held low 20 ns${unknown_control:+, unknown: $unknown_control})"
echo "fourstate_data_unknown $data limit 0 $(verdict $data) (rd_data, rd_map, reg_rdata${unknown_data:+, unknown: $unknown_data})"
[ $control -eq 0 ] && [ $data -eq 0 ]
exit $?
