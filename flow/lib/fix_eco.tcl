# ============================================================================
# fix_eco.tcl -- last electrical, clock-leaf and port-buffer fixes
# ============================================================================

# Run as: PD_SETUP=flow/LEVEL/setup.tcl PD_ECO_IN=NAME PD_ECO_OUT=NAME
#         openroad -no_init -exit fix_eco.tcl
source $::env(PD_SETUP)
source [file dirname [info script]]/strap_halo.tcl
set eco_in  $::env(PD_ECO_IN)
set eco_out $::env(PD_ECO_OUT)

read_views $corners $sram_masters [expr {[info exists block_views] ? $block_views : {}}]
read_db $out_dir/$eco_in.odb
set ::clock_tree_built 1
timing_setup $sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
read_spef -corner slow $out_dir/${eco_in}_max.spef
read_spef -corner fast $out_dir/${eco_in}_min.spef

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

set block [ord::get_db_block]
remove_fillers
strap_halos_create
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Input buffers at their pins
# ----------------------------------------------------------------------------

# The placer drew the buffer of m_axis_tready 1,580 um from its pin on the
# east edge towards the stream output in the spine, so the port itself
# drove 0.446 pF of wire (1.10 ns at the slow corner) and the path into
# the output FIFO's count missed setup by 0.074 ns (release run R16). The
# buffer of each input in PD_FIX_PORTS goes beside its pin, when it lies
# farther than fix_port_distance from it, and drives the long wire itself.
# Only listed ports move, since a buffer at its pin makes the port's paths
# faster and so moves their hold.
set fix_port_distance 500.0
set core [$block getCoreArea]
set moved 0
foreach port_name [env_or PD_FIX_PORTS ""] {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 183 "port buffers: $port_name is not a connected input"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    utl::error FLW 184 "port buffers: $port_name drives [llength $buffers] buffers, expected one"
  }
  set inst [lindex $buffers 0]
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] inst_x inst_y
  set distance [microns [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
  if {$distance <= $fix_port_distance} {
    continue
  }
  # A diode on the port's net was put for the buffer's gate at its old
  # place and would keep the port's wire long; the last antenna stage puts
  # diodes where the new routes need them
  foreach iterm [[$bterm getNet] getITerms] {
    set diode [$iterm getInst]
    if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
      puts "port buffers: diode [$diode getName] on $port_name removed"
      odb::dbInst_destroy $diode
    }
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "port buffers: %s (%s) moved %.0f um to its pin" [$bterm getName] [$inst getName] $distance]
  incr moved
}
puts "port buffers: $moved moved"

# ----------------------------------------------------------------------------
# Electrical limits, diodes included
# ----------------------------------------------------------------------------

# The antenna stages add diodes after the hold stages' electrical repair,
# and a diode is load: a bank output flop reached 307.7 fF against 300 fF
# (release run R16).
source [file dirname [info script]]/electrical.tcl
repair_electrical $out_dir/${eco_out}_electrical.rpt 0.03

# ----------------------------------------------------------------------------
# Slow drivers on setup paths
# ----------------------------------------------------------------------------

# The hold stages repair setup by sizing and pin swaps only, and a gate
# with no larger size stays on its wire: in run R19 an sg13g2_a21oi_2 of
# u_ifft0's complex multiplier drove 0.191 pF with 1.24 ns of slew at the
# slow corner, and its endpoints missed by 0.009 ns; sizing and swaps in a
# last hold stage read +0.092 and +0.169 ns on the loaded extraction and
# -0.000 and -0.009 ns once routed (R19b). Each logic gate (not a buffer or
# inverter) on a path within fix_setup_margin of its setup check whose
# output slew exceeds fix_setup_slew gets an x8 buffer beside its output
# pin, which takes over all its loads. Names are listed before any edit,
# since an edit frees the paths that the timer found.
set fix_setup_margin 0.05
set fix_setup_slew   0.4
set slow_drivers [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                    -slack_max $fix_setup_margin -sort_by_slack] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $fix_setup_slew} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    # Data path only: the launch clock's tree and gates are on the path too
    if {[regexp {^sg13g2_(buf|inv|dly|.*lgcp)} $master] || [[[$iterm getInst] getMaster] isBlock]
        || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict set slow_drivers [get_full_name $pin] [list $iterm $master $slew]
  }
}
dict for {name entry} $slow_drivers {
  lassign $entry iterm master slew
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 \
    -location [list [microns $x] [microns $y]] \
    -buffer_name eco_setup_buf -net_name eco_setup_net
  puts [format "setup drivers: %s (%s, %.3f ns of slew) buffered by an x8" $name $master $slew]
}
puts "setup drivers: [dict size $slow_drivers] buffered"

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# The ECO round buffers leaf nets whose register clock pins exceed 0.17 ns
# of slew at the slow corner, before it routes the level again; the new
# routes left three pins at 153.1 ps at the typical corner against 150 ps
# (release run R16). The same rule runs here on the last routes. An x16
# buffer at the centre of the slow pins takes only those pins, because a
# buffer at the centre of every sink left one register 350 um from it and
# at 197 ps (R35).
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.17} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm $iterm]} {
    utl::error FLW 181 "clock leaves: [get_full_name $pin] not in the database"
  }
  dict lappend leaves [[$iterm getNet] getName] [list $iterm [get_full_name $pin]]
  puts [format "clock leaves: %s %.3f ns" [get_full_name $pin] $slew]
}
dict for {name slow_pins} $leaves {
  set xs 0
  set ys 0
  set sinks 0
  set loads {}
  foreach entry $slow_pins {
    lassign $entry iterm pin_name
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      incr sinks
    }
    lappend loads $pin_name
  }
  if {$sinks == 0} {
    utl::error FLW 182 "clock leaves: no sink located on $name"
  }
  insert_buffer -net $name -load_pins $loads -buffer_cell sg13g2_buf_16 \
    -location [list [microns [expr {$xs / $sinks}]] [microns [expr {$ys / $sinks}]]] \
    -buffer_name clkbuf_fix_leaf -net_name clknet_fix_leaf
}
puts "clock leaves: [dict size $leaves] nets buffered at their slow pins"

# ----------------------------------------------------------------------------
# Legalisation and routing of the touched nets
# ----------------------------------------------------------------------------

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
global_connect

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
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
puts "fix eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/${eco_out}_congestion.rpt
strap_halos_destroy
detailed_route -output_drc $out_dir/${eco_out}_drc.rpt -verbose 1

proc fix_violating_nets {report} {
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
for {set pass 1} {$pass <= 2} {incr pass} {
  set nets [fix_violating_nets $out_dir/${eco_out}_drc.rpt]
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "fix eco: router violations left on [dict size $nets] nets, routed again (pass $pass)"
  detailed_route -output_drc $out_dir/${eco_out}_drc.rpt -verbose 1
}
puts "fix eco: [dict size [fix_violating_nets $out_dir/${eco_out}_drc.rpt]] nets with router violations"
puts "fix eco: [check_antennas -report_file $out_dir/${eco_out}_antenna.rpt] antenna nets"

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
