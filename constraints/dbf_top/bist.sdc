# ============================================================================
# bist.sdc -- dbf_top memory BIST mode on top of functional timing
# ============================================================================

# The macros' Liberty has no arc on BIST_EN, so the mode is set by the BIST
# controller's active flop: held at 1 the collars select the BIST paths, which
# are then timed at the core clock.
set_case_analysis 1 [get_pins -hierarchical u_bist/active_reg*/Q]
