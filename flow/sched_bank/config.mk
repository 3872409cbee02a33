# ============================================================================
# config.mk                       Bank layout settings
# ============================================================================

BANK_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)

export DESIGN_NAME     = sched_bank
export DESIGN_NICKNAME = sched_bank
export PLATFORM        = asap7
export WORK_HOME       = $(PROJECT_ROOT)/build/sched_bank
export BANK_FLOW

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/sched_bank.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/sched_bank.sdc

# RVT is the main Vt, so taps, ties and fillers are RVT; the netlist mixes
# all three. CORNER names the slow libraries in the platform's lists.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Every stage times setup and hold at SS and FF together. The queue macro
# has one view, which serves both corners under the constraints' derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The clock tree step drops SDC_FILE, and its hook reads the constraints
# again under this name.
export BANK_SDC = $(SDC_FILE)

# The platform sets its own list after this file, so the bank's takes
# precedence by override. Flops without a scan twin and latches are barred.
# Scan flops stay free, so that repair may size them, and so does the
# asynchronous flop of the port qualifier.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4* DFFLQx4* DHLx* DLLx*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core area for 52% utilization of cells, taps and macros in the routed
# bank. The first core, sized at 52.2% from the synthesized netlist with scan
# and taps (8,868 um2), came to 54.0% at placement and 56.8% when routed: the
# clock tree, buffering and hold repair add about 245 um2 (5%) after
# placement. Sized from the routed bank_07:
#   cells, taps and macros of the routed bank, fillers aside  5,037 um2
#   core = 5,037 / 0.52 = 9,687 um2
# Core edges lie on a grid that holds whole rows and M4 tracks in y
# (2.16 um = 8 rows = 45 tracks), and whole sites and M5 and M7 tracks in x
# (1.728 um), so that macros flush with the north and south edges have their
# pins on track and the mirrored copies stay on the top's tracks. The
# nearest grid point at or below 52% is 98.496 x 99.36 um (57 x 1.728 by
# 46 x 2.16), 9,787 um2 or 51.5%, inside margins of 1.728 um and 2.16 um for
# the pins. Its height leaves 15.36 um between the two stacked macros for
# the rows that carry the broadcast and the append word west to the heads.
export DIE_AREA  = 0 0 101.952 103.68
export CORE_AREA = 1.728 2.16 100.224 101.52

# Halos of 2 um on every side of the queue macros keep rows off their edges,
# which leaves room for the M4 pin escapes on the west side and puts the hold
# buffers of the macro inputs just outside.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# The flow's macro placer runs in any case, so the bank's own placement
# follows it as the last word of the step.
export POST_MACRO_PLACE_TCL = $(BANK_FLOW)/macro_place.tcl

export IO_CONSTRAINTS       = $(BANK_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export POST_FLOORPLAN_TCL = $(BANK_FLOW)/floorplan_post.tcl
export TAPCELL_TCL        = $(BANK_FLOW)/tapcell.tcl
export PDN_TCL            = $(BANK_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(BANK_FLOW)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export FASTROUTE_TCL         = $(BANK_FLOW)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A target density a little above the utilization spreads the heads evenly
# over the west of the core. The scan chains are stitched by location after
# the first global placement, so that the second places them.
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW)/place_scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(BANK_FLOW)/../common/place_checks.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# BUFx12f cells in LVT, with a BUFx16f root at the east pin. The skew bound
# keeps the builder from spending skew on data paths, since the top's tree
# is balanced to this one's mean arrival. Timing repair follows in the hook,
# once the port delays count from the built tree.
export PRE_CTS_TCL            = $(BANK_FLOW)/cts_pre.tcl
export CTS_SKEW_BOUND         = 20
include $(PROJECT_ROOT)/tools/layout_options.mk
export CTS_ARGS               = -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
                                -apply_ndr half $(CTS_ROUTER_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BANK_FLOW)/cts_post.tcl

# Hold is repaired with 10 ps in hand at both corners, because flat timing
# at the top reads hold inside a block 4 to 6 ps worse than the block alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
