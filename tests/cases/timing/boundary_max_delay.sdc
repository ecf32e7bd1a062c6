# ============================================================================
# boundary_max_delay.sdc -- tight bound across one partition's BIST outputs
# ============================================================================

# Read after the mode's constraints. No flop reaches the top within 0.1 ns of
# its clock, so every path out through these pins fails, and only across the
# partition boundary.
set_max_delay 0.1 -through [get_pins {u_pair0/bist_fail[*]}]
