# ============================================================================
# timing_view.tcl -- Liberty view of a hardened block from its timing
# ============================================================================

# The view's figures are taken from the block's netlist as sign-off times
# it: the corner's extraction, the SDC's derates, the port wires, and zero
# port delays against the clock edge on the pin. Every figure is a table
# over the clock slew at the pin, since the copies of a block see different
# slews from the top's tree (0.077 to 0.187 ns at the slow corner, run R22),
# and the insertion delay follows it. Input margins are tables over the
# data slew at the pin too: the top's drivers give its partition inputs
# slews up to 1.66 ns at the slow corner (run R25b), and a margin taken at
# an ideal data edge read up to 0.51 ns too small for setup there.
# Clock-to-output comes as a late and an early arc. Each is stored without
# the cell derate of the top's SDC, which applies it again to the view's
# arcs.

# Settings that undo one property of the view at a time, to measure what
# each is worth against the netlist: view_port_wires 0 times outputs at
# their drivers, view_arcs one writes the late clock-to-output arc alone
set ::view_port_wires 1
set ::view_arcs split

# ----------------------------------------------------------------------------
# SDC copy
# ----------------------------------------------------------------------------

# Drivers, port budgets and the budget's reference go. OpenSTA cannot replace
# an input delay that has a reference pin, and a driving cell would count
# the top's own driver into every arc.
proc view_sdc {sdc out} {
  set handle [open $sdc r]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_load)\s} $line]
        || [regexp {^\s*set\s+core_outside\s} $line]} {
      lappend kept "# view: dropped: $line"
    } else {
      lappend kept $line
    }
  }
  set handle [open $out w]
  puts $handle [join $kept "\n"]
  close $handle
  return $out
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

proc view_worst_slack {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property [get_property $path_end endpoint] is_port]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup and hold margins of each data input to the clock pin, by data edge
proc view_input_margins {inputs period} {
  set margins [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [view_worst_slack -${edge}_from $port -path_delay max]
      set hold  [view_worst_slack -${edge}_from $port -path_delay min]
      if {$setup eq "" || $hold eq ""} {
        continue
      }
      dict set margins $name $edge [list [expr {$period - $setup}] [expr {-$hold}]]
    }
  }
  return $margins
}

# Late and early arrival and slew at each output, by output edge
proc view_output_arrivals {outputs} {
  set arrivals [dict create]
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set figures {}
      foreach side {max min} {
        set path_ends [find_timing_paths -${edge}_to $port -path_delay $side \
                         -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path_ends]} {
          break
        }
        set points [get_property [lindex $path_ends 0] points]
        if {$::view_port_wires} {
          lappend figures [get_property [lindex $points end] arrival] [get_property $port slew_${side}_$edge]
        } else {
          set driver [lindex $points end-1]
          lappend figures [get_property $driver arrival] \
            [get_property [get_property $driver pin] slew_${side}_$edge]
        }
      }
      if {[llength $figures] == 4} {
        dict set arrivals $name $edge $figures
      }
    }
  }
  return $arrivals
}

# Earliest and latest clock arrival at the block's flops
proc view_clock_tree {skip_masters} {
  set early ""
  set late ""
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $skip_masters} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
      continue
    }
    if {$early eq "" || $min < $early} {
      set early $min
    }
    if {$late eq "" || $max > $late} {
      set late $max
    }
  }
  if {$early eq ""} {
    utl::error FLW 190 "view: no clocked flop"
  }
  return [list $early $late]
}

