#!/usr/bin/env bash
# ============================================================================
# lock_lost_equiv.sh              Top and release 2.1 cut at the lock catch
# ============================================================================

# usage: lock_lost_equiv.sh WORK CONFIG design|fault
# Writes the top of release 2.1 (WORK/release.v) and of the working tree
# (WORK/design.v or WORK/fault.v) for the equivalence checker, each flat,
# with the banks as a black box (WORK/bank.v) and with the same three cut
# points. Needs the repository's history.
#
# Cone of the change. Revision 2.2 changes the next state of three
# registers and nothing else: ENABLE (u_reg_port.enable_q), LOCK_LOST
# (u_reg_port.lock_lost_q) and the first stage of the core's lock
# synchronizer (u_clock_reset.u_lock_sync.stage1), which now takes the lock
# output gated with the catch. In both designs each of these registers is
# cut out and its output becomes a free input (cut_enable, cut_lock_lost,
# cut_lock_stage1). The lock catch and its synchronizer feed only the logic
# that was cut, so they go with it. Every other register, the PLL, banks and
# event file macros at their pins, and every output are then compared, for
# any sequence of the three cut values.
#
# The fault case changes the working tree's copy outside the cone: the
# core's lock-loss flag no longer holds itself, and the proof must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

work=$1
config=$2
case_name=$3
release=ef411f0

mkdir -p "$work"

# Release 2.1's RTL, taken from the history
rm -rf "$work/release_rtl"
mkdir -p "$work/release_rtl/config"
for file in $(git ls-tree --name-only "$release" rtl/ rtl/config/ | grep '\.sv$'); do
  git show "$release:$file" > "$work/release_rtl/${file#rtl/}"
done

# The working tree's RTL, changed for the fault case
rm -rf "$work/${case_name}_rtl"
mkdir -p "$work/${case_name}_rtl"
cp -r rtl/. "$work/${case_name}_rtl/"
if [ "$case_name" = fault ]; then
  grep -qF "lock_lost    <= enable_core & (lock_lost | ~lock_core);" "$work/fault_rtl/clock_reset.sv" \
    || { echo "no lock-loss flag to change in clock_reset.sv"; exit 1; }
  sed -i 's/(lock_lost | ~lock_core)/(~lock_core)/' "$work/fault_rtl/clock_reset.sv"
elif [ "$case_name" != design ]; then
  echo "unknown case $case_name"; exit 1
fi

# ----------------------------------------------------------------------------
# Flat top with its cut points
# ----------------------------------------------------------------------------

kit="$FLOW_HOME/platforms/asap7/lib/NLDM"
cat > "$work/cut.tcl" <<'TCL'
foreach lib $::env(CUT_LIBS) {
  yosys read_liberty -lib $lib
}
yosys read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv
yosys read_verilog -lib views/fakeram_256x64.v

set rtl $::env(CUT_RTL)
set package [list $rtl/config/$::env(CUT_CONFIG).sv $rtl/kinsale_pkg.sv]
set bank [concat $package [list $rtl/clock_gate.sv $rtl/queue_sram.sv] \
            [lsort [glob $rtl/bank_*.sv]] [list $rtl/sched_bank.sv]]
set top $package
foreach file [lsort [glob $rtl/*.sv]] {
  if {$file ni $bank} {
    lappend top $file
  }
}

# Banks as a black box
yosys read_slang --top sched_bank --ignore-assertions {*}$bank
yosys blackbox sched_bank
yosys read_slang --top kinsale_tsu --ignore-assertions {*}$top
yosys hierarchy -top kinsale_tsu
yosys proc
yosys flatten

# Cut points
yosys cd kinsale_tsu
foreach {register port} {u_reg_port.enable_q        cut_enable
                         u_reg_port.lock_lost_q     cut_lock_lost
                         u_clock_reset.u_lock_sync.stage1 cut_lock_stage1} {
  yosys select -assert-count 1 w:$register
  yosys expose -input w:$register
  yosys rename $register $port
}
yosys cd
yosys opt_clean
yosys techmap {t:$bwmux}
yosys opt_clean
yosys tee -q -o $::env(CUT_OUTPUT).stat stat
yosys write_verilog -noattr $::env(CUT_OUTPUT)

yosys select =sched_bank
yosys write_verilog -blackboxes -noattr -selected $::env(CUT_BOX)
TCL

libs="$kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
      $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
      $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib views/sram_1r1w_128x64_ss.lib views/cluster_pll_ss.lib"

for side in release "$case_name"; do
  if ! CUT_LIBS="$libs" CUT_RTL="$work/${side}_rtl" CUT_CONFIG="$config" CUT_OUTPUT="$work/$side.v" \
       CUT_BOX="$work/bank.v" yosys -c "$work/cut.tcl" > "$work/$side.log" 2>&1; then
    grep -E "ERROR|error:" "$work/$side.log" | head -5
    echo "the $side top could not be cut (see $work/$side.log)"
    exit 1
  fi
done
echo "cut tops of release $release and the $case_name case in $work, configuration $config"
