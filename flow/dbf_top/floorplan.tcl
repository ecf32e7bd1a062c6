# ============================================================================
# floorplan.tcl -- top outline, partitions, spine banks and ports
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters $block_views
read_verilog $netlist
link_design $design
timing_setup $sdc

# ----------------------------------------------------------------------------
# Netlist clean-up and scan flops
# ----------------------------------------------------------------------------

# Synthesis buffers go, and repair_design buffers the placed nets again
remove_buffers

# Before the grid exists, because scan_replace crashes on IHP once it does
scan_replace

join_gate_test_enables sg13g2_slgcp_1
buffer_ports
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Die from the partition abstract
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set site_width [microns [[[$block getDataBase] findMaster sg13g2_inv_1] getWidth]]
set row_height 3.78

set partitions [instances_of $partition_master]
set banks      [instances_of $bank_master]
if {[llength $partitions] != [llength $partition_slots] / 3 || [llength $banks] != 4} {
  utl::error FLW 201 "found [llength $partitions] partitions and [llength $banks] beam banks"
}

set pair_width  [microns [[[lindex $partitions 0] getMaster] getWidth]]
set pair_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]

# The channel is a whole number of rows, so that both partitions of a column
# sit on the row grid.
set channel [expr {ceil($channel_height / $row_height) * $row_height}]
if {$channel > $channel_limit} {
  set channel [expr {floor($channel_limit / $row_height) * $row_height}]
}
set spine [expr {ceil(($bank_width + 2 * $spine_clearance) / $site_width) * $site_width}]

set core_llx [expr {ceil($ring_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($ring_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + 2 * $pair_width + $spine}]
set core_ury [expr {$core_lly + 2 * $pair_height + $channel}]
set die_width  [expr {$core_urx + $core_llx}]
set die_height [expr {$core_ury + $core_lly}]

puts [format "partition %.2f x %.2f um, spine %.2f um, channel %.2f um, die %.2f x %.2f um" \
  $pair_width $pair_height $spine $channel $die_width $die_height]

initialize_floorplan -site $::site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# The kit's TopMetal1 tracks stand 2.28 um apart, below the layer's width
# plus spacing (1.64 + 1.64 um), so the router put wires on neighbouring
# tracks and then had to undo them: with half the tracks offered to the
# global route, the detailed route still stalled at 6 to 13 TopMetal1 shorts
# and spacing violations over the spine after 22 iterations (R08c, R09a).
# The top's TopMetal1 tracks stand 3.36 um apart, seven columns of the
# 0.48 um grid and eight rows of the 0.42 um grid below.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.44 -x_pitch 3.36 -y_offset 1.68 -y_pitch 3.36
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set slot_x [dict create left $core_llx right [expr {$core_urx - $pair_width}]]
set slot_y [dict create lower $core_lly upper [expr {$core_ury - $pair_height}]]
foreach inst $partitions {column row orient} $partition_slots {
  place_block $inst [dict get $slot_x $column] [dict get $slot_y $row] $orient
  puts "[$inst getName]: $row $column, $orient"
}

# ----------------------------------------------------------------------------
# Beam banks in the spine
# ----------------------------------------------------------------------------

# Banks in name order: the first two above the centre, the last two below.
# Each pair has its pins facing the engine band between its two banks.
set bank_x [expr {$core_llx + $pair_width + [snap [expr {($spine - $bank_width) / 2}] $site_width]}]
set upper_high [expr {$core_lly + [snap [expr {$core_ury - $bank_height - $core_lly}] $row_height]}]
set upper_low  [expr {$core_lly + [snap [expr {$upper_high - $engine_band - $bank_height - $core_lly}] $row_height]}]
set lower_low  $core_lly
set lower_high [expr {$core_lly + ceil(($bank_height + $engine_band) / $row_height) * $row_height}]

lassign $banks first second third fourth
place_block $first  $bank_x $upper_high R0
place_block $second $bank_x $upper_low  MX
place_block $third  $bank_x $lower_high R0
place_block $fourth $bank_x $lower_low  MX

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

foreach inst $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Stream ports sit on the channel at the centre line, the rest on the south
# edge under the spine.
set side_groups [dict create left {} right {} bottom {}]
foreach {key names} [pin_groups [concat [dict keys $pin_sides] $pin_order]] {
  set side $default_pin_side
  if {[dict exists $pin_sides $key]} {
    set side [dict get $pin_sides $key]
  }
  dict lappend side_groups $side $key $names
}

foreach side {left right bottom} {
  set groups [dict get $side_groups $side]
  set pitch [dict get $pin_pitch $side]
  set length 0.0
  foreach {key names} $groups {
    set length [expr {$length + [llength $names] * $pitch + $pin_gap}]
  }
  if {$side eq "bottom"} {
    set start [expr {$die_width / 2 - $length / 2}]
  } else {
    set start [expr {$die_height / 2 - $length / 2}]
  }
  constrain_pin_groups $side $groups $start 1 $pitch $pin_gap
}
place_pins -hor_layers $pin_h_layer -ver_layers $pin_v_layer -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pdn.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_design_area

write_db $out_dir/2_floorplan.odb
write_sdc $out_dir/2_floorplan.sdc
