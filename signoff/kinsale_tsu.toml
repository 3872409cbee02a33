# ============================================================================
# kinsale_tsu.toml                Sign-off of the top level
# ============================================================================

include = "signoff/kinsale_tsu.limits.toml"
design  = "design.json"

# The bank's views come from its own layout. bank_views may point at other
# views with -D while the bank is rebuilt.
[vars]
bank_views = "build/sched_bank/views"

[files]
synth = "build/kinsale_tsu/synth/kinsale_tsu.v"
def   = "build/kinsale_tsu/kinsale_tsu_final.def"
gds   = "build/kinsale_tsu/kinsale_tsu_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kinsale_tsu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kinsale_tsu.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "sched_bank"
lef  = "$bank_views/sched_bank.lef"
gds  = "build/sched_bank/sched_bank_final.gds"
lib  = { slow = "$bank_views/sched_bank_ss.lib", typical = "$bank_views/sched_bank_tt.lib", fast = "$bank_views/sched_bank_ff.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]

[[macro]]
name  = "sram_1r1w_128x64"
lef   = "views/sram_1r1w_128x64.lef"
lib   = { slow = "views/sram_1r1w_128x64_ss.lib", typical = "views/sram_1r1w_128x64_tt.lib", fast = "views/sram_1r1w_128x64_ff.lib" }
model = ["views/sram_1r1w_128x64.v"]

[[macro]]
name  = "cluster_pll"
lef   = "views/cluster_pll.lef"
lib   = { slow = "views/cluster_pll_ss.lib", typical = "views/cluster_pll_tt.lib", fast = "views/cluster_pll_ff.lib" }
model = ["views/cluster_pll_ctrl.sv", "views/cluster_pll.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# rst_n clears the reset synchronizer of the reference domain and the lock
# and ENABLE synchronizers of the core domain. In shift, test_mode holds
# those synchronizers cleared and rst_n reaches the registers directly.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the reference reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, and rst_n is held inactive while shifting"

# LOCK is asynchronous to both domains.
[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.u_cluster_pll/LOCK"]
to     = ["u_clock_reset.u_lock_sync.stage1*", "u_reg_port.u_lock_sync.stage1*"]
reason = "PLL lock output, synchronized on clk_core and on the reference root"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.enable_q*"]
reason = "ENABLE register of the reference domain, synchronized on clk_core"

# Core run state to the reference domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.core_reset_q*", "u_clock_reset.link_open_q*"]
reason = "core reset and running state, synchronized on the reference root for STATUS"

# Register handshake: a four-phase request and acknowledge, each through a
# synchronizer, with the index, write flag and read data held around them.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_request_q*"]
reason = "register request to the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.acknowledge_q*"]
reason = "register acknowledge to the reference domain"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_write_q*", "u_reg_port.core_index_q*"]
reason = "held from before the request rises until after the acknowledge falls"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data_q*"]
reason = "held from before the acknowledge rises until the next request"

# Static configuration.
[[crossing]]
scheme = "static"
from   = ["u_reg_port.range_q*"]
reason = "RANGE registers ignore writes while ENABLE is 1, so they change only while the core domain is held in reset"

[[crossing]]
scheme = "static"
from   = ["u_reg_port.divider_q*"]
reason = "PLL_DIV ignores writes while ENABLE is 1, and the core is held until LOCK returns after a change"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after a first placement"
