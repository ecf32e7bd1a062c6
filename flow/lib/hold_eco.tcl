# ============================================================================
# hold_eco.tcl -- last hold misses mended on the routed database
# ============================================================================

# Run as: PD_SETUP=flow/LEVEL/setup.tcl PD_ECO_IN=NAME PD_ECO_OUT=NAME
#         openroad -no_init -exit hold_eco.tcl
source $::env(PD_SETUP)
source [file dirname [info script]]/strap_halo.tcl
set eco_in  $::env(PD_ECO_IN)
set eco_out $::env(PD_ECO_OUT)

read_views $corners $sram_masters [expr {[info exists block_views] ? $block_views : {}}]
read_db $out_dir/$eco_in.odb
set ::clock_tree_built 1
# PD_SPEF_FIRST=1 reads the input stage's parasitics before the SDC. The
# SDC's port budgets refer to the register whose clock arrives closest to
# the mean (at_mean_arrival), and read before the parasitics it picks that
# register on unannotated clock arrivals. In run R25 the top's shift mode
# then took one whose clock came 0.059 ns later at the fast corner than the
# one picked with them (2.158 against 2.099 ns), so the flow read -0.011 ns
# of hold at the AXI-Lite inputs where sign-off read -0.062 ns (with them,
# the flow reads -0.070 ns). Stages without it keep the order of their
# signed runs.
if {[env_or PD_SPEF_FIRST 0]} {
  read_spef -corner slow $out_dir/${eco_in}_max.spef
  read_spef -corner fast $out_dir/${eco_in}_min.spef
  timing_setup $sdc
  unset_case_analysis [get_ports scan_en]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  puts "hold eco: SDC read after the parasitics"
} else {
  timing_setup $sdc
  unset_case_analysis [get_ports scan_en]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  read_spef -corner slow $out_dir/${eco_in}_max.spef
  read_spef -corner fast $out_dir/${eco_in}_min.spef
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
report_corners "$eco_in, extracted"

# ----------------------------------------------------------------------------
# Delay cells at the missing endpoints
# ----------------------------------------------------------------------------

# repair_timing -hold leaves an endpoint now and then, and the last ECO
# round's detailed route moves hold by a few ps: the partition's third round
# left one BIST address flop of the weight RAM collar 9 ps short at the fast
# corner (R12). Each endpoint within the margin gets a delay cell in front of
# its pin, where its setup slack at the slow corner allows one.
set block       [ord::get_db_block]
set hold_margin 0.03
set setup_floor 1.0
# The smallest delay cell gave the top's register port about 0.08 ns at
# the fast corner, where its shift-mode inputs missed by up to 0.174 ns
# (R13), so larger misses get the three-stage cell.
set delay_cell  sg13g2_dlygate4sd1_1
set long_delay_cell sg13g2_dlygate4sd3_1
set long_delay_from -0.06

remove_fillers
strap_halos_create
global_route -start_incremental

# Each instance's master, place and the nets on its pins. Setup repair may
# swap the pins of an instance without moving or resizing it, and its nets'
# wires must then go to the new pins: in run R19b three swaps stayed on their
# old wires, and the slack that they were made for (-0.009 ns to +0.092 ns
# at the slow corner) was not in the routed database.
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

# PD_ECO_MODE=antenna (a level's last stage) puts diodes in place of the
# delay cells. Diodes that go in on a global route miss the nets that the
# detailed route runs long: 58 nets were over the ratio after the top's last
# stage (release run R14). Diodes put in by repair_antennas after the
# detailed route, with its in-place route, stalled over the inner banks
# (R13); a fresh route of the whole level after diodes at the routed
# violations mended the 61 nets it was given but ran 45 others long (46
# left, R15a on R14c's ECO round); and diodes put in after a stage's own
# detailed route, in the same session, met 612 nets without wires after its
# second incremental global route, 65 of them the diodes' (3,610 violations
# at the first iteration, R15b). Here, in a session of its own, each pin that
# check_antennas names gets a diode beside it, legalised with every other
# cell locked, and only the diodes' nets are routed again, as the delay
# cells' are: 65 nets over the ratio became 1 (R15c), whose new route ran
# long, so the level runs the stage twice.
proc antenna_pins {report} {
  set pins [dict create]
  set stream [open $report]
  set net ""
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} {
        close $stream
        utl::error FLW 172 "antenna: violation without net or pin in $report: $line"
      }
      dict set pins $pin $net
    }
  }
  close $stream
  return $pins
}

