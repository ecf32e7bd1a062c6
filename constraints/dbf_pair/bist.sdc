# ============================================================================
# bist.sdc -- dbf_pair memory BIST mode on top of functional timing
# ============================================================================

# The collars select the BIST paths from the captured bist_en flop. Holding
# it at 1 times those paths at the core clock.
set_case_analysis 1 [get_pins -hierarchical bist_en_q_reg*/Q]
