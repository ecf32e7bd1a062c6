# ============================================================================
# skew_eco.tcl -- later clocks at the registers of the last setup misses
# ============================================================================

# Run as: PD_SETUP=flow/LEVEL/setup.tcl PD_ECO_IN=NAME PD_ECO_OUT=NAME
#         openroad -no_init -exit skew_eco.tcl
#
# The sample port's paths end at registers whose own outputs have
# nanoseconds to spare: in run R44 the top's last hold stage left
# s_axis_tid[0] to u_clock_root/pair_enable[1] at -0.169 ns and seven
# other endpoints of that logic between -0.13 and -0.00 ns, with more than
# 3.6 ns of setup slack on every path from those registers and at least
# 0.17 ns of hold slack into them. Sizing had run in the hold stages. Here
# each register whose data input has less than skew_margin of setup slack,
# and misses by no more than skew_limit, gets its clock through buffers of
# its own, one stage at a time, while its data input has less than
# skew_margin, every path from it keeps skew_margin of setup, its data
# input (D) keeps skew_hold_margin of hold at every corner, and its clock
# arrives at most skew_limit later than before (the port-register window
# of sign-off's clocks check is 0.5 ns around the mean arrival). Registers
# on one leaf net share their buffers. The scan data input's hold is left
# to the level's shift-mode hold stage that follows.
source $::env(PD_SETUP)
source [file dirname [info script]]/strap_halo.tcl
set eco_in  $::env(PD_ECO_IN)
set eco_out $::env(PD_ECO_OUT)

read_views $corners $sram_masters [expr {[info exists block_views] ? $block_views : {}}]
read_db $out_dir/$eco_in.odb
set ::clock_tree_built 1
timing_setup $sdc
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

set skew_margin      0.05
set skew_hold_margin 0.05
set skew_limit       0.30
set skew_cell        sg13g2_buf_2
set skew_stages      4

# Registers whose data input has less than skew_margin of setup, by leaf net
set groups [dict create]
set db_inst [dict create]
# Endpoint pins are listed first: a timing query frees the paths found
set endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max $skew_margin -sort_by_slack] {
  lappend endpoints [lindex [[$path_end path] pins] 0]
}
foreach pin $endpoints {
  set name [file dirname [get_full_name $pin]]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [expr {[string match *dbITerm $iterm] ? [$iterm getInst] : "NULL"}]
  set master [expr {$inst eq "NULL" ? "none" : [[$inst getMaster] getName]}]
  if {[get_property $pin direction] ne "input" || ![regexp {^sg13g2_s?dfr} $master]} {
    puts "skew eco: [get_full_name $pin] ($master) is not a register's data input, left"
    continue
  }
  if {[get_property $pin slack_max] < -$skew_limit} {
    puts [format "skew eco: %s misses by %.3f ns, more than skew_limit, left" [get_full_name $pin] \
            [get_property $pin slack_max]]
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  dict set groups $net $name [get_property $clock_pin arrival_max_rise]
  dict set db_inst $name $inst
}

# Worst setup slack of the paths from a register, worst hold slack into it
proc register_slacks {name} {
  list [get_property [get_pins $name/D] slack_max] \
       [get_property [get_pins $name/Q] slack_max] \
       [get_property [get_pins $name/D] slack_min] \
       [get_property [get_pins $name/CLK] arrival_max_rise]
}

set added 0
dict for {net registers} $groups {
  for {set stage 1} {$stage <= $skew_stages} {incr stage} {
    # Each stage takes the registers of the group that still need it
    set names {}
    set worst_d 1e9
    foreach name [dict keys $registers] {
      set d [lindex [register_slacks $name] 0]
      if {$d < $skew_margin} {
        lappend names $name
        set worst_d [expr {min($worst_d, $d)}]
      }
    }
    if {[llength $names] == 0} {
      break
    }
    set pins {}
    set xs 0
    set ys 0
    foreach name $names {
      lappend pins $name/CLK
      set box [[dict get $db_inst $name] getBBox]
      set xs [expr {$xs + [$box xMin]}]
      set ys [expr {$ys + [$box yMin]}]
    }
    set count [llength $names]
    set buffer_name skew_buf_${stage}_$added
    set driver_net [get_full_name [get_nets -of_objects [get_pins [lindex $names 0]/CLK]]]
    insert_buffer -net $driver_net -load_pins $pins -buffer_cell $skew_cell \
      -location [list [microns [expr {$xs / $count}]] [microns [expr {$ys / $count}]]] \
      -buffer_name $buffer_name -net_name skew_net
    set inserted [get_full_name [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects \
                   [get_pins [lindex $names 0]/CLK]] -filter "direction == output"]] 0]]
    # remove_buffers with an empty or unmatched name strips every buffer
    if {![string match *skew_buf_${stage}_${added}* $inserted]} {
      utl::error FLW 185 "skew eco: the buffer at [lindex $names 0]/CLK is '$inserted', not the one inserted"
    }
    # Undo the stage when a limit breaks
    set broken ""
    foreach name $names {
      lassign [register_slacks $name] d q hold arrival
      if {$q < $skew_margin} {
        set broken "$name/Q setup [format %.3f $q]"
      } elseif {$hold < $skew_hold_margin} {
        set broken "$name/D hold [format %.3f $hold]"
      } elseif {$arrival - [dict get $registers $name] > $skew_limit} {
        set broken "$name/CLK later by [format %.3f [expr {$arrival - [dict get $registers $name]}]]"
      }
    }
    if {$broken ne ""} {
      remove_buffers $inserted
      puts "skew eco: $net stage $stage undone ($broken)"
      break
    }
    incr added
    puts [format "skew eco: %s stage %d (%s) at %d registers, worst data slack %.3f ns before" \
            $net $stage $inserted $count $worst_d]
  }
  foreach name [dict keys $registers] {
    lassign [register_slacks $name] d q hold arrival
    puts [format "skew eco: %s data %.3f ns, outputs %.3f ns, hold %.3f ns, clock %+.3f ns" $name $d $q $hold \
            [expr {$arrival - [dict get $registers $name]}]]
  }
}
puts "skew eco: [dict size $groups] leaf nets, $added buffers"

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
puts "skew eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/${eco_out}_congestion.rpt
strap_halos_destroy
detailed_route -output_drc $out_dir/${eco_out}_drc.rpt -verbose 1

proc violating_nets {report} {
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
  set nets [violating_nets $out_dir/${eco_out}_drc.rpt]
  if {[dict size $nets] == 0} {
    break
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "skew eco: router violations left on [dict size $nets] nets, routed again (pass $pass)"
  detailed_route -output_drc $out_dir/${eco_out}_drc.rpt -verbose 1
}
puts "skew eco: [dict size [violating_nets $out_dir/${eco_out}_drc.rpt]] nets with router violations"
puts "skew eco: [check_antennas -report_file $out_dir/${eco_out}_antenna.rpt] antenna nets"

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
