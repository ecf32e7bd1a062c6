# ============================================================================
# eco.tcl -- timing repair of a routed level on extracted parasitics
# ============================================================================

# Sourced by each level's eco.tcl once its views and database are read
set ::clock_tree_built 1
timing_setup $sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
# The level's route stage sets the lower layers' adjustment; the
# incremental routes here take the same.
if {![info exists eco_lower_adjustment]} {
  set eco_lower_adjustment 0.3
}
set_global_routing_layer_adjustment Metal2 $eco_lower_adjustment
set_global_routing_layer_adjustment Metal3 $eco_lower_adjustment
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.1
if {$max_routing_layer eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.25
}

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
# Extracted parasitics
# ----------------------------------------------------------------------------

# The global route's estimate read -0.13 ns where extraction of the same
# partition read -1.69 ns, on long nets from the sequencer to the bank
# address pins driven by x1 cells. Repair therefore works on extraction, at
# maximum RC for the slow corner and minimum RC for the fast one. The SPEFs
# come from a session of their own, because extracting in this one breaks
# the router's pin patches into wires that it can no longer route (DRT-1010).
read_spef -corner slow $out_dir/${eco_in}_max.spef
read_spef -corner fast $out_dir/${eco_in}_min.spef
report_corners "routed, extracted"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
# Setup repair can swap the pins of an instance without moving or resizing
# it, and its nets' wires must then go to the new pins: the partition's first
# round of release run R21 swapped six instances (five in u_mac, one in
# u_seq) whose nets kept their old wires. The hold stages have the same rule.
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  dict set before_nets [$inst getName] [pin_nets $inst]
}

# eco_full_route (set by a level's eco.tcl) reroutes every signal net after
# the edits, from a fresh global route, in place of the incremental one.
if {![info exists eco_full_route]} {
  set eco_full_route 0
}

remove_fillers
if {!$eco_full_route} {
  global_route -start_incremental
}

# repair_design built the reset fanout as chains of x1 buffers, seven deep
# from rst_n into the FFT (5 ns at the slow corner, -0.66 ns of recovery),
# which timing repair leaves alone. Every buffer below the reset roots
# becomes an x8.
set reset_master [[$block getDataBase] findMaster sg13g2_buf_8]
set pending {}
foreach root $eco_reset_roots {
  set bterm [$block findBTerm $root]
  set iterm [$block findITerm $root]
  if {$bterm ne "NULL"} {
    lappend pending [$bterm getNet]
  } elseif {$iterm ne "NULL"} {
    lappend pending [$iterm getNet]
  } else {
    utl::error FLW 160 "reset root $root not found"
  }
}
set resized 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master]} {
      continue
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
      $inst swapMaster $reset_master
      incr resized
    }
    lappend pending [[$inst findITerm X] getNet]
  }
}
puts "reset fanout: $resized buffers made x8"

# Leaf nets of the tree that span a macro's pin edge (collar flops along the
# weight RAM) gave 152 ps of clock slew at the typical corner, over the
# 150 ps limit. Tree buffers whose net spans more than 150 um become x16.
set strong_clock [[$block getDataBase] findMaster sg13g2_buf_16]
set widened 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {[microns [expr {[$box dx] + [$box dy]}]] > 150.0} {
    $inst swapMaster $strong_clock
    incr widened
  }
}
puts "clock tree: $widened long leaf buffers made x16"

# Nets that the repair creates or changes have no parasitics until the next
# extraction, and the resizer then falls back to the wire-load model
# (EST-0027), which misses long wires. The setup margin allows for that.
# Repair on the global route's estimate instead stopped the estimator after
# hand-inserted buffers (EST-0104), or found no routes after an incremental
# global route on the routed database (EST-0005), so the route stage carries
# the fitted estimate and these rounds take the extraction.
set setup_margin    0.2
set hold_margin     0.05
set repair_sequence unbuffer,sizeup,swap,buffer,clone,split
# A leaf net of the tree whose registers were legalised away from its
# buffer can exceed the 150 ps clock-pin slew limit at the typical corner:
# nine BIST collar flops of the weight RAM, 460 um of wire from an x16 leaf
# buffer, read 205 ps (250 ps at the slow corner). Typical slew ran 0.82 of
# slow there, so a register clock pin over 0.17 ns at the slow corner gets
# an x16 buffer at the centre of its net's sinks, which takes them all.
proc repair_clock_leaves {limit} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm]} {
      utl::error FLW 163 "clock leaves: [get_full_name $pin] not in the database"
    }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
    puts [format "clock leaves: %s %.3f ns" [get_full_name $pin] $slew]
  }
  set count 0
  dict for {name net} $nets {
    set xs 0
    set ys 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK" && ![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr sinks
        }
      }
    }
    if {$sinks == 0} {
      utl::error FLW 164 "clock leaves: no sink located on $name"
    }
    insert_buffer -net $name -buffer_cell sg13g2_buf_16 \
      -location [list [microns [expr {$xs / $sinks}]] [microns [expr {$ys / $sinks}]]] \
      -buffer_name clkbuf_eco_leaf -net_name clknet_eco_leaf
    incr count
  }
  puts "clock leaves: $count nets buffered at their sinks"
}
repair_clock_leaves 0.17

