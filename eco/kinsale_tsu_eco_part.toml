# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# The change is made in metal on the routed base of release 1.2. Its new
# wires lie on M2 and M3, joined to the cells' pins by vias V1, whose lower
# enclosure is M1, and to each other by V2. Every other layer, the cells
# and their places, the pins and the outline stay as in the base.
[frozen]
start  = "build/kinsale_tsu/kinsale_tsu_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9",
          "Pad"]
reason = "LOCK_LOST is a metal-only change on spare cells of the released base"

# ----------------------------------------------------------------------------
# Crossing of the change
# ----------------------------------------------------------------------------

# The core's hold flag after a loss of lock reaches the reference domain
# for LOCK_LOST in STATUS.
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.lock_lost*"]
reason = "loss-of-lock hold flag of the core domain, synchronized on the reference root for LOCK_LOST"