proc find_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set term [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ ""} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $term]
    }
  }
  return NULL
}

set eco_mode [env_or PD_ECO_MODE hold]
if {$eco_mode eq "antenna"} {
  set over [check_antennas -report_file $out_dir/${eco_in}_antenna.rpt]
  set diode_master [[$block getDataBase] findMaster sg13g2_antennanp]
  set added 0
  set pins [expr {$over > 0 ? [antenna_pins $out_dir/${eco_in}_antenna.rpt] : [dict create]}]
  dict for {name net_name} $pins {
    set iterm [find_iterm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 173 "antenna: pin $name of the report not found in the database"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set diode [odb::dbInst_create $block $diode_master antenna_${eco_out}_$added]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "antenna eco: $over nets over the ratio, $added diodes"
} elseif {$eco_mode eq "hold"} {
  # Slew and load pins near their limits on the level's last routes. The
  # top's ECO round repairs them on the route stage's extraction and then
  # routes the whole level again, which moved new pins past their limits: the
  # BIST enables of u_ifft0/u_bank1 at 1.59 ns of slew against 1.00 ns, a
  # u_ifft1 bank net at 2.83 ns against 2.51 ns and a bank output flop at
  # 0.39 pF against 0.30 pF (R14e). These stages route in place, so the
  # loads they see are the final ones. hold_electrical_margin is set by a
  # level's setup.tcl.
  if {[info exists hold_electrical_margin]} {
    source [file dirname [info script]]/electrical.tcl
    repair_electrical $out_dir/${eco_out}_electrical.rpt $hold_electrical_margin
  }

  # Setup misses on the level's last routes. The top's ECO round repairs
  # setup on the route stage's extraction and then routes the whole level
  # again, which moved the worst endpoint by up to 0.3 ns either way: the
  # same multiplier endpoint read +0.096 ns in R14c and -0.250 ns in R14e.
  # PD_HOLD_SETUP (the margin, set for a level's last hold stage) repairs
  # them here on the final extraction, by sizing and pin swaps alone, before
  # the delay cells go in (buffering needs the global route's trees, which a
  # routed level has not: RSZ-0074 in R15b). x1 and x2 buffers and the delay
  # cells are barred, as in the ECO round.
  set hold_setup_margin [env_or PD_HOLD_SETUP ""]
  if {$hold_setup_margin ne ""} {
    set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}]
    repair_timing -setup -setup_margin $hold_setup_margin -sequence sizeup,swap -verbose
    unset_dont_use [get_lib_cells sg13g2_dlygate*]
    report_corners "$eco_out, setup repaired"
  }

  # The endpoints are listed before anything else is asked of the timer,
  # which frees the paths it found (using them then crashed in Path::vertex).
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $hold_margin -sort_by_slack] {
    lappend endpoints [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }

  set inserted 0
  set skipped  0
  foreach {name hold} $endpoints {
    set pin [sta::find_pin $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_floor} {
      puts [format "hold eco: %s hold %.3f ns left, setup %s ns" $name $hold $setup]
      incr skipped
      continue
    }
    set cell [expr {$hold < $long_delay_from ? $long_delay_cell : $delay_cell}]
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm]} {
      # An output port of the level (a scan_out of the top in R14): the delay
      # cell goes on the port's net, which must drive nothing else, beside
      # its driver. Cells at the ports of the south edge left TopMetal1 and
      # Metal5 shorts among the scan_out wires there (release run R14).
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 170 "hold eco: $name is neither an instance pin nor a port"
      }
      set net [$bterm getNet]
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] != 1} {
        puts [format "hold eco: port %s hold %.3f ns left, its net has %d other loads" $name $hold $loads]
        incr skipped
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        utl::error FLW 171 "hold eco: port $name has no driving instance pin"
      }
      lassign [$driver getAvgXY] found x y
      insert_buffer -net [$net getName] -buffer_cell $cell \
        -location [list [microns $x] [microns $y]] \
        -buffer_name hold_eco -net_name hold_eco_net
      puts [format "hold eco: port %s hold %.3f ns, setup %.3f ns, %s added" $name $hold $setup $cell]
      incr inserted
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $name] \
      -buffer_cell $cell -location [list [microns $x] [microns $y]] \
      -buffer_name hold_eco -net_name hold_eco_net
    puts [format "hold eco: %s hold %.3f ns, setup %.3f ns, %s added" $name $hold $setup $cell]
    incr inserted
  }
  puts "hold eco: $inserted delay cells, $skipped endpoints left"
} else {
  utl::error FLW 174 "PD_ECO_MODE is hold or antenna, not $eco_mode"
}

