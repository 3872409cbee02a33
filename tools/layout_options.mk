# ============================================================================
# layout_options.mk               Router options behind layout settings
# ============================================================================

# Included by the layout settings of a level, which give the bounds as plain
# values. The tree builder spends skew on data paths unless -max_skew (ps)
# bounds it.
CTS_ROUTER_ARGS = $(if $(CTS_SKEW_BOUND),-max_skew $(CTS_SKEW_BOUND))

# Router settings that a level sources once after its floorplan.
ROUTER_SETUP_TCL = $(PROJECT_ROOT)/tools/router_setup.tcl

# Setup repair moves without new buffers: sizing, threshold swaps, buffer
# removal, pin swaps and rebuilt cones, the router's names for them.
SETUP_MOVES_WITHOUT_BUFFERS = size,unbuffer,swap,vt_swap,remap

# Hold repair on the routed database. With ECO_HOLD_PAD at 0 it adds delay
# only at the ends that miss the hold margin; the router's default also
# pads ends that already meet it.
ECO_HOLD_ARGS = $(if $(filter 0,$(ECO_HOLD_PAD)),-hold_missed_only)
