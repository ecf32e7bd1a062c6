# ============================================================================
# view_check.tcl -- partition view figures, timed from its netlist
# ============================================================================

# Run as: VIEW_LEVEL=dbf_top|dbf_pair VIEW_CORNER=slow|typ|fast VIEW_OUT=file ... sta -no_init -exit scripts/view_check.tcl
set repo [file normalize [file dirname [info script]]/..]
set usage "usage: VIEW_LEVEL=dbf_top|dbf_pair VIEW_CORNER=slow|typ|fast VIEW_OUT= VIEW_TOP_NETLIST= VIEW_TOP_SPEF= VIEW_PAIR_NETLIST= VIEW_PAIR_SPEF= VIEW_PAIR_LIB= \[VIEW_CONDITIONS=netlist|view VIEW_CLOCK_SLEW= VIEW_DATA_SLEWS=\] sta -no_init -exit scripts/view_check.tcl"

proc abort {message} {
  puts "ERROR $message"
  puts "view_check: no result"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc required {name} {
  set value [setting $name]
  if {$value eq ""} {
    puts $::usage
    abort "$name is not set"
  }
  return $value
}

proc readable {path} {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level  [required VIEW_LEVEL]
set corner [required VIEW_CORNER]
set out    [required VIEW_OUT]
if {$level ni {dbf_top dbf_pair} || $corner ni {slow typ fast}} {
  puts $usage
  abort "VIEW_LEVEL must be dbf_top or dbf_pair and VIEW_CORNER slow, typ or fast"
}

# Kit views as the flow sets them; common.tcl calls an OpenROAD command, so
# the settings run in a child interpreter
set child [interp create]
$child eval {proc set_thread_count {count} {}}
if {[catch {$child eval [list source $repo/flow/dbf_pair/setup.tcl]} message]} {
  abort "settings of dbf_pair: $message"
}
array set corner_suffix [$child eval {array get ::corner_suffix}]
set platform_dir [$child eval {set ::platform_dir}]
set sram_dir     [$child eval {set ::sram_dir}]
set sram_masters [$child eval {set ::sram_masters}]
interp delete $child

lassign $corner_suffix($corner) cell_suffix sram_suffix
set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master $sram_masters {
  lappend libraries $sram_dir/lib/${master}_$sram_suffix.lib
}

# The partition's own SDC of the functional mode, which its views were
# written under
set pair_sdc $repo/constraints/dbf_pair/func.sdc
set top_sdc  $repo/constraints/dbf_top/func.sdc

set figures {}
proc record {args} {
  lappend ::figures [join $args \t]
}

proc ns {value} {
  return [format %.5f $value]
}

# Keeps the lines of an SDC that no pattern matches, for a copy in the run
# folder
proc filtered_sdc {source target patterns} {
  set handle [open $source]
  set kept {}
  foreach line [split [read $handle] \n] {
    set drop 0
    foreach pattern $patterns {
      if {[regexp -- $pattern $line]} {
        set drop 1
      }
    }
    lappend kept [expr {$drop ? "# view check: dropped: $line" : $line}]
  }
  close $handle
  set handle [open $target w]
  puts $handle [join $kept \n]
  close $handle
  return $target
}

# ----------------------------------------------------------------------------
# Top with the partition views
# ----------------------------------------------------------------------------

# The clock each partition copy receives from the top, and what the top
# gives each of its pins, as the top was timed against the views
if {$level eq "dbf_top"} {
  set top_netlist [readable [required VIEW_TOP_NETLIST]]
  set top_spef    [readable [required VIEW_TOP_SPEF]]
  set pair_lib    [readable [required VIEW_PAIR_LIB]]
  foreach library [concat $libraries [list $pair_lib]] {
    if {[catch {read_liberty $library} message]} {
      abort "cannot read $library: $message"
    }
  }
  if {[catch {read_verilog $top_netlist} message]} {
    abort "cannot read $top_netlist: $message"
  }
  if {[catch {link_design dbf_top} message]} {
    abort "link of dbf_top failed: $message"
  }
  if {[catch {read_spef $top_spef} message]} {
    abort "cannot read $top_spef: $message"
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $top_sdc} message]} {
    abort "cannot read $top_sdc: $message"
  }

  set partitions [get_cells -quiet * -filter "ref_name == dbf_pair"]
  if {[llength $partitions] == 0} {
    abort "no dbf_pair instance in dbf_top"
  }
  record corner $corner
  record period [get_property [get_clocks clk] period]
  foreach cell $partitions {
    set name [get_full_name $cell]
    set clock_pin [get_pins $name/clk]
    record clock $name [ns [get_property $clock_pin arrival_min_rise]] [ns [get_property $clock_pin arrival_max_rise]] \
      [ns [get_property $clock_pin slew_max_rise]]
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      if {$port eq "clk"} {
        continue
      }
      set direction [get_property $pin direction]
      # The slew the top's driver gives each input, late and early, at
      # which the view's margins are read
      if {$direction eq "input"} {
        set slews {}
        foreach side {max min} {
          foreach edge {rise fall} {
            set slew [get_property $pin slew_${side}_$edge]
            if {![string is double -strict $slew]} {
              abort "$name/$port: no $side $edge slew"
            }
            lappend slews [ns $slew]
          }
        }
        record input_slew $name $port {*}$slews
      }
      foreach side {max min} {
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_${side}_$edge]
          set slack   [get_property $pin slack_${side}_$edge]
          if {![string is double -strict $arrival] || ![string is double -strict $slack] \
              || abs($arrival) > 1e6 || abs($slack) > 1e6} {
            continue
          }
          record pin $name $port $direction $side $edge [ns $arrival] [ns $slack]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Partition netlist
# ----------------------------------------------------------------------------

# The figures are those of the view: margins of every input to the clock
# pin, and clock-to-output arrivals, with no uncertainty and the clock edge
# at zero on the pin. VIEW_CONDITIONS=view times them as the view was
# written, with no derating, no driver and no load; netlist times them under
# the partition's own SDC at this corner with the top's clock on the pin,
# and with no driving cell on any port either: the view gives each input its
# pin capacitance, and the top times its own driver into it, so a driver
# here would count that delay twice (0.64 ns on bist_en, 0.178 pF, at the
# slow corner of release run R18).
if {$level eq "dbf_pair"} {
  set conditions   [setting VIEW_CONDITIONS netlist]
  set pair_netlist [readable [required VIEW_PAIR_NETLIST]]
  set pair_spef    [readable [required VIEW_PAIR_SPEF]]
  if {$conditions ni {netlist view}} {
    abort "VIEW_CONDITIONS must be netlist or view"
  }
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
      abort "cannot read $library: $message"
    }
  }
  if {[catch {read_verilog $pair_netlist} message]} {
    abort "cannot read $pair_netlist: $message"
  }
  if {[catch {link_design dbf_pair} message]} {
    abort "link of dbf_pair failed: $message"
  }
  if {[catch {read_spef $pair_spef} message]} {
    abort "cannot read $pair_spef: $message"
  }

  # Port budgets give way to zero delays on every port. OpenSTA cannot
  # replace an input delay that has a reference pin, so the SDC is read from
  # a copy without them.
  set dropped {{^\s*set_(input|output)_delay\s} {^\s*set core_outside\s}}
  if {$conditions eq "view"} {
    lappend dropped {^\s*set_driving_cell\s} {^\s*set_timing_derate\s} {^\s*set_load\s}
  } else {
    lappend dropped {^\s*set_driving_cell\s}
  }
  file mkdir [file dirname $out]
  set copy [filtered_sdc $pair_sdc [file rootname $out].sdc $dropped]
  set ::clock_tree_built 1
  if {[catch {read_sdc $copy} message]} {
    abort "cannot read $copy: $message"
  }
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold  0.0 [all_clocks]

  # The top's clock on the pin: its slew, from the top's own session
  set clock_slew 0.0
  if {$conditions eq "netlist"} {
    set clock_slew [required VIEW_CLOCK_SLEW]
    if {![string is double -strict $clock_slew] || $clock_slew < 0} {
      abort "VIEW_CLOCK_SLEW '$clock_slew' is not a slew in ns"
    }
  }
  set_input_transition $clock_slew [get_ports clk]

  set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]

  # The slews that the top's drivers give the data inputs of one copy, late
  # and early: lines of port, late rise, late fall, early rise, early fall.
  # Without the file every data edge is ideal, as the view's own database
  # is read at a data slew of zero.
  set data_slews [setting VIEW_DATA_SLEWS]
  if {$data_slews ne ""} {
    array set input_port {}
    foreach port $data_inputs {
      set input_port([get_full_name $port]) $port
    }
    set handle [open [readable $data_slews]]
    set given 0
    foreach line [split [read $handle] \n] {
      if {$line eq ""} {
        continue
      }
      set fields [split $line \t]
      if {[llength $fields] != 5} {
        abort "$data_slews: unparsed line '$line'"
      }
      lassign $fields name max_rise max_fall min_rise min_fall
      if {![info exists input_port($name)]} {
        abort "$data_slews: no data input $name"
      }
      set port $input_port($name)
      foreach {side edge value} [list max rise $max_rise max fall $max_fall min rise $min_rise min fall $min_fall] {
        if {![string is double -strict $value] || $value < 0} {
          abort "$data_slews: '$value' is not a slew in ns ($name)"
        }
        set_input_transition -$side -$edge $value $port
      }
      incr given
    }
    close $handle
    if {$given != [llength $data_inputs]} {
      abort "$data_slews: slews for $given of [llength $data_inputs] data inputs"
    }
  }
  set_input_delay  0.0 -clock clk $data_inputs
  set_output_delay 0.0 -clock clk [all_outputs]
  set period [get_property [get_clocks clk] period]

  record corner $corner
  record conditions $conditions
  record spef $pair_spef
  record clock_slew $clock_slew
  record data_slews [expr {$data_slews eq "" ? "ideal" : $data_slews}]

  # Output load of the SDC copy, at which the view's tables are read
  set loads {}
  foreach line [split [read [set handle [open $copy]]] \n] {
    if {[regexp {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $line -> value]} {
      lappend loads $value
    }
  }
  close $handle
  if {$conditions eq "view"} {
    set loads 0.0
  }
  if {[llength $loads] != 1} {
    abort "$copy: expected one set_load on all outputs, found [llength $loads]"
  }
  record load [lindex $loads 0]

  # Mean clock arrival at the flops from the clock pin, SRAM clock pins left
  # out as the flow leaves them out
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    abort "no clocked flop in dbf_pair"
  }
  record mean_arrival [ns [expr {$sum / $count}]] $count

  proc worst_end {args} {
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

  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [worst_end -${edge}_from $port -path_delay max]
      set hold  [worst_end -${edge}_from $port -path_delay min]
      if {$setup ne ""} {
        record setup $name $edge [ns [expr {$period - $setup}]]
      }
      if {$hold ne ""} {
        record hold $name $edge [ns [expr {-$hold}]]
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set path_ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $path_ends]} {
          continue
        }
        set points [get_property [lindex $path_ends 0] points]
        record output_$side $name $edge [ns [get_property [lindex $points end] arrival]]
      }
    }
  }
}

set handle [open $out w]
puts $handle [join $figures \n]
close $handle
puts "view_check: $level $corner, [llength $figures] figures in $out"
exit 0
