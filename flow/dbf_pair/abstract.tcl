# ============================================================================
# abstract.tcl -- partition LEF and timing model, one corner
# ============================================================================

source [file dirname [info script]]/setup.tcl

set stage [env_or PD_ABSTRACT_STAGE final]

# One corner a session, because a view written with several corners loaded
# takes the slow clock-to-output into the fast model and hides hold.
if {[llength $corners] != 1} {
  utl::error FLW 110 "abstract needs exactly one corner in PD_CORNERS, got '$corners'"
}
set corner [lindex $corners 0]

read_views $corners $sram_masters
read_db $out_dir/$stage.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Once the tree is built it is propagated, so the model's arcs carry the
# partition's insertion delay. A routed database is extracted.
set routed [expr {$stage ni {3_place 4_cts}}]
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
timing_setup [sdc_without_drivers $sdc $out_dir/abstract_$corner.sdc]

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $out_dir/abstract_$corner.spef
  read_spef $out_dir/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The clock source latency and the input driver would otherwise be folded
# into every arc of the model (the SDC's driving cells are left out above).
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $out_dir/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
