# ============================================================================
# resolve_sdc.tcl -- a level's SDC of one mode with its port budgets resolved
# ============================================================================

# Run as: PD_SETUP=flow/LEVEL/setup.tcl PD_CORNERS=CORNER PD_MODE_SDC="A.sdc
#         [B.sdc]" PD_SPEF=FILE PD_RESOLVED=OUT.sdc openroad -no_init -exit
#         resolve_sdc.tcl
#
# The project's SDCs take each port budget from the mean clock arrival at
# the level's registers (at_mean_arrival of the sign-off command's
# sdc.tcl), so they need that script and the routed level to be read. An
# integrator gets the constraints written out again by OpenSTA's write_sdc
# on the signed database, one corner at a time, with every budget a number.
source $::env(PD_SETUP)

if {[llength $corners] != 1} {
  utl::error FLW 180 "resolve_sdc needs exactly one corner in PD_CORNERS, got '$corners'"
}
read_views $corners $sram_masters [expr {[info exists block_views] ? $block_views : {}}]
read_db $out_dir/final.odb
# The mean arrival is taken on the extracted tree, so the parasitics come
# before the constraints
read_spef $::env(PD_SPEF)
set ::clock_tree_built 1
foreach file $::env(PD_MODE_SDC) {
  read_sdc $file
}
write_sdc -no_timestamp -digits 4 $::env(PD_RESOLVED)
puts "resolved [llength $::env(PD_MODE_SDC)] SDC file(s) at the $corners corner into $::env(PD_RESOLVED)"