# ----------------------------------------------------------------------------
# Legalisation and routing of the touched nets
# ----------------------------------------------------------------------------

# A diode beside each pin whose far side check_antennas cannot see, where an
# earlier stage's repairs or this stage's cells left that pin without one
# (flow/lib/edge_diodes.tcl). The level's last stage runs this file, so the
# level ends with every such pin covered.
source [file dirname [info script]]/edge_diodes.tcl
edge_diodes_add edge_diode_${eco_out}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# New cells' supply pins join the rails before the route
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    # In place: only the nets that changed pins, old and new
    foreach old [dict get $before_nets $name] new [pin_nets $inst] {
      if {$old eq $new} {
        continue
      }
      foreach net_name [list $old $new] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hold eco: [dict size $touched] nets rerouted"
if {[dict size $touched] == 0} {
  # Nothing to route (an antenna stage after a clean one): the input stage's
  # router report stands, since its violations are still in the database
  # (release run R16 carried a Metal5 short of 5_ant1 through 5_ant, whose
  # empty report read 0)
  if {![file exists $out_dir/${eco_in}_drc.rpt]} {
    utl::error FLW 175 "no router report of $eco_in to carry into $eco_out"
  }
  file copy -force $out_dir/${eco_in}_drc.rpt $out_dir/${eco_out}_drc.rpt
  strap_halos_destroy
} else {
  global_route -end_incremental -congestion_report_file $out_dir/${eco_out}_congestion.rpt
  strap_halos_destroy
  detailed_route -output_drc $out_dir/${eco_out}_drc.rpt -verbose 1
}

# What the router leaves is routed again from scratch on the nets involved,
# twice at most: the release run's func-mode stage ended on a TopMetal1
# short between scan_out[19] and scan_out[14] and a Metal5 short of
# scan_out[18] to VDD beside the port delay cells (R14).
proc hold_violating_nets {report} {
  set nets [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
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
# Each pass gives the nets new guides first. On their old ones, the top's
# first antenna stage of run R23 left u_ifft1/_035_ and a clock net of the
# inverse engine on the same TopMetal1 track over the engine's bank
# (132 um), and the first pass ended on that short again after 64
# iterations.
for {set pass 1} {$pass <= 2} {incr pass} {
  set nets [hold_violating_nets $out_dir/${eco_out}_drc.rpt]
  if {[dict size $nets] == 0} {
    break
  }
  strap_halos_create
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/${eco_out}_congestion_pass$pass.rpt
  strap_halos_destroy
  puts "hold eco: router violations left on [dict size $nets] nets, routed again (pass $pass)"
  detailed_route -output_drc $out_dir/${eco_out}_drc.rpt -verbose 1
}

set left [dict size [hold_violating_nets $out_dir/${eco_out}_drc.rpt]]
puts "hold eco: $left nets with router violations"
set antenna_nets [check_antennas -report_file $out_dir/${eco_out}_antenna.rpt]
puts "hold eco: $antenna_nets antenna nets"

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
