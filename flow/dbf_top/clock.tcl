# ============================================================================
# clock.tcl -- top clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters $block_views
read_db $out_dir/3_place.odb
timing_setup $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan_en stays free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]

proc report_corners {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%-24s %-5s setup WNS %7.3f TNS %9.2f  hold WNS %7.3f TNS %8.2f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

proc pin_of {iterm} {
  return [sta::find_pin [$iterm getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan.tcl

estimate_parasitics -placement
repair_design -verbose
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too, so clusters stay at 8
set clock_root_buffer      sg13g2_buf_16
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size     8
set clock_cluster_diameter 50
set clock_buffer_distance  100

repair_clock_inverters

# The partitions' clk pins are sinks whose insertion delay comes from the
# min and max clock tree paths of their timing views, so the tree arrives
# early there by that much.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none
split_clock_fanout 8 sg13g2_buf_8

detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew
report_corners "clock tree"

# Partition clock pins against the mean of the top's own flops
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp $::scan_pattern [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [pin_of [$inst findITerm CLK]] arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach inst [instances_of $partition_master] {
  puts [format "%-10s clk %.3f ns, top flop mean %.3f ns" [$inst getName] \
    [get_property [pin_of [$inst findITerm clk]] arrival_max_rise] $flop_mean]
}

# Root gate enables
foreach inst [$block getInsts] {
  if {[string match u_clock_root/*/u_cell [$inst getName]] && [$inst findITerm GATE] ne "NULL"} {
    puts [format "%-44s enable slack %.3f ns" [$inst getName] \
      [get_property [pin_of [$inst findITerm GATE]] slack_max]]
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin    0.05
set hold_margin     0.05
set repair_sequence unbuffer,sizeup,swap,buffer,clone,split
repair_timing -setup -setup_margin $setup_margin -sequence $repair_sequence -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose

# New buffers and tie cells join the supply nets here
global_connect

estimate_parasitics -placement
report_stage "clock tree"
report_corners "clock tree, repaired"
puts [format "standard-cell area %.0f um2" [cell_area]]

write_db  $out_dir/4_cts.odb
write_sdc $out_dir/4_cts.sdc

# Scan-stitched netlist for the netlist simulations before routing
write_verilog $out_dir/4_cts.v
