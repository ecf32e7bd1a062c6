# ============================================================================
# antenna.tcl -- top antenna repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl

set eco_in  [env_or PD_ECO_IN  5_hold]
set eco_out [env_or PD_ECO_OUT 5_antenna]

read_views $corners $sram_masters $block_views
read_db $out_dir/$eco_in.odb
set ::clock_tree_built 1
timing_setup $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# Every placed cell is locked while the diodes are legalised, so that only
# the diodes move and only the nets they join are routed again. Repair with
# the cells free began the detailed route at 1,035 violations (R13).
set block [ord::get_db_block]
set diode sg13g2_antennanp
set route_args [list -output_drc $out_dir/${eco_out}_drc.rpt -droute_end_iter 30 -verbose 1]
remove_fillers

for {set pass 1} {$pass <= 3} {incr pass} {
  set over [check_antennas -report_file $out_dir/${eco_out}_antenna.rpt]
  puts "antenna: pass $pass, $over nets over the ratio"
  if {$over == 0} {
    break
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $diode -diode_only -iterations 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $out_dir/${eco_out}_antenna.rpt]
puts "antenna: $antenna_nets nets over the ratio at the end"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db  $out_dir/$eco_out.odb
write_sdc $out_dir/$eco_out.sdc

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out_dir/$eco_out.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out_dir/${eco_out}_max.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out_dir/${eco_out}_min.spef
read_spef -corner slow $out_dir/${eco_out}_max.spef
read_spef -corner fast $out_dir/${eco_out}_min.spef
report_stage $eco_out
