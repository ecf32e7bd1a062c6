# ============================================================================
# bist.sdc -- dbf_top memory BIST mode, read before func.sdc
# ============================================================================

# The macros' Liberty has no arc on BIST_EN, so the mode is set by the BIST
# controller's active and BIST enable flops and the collars' BIST_EN flops. Held at 1 they
# select the BIST paths, which are then timed at the core clock.
set_case_analysis 1 [get_pins {
  u_bist_ctrl/active$_DFFE_PN0P_/Q
  u_bist_ctrl/bist_en$_DFFE_PN0P_/Q
  u_ifft0/u_collar0/macro_bist_en$_DFF_PN0_/Q
  u_ifft0/u_collar1/macro_bist_en$_DFF_PN0_/Q
  u_ifft1/u_collar0/macro_bist_en$_DFF_PN0_/Q
  u_ifft1/u_collar1/macro_bist_en$_DFF_PN0_/Q
}]
