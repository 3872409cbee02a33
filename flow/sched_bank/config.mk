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
# asynchronous flop of the port qualifier. The platform bars every weak
# cell (*xp*); the list below bars the same cells but for the HB delay
# cells, which give hold repair the most delay for their area.
WEAK_CELLS := A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* \
              O2A1O1I*xp* OAI*xp* XNOR2xp* XOR2xp*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(WEAK_CELLS:%=%_ASAP7*) ICG* \
                                 DFFHQx4* DFFLQx4* DHLx* DLLx*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core area for 51 to 52% utilization of cells and macros in the routed
# bank, taps aside, spare cells counted. Sized from the routed bank of
# release 1.1 (run bank_13) and the spare groups below:
#   cells 3,464.6 um2 and macros 1,404.5 um2             4,869.1 um2
#   spares, about 30 groups of 1.9 um2                       57 um2
#   core between 4,926 / 0.52 and 4,926 / 0.51          9,473 to 9,659 um2
# Core edges lie on a grid that holds whole rows and M4 tracks in y
# (2.16 um = 8 rows = 45 tracks), and whole sites and M5 and M7 tracks in x
# (1.728 um), so that macros flush with the north and south edges have their
# pins on track and the mirrored copies stay on the top's tracks. The height
# stays at 99.36 um (46 x 2.16): the die's height must stay a whole number
# of the top's M6 pitch, which only steps of 8.64 um keep, and 8.64 um less
# would leave 6.72 um between the stacked macros for the rows that carry
# the broadcast and the append word west to the heads. The width is 96.768
# um (56 x 1.728), 9,615 um2 or 51.2%, inside margins of 1.728 um and
# 2.16 um for the pins. Release 1.1 had 95.04 um, which left 41 um2 under
# 52% and so too little for the spares.
export DIE_AREA  = 0 0 100.224 103.68
export CORE_AREA = 1.728 2.16 98.496 101.52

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

# Timing-driven placement buffers against ideal clocks and placement wires,
# and by default keeps what it added: about 1,500 buffers of which the
# built tree needed few. The placer keeps none, and the repairs after the
# tree add what timing needs.
export GPL_KEEP_OVERFLOW             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BANK_FLOW)/place_scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(BANK_FLOW)/../common/place_checks.tcl

# Port buffers are named, since the smallest free buffer is now a delay
# cell.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_SL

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

# At 909 ps the setup repair after the tree added 1,639 buffers, which took
# the bank from 21,159 to 22,238 placed cells and the block over its
# 200,000 (run bank_20a). Setup is repaired without the buffering move, by
# size, Vt, buffer removal, pin swaps and rebuilt cones: 494 buffers, and
# 21,328 placed cells with setup met (run bank_20).
export SETUP_MOVE_SEQUENCE = $(SETUP_MOVES_WITHOUT_BUFFERS)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

include $(PROJECT_ROOT)/flow/common/spares.mk
export SPARE_SPACING
export SPARE_CELLS = $(BANK_SPARE_CELLS)
