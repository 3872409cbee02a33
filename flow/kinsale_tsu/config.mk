# ============================================================================
# config.mk                       Top-level layout settings
# ============================================================================

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME     = kinsale_tsu
export DESIGN_NICKNAME = kinsale_tsu
export PLATFORM        = asap7
export WORK_HOME       = $(PROJECT_ROOT)/build/kinsale_tsu
export TOP_FLOW

# ----------------------------------------------------------------------------
# Netlist, constraints and libraries
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/kinsale_tsu.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/kinsale_tsu.sdc

# Placement and its repairs are timed at SS. RVT is the main Vt, so taps,
# ties and fillers are RVT; the netlist mixes all three.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# The banks come from their own layout. BANK_VIEWS may point elsewhere while
# the bank's views are rebuilt. The hooks find the banks by their module,
# BANK_NAME. The top's GDS is merged by make (top.mk), not by the flow.
export BANK_NAME = sched_bank
BANK_VIEWS ?= build/sched_bank/views
export ADDITIONAL_LEFS = $(PROJECT_ROOT)/$(BANK_VIEWS)/$(BANK_NAME).lef \
                         $(PROJECT_ROOT)/views/sram_1r1w_128x64.lef \
                         $(PROJECT_ROOT)/views/cluster_pll.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/$(BANK_VIEWS)/$(BANK_NAME)_ss.lib \
                         $(PROJECT_ROOT)/views/sram_1r1w_128x64_ss.lib \
                         $(PROJECT_ROOT)/views/cluster_pll_ss.lib
FAST_MACRO_LIBS        = $(PROJECT_ROOT)/$(BANK_VIEWS)/$(BANK_NAME)_ff.lib \
                         $(PROJECT_ROOT)/views/sram_1r1w_128x64_ff.lib \
                         $(PROJECT_ROOT)/views/cluster_pll_ff.lib

# Every stage after placement times setup and hold at SS and FF together,
# each corner with its own views of the macros.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# The clock tree stage and the repair on the routed database read the
# constraints again under this name, since the flow drops SDC_FILE after
# placement.
export TOP_SDC = $(SDC_FILE)

# The platform sets its own list after this file, so the top's takes
# precedence by override. Flops without a scan twin and latches are barred;
# the synchronizers keep their flops with an asynchronous clear. The
# platform bars every weak cell (*xp*); the list below bars the same cells
# but for the HB delay cells, which give hold repair the most delay for
# their area.
WEAK_CELLS := A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
              O2A1O1I*xp* OAI*xp* XNOR2xp* XOR2xp*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS:%=%_ASAP7*) SDFL* ICG* \
                                 DFFHQx4* DFFLQx4* DHLx* DLLx*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The block is a vertical spine with four mirrored pairs of banks beside
# it. Edges lie on a grid of 1.728 um in x (whole sites and M5 and M7
# tracks) and 2.16 um in y (8 rows, 45 M4 tracks), so that the banks and
# their mirrored copies keep their pins on the top's tracks. Sizes in um:
#   bank, from its abstract (24 queues, spares)      100.224 x 103.68
#   pin margin, die to core                          1.728 (sides), 2.16
#   side strip for the link port buffers             6.912 (4 x 1.728)
#   spine: PLL 30, halo 2 x 6, two bus channels      70.848 (41 x 1.728)
#   channel between pairs, plain (at most 10)        8.64 (4 x 2.16)
#   width   2 x (1.728 + 6.912 + 100.224) + 70.848   288.576
#   core    4 x 103.68 + 3 x 8.64                    440.64
#   height  440.64 + 2 x 2.16                        444.96
# The bus channels beside the halo come to 14.4 um each, 225 M7 tracks, so
# the roughly 314 wires that pass the PLL row take 70% of the two.
export DIE_AREA  = 0 0 288.576 444.96
export CORE_AREA = 1.728 2.16 286.848 442.8

export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan_pre.tcl

# The platform sets its own track script after this file, so the top's
# takes precedence by override.
override export MAKE_TRACKS = $(TOP_FLOW)/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl

# Router settings kept in the database, sourced after the floorplan. At
# 909 ps the repairs stopped short of the top's last misses because they
# priced a percent of the period at 1.2% of cell area, while the spine had
# five times its cells' area free (run top_20a). A percent of the period is
# worth 10% of area here.
include $(PROJECT_ROOT)/tools/layout_options.mk
export TOP_ROUTER_SETUP  = $(ROUTER_SETUP_TCL)
export TOP_PERIOD_PRICE  = 10

export TOP_SIDE_STRIP  = 6.912
export TOP_CHANNEL     = 8.64
export TOP_PLL_HALO    = 6.0

export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export IO_CONSTRAINTS       = $(TOP_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PLACE_PINS_ARGS      = -exclude top:*

export TAPCELL_TCL      = $(TOP_FLOW)/tapcell.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW)/clock_root.tcl
export PDN_TCL          = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL     = $(TOP_FLOW)/pdn_post.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals to M7; M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(TOP_FLOW)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The scan chains are stitched by location after the first global
# placement, so that the second places them.
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1

# Timing-driven placement buffers against ideal clocks and placement wires,
# and by default keeps what it added. The placer keeps none, and the
# repairs after the tree add what timing needs.
export GPL_KEEP_OVERFLOW             = 0

# Port buffers are named, since the smallest free buffer is now a delay
# cell.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_SL
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/place_scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/place_checks.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The clock tree stage is the top's own script (cts.tcl), run in place of
# the flow's. Its first part builds the clk_core trunk from the root mux to
# the banks' clock pins and the leaf roots of the top's registers, and has
# the builder make the leaf trees and buffer the clk_ref and clk_test nets.
# Its second balances the leaves against the banks and the two roots in
# shift, hangs the event file clock pins and the forwarded clock on the
# tree, and repairs timing once port delays count from the built tree.

# Hold is repaired with 10 ps in hand at both corners, because flat timing
# reads hold inside a bank 4 to 6 ps worse than its view does.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Timing repair on the routed database
# ----------------------------------------------------------------------------

# Both passes time func and shift in one session, so that the shift hold
# repair sees the functional setup and the last-miss swap reads shift hold
# from timing rather than keeping an allowance for it.
export ECO_BOTH_MODES = 1

# Hold is padded to the margin at the ends that miss it, and nothing is
# added at the ends that meet it. With the router's default padding the
# shift pass of run top_23 added 1,043 delay cells for 264 ends that missed
# the margin, up to two on each dispatch output of banks 4 to 7, which met
# hold by 35 ps, and took 5 ps of functional setup. The block then held 520
# placed cells more than the target of 200,000 (run top_24).
export ECO_HOLD_PAD  = 0
export ECO_HOLD_ARGS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/common/spares.mk
export SPARE_SPACING
export SPARE_CELLS = $(TOP_SPARE_CELLS)
