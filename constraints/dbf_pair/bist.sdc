# ============================================================================
# bist.sdc -- dbf_pair memory BIST mode, read before func.sdc
# ============================================================================

# The captured bist_en flop and the collars' BIST_EN flops select the BIST
# paths. Held at 1 they time those paths at the core clock.
set_case_analysis 1 [get_pins {
  bist_en_q$_DFF_PN0_/Q
  u_collar_bank0/macro_bist_en$_DFF_PN0_/Q
  u_collar_bank1/macro_bist_en$_DFF_PN0_/Q
  u_collar_wram/macro_bist_en$_DFF_PN0_/Q
}]