# Pin and wire capacitance of an input port's net
proc view_port_capacitance {port} {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 193 "view: no net at port [get_full_name $port]"
  }
  set net [[$bterm getNet] getName]
  sta::with_output_to_variable text [list report_net -digits 5 $net]
  if {![regexp {Total capacitance:\s*([0-9.eE+]+)(?:-([0-9.eE+]+))?} $text -> low high]} {
    utl::error FLW 191 "view: no capacitance for [get_full_name $port] in report_net: $text"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# ----------------------------------------------------------------------------
# Characterisation
# ----------------------------------------------------------------------------

# Returns a dict of tables: input margins, outputs and clock tree, each
# figure a list over clock_slews (input margins a list over data_slews within
# that, outputs a list over loads)
proc view_characterise {clock_slews data_slews loads skip_masters refresh_parasitics} {
  set clock [get_ports clk]
  set inputs [lsearch -all -inline -not -exact [all_inputs] $clock]
  set outputs [all_outputs]
  set period [get_property [get_clocks clk] period]

  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold  0.0 [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_input_transition 0.0 $inputs
  set_input_delay  0.0 -clock clk $inputs
  set_output_delay 0.0 -clock clk $outputs

  set capacitance [dict create]
  foreach port $inputs {
    dict set capacitance [get_full_name $port] [view_port_capacitance $port]
  }
  dict set capacitance clk [view_port_capacitance $clock]

  set margins [dict create]
  set arrivals [dict create]
  set tree {}
  # The reduced parasitics of a net keep the port load that they were made
  # with, so that a later set_load reached no arrival (pb_valid read 3.186 ns
  # at 0.1 pF against 3.338 ns in a fresh session). refresh_parasitics, given
  # by the caller, annotates the parasitics again after each change.
  foreach slew $clock_slews {
    set_input_transition $slew $clock
    set_load 0.0 $outputs
    $refresh_parasitics
    set row [dict create]
    foreach data_slew $data_slews {
      set_input_transition $data_slew $inputs
      dict for {name edges} [view_input_margins $inputs $period] {
        dict for {edge pair} $edges {
          dict lappend row [list $name $edge] $pair
        }
      }
    }
    set_input_transition 0.0 $inputs
    # A margin that some data slew lacks leaves the whole row out, so that
    # every table is complete
    dict for {key pairs} $row {
      if {[llength $pairs] == [llength $data_slews]} {
        dict lappend margins $key $pairs
      }
    }
    lappend tree [view_clock_tree $skip_masters]
    foreach load $loads {
      set_load $load $outputs
      $refresh_parasitics
      dict for {name edges} [view_output_arrivals $outputs] {
        dict for {edge figures} $edges {
          dict lappend arrivals [list $name $edge $slew] $figures
        }
      }
    }
  }
  # Every port stands in the view, those held by case analysis (scan_mode,
  # scan_en) without arcs, so that the top links to each of them
  set ports [dict create]
  foreach port $inputs {
    dict set ports [get_full_name $port] input
  }
  foreach port $outputs {
    dict set ports [get_full_name $port] output
  }
  set view [dict create ports $ports inputs $margins outputs $arrivals tree $tree capacitance $capacitance]
  set_load 0.0 $outputs
  return $view
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

proc view_numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}

proc view_table {handle indent kind template index_1 index_2 rows} {
  puts $handle "$indent$kind\($template\) \{"
  puts $handle "$indent  index_1(\"[view_numbers $index_1]\");"
  if {[llength $index_2]} {
    puts $handle "$indent  index_2(\"[view_numbers $index_2]\");"
    set lines [lmap row $rows {format {"%s"} [view_numbers $row]}]
    puts $handle "$indent  values([join $lines ", \\\n$indent         "]);"
  } else {
    puts $handle "$indent  values(\"[view_numbers $rows]\");"
  }
  puts $handle "$indent\}"
}

proc view_bus_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name ""]
}

# late_derate and early_derate are the cell derates that the top applies to
# the view's arcs
proc view_write {path library cell area view clock_slews data_slews loads late_derate early_derate} {
  set handle [open $path w]
  puts $handle "library ($library) \{"
  puts $handle "  delay_model : table_lookup;"
  puts $handle "  capacitive_load_unit (1,pF);"
  puts $handle "  time_unit : \"1ns\";"
  puts $handle "  voltage_unit : \"1V\";"
  puts $handle "  current_unit : \"1uA\";"
  puts $handle "  pulling_resistance_unit : \"1kohm\";"
  puts $handle "  leakage_power_unit : \"1pW\";"
  foreach name {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise
                output_threshold_pct_fall} {
    puts $handle "  $name : 50;"
  }
  foreach name {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    puts $handle "  $name : 20;"
  }
  foreach name {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    puts $handle "  $name : 80;"
  }
  puts $handle "  slew_derate_from_library : 1.0;"
  puts $handle ""
  puts $handle "  lu_table_template(clock_data_slew) \{"
  puts $handle "    variable_1 : related_pin_transition;"
  puts $handle "    variable_2 : constrained_pin_transition;"
  puts $handle "    index_1(\"[view_numbers $clock_slews]\");"
  puts $handle "    index_2(\"[view_numbers $data_slews]\");"
  puts $handle "  \}"
  puts $handle "  lu_table_template(clock_slew_load) \{"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    variable_2 : total_output_net_capacitance;"
  puts $handle "    index_1(\"[view_numbers $clock_slews]\");"
  puts $handle "    index_2(\"[view_numbers $loads]\");"
  puts $handle "  \}"
  puts $handle "  lu_table_template(clock_tree) \{"
  puts $handle "    variable_1 : input_net_transition;"
  puts $handle "    index_1(\"[view_numbers $clock_slews]\");"
  puts $handle "  \}"

  set ports [dict get $view ports]
  set buses [dict create]
  dict for {name direction} $ports {
    lassign [view_bus_of $name] bus bit
    if {$bit ne ""} {
      dict lappend buses $bus $bit
    }
  }
  dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $handle "  type (\"$bus\") \{"
    puts $handle "    base_type : array;"
    puts $handle "    data_type : bit;"
    puts $handle "    bit_width : [expr {$high - $low + 1}];"
    puts $handle "    bit_from : $high;"
    puts $handle "    bit_to : $low;"
    puts $handle "  \}"
  }

  puts $handle ""
  puts $handle "  cell ($cell) \{"
  puts $handle "    area : [format %.3f $area];"
  puts $handle "    is_macro_cell : true;"

  # Clock pin with the insertion delay to the flops
  set early_tree [lmap pair [dict get $view tree] {expr {[lindex $pair 0] / $early_derate}}]
  set late_tree  [lmap pair [dict get $view tree] {expr {[lindex $pair 1] / $late_derate}}]
  puts $handle "    pin (clk) \{"
  puts $handle "      direction : input;"
  puts $handle "      clock : true;"
  puts $handle "      capacitance : [format %.5f [dict get $view capacitance clk]];"
  foreach {type values} [list min_clock_tree_path $early_tree max_clock_tree_path $late_tree] {
    puts $handle "      timing () \{"
    puts $handle "        timing_type : $type;"
    puts $handle "        timing_sense : positive_unate;"
    foreach kind {cell_rise cell_fall} {
      view_table $handle "        " $kind clock_tree $clock_slews {} $values
    }
    puts $handle "      \}"
  }
  puts $handle "    \}"

  set written [dict create]
  dict for {name direction} $ports {
    lassign [view_bus_of $name] bus bit
    if {$bit ne "" && ![dict exists $written $bus]} {
      dict set written $bus 1
      puts $handle "    bus ($bus) \{"
      puts $handle "      bus_type : $bus;"
      puts $handle "      direction : $direction;"
      foreach member [lsort -dictionary [dict keys $ports]] {
        if {[lindex [view_bus_of $member] 0] eq $bus && [lindex [view_bus_of $member] 1] ne ""} {
          view_write_pin $handle "      " $member $direction $view $clock_slews $data_slews $loads \
            $late_derate $early_derate
        }
      }
      puts $handle "    \}"
    } elseif {$bit eq ""} {
      view_write_pin $handle "    " $name $direction $view $clock_slews $data_slews $loads \
        $late_derate $early_derate
    }
  }
  puts $handle "  \}"
  puts $handle "\}"
  close $handle
}

