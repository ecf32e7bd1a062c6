# ============================================================================
# place.tcl -- top global and detailed placement
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters $block_views
read_db $out_dir/2_floorplan.odb
timing_setup $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Engine bands
# ----------------------------------------------------------------------------

# Placed freely, each inverse engine spread across the bank between its band
# and the spine's centre (R11: 7,000 of u_ifft1's 10,900 cells above its
# upper bank), so thousands of its own nets crossed that bank on TopMetal1,
# where the router left a short and spacing markers. Each inverse unit is
# held in the band between its two banks, which face their pins to it.
set block [ord::get_db_block]
foreach {unit lower_bank upper_bank} $engine_bands {
  set lower [[$block findInst $lower_bank] getBBox]
  set upper [[$block findInst $upper_bank] getBBox]
  set core  [$block getCoreArea]
  set left  [$core xMin]
  set right [$core xMax]
  foreach inst [instances_of $partition_master] {
    set box [$inst getBBox]
    if {[$box xMax] <= [$lower xMin]} {
      set left [expr {max($left, [$box xMax])}]
    } elseif {[$box xMin] >= [$lower xMax]} {
      set right [expr {min($right, [$box xMin])}]
    }
  }
  set region [odb::dbRegion_create $block ${unit}_band]
  odb::dbBox_create $region [expr {$left + [dbu $halo_x]}] [expr {[$lower yMax] + [dbu $halo_y]}] \
    [expr {$right - [dbu $halo_x]}] [expr {[$upper yMin] - [dbu $halo_y]}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "%s: %d cells in the band from %.2f to %.2f um" $unit $members \
    [microns [expr {[$lower yMax] + [dbu $halo_y]}]] [microns [expr {[$upper yMin] - [dbu $halo_y]}]]]
}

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