# Without parasitics on the nets it builds, the resizer took x1 buffers for
# new fanout trees: the partition's second round left one driving 209 fF at
# 1.3 ns of slew on the bank address path, -0.386 ns once extracted (R09).
# New buffers are x4 and up.
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
# With those barred, the top's round took a one-stage delay cell for a
# fanout buffer on the multiplier's operand, 1.28 ns on 248 fF at the slow
# corner (R14). eco_no_delay_buffers (set by a level's eco.tcl) bars the
# delay cells from the electrical and setup repairs; hold repair gets them back.
if {![info exists eco_no_delay_buffers]} {
  set eco_no_delay_buffers 0
}
if {$eco_no_delay_buffers} {
  set_dont_use [get_lib_cells sg13g2_dlygate*]
}

# buffer_ports leaves inputs under case analysis without a buffer, and the
# repairs leave nets driven from a port: the top's scan_mode net reached the
# root clock gates, the clock muxes, the reset bypasses and the partitions
# straight from its port, 6.04 ns of slew at the slow corner (R11). Each
# port listed in eco_port_buffers (by a level's eco.tcl) that still drives
# its loads itself gets an x8 buffer at its pin, and repair_design below
# then builds the tree behind it.
if {[info exists eco_port_buffers]} {
  foreach port_name $eco_port_buffers {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
      utl::error FLW 165 "port buffers: no port $port_name"
    }
    set net [$bterm getNet]
    set loads [llength [$net getITerms]]
    set first [lindex [$net getITerms] 0]
    if {$loads == 1 && [string match sg13g2_buf_* [[[$first getInst] getMaster] getName]]} {
      puts "port buffers: $port_name already buffered"
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name eco_port_buf -net_name eco_port_net
    puts "port buffers: $port_name ($loads loads) buffered by an x8"
  }
}
# eco_tree_ports (set by a level's eco.tcl) lists ports with the constant
# that the SDC gives them: repair leaves a net under case analysis alone, so
# the top's scan_mode net kept one x8 buffer for its 22 loads across the
# die, 3.43 ns of slew at a partition pin (release run R14). The constant
# is lifted for repair_design, which then builds the tree, and set again.
if {![info exists eco_tree_ports]} {
  set eco_tree_ports {}
}
foreach {port_name value} $eco_tree_ports {
  unset_case_analysis [get_ports $port_name]
}
repair_design -verbose
foreach {port_name value} $eco_tree_ports {
  set_case_analysis $value [get_ports $port_name]
}

source [file dirname [info script]]/electrical.tcl

# eco_electrical_margin (set by a level's eco.tcl) widens the margin where
# the level's routes move by more than 12% after the repair
if {![info exists eco_electrical_margin]} {
  set eco_electrical_margin 0.12
}
repair_electrical $out_dir/${eco_out}_electrical.rpt $eco_electrical_margin

