# ============================================================================
# dbf_pair.toml -- sign-off configuration of the element-pair partition
# ============================================================================

include = "signoff/dbf_pair.limits.toml"
design  = "designs/dbf_pair.json"

[files]
synth = "build/dbf_pair/synth.v"
odb   = "build/dbf_pair/final.odb"
gds   = "build/dbf_pair/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbf_pair/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbf_pair/shift.sdc"]

# The BIST case analysis is read first, so that the register at the mean
# clock arrival, which func.sdc takes as the port budgets' reference, is
# one that the clock still reaches in this mode
[[mode]]
name = "bist"
sdc  = ["constraints/dbf_pair/bist.sdc", "constraints/dbf_pair/func.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the physical flow after synthesis"

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------

# Every port meets a flop on both sides, and the top spends at most 3.0 ns
# outside the partition in either direction.
[[timing.port]]
name      = "*"
modes     = ["func", "bist"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The power check takes each SRAM enable as independent of the others and
# reads the macros 24% low. Counted by access in the full-load window (the
# specification, SRAM power), each bank is 0.972 mW and the weight RAM
# 2.055 mW above that figure, so IR is judged at the counted power.
[power.macro_mw]
RM_IHPSG13_2P_256x32_c2_bm_bist = 0.972
RM_IHPSG13_1P_512x64_c2_bm_bist = 2.055

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

# Weight loads with the address moving while wl_valid is low, BIST reads
# of each bank port on its own, which the top never drives, and instants
# cut after element 2p with the pair kept enabled
[[extra_bench]]
top      = "dbf_pair_tb"
files    = ["tb/dbf_tb_pkg.sv", "tb/dbf_pair_tb.sv"]
plusargs = ["+test=weights", "+test=bist_ports", "+test=cut_instant"]
