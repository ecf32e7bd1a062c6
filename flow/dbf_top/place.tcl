# ============================================================================
# place.tcl -- top global and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters $block_views
read_db $out_dir/2_floorplan.odb
timing_setup $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement stays off on IHP with scan flops in the netlist.
global_placement -density $place_density -routability_driven
estimate_parasitics -placement
report_stage "global placement"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

repair_design -verbose

# The core reset crosses the spine to all four partitions on minimum-size
# buffers after repair_design, so setup is repaired here already.
estimate_parasitics -placement
repair_timing -setup -verbose -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

# New buffers and tie cells join the supply nets here
global_connect

estimate_parasitics -placement
report_stage "detailed placement"
puts [format "standard-cell area %.0f um2" [cell_area]]

write_db  $out_dir/3_place.odb
write_sdc $out_dir/3_place.sdc
write_def $out_dir/3_place.def
