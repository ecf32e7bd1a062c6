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

# ----------------------------------------------------------------------------
# Beam bank clock pins
# ----------------------------------------------------------------------------

# As in the partition, the banks' clock pins leave their net for the tree and
# come back after it on a tap about 0.5 ns ahead of the flops of the same
# engine clock. Each tap hangs below the engine's root gate, so the banks
# stay gated with their engine.
set block [ord::get_db_block]
set sram_clock_pins [dict create]
set sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne $bank_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clock_pins $inst $iterm
      dict set sram_clock_nets $inst [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Each partition's clk pin (0.1315 pF in its view) hangs alone on its x1 root
# gate, a net of one sink that the tree builder skips. Left so, the pins of
# u_pair0 and u_pair1 read 0.86 and 1.12 ns of slew at the slow corner (run
# R18), and the partitions' flops see their clock later than the views say.
# A strong buffer beside each gate drives the pin and its wire. It is in place
# before the tree, so that the tree balances the partitions with it.
set pair_clock_master [[$block getDataBase] findMaster sg13g2_buf_16]
foreach inst [instances_of $partition_master] {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2} {
    utl::error FLW 242 "[$net getName] is not one root gate driving [$inst getName]/clk"
  }
  set buffer [odb::dbInst_create $block $pair_clock_master [$inst getName]_clock_buf]
  set buffer_net [odb::dbNet_create $block [$inst getName]_clock]
  $buffer_net setSigType CLOCK
  $pin disconnect
  $pin connect $buffer_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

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
# AXI4-Lite tree against the core tree
# ----------------------------------------------------------------------------

# axil_clk is synchronous with clk, but its small tree arrives about 4 ns
# ahead of the core tree, whose delay the partitions' insertion sets. A chain
# of the core tree's own delay buffer at the root of the AXI4-Lite tree
# brings its flops to the core flops' mean arrival.
set block [ord::get_db_block]
set delay_master [[$block getDataBase] findMaster sg13g2_buf_16]
set axil_root_pin [$block findITerm u_clock_root/u_axil_mux/u_cell/X]
set core_root_pin [$block findITerm u_clock_root/u_core_mux/u_cell/X]
if {$axil_root_pin eq "NULL" || $core_root_pin eq "NULL"} {
  utl::error FLW 230 "clock mux outputs of u_clock_root not found"
}

proc clock_sink_mean {root_iterm} {
  set arrivals {}
  set pending [list [$root_iterm getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::scan_pattern $master]} {
        lappend arrivals [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 231 "no flops below [$root_iterm getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [clock_sink_mean $core_root_pin]
set axil_mean [clock_sink_mean $axil_root_pin]
set root_net [$axil_root_pin getNet]
lassign [$axil_root_pin getAvgXY] found root_x root_y

# A first chain gives the delay of one stage here, the second the rest
set stage_count 0
foreach pass {first rest} {
  if {$pass eq "first"} {
    set needed [expr {max(0, int(($core_mean - $axil_mean) / 0.1 / 2))}]
  } elseif {$stage_count == 0} {
    break
  } else {
    set stage_delay [expr {($axil_mean - $first_mean) / $stage_count}]
    set needed [expr {int(round(($core_mean - $axil_mean) / $stage_delay))}]
  }
  set first_mean $axil_mean
  for {set index 0} {$index < $needed} {incr index} {
    set stage [odb::dbInst_create $block $delay_master axil_clock_delay_$stage_count]
    set stage_net [odb::dbNet_create $block axil_clock_delay_net_$stage_count]
    $stage_net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $stage_net
      }
    }
    [$stage findITerm A] connect $root_net
    [$stage findITerm X] connect $stage_net
    $stage setLocation $root_x $root_y
    $stage setPlacementStatus PLACED
    incr stage_count
  }
  detailed_placement
  estimate_parasitics -placement
  set axil_mean [clock_sink_mean $axil_root_pin]
}
puts [format "axil_clk: %d delay stages, flop mean %.3f ns against core %.3f ns" \
  $stage_count $axil_mean $core_mean]

# ----------------------------------------------------------------------------
# Beam bank clock taps
# ----------------------------------------------------------------------------

set sram_clock_lead 0.5
set tap_buffer      sg13g2_buf_8
set tap_delay       0.3
set tap_wire_cost   0.0004
set fanout_limit    8

# Buffers and flops below a net, through buffers only or through gates too
proc clock_subtree {net through_gates} {
  set buffers {}
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $::scan_pattern $master]} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master] || ($through_gates && [string match sg13g2_*lgcp* $master])} {
        set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "GCLK"}]] getNet]
        if {$output ne "NULL"} {
          if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
          }
          lappend pending $output
        }
      }
    }
  }
  return [list $buffers $flops]
}

set tap_master [[$block getDataBase] findMaster $tap_buffer]
dict for {macro iterms} $sram_clock_pins {
  set source_net [$block findNet [dict get $sram_clock_nets $macro]]
  lassign [clock_subtree $source_net 0] candidates unused
  lassign [clock_subtree $source_net 1] unused flops
  if {![llength $candidates] || ![llength $flops]} {
    utl::error FLW 240 "no tree below [$source_net getName] for [$macro getName]"
  }
  set arrivals [lmap inst $flops {get_property [pin_of [$inst findITerm CLK]] arrival_max_rise}]
  set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$flop_mean - $sram_clock_lead - $tap_delay}]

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
  foreach inst $candidates {
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    lassign [[$inst findITerm X] getAvgXY] found x y
    set arrival [get_property [pin_of [$inst findITerm X]] arrival_max_rise]
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival - $target) + $distance * $tap_wire_cost}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    utl::error FLW 241 "no tap source for [$macro getName]"
  }

  # Tap buffer just outside the keep-out on the bank's pin edge
  set name [string map {/ _} [join [lrange [split [$macro getName] /] 0 end-1] _]]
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
dict for {macro iterms} $sram_clock_pins {
  puts [format "%-28s clock %.3f ns" [$macro getName] \
    [get_property [pin_of [lindex $iterms 0]] arrival_max_rise]]
}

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
