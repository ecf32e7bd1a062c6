# ============================================================================
# route.tcl -- top global and detailed routing, fill
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters $block_views
set resume [expr {[env_or PD_ROUTE_FROM ""] eq "5_1_grt"}]
read_db $out_dir/[expr {$resume ? "5_1_grt" : "4_cts"}].odb
set ::clock_tree_built 1
timing_setup $sdc
unset_case_analysis [get_ports scan_en]

# The platform's layer RC has no TopMetal1 capacitance and read the routed
# top 0.8 ns optimistic on its long wires (R11). The repairs below judge the
# global route with RC fitted to the extraction.
source [file dirname [info script]]/../lib/layer_rc.tcl

set setup_margin    0.05
set hold_margin     0.05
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

# PD_ROUTE_FROM=5_1_grt resumes at the detailed route from the global
# route that an earlier run of the same inputs saved, whose floors below
# were judged in that run. Without it the stage runs whole.
set diode sg13g2_antennanp
if {$resume} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
} else {
  # ----------------------------------------------------------------------------
  # Diodes at the partition edges
  # ----------------------------------------------------------------------------

  # A diode beside each pin whose far side check_antennas cannot see: the
  # partitions' and the beam banks' inputs, the cells that the partitions
  # drive and the top's input ports (flow/lib/edge_diodes.tcl). The stages
  # after this one put back any that a repair takes off its pin's net.
  set block [ord::get_db_block]
  source [file dirname [info script]]/../lib/edge_diodes.tcl
  edge_diodes_add edge_diode

  detailed_placement
  global_connect

  # ----------------------------------------------------------------------------
  # Routing keep-outs over the beam banks
  # ----------------------------------------------------------------------------

  # Nets that cross a bank in the spine took Metal4 inside its outline and
  # shorted to its upright supply pins (180 shorts left after ten detailed
  # route iterations). Metal4 over each bank is closed to signals; its pins
  # are on Metal2 at the edge.
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  foreach bank [instances_of $bank_master] {
    set box [$bank getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  # At 0.3 on Metal2 and Metal3 the global route of the top took 29 rounds to
  # clear its overflow and left detours of up to 0.72 pF on local nets of the
  # inverse engine's multiplier (setup -24.4 ns, wire 3.33 m); at 0.2 it took
  # 9 rounds, 2.85 m of wire and -1.81 ns before repair (R09c). The netlist
  # with one flop per RTL register brought the detours back at 0.2 (31
  # rounds, 3.40 m, -19.2 ns); at 0.1 it took 27 rounds, 2.93 m and -1.85 ns
  # (R10a).
  set_global_routing_layer_adjustment Metal2 0.1
  set_global_routing_layer_adjustment Metal3 0.1
  set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.1

  # The top's TopMetal1 tracks stand 3.36 um apart (floorplan.tcl), two
  # thirds of the kit's 2.28 um count. With the kit's tracks, nets crossing
  # the lower beam banks on TopMetal1 left 269 of 362 router violations after
  # ten iterations; half of those tracks, which the global route then met
  # without overflow, is what an adjustment of 0.25 offers of the new ones.
  set_global_routing_layer_adjustment TopMetal1 0.25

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

  # The incremental route after the repair can lengthen a net that the repair
  # had judged on its first route: on the trial with 3.36 um TopMetal1 tracks
  # (R09b) the scan input net from scan_in[12] to partition 2 came back from
  # it with 0.73 pF on an x1 port buffer, setup -0.125 ns before and -3.62 ns
  # after. A second pass repairs loads and timing on the rerouted nets.
  repair_design -verbose
  repair_timing -setup -setup_margin $setup_margin -sequence $repair_sequence -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_repair2.rpt {*}$route_congestion

  estimate_parasitics -global_routing
  report_corners "global route, second pass"

  # Antennas are repaired once on the clean global route, so that the
  # detailed router places its wires around the diodes from the start. After
  # a repair on the detailed routes (diodes at 281 pins) the second detailed
  # route still had 741 violations after ten iterations.
  global_route -start_incremental
  repair_antennas $diode -iterations 1 -ratio_margin 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/congestion_antenna.rpt {*}$route_congestion

  write_db $out_dir/5_1_grt.odb
}

# PD_GLOBAL_ONLY=1 ends the stage here, to judge a floorplan at global route
if {[env_or PD_GLOBAL_ONLY 0]} {
  exit
}

# Stop here rather than spend the detailed route on a database that misses
# by more than the three ECO rounds on extracted parasitics can take back.
# One round took the partition from -2.07 ns to +0.39 ns (R09d); the top
# stood at -0.604 ns here after its second pass (R09), and at -0.304 ns with
# hold -0.160 ns in R08b.
set setup_floor [env_or PD_SETUP_FLOOR -1.0]
set hold_floor  [env_or PD_HOLD_FLOOR  -0.2]
if {!$resume} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
} else {
  set setup_wns 0.0
  set hold_wns  0.0
}
if {$setup_wns < $setup_floor || $hold_wns < $hold_floor} {
  utl::error FLW 230 [format "global route: setup %.3f ns, hold %.3f ns, below %.2f and %.2f" \
    $setup_wns $hold_wns $setup_floor $hold_floor]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list -output_drc $out_dir/5_route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# What the router leaves is reported here and repaired in the ECO rounds.
# A repair on these detailed routes put diodes beside the port pins and the
# partition edges, and the second detailed route then swung between 6 and
# 31 violations from its 27th iteration to its 37th (R09), as in R08c.
check_antennas -report_file $out_dir/5_route_antenna.rpt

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
