# ============================================================================
# floorplan.tcl -- partition outline, macro column, ports and grid
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters
read_verilog $netlist
link_design $design
timing_setup $sdc

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

# Synthesis buffers are sized for no wire at all. They go before the core is
# sized, and repair_design buffers the placed nets again.
remove_buffers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Replace flops before sizing the core, so that 56% holds with scan area, and
# before the grid exists, because scan_replace crashes on IHP once it does.
scan_replace

# ----------------------------------------------------------------------------
# Port buffers and tie cells
# ----------------------------------------------------------------------------

# Every reset-free flop ties its RESET_B high, which gives about one tie cell
# a flop. They count toward the core size, as the port buffers do.
join_gate_test_enables sg13g2_slgcp_1
buffer_ports
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set site_width [microns [[[$block getDataBase] findMaster sg13g2_inv_1] getWidth]]
set row_height 3.78

set macro_area 0.0
foreach {token master orient} $macro_stack {
  set inst [find_macro $master $token]
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Placement repair adds about 3%, and the tree, scan and the repairs after it
# about 9% more (R06), so the core is sized for 56% on the routed partition.
set std_area [cell_area]
set core_area [expr {$std_area * $placement_growth * $routing_growth / $utilization + $macro_area}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] $row_height]
set core_width  [snap [expr {$core_area / $core_height}] $site_width]

set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width  [expr {$core_urx + $core_llx}]
set die_height [expr {$core_ury + $core_lly}]

puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um" \
  $std_area $macro_area $core_width $core_height]

initialize_floorplan -site $::site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_kit_tracks

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------

# Flush with the west core edge. The weight RAM takes the north corner, bank 0
# the south corner, and the FFT band between the banks takes what is left.
lassign $macro_stack wram_token wram_master wram_orient \
  bank1_token bank1_master bank1_orient bank0_token bank0_master bank0_orient
set wram  [find_macro $wram_master  $wram_token]
set bank1 [find_macro $bank1_master $bank1_token]
set bank0 [find_macro $bank0_master $bank0_token]

set wram_height  [microns [[$wram  getMaster] getHeight]]
set bank1_height [microns [[$bank1 getMaster] getHeight]]
set bank0_height [microns [[$bank0 getMaster] getHeight]]

set wram_y  [expr {$core_lly + [snap [expr {$core_height - $wram_height}] $row_height]}]
set bank1_y [expr {$core_lly + [snap [expr {$wram_y - $weight_band - $bank1_height - $core_lly}] $row_height]}]
set bank0_y $core_lly
set fft_band [expr {$bank1_y - $bank0_y - $bank0_height}]

if {$fft_band < $fft_band_min} {
  utl::error FLW 102 [format "FFT band %.1f um is below %.1f um" $fft_band $fft_band_min]
}
foreach inst [list $wram $bank1 $bank0] {
  set free [expr {$core_width - [microns [[$inst getMaster] getWidth]] - $halo_x}]
  if {$free < $logic_column_min} {
    utl::error FLW 103 [format "logic column beside %s is %.1f um" [$inst getName] $free]
  }
}

place_block $wram  $core_llx $wram_y  $wram_orient
place_block $bank1 $core_llx $bank1_y $bank1_orient
place_block $bank0 $core_llx $bank0_y $bank0_orient

puts [format "weight band %.1f um, FFT band %.1f um" \
  [expr {$wram_y - $bank1_y - $bank1_height}] $fft_band]

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach inst [list $wram $bank1 $bank0] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
    [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set groups [pin_groups $pin_order]
if {$port_end eq "north"} {
  set start [expr {$die_height - $pin_corner}]
  set direction -1
} else {
  set start $pin_corner
  set direction 1
}
constrain_pin_groups $port_edge $groups $start $direction $pin_pitch $pin_gap
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file dirname [info script]]/pdn.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
report_design_area

write_db $out_dir/2_floorplan.odb
write_sdc $out_dir/2_floorplan.sdc
