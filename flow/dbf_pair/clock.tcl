# ============================================================================
# clock.tcl -- partition scan chains, clock tree and timing repair
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_views $corners $sram_masters
read_db $out_dir/3_place.odb
timing_setup $sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan_en stays free in the flow, so that shift paths get hold repair too.
# Sign-off holds it per mode.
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

# ----------------------------------------------------------------------------
# Reset into the unit gates
# ----------------------------------------------------------------------------

# rst_n opens the unit gates in reset through their test enable. The gates
# sit near the root, so the 3 ns port budget leaves under 3 ns for the whole
# reset fanout. Their pins get a buffer of their own from the port.
set reset_port [$block findBTerm rst_n]
set reset_nets [list [$reset_port getNet]]
set gate_pins {}
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  foreach iterm [[lindex $reset_nets $index] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend reset_nets [[$inst findITerm X] getNet]
    } elseif {[string match *_gate/* [$inst getName]]} {
      lappend gate_pins $iterm
    }
  }
}
set reset_buffer [port_buffer reset_gate_buffer [[$block getDataBase] findMaster sg13g2_buf_4] $reset_port]
[$reset_buffer findITerm A] connect [$reset_port getNet]
set reset_net [odb::dbNet_create $block reset_gate]
[$reset_buffer findITerm X] connect $reset_net
foreach iterm $gate_pins {
  $iterm connect $reset_net
}
puts "rst_n: [llength $gate_pins] unit gate pins on reset_gate"

estimate_parasitics -placement
repair_design -verbose
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The macros' clock pins leave the net for the tree and come back after it
# on a tap of their own, about 0.5 ns ahead of the flops. That covers most
# of their 0.7 to 1.05 ns input hold and gives the read path the same.
set block [ord::get_db_block]
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clock_pins $inst $iterm
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

repair_clock_inverters

# Without -apply_ndr none, repair_timing on the built tree can stop with ODB-0445.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -repair_clock_nets -apply_ndr none -obstruction_aware

split_clock_fanout 8 sg13g2_buf_8

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

set sram_clock_lead  0.5
set tap_buffer       sg13g2_buf_8
set tap_delay        0.3
set tap_wire_cost    0.0004
set fanout_limit     8

# Mean late arrival at the flops
set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp $::scan_pattern [[$inst getMaster] getName]]} {
    lappend arrivals [get_property [pin_of [$inst findITerm CLK]] arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Ungated part of the tree: buffers reached from clk through buffers only
set tree_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    # Dummy loads of the tree drive nothing
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend tree_buffers $inst
      lappend pending $output
    }
  }
}

set tap_master [[$block getDataBase] findMaster $tap_buffer]
set macros [dict keys $sram_clock_pins]
set target [expr {$flop_mean - $sram_clock_lead - $tap_delay}]
dict for {macro iterms} $sram_clock_pins {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set best ""
  set best_cost 1e9
  foreach inst $tree_buffers {
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    lassign [[$inst findITerm X] getAvgXY] found x y
    set across 0
    foreach other $macros {
      set box [$other getBBox]
      if {min($x, $pin_x) < [$box xMax] && min($y, $pin_y) < [$box yMin] - [dbu 1.0] \
          && max($y, $pin_y) > [$box yMax] + [dbu 1.0]} {
        set across 1
      }
    }
    if {$across} {
      continue
    }
    set arrival [get_property [pin_of [$inst findITerm X]] arrival_max_rise]
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival - $target) + $distance * $tap_wire_cost}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }

  # Tap buffer just outside the keep-out on the macro's pin edge
  set name [lindex [split [$macro getName] /] 0]
  set tap [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  set box [$macro getBBox]
  if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
    set tap_y [expr {[$box yMin] - [dbu $halo_y] - [$tap_master getHeight]}]
  } else {
    set tap_y [expr {[$box yMax] + [dbu $halo_y]}]
  }
  $tap setLocation $pin_x $tap_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect [[$best findITerm X] getNet]
  set tap_net [odb::dbNet_create $block ${name}_clock]
  [$tap findITerm X] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $tap_net
  }
  $tap_net setSigType CLOCK
}

detailed_placement
estimate_parasitics -placement

foreach macro [dict keys $sram_clock_pins] {
  set iterm [lindex [dict get $sram_clock_pins $macro] 0]
  puts [format "%-20s clock %.3f ns, flop mean %.3f ns" [$macro getName] \
    [get_property [pin_of $iterm] arrival_max_rise] $flop_mean]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of the tree just built, so the
# SDC is read again now.
set ::clock_tree_built 1
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew
report_corners "clock tree"

# Unit gate enables
foreach inst [$block getInsts] {
  if {[string match *_gate/u_cell [$inst getName]]} {
    puts [format "%-24s enable slack %.3f ns" [$inst getName] \
      [get_property [pin_of [$inst findITerm GATE]] slack_max]]
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# With the stock sequence the rst_n fanout into the unit gates' SCE stayed
# 0.1 ns short. Buffering and splitting in the sequence, with a margin, close it.
set setup_margin    0.05
set repair_sequence unbuffer,sizeup,swap,buffer,clone,split
repair_timing -setup -setup_margin $setup_margin -sequence $repair_sequence -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_design -verbose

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
