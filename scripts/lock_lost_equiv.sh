#!/usr/bin/env bash
# ============================================================================
# lock_lost_equiv.sh              LOCK_LOST in the RTL against release 1.3's
# ============================================================================

# usage: lock_lost_equiv.sh WORK [free]
# Proves the register port of the working tree equal to release 1.3's
# register port with its LOCK_LOST patch applied, both with test_mode tied
# to 0: in functional operation the two differ in nothing. With "free" as
# the second argument test_mode stays an input, and the proof must fail on
# LOCK_LOST's clear, which only 1.3 takes from test_mode.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
mode=${2:-tied}
release=6c31a9f
mkdir -p "$work/a/rtl"

git show "$release:rtl/reg_port.sv" > "$work/a/rtl/reg_port.sv"
git show "$release:eco/lock_lost_rtl.patch" \
  | sed -n '/^--- a\/rtl\/reg_port.sv/,$p' > "$work/reg_port.patch"
patch -s -d "$work/a" -p1 < "$work/reg_port.patch"

# One copy of each under its own name, test_mode tied unless left free
prepare() {
  sed "s/^module reg_port (/module $2 (/" "$1" > "$work/$2.sv"
  if [ "$mode" = tied ]; then
    python3 - "$work/$2.sv" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
port = "  input  logic        test_mode,\n"
if port not in text:
    sys.exit(f"{path}: no test_mode port line")
text = text.replace(port, "", 1)
head = text.index(");\n", text.index("module ")) + 3
text = text[:head] + "\n  logic test_mode;\n  assign test_mode = 1'b0;\n" + text[head:]
open(path, "w").write(text)
PYTHON
  fi
}
prepare "$work/a/rtl/reg_port.sv" reg_port_release
prepare rtl/reg_port.sv reg_port_design

cat > "$work/equiv.ys" <<YOSYS
read_slang rtl/sync_bit.sv $work/reg_port_release.sv $work/reg_port_design.sv --top reg_port_release --top reg_port_design --ignore-assertions
proc
memory
async2sync
opt_clean
equiv_make reg_port_release reg_port_design equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
YOSYS

if yosys -q -s "$work/equiv.ys" > "$work/equiv.log" 2>&1; then
  echo "LOCK_LOST EQUIV PASS: register port equal to release $release's with its patch, test_mode $mode"
else
  grep -E "unproven|ERROR" "$work/equiv.log" | tail -3
  echo "LOCK_LOST EQUIV FAIL: register port against release $release's with its patch, test_mode $mode"
  exit 1
fi
