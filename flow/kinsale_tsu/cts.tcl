# ============================================================================
# cts.tcl                         Top clock tree stage
# ============================================================================

# Run in a session of the flow on the placed top, in place of the flow's own
# clock tree step, since the trunk is built by hand and the builder makes
# only the trees below it. Writes the database and constraints that the
# routing step reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Spare cells go in first, while the placement is still the placer's. One
# group stands at the mean place of the register port's clk_ref logic.
source $::env(TOP_FLOW)/../common/spares.tcl
insert_spare_groups $::env(SPARE_SPACING) $::env(SPARE_CELLS) [list [clock_register_center clk_ref]]

source $::env(TOP_FLOW)/cts_tree.tcl

estimate_parasitics -placement
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

source $::env(TOP_FLOW)/cts_post.tcl

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
