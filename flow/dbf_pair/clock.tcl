# ============================================================================
# clock.tcl -- partition clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters
read_db $out_dir/3_place.odb
timing_setup $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

repair_clock_inverters

# Without -apply_ndr none, repair_timing on the built tree can stop with ODB-0445.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

repair_timing -setup -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose

# New buffers and tie cells join the supply nets here
global_connect

estimate_parasitics -placement
report_stage "clock tree"
puts [format "standard-cell area %.0f um2" [cell_area]]

write_db  $out_dir/4_cts.odb
write_sdc $out_dir/4_cts.sdc
