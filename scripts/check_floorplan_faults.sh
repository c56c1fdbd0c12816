#!/usr/bin/env bash
# Puts one fault at a time into a copy of the placed DEF and expects the
# floorplan check to fail on it, on the item that the fault breaks.
set -uo pipefail
placed_def=$1
work_dir=$2
mkdir -p "$work_dir"

# FAULTS
# name, item that must fail, awk edit of the DEF
faults=(
  'pin_moved|FAIL west pins|/^    - pwdata\[5\] \+ NET/ { pin = 1 } pin && /\+ FIXED/ { $5 = 30000; pin = 0 }'
  'macro_moved|FAIL channels|/^    - u_avg_re[^ ]* sky130_sram/ { $7 += 30000 }'
  'supply_cut|FAIL supplies|/^    - VDD \( PIN VDD \)/ { sub(/ \( \* vccd1 \)/, "") }'
  'wire_on_met5|FAIL routing layers|/^NETS / { nets = 1 } nets && /^    - psel \(/ { sub(/;$/, "+ ROUTED met5 ( 100000 100000 ) ( 100000 200000 ) ;") }'
)

status=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name expected edit <<< "$fault"
  faulty_def=$work_dir/$name.def
  awk "$edit { print }" "$placed_def" > "$faulty_def"
  if cmp -s "$placed_def" "$faulty_def"; then
    echo "FAIL $name: the edit changed nothing"
    status=1
    continue
  fi
  log=$work_dir/$name.log
  CHECK_STAGE=place CHECK_DEF=$faulty_def $PNR scripts/check_floorplan.tcl < /dev/null > "$log" 2>&1
  if grep -q '^0 failed$' "$log" || ! grep -q "^$expected" "$log"; then
    echo "FAIL $name: the check did not report '$expected'"
    status=1
  else
    echo "PASS $name: $(grep -m1 "^$expected" "$log")"
  fi
done
exit $status
