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

# The BIST case analysis is read first, so that the register at the mean
# clock arrival, which func.sdc takes as the port budgets' reference, is
# one that the clock still reaches in this mode
[[mode]]
name = "bist"
sdc  = ["constraints/dbf_top/bist.sdc", "constraints/dbf_top/func.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "dbf_pair"
lef  = "build/dbf_pair/dbf_pair.lef"
gds  = "build/dbf_pair/final.gds"
lib  = { slow = "build/dbf_pair/dbf_pair_slow.lib", typical = "build/dbf_pair/dbf_pair_typ.lib", fast = "build/dbf_pair/dbf_pair_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In shift mode (scan_mode at 1) the reset synchronizers are bypassed and
# both resets reach the flops, which scan_clk clocks, straight from the pins
# (integration notes, section 7). They change only while scan_clk is stopped;
# shift.sdc bounds them at half the scan period. This entry comes first in
# the shift mode, which the reset entry below leaves out.
[[crossing]]
scheme = "other"
from   = ["rst_n", "axil_rst_n"]
modes  = ["shift"]
reason = "scan mode bypasses the reset synchronizers; the resets change only while scan_clk is stopped (integration notes, section 7)"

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

# ----------------------------------------------------------------------------
# Ports outside the stream and register budgets
# ----------------------------------------------------------------------------

# Scan pins of the south edge outside shift: twenty chains run straight
# into the partitions, whose own budget leaves the top at most 3.0 ns, and
# with 4.2 ns outside flat timing failed on scan_in[5] by 0.052 ns (R13)
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

# BIST status pins of the south edge, given the beam stream's budget
[[timing.port]]
name      = "bist_*"
modes     = ["func", "bist"]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Clocks and asynchronous resets: drivers only
[[timing.port]]
name   = "*clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "*rst_n"
modes  = ["func", "bist"]
driver = "sg13g2_buf_2"

# In shift the resets change only while scan_clk is stopped; shift.sdc bounds
# them by set_max_delay from the registers' mean clock arrival, with no
# tester budget
[[timing.port]]
name     = "*rst_n"
modes    = ["shift"]
input_ns = [0.0, 0.0]
driver   = "sg13g2_buf_2"
load_ff  = 20

# The tester strobes every pin at a quarter of the scan period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

# AXI4-Lite responses are OKAY (00) or SLVERR (10) only (interface
# specification, section 5.4); EXOKAY and DECERR are never given, so bit 0 of
# both response buses is tied low.
[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, so bit 0 of BRESP and RRESP is always 0"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Beam banks counted by access in the full-load window are 0.020 mW each
# above the power check's figure (the specification, SRAM power). Each
# partition comes at its own run's power, which holds its SRAMs' shortfall.
[power.macro_mw]
RM_IHPSG13_2P_256x32_c2_bm_bist = 0.020
