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

# Placement and its repairs are timed at SS. RVT is the main Vt, so taps,
# ties and fillers are RVT; the netlist mixes all three.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The platform sets its own list after this file, so the bank's takes
# precedence by override. Flops without a scan twin, latches and asynchronous
# flops are barred. Scan flops stay free, so that repair may size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core area at 52% utilization of cells, taps and macros, from the first
# synthesis of the bank RTL (5,821 flops, 23,770 cells):
#   synthesized cells                                 3,631 um2
#   scan swap, 5,821 x 0.0729 um2 (DFFHQN to SDFH)     424 um2
#   taps and end caps, about 1,840 x 0.0292 um2          54 um2
#   two fakeram_256x64, 2 x 16.72 x 42.0 um           1,404 um2
#   total                                             5,514 um2
#   core = 5,514 / 0.52 = 10,604 um2
# Core edges lie on a grid that holds whole rows and M4 tracks in y
# (2.16 um = 8 rows = 45 tracks), and whole sites and M5 and M7 tracks in x
# (1.728 um), so that macros flush with the north and south edges have their
# pins on track and the mirrored copies stay on the top's tracks. The core is
# 101.952 x 103.68 um (59 x 1.728 by 48 x 2.16), 10,570 um2 or 52.2%, inside
# margins of 1.728 um and 2.16 um for the pins.
export DIE_AREA  = 0 0 105.408 108.0
export CORE_AREA = 1.728 2.16 103.68 105.84

# Halos of 2 um on every side of the queue macros keep rows off their edges,
# which leaves room for the M4 pin escapes on the west side and puts the hold
# buffers of the macro inputs just outside.
export MACRO_PLACEMENT_TCL = $(BANK_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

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
# over the west of the core.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(BANK_FLOW)/../common/place_checks.tcl