repair_timing -setup -setup_margin $setup_margin -sequence $repair_sequence -verbose
if {$eco_no_delay_buffers} {
  unset_dont_use [get_lib_cells sg13g2_dlygate*]
}
# eco_hold_repair 0 (set by a level's eco.tcl) leaves hold to the level's
# hold stages, which put each delay cell in front of its endpoint
if {![info exists eco_hold_repair]} {
  set eco_hold_repair 1
}
if {$eco_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# A diode beside each pin whose far side check_antennas cannot see, where
# the repairs above left that pin without one (flow/lib/edge_diodes.tcl)
source [file dirname [info script]]/edge_diodes.tcl
edge_diodes_add edge_diode_${eco_out}

# Unchanged cells stay locked while new and resized ones are legalised, so
# that few routed nets lose their wires (a free legalisation at the top
# rerouted 5,608 nets). Without room, legalisation runs again with all free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalisation"
if {[catch {detailed_placement} message]} {
  puts "eco: legalisation with unchanged cells locked failed ($message); again with all cells free"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net at a new, resized or moved cell go, so that the
# detailed router routes them again from the new guides; at an instance left
# in place, those of the nets that changed pins, old and new.
set touched [dict create]
set swapped 0
set rewired 0
set swapped_nets [dict create]
set moved_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set old_nets [dict get $before_nets $name]
    set new_nets [pin_nets $inst]
    if {$old_nets eq $new_nets} {
      continue
    }
    # A swap keeps the instance's nets and changes only their pins; other
    # changes are buffers put in or taken out at the instance
    set swap [expr {[lsort $old_nets] eq [lsort $new_nets]}]
    foreach old $old_nets new $new_nets {
      if {$old eq $new} {
        continue
      }
      foreach net_name [list $old $new] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
          if {$swap} {
            dict set swapped_nets [$net getName] 1
          }
        }
      }
    }
    if {$swap} {
      incr swapped
      puts "eco: pins swapped at $name"
    } else {
      incr rewired
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      dict set moved_nets [$net getName] 1
    }
  }
}
if {$eco_full_route} {
  set touched [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set swapped_only 0
dict for {name flag} $swapped_nets {
  if {![dict exists $moved_nets $name]} {
    incr swapped_only
  }
}
puts "eco: $swapped instances with swapped pins, [dict size $swapped_nets] of their nets rerouted,\
  $swapped_only of them at no new, resized or moved cell"
puts "eco: $rewired instances left in place with nets changed by new or removed cells"
puts "eco: [dict size $touched] nets rerouted"

if {$eco_full_route} {
  global_route -congestion_report_file $out_dir/${eco_out}_congestion.rpt -verbose
  # Diodes on the new global route, as in the route stage, so that the
  # detailed router places its wires around them from the start
  global_route -start_incremental
  if {![info exists eco_route_antenna_args]} {
    set eco_route_antenna_args {-iterations 1 -ratio_margin 20}
  }
  repair_antennas sg13g2_antennanp {*}$eco_route_antenna_args
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/${eco_out}_congestion_antenna.rpt
  estimate_parasitics -global_routing
  report_corners "$eco_out, global route"
} else {
  # eco_incremental_args (set by a level's eco.tcl) are added to the
  # incremental route, such as leave to hand congestion to the router
  if {![info exists eco_incremental_args]} {
    set eco_incremental_args {}
  }
  global_route -end_incremental -congestion_report_file $out_dir/${eco_out}_congestion.rpt \
    {*}$eco_incremental_args
}

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set route_args [list -output_drc $out_dir/${eco_out}_drc.rpt -drc_report_iter_step 10 -verbose 1]
# eco_droute_end_iter (set by a level's eco.tcl) ends each detailed route
# after that many iterations; what is left goes to the reroute passes below
if {[info exists eco_droute_end_iter]} {
  lappend route_args -droute_end_iter $eco_droute_end_iter
}

# Signal nets named in the router's violation report
proc violating_nets {report} {
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    # Names keep their escapes, as the database holds them
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  close $stream
  return $nets
}

# What the router leaves after its iterations is routed again from scratch
# on the nets involved (R11 round 2 ended on one Metal5 short to VDD), twice
# at most.
detailed_route {*}$route_args
for {set pass 1} {$pass <= 2} {incr pass} {
  set nets [violating_nets $out_dir/${eco_out}_drc.rpt]
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: router violations left on [dict size $nets] nets, routed again (pass $pass)"
  detailed_route {*}$route_args
}

# Antenna repair after the last detailed route, until no net is over
# (eco_antenna_passes and eco_antenna_args may be set by a level's eco.tcl)
if {![info exists eco_antenna_passes]} {
  set eco_antenna_passes 3
}
if {![info exists eco_antenna_args]} {
  set eco_antenna_args {-iterations 3}
}
set diode sg13g2_antennanp
for {set pass 1} {$pass <= $eco_antenna_passes} {incr pass} {
  if {![check_antennas -report_file $out_dir/${eco_out}_antenna.rpt]} {
    break
  }
  repair_antennas $diode {*}$eco_antenna_args
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $out_dir/${eco_out}_antenna.rpt]
puts "eco: $antenna_nets antenna nets, [dict size [violating_nets $out_dir/${eco_out}_drc.rpt]] nets with router violations"

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db  $out_dir/$eco_out.odb
write_sdc $out_dir/$eco_out.sdc

# ----------------------------------------------------------------------------
# Reports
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
report_corners "$eco_out, extracted"
report_stage $eco_out
puts [format "standard-cell area %.0f um2" [cell_area]]
