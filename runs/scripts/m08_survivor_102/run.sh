#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    Bench runs on edited copies of the edit unit
# ----------------------------------------------------------------------------

# Usage: runs/scripts/m08_survivor_102/run.sh WORK VARIANT LANES [check] [JOBS]
# Builds the bench, as check-lanes does, on a copy of the RTL in WORK whose
# grw_edit.sv is edited as VARIANT says, and starts the twelve runs of
# design.json. VARIANT is one of:
#   rtl     unchanged
#   mutant  survivor 102, stage2_first taken as 1 in overlap_answer[1]
#   fault   every early first chunk held aside, and the RTL's own assertions
#           taken out, so that only the check can stop a run
# With check, check.sv is bound into grw_edit. LANES is 6 or 8.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$1
variant=$2
lanes=$3
check=${4:-}
jobs=${5:-2}
rm -rf "$work"
mkdir -p "$work/rtl" "$work/runs"
cd "$root"

for file in $(jq -r '.files[]' design.json); do
  cp "$file" "$work/rtl/"
done

# One exact match for every edit
python3 - "$work/rtl" "$variant" "$lanes" <<'PY'
import re
import sys
rtl, variant, lanes = sys.argv[1], sys.argv[2], sys.argv[3]

def edit(name, old, new):
    path = "%s/%s" % (rtl, name)
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit("%s: expected one '%s'" % (name, old.strip()))
    open(path, "w").write(text.replace(old, new))

if lanes == "8":
    edit("grw.sv", "  parameter int LANES = 6\n", "  parameter int LANES = 8\n")
elif lanes != "6":
    sys.exit("LANES must be 6 or 8")

if variant == "mutant":
    edit("grw_edit.sv",
         "overlap_answer[r]   = append_answer[r] && stage2_first && overlap_ready_q;",
         "overlap_answer[r]   = append_answer[r] && ((r == 1) || stage2_first) && overlap_ready_q;")
elif variant == "fault":
    edit("grw_edit.sv", "aside_next[r]   = stage2_last;", "aside_next[r]   = 1'b1;")
    path = rtl + "/grw_edit.sv"
    text, count = re.subn(r"assert \(.*?\);", "", open(path).read(), flags=re.S)
    if count != 16:
        sys.exit("grw_edit.sv: expected 16 assertions, found %d" % count)
    open(path, "w").write(text)
elif variant != "rtl":
    sys.exit("unknown variant " + variant)
PY

extra=()
if [ -n "$check" ]; then
  extra=("$here/check.sv")
fi
files=()
for file in $(jq -r '.files[]' design.json); do
  files+=("$work/rtl/$(basename "$file")")
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --x-assign unique --top-module grw_tb -j "$jobs" --Mdir "$work/obj" -o bench -Itb -I"$work/rtl" \
  scripts/power_trace.sv tb/macros/fakeram_256x64.sv tb/macros/fakeram7_64x256.sv \
  "${files[@]}" tb/grw_tb.sv "${extra[@]}" > "$work/build.log" 2>&1

# A run passes with BENCH PASS, no BENCH FAIL and no error
period=$(jq -r '.clocks[0].period_ns' design.json)
failed=0
while read -r plusargs; do
  name=${plusargs#+test=}
  log=$work/runs/$name.log
  "$work/obj/bench" +verilator+seed+1 +verilator+quiet $plusargs +period_ns=$period > "$log" 2>&1 || true
  counts=$(grep -m 1 '^M102 COUNTS' "$log" | cut -d ' ' -f 3- || true)
  if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "PASS  $name  $counts"
  else
    echo "FAIL  $name: $(grep -m 1 'BENCH FAIL\|%Error' "$log" || tail -n 1 "$log")  $counts"
    failed=1
  fi
done < <(jq -r '.bench.plusargs[]' design.json)
test $failed = 0
