# ============================================================================
# lock_stub_buffered.tcl          Lock stub fault: a buffer before the set gate
# ============================================================================

# Puts a buffer between the PLL's lock output and the catch's set gate.
# The lock stub check must then fail.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cluster_pll"} {
    set stub [[$inst findITerm LOCK] getNet]
  }
}
$stub setDoNotTouch 0
foreach iterm [$stub getITerms] {
  [$iterm getInst] setDoNotTouch 0
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] stub_buffer]
set moved [odb::dbNet_create $block stub_buffered]
foreach iterm [$stub getITerms] {
  if {![$iterm isOutputSignal] && [string match OR2* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $moved
  }
}
[$buffer findITerm A] connect $stub
[$buffer findITerm Y] connect $moved
