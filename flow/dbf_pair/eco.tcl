# ============================================================================
# eco.tcl -- partition timing repair on extracted parasitics
# ============================================================================

source [file dirname [info script]]/setup.tcl

# Each round starts from the database and SPEFs of the one before
set eco_in  [env_or PD_ECO_IN  5_route]
set eco_out [env_or PD_ECO_OUT 5_eco]

# The partition's reset enters at rst_n
set eco_reset_roots {rst_n}

read_views $corners $sram_masters
read_db $out_dir/$eco_in.odb
source [file dirname [info script]]/../lib/eco.tcl
