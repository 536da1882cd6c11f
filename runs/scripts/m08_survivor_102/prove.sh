#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove.sh    Proof that survivor 102 changes no output
# ----------------------------------------------------------------------------

# Usage: runs/scripts/m08_survivor_102/prove.sh WORK [prove|fault|cover]
# Takes the edit unit alone, every input free, the reset asserted in the
# first cycle and free after it, registers without a reset at any start
# value. Each clock gate becomes an enable on clk, as it behaves while
# scan_en is 0, and the RTL's own assertions are taken out. Asserts that no
# later chunk waits in stage 2 while overlap_ready_q is set, and that each
# answer of overlap_answer equals the mutant's.
#   prove  proves them with abc pdr
#   fault  holds every early first chunk aside and runs a bounded check
#          (smtbmc yices), which must fail
#   cover  reaches, on the RTL, a first chunk waiting above a frame held
#          aside, and a later chunk appended with out_ready at 1
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$1
mode=${2:-prove}
rm -rf "$work"
mkdir -p "$work"
cp "$root/rtl/grw_pkg.sv" "$root/rtl/grw_late_select.sv" "$work/"

python3 - "$root/rtl/grw_edit.sv" "$work/grw_edit.sv" "$mode" <<'PY'
import re
import sys
source, target, mode = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Clock gates to enables
gate = re.compile(r"  grw_clock_gate (\w+) \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((\w+)\),\s*"
                  r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);\n")
gates = gate.findall(text)
if len(gates) != 10:
    sys.exit("expected 10 clock gates, found %d" % len(gates))
text = gate.sub("", text)
for name, enable, gated in gates:
    old = "always_ff @(posedge %s) begin" % gated
    if text.count(old) < 1:
        sys.exit("no register on " + gated)
    text = text.replace(old, "always_ff @(posedge clk) if (%s) begin" % enable)
if "_clk)" in text:
    sys.exit("a gated clock is left")

# The RTL's own assertions
text, count = re.subn(r"assert \(.*?\);", "", text, flags=re.S)
if count != 16:
    sys.exit("expected 16 assertions, found %d" % count)

if mode == "fault":
    old = "aside_next[r]   = stage2_last;"
    if text.count(old) != 1:
        sys.exit("fault: line not found")
    text = text.replace(old, "aside_next[r]   = 1'b1;")

checks = """
  // Reset in the first cycle
  logic formal_start = 1'b1;
  logic formal_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    formal_start <= 1'b0;
    if (!rst_n) begin
      formal_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (formal_start) begin
      assume (!rst_n);
    end
    if (formal_reset_seen) begin
      assert (!(stage2_valid && overlap_ready_q && !stage2_first));
      assert (overlap_answer[0] == (append_answer[0] && overlap_ready_q));
      assert (overlap_answer[1] == (append_answer[1] && overlap_ready_q));
    end
  end
"""
covers = """
  always_comb begin
    if (formal_reset_seen && rst_n) begin
      cover (stage2_valid && overlap_ready_q && out_aside);
      cover (out_ready && append_answer[1] && !stage2_first && out_overlap);
    end
  end
"""
if mode == "cover":
    checks = checks + covers
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + checks.lstrip("\n") + "\nendmodule\n" + text[end + len("endmodule\n"):])
PY

cat > "$work/edit.sby" <<'SBY'
[tasks]
prove
bmc
cover

[options]
prove: mode prove
bmc: mode bmc
bmc: depth 12
cover: mode cover
cover: depth 12

[engines]
prove: abc pdr
bmc: smtbmc yices
cover: smtbmc yices

[script]
plugin -i slang
read_slang grw_pkg.sv grw_late_select.sv grw_edit.sv --top grw_edit
prep -top grw_edit

[files]
grw_pkg.sv
grw_late_select.sv
grw_edit.sv
SBY

cd "$work"
case $mode in
  prove) sby -f edit.sby prove ;;
  fault) sby -f edit.sby bmc ;;
  cover) sby -f edit.sby cover ;;
  *) echo "unknown mode $mode"; exit 1 ;;
esac
