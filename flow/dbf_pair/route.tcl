# ============================================================================
# route.tcl -- partition global and detailed routing, fill
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
timing_setup $sdc
unset_case_analysis [get_ports scan_en]

set setup_margin    0.05
set repair_sequence unbuffer,sizeup,swap,buffer,clone,split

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

# ----------------------------------------------------------------------------
# Diodes at the macros and the ports
# ----------------------------------------------------------------------------

# A diode beside each pin whose far side check_antennas cannot see: the
# SRAMs' inputs, the partition's input ports and the cells that they drive
# (flow/lib/edge_diodes.tcl). The ECO and hold stages put back any that a
# repair takes off its pin's net.
source [file dirname [info script]]/../lib/edge_diodes.tcl
edge_diodes_add edge_diode
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Metal2 is kept light, because it carries the cells' pin access and a
# crowded Metal2 is what slows the detailed router here. Adjustments of 0.65,
# 0.5 and 0.15 left 72 overflows on Metal3 and on Metal5 over the macros.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.1

# PD_ALLOW_CONGESTION=1 hands a congested global route on to the detailed
# router, for a look at what it leaves. The result is not for hand-off.
set route_congestion [expr {[env_or PD_ALLOW_CONGESTION 0] ? "-allow_congestion" : ""}]

pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -verbose {*}$route_congestion

estimate_parasitics -global_routing
report_corners "global route"

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# The repair runs outside incremental mode, which would reroute every net
# that it touches as it goes and took minutes a thousand nets.
repair_timing -setup -setup_margin $setup_margin -sequence $repair_sequence -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt {*}$route_congestion

estimate_parasitics -global_routing
report_corners "global route, repaired"

write_db $out_dir/5_1_grt.odb

# PD_GLOBAL_ONLY=1 ends the stage here, to judge a floorplan at global route
if {[env_or PD_GLOBAL_ONLY 0]} {
  exit
}

# Stop here rather than spend the detailed route on a database that misses
set setup_floor [env_or PD_SETUP_FLOOR -0.3]
set hold_floor  [env_or PD_HOLD_FLOOR  -0.05]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < $setup_floor || $hold_wns < $hold_floor} {
  utl::error FLW 130 [format "global route: setup %.3f ns, hold %.3f ns, below %.2f and %.2f" \
    $setup_wns $hold_wns $setup_floor $hold_floor]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $out_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Antennas are repaired on the detailed routes only. On the congested global
# route repair_antennas ran over 20 minutes on one thread without ending.
set diode sg13g2_antennanp
if {[check_antennas -report_file $out_dir/5_route_antenna.rpt]} {
  repair_antennas $diode -iterations 3
  detailed_route {*}$route_args
  check_antennas -report_file $out_dir/5_route_antenna.rpt
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells break M1.b on this kit, so the rows get plain fill only.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db  $out_dir/5_route.odb
write_sdc $out_dir/5_route.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Parasitics are extracted after the database is written, because extraction
# drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
read_spef $out_dir/5_route.spef
report_corners "detailed route"
report_stage "detailed route"
report_design_area
puts [format "standard-cell area %.0f um2" [cell_area]]
