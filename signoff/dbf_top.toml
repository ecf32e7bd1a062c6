# ============================================================================
# dbf_top.toml -- sign-off configuration of the beamformer top
# ============================================================================

include = "signoff/dbf_top.limits.toml"
design  = "designs/dbf_top.json"
patience = 4

# axil_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/dbf_top/synth.v"
odb   = "build/dbf_top/final.odb"
gds   = "build/dbf_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbf_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dbf_top/func.sdc", "constraints/dbf_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "dbf_pair"
lef  = "build/dbf_pair/dbf_pair.lef"
gds  = "build/dbf_pair/final.gds"
lib  = { slow = "build/dbf_pair/dbf_pair_slow.lib", typical = "build/dbf_pair/dbf_pair_typ.lib", fast = "build/dbf_pair/dbf_pair_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func", "bist"]
reason = "both resets pass a two-flop synchronizer in their own domain"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the physical flow after synthesis"