proc view_write_pin {handle indent name direction view clock_slews data_slews loads late_derate early_derate} {
  puts $handle "${indent}pin (\"$name\") \{"
  puts $handle "$indent  direction : $direction;"
  if {$direction eq "input"} {
    puts $handle "$indent  capacitance : [format %.5f [dict get $view capacitance $name]];"
    if {![dict exists $view inputs [list $name rise]] && ![dict exists $view inputs [list $name fall]]} {
      puts $handle "$indent\}"
      return
    }
    foreach {type column} {setup_rising 0 hold_rising 1} {
      puts $handle "$indent  timing () \{"
      puts $handle "$indent    related_pin : \"clk\";"
      puts $handle "$indent    timing_type : $type;"
      foreach edge {rise fall} {
        set key [list $name $edge]
        if {![dict exists $view inputs $key]} {
          continue
        }
        set rows [dict get $view inputs $key]
        if {[llength $rows] != [llength $clock_slews]} {
          utl::error FLW 195 "view: $name $edge has margins at [llength $rows] of [llength $clock_slews] clock slews"
        }
        set values [lmap row $rows {lmap pair $row {lindex $pair $column}}]
        view_table $handle "$indent    " ${edge}_constraint clock_data_slew $clock_slews $data_slews $values
      }
      puts $handle "$indent  \}"
    }
  } else {
    # Output load belongs to the top's net: the arcs already carry the wire
    # inside the block
    puts $handle "$indent  capacitance : 0.0;"
    if {![dict exists $view outputs [list $name rise [lindex $clock_slews 0]]]} {
      utl::error FLW 194 "view: no clock-to-output arc at $name"
    }
    set arcs [list late $late_derate 0 1 early $early_derate 2 3]
    if {$::view_arcs eq "one"} {
      set arcs [lrange $arcs 0 3]
    }
    foreach {side derate arrival_column slew_column} $arcs {
      puts $handle "$indent  timing () \{"
      puts $handle "$indent    related_pin : \"clk\";"
      puts $handle "$indent    timing_type : rising_edge;"
      if {$side eq "early"} {
        puts $handle "$indent    min_delay_flag : true;"
      }
      foreach edge {rise fall} {
        set delays {}
        set slews {}
        foreach slew $clock_slews {
          set key [list $name $edge $slew]
          if {![dict exists $view outputs $key]} {
            utl::error FLW 192 "view: no $edge arrival at $name"
          }
          set figures [dict get $view outputs $key]
          lappend delays [lmap figure $figures {expr {[lindex $figure $arrival_column] / $derate}}]
          lappend slews  [lmap figure $figures {lindex $figure $slew_column}]
        }
        view_table $handle "$indent    " cell_$edge clock_slew_load $clock_slews $loads $delays
        view_table $handle "$indent    " ${edge}_transition clock_slew_load $clock_slews $loads $slews
      }
      puts $handle "$indent  \}"
    }
  }
  puts $handle "$indent\}"
}
