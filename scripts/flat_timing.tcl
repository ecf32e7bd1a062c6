# ============================================================================
# flat_timing.tcl -- flat timing of the top with its partitions
# ============================================================================

# Run as: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
set repo [file normalize [file dirname [info script]]/..]
set usage "usage: FLAT_MODE=func|shift|bist FLAT_CORNER=slow|fast FLAT_TOP_SPEF_SLOW= FLAT_TOP_SPEF_FAST= FLAT_PAIR_SPEF_SLOW= FLAT_PAIR_SPEF_FAST= \[FLAT_TOP_NETLIST= FLAT_PAIR_NETLIST= FLAT_EXTRA_SDC= FLAT_REPORT=\] sta -no_init -exit scripts/flat_timing.tcl"
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "ok    $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc abort {message} {
  puts "ERROR $message"
  puts "flat_timing: no result"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Runs a report command and returns what it printed
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set mode   [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode eq "" || $corner ni {slow fast}} {
  puts $usage
  abort "FLAT_MODE and FLAT_CORNER must be set"
}

set top_netlist  [setting FLAT_TOP_NETLIST  $repo/build/dbf_top/final.v]
set pair_netlist [setting FLAT_PAIR_NETLIST $repo/build/dbf_pair/final.v]

# Each corner reads its own extraction, maximum RC at slow and minimum RC at
# fast, as sign-off does. There is no default, so that a nominal SPEF is
# never timed in its place.
foreach name {FLAT_TOP_SPEF FLAT_PAIR_SPEF} {
  if {[setting $name ""] ne ""} {
    puts $usage
    abort "$name names one extraction for both corners; name ${name}_SLOW and ${name}_FAST"
  }
}
set corner_key [string toupper $corner]
set top_spef  [setting FLAT_TOP_SPEF_$corner_key  ""]
set pair_spef [setting FLAT_PAIR_SPEF_$corner_key ""]
foreach {name path} [list FLAT_TOP_SPEF_$corner_key $top_spef FLAT_PAIR_SPEF_$corner_key $pair_spef] {
  if {$path eq ""} {
    puts $usage
    abort "$name is not set: the $corner corner has no extraction"
  }
}
set extra_sdc    [setting FLAT_EXTRA_SDC    ""]
set report_file  [setting FLAT_REPORT       $repo/build/timing/flat/${mode}_$corner.rpt]

# Loaded drivers allowed without parasitics. Outputs that drive nothing, such
# as the tree's dummy loads, are listed but not counted.
set unannotated_limit 10

set missing [lmap path [concat $top_netlist $pair_netlist $top_spef $pair_spef $extra_sdc] {
  expr {[file readable $path] ? [continue] : $path}
}]
if {[llength $missing]} {
  abort "cannot read [join $missing {, }]"
}

# Kit views and partition slots as the flow sets them. The settings run in a
# child interpreter because common.tcl calls an OpenROAD command.
proc level_settings {level names} {
  set child [interp create]
  $child eval {proc set_thread_count {count} {}}
  if {[catch {$child eval [list source $::repo/flow/$level/setup.tcl]} message]} {
    abort "settings of $level: $message"
  }
  set result [dict create]
  foreach name $names {
    if {[$child eval [list array exists ::$name]]} {
      dict set result $name [$child eval [list array get ::$name]]
    } else {
      dict set result $name [$child eval [list set ::$name]]
    }
  }
  interp delete $child
  return $result
}

set pair_settings [level_settings dbf_pair {sram_masters corner_suffix platform_dir sram_dir}]
set top_settings  [level_settings dbf_top  {sram_masters partition_master partition_slots}]
array set corner_suffix [dict get $pair_settings corner_suffix]
lassign $corner_suffix($corner) cell_suffix sram_suffix
set libraries [list [dict get $pair_settings platform_dir]/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master [lsort -unique [concat [dict get $pair_settings sram_masters] [dict get $top_settings sram_masters]]] {
  lappend libraries [dict get $pair_settings sram_dir]/lib/${master}_$sram_suffix.lib
}
set partition_master [dict get $top_settings partition_master]
set partition_count  [expr {[llength [dict get $top_settings partition_slots]] / 3}]

# SDC files of the mode, from each level's sign-off configuration
proc mode_sdc {level mode} {
  set files [dict create]
  set handle [open $::repo/signoff/$level.toml]
  set current ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\[\[mode\]\]} $line]} {
      set current ""
    } elseif {[regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
      set current $name
    } elseif {$current ne "" && [regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> list]} {
      dict set files $current [regexp -all -inline {[^",\s]+} $list]
    }
  }
  close $handle
  if {![dict exists $files $mode]} {
    abort "mode $mode is not in signoff/$level.toml (modes [dict keys $files])"
  }
  return [dict get $files $mode]
}
set top_sdc  [mode_sdc dbf_top $mode]
set pair_sdc [mode_sdc dbf_pair $mode]

# Port budgets and uncertainty of the partition in this mode, read from its
# own SDC. One value for each side, or the script stops.
proc sdc_values {files command pattern} {
  set values {}
  foreach file $files {
    set handle [open $::repo/$file]
    foreach line [split [read $handle] \n] {
      if {[regexp "^\\s*$command\\s" $line] && [regexp -- $pattern $line -> value]} {
        lappend values $value
      }
    }
    close $handle
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    abort "$command $pattern in [join $files {, }]: expected one value, found [llength $values] ([join $values {, }])"
  }
  return [lindex $values 0]
}
set number {(-?[0-9]+(?:\.[0-9]*)?)}
set budget [dict create]
foreach {key command side} {
  input_max set_input_delay -max  input_min set_input_delay -min
  output_max set_output_delay -max  output_min set_output_delay -min
  uncertainty_max set_clock_uncertainty -setup  uncertainty_min set_clock_uncertainty -hold
} {
  dict set budget $key [sdc_values $pair_sdc $command "\\s$side\\s+$number\\s"]
}

proc spef_design {path} {
  set handle [open $path]
  set design ""
  for {set count 0} {$count < 50 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $handle
  return $design
}

foreach {path expected} [list $top_spef dbf_top $pair_spef $partition_master] {
  set found [spef_design $path]
  if {$found ne $expected} {
    abort "$path holds design '$found', expected $expected"
  }
}

puts "flat timing: mode $mode, corner $corner"
puts "  top      $top_netlist"
puts "           $top_spef"
puts "  pair     $pair_netlist"
puts "           $pair_spef"
puts [format "  budgets  input %s / %s ns, output %s / %s ns, uncertainty %s / %s ns (%s)" \
  [dict get $budget input_max] [dict get $budget input_min] [dict get $budget output_max] \
  [dict get $budget output_min] [dict get $budget uncertainty_max] [dict get $budget uncertainty_min] [join $pair_sdc {, }]]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    abort "cannot read $library: $message"
  }
}

# The partition netlist comes first, so that the top links its instances to
# the partition's gates and never to a timing model.
foreach netlist [list $pair_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    abort "cannot read $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes dbf_top} message] || [llength [get_cells -quiet *]] == 0} {
  abort "link of dbf_top failed: $message"
}

set partitions [get_cells -quiet * -filter "ref_name == $partition_master"]
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
if {[llength $partitions] != $partition_count} {
  abort "[llength $partitions] instances of $partition_master, expected $partition_count"
}
foreach cell $partitions {
  if {![get_property $cell is_hierarchical]} {
    abort "[get_full_name $cell] is a leaf cell, not the partition netlist"
  }
}
puts "  linked   [llength [get_cells -hierarchical *]] instances, partitions [join $partition_names { }]"

# Partition instance that holds a pin or cell, empty for the top's own
proc owner {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::partition_names && [string length $name] > [string length $first]} {
    return $first
  }
  return ""
}

if {[catch {read_spef $top_spef} message]} {
  abort "cannot read $top_spef: $message"
}
foreach name $partition_names {
  if {[catch {read_spef -path $name $pair_spef} message]} {
    abort "cannot read $pair_spef into $name: $message"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The netlists hold the built tree, so the SDC propagates the clocks.
set ::clock_tree_built 1

# The top's SDC sets its port budgets against the mean clock arrival of the
# registers it can see, and the top's own sign-off sees the partitions as
# views. The clock is therefore stopped at the first cells inside each
# partition while the SDC is read, so that the mean and its reference pin
# come from the top's own registers. The partitions get their clock back
# before any path is timed. Unlike the sign-off session, the measure here
# also counts the top's SRAM clock pins, which sign-off leaves out as macros.
set partition_clock_loads {}
foreach name $partition_names {
  set net [get_nets -quiet $name/clk]
  set loads {}
  if {[llength $net] == 1} {
    set loads [lmap pin [get_pins -quiet -of_objects $net] {
      expr {[get_property $pin is_hierarchical] ? [continue] : $pin}
    }]
  }
  if {![llength $loads]} {
    abort "no cell inside $name takes its clk pin"
  }
  lappend partition_clock_loads {*}$loads
}
set_disable_timing $partition_clock_loads

foreach sdc $top_sdc {
  if {[catch {read_sdc $repo/$sdc} message]} {
    abort "cannot read $sdc: $message"
  }
}
if {$extra_sdc ne ""} {
  puts "  extra    $extra_sdc"
  if {[catch {read_sdc $extra_sdc} message]} {
    abort "cannot read $extra_sdc: $message"
  }
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------

# Mean arrivals are taken as the SDC takes them, first with the partitions
# stopped and then with every register.
proc clock_means {} {
  set means [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {mean_clock_arrival $name} value]} {
      dict set means $name "not measured ($value)"
    } else {
      dict set means $name $value
    }
  }
  return $means
}

proc clocked_registers {} {
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set place [expr {[owner [get_full_name $pin]] eq "" ? "top" : "partition"}]
    foreach clock [get_property $pin clocks] {
      dict incr counts [list [get_name $clock] $place]
    }
  }
  return $counts
}

proc register_count {counts clock place} {
  set key [list $clock $place]
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

set own_means  [clock_means]
set own_counts [clocked_registers]
unset_disable_timing $partition_clock_loads

# The timer keeps its set of clock pins from while the partitions were
# stopped, and check_setup would then count their flops as unconstrained.
# Setting the propagated clocks again makes it collect the set anew.
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
set every_means  [clock_means]
set every_counts [clocked_registers]

# Clocks and reference pins of the port delays, from the constraints as read
set constraints_file [file rootname $report_file]_constraints.sdc
file mkdir [file dirname $constraints_file]
write_sdc -no_timestamp $constraints_file
set references [dict create]
set handle [open $constraints_file]
foreach line [split [read $handle] \n] {
  if {![regexp {^set_(?:input|output)_delay\s} $line]} {
    continue
  }
  set clock ""
  set pin ""
  regexp {\s-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock
  regexp {\s-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
  dict incr references [list $clock $pin]
}
close $handle
if {![dict size $references]} {
  abort "no port delay in $constraints_file"
}

proc mean_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return "-"
}

puts ""
puts "Port budget reference (mean clock arrival in ns, registers reached)"
puts [format "%-9s %8s %6s %8s %6s %7s  %s" clock "top own" regs every regs delays "reference pin"]
set reference_lines {}
foreach key [lsort [dict keys $references]] {
  lassign $key clock pin
  set delays [dict get $references $key]
  if {$clock eq ""} {
    fail "$delays port delays have no clock, so they count from no register"
    continue
  }
  set own   [dict get $own_means $clock]
  set every [dict get $every_means $clock]
  set own_registers [register_count $own_counts $clock top]
  set every_registers [expr {[register_count $every_counts $clock top] + [register_count $every_counts $clock partition]}]
  set own_text   [mean_text $own]
  set every_text [mean_text $every]
  set pin_text   [expr {$pin eq "" ? "none" : $pin}]
  puts [format "%-9s %8s %6d %8s %6d %7d  %s" $clock $own_text $own_registers $every_text $every_registers \
    $delays $pin_text]
  lappend reference_lines "$clock $own_text $own_registers $every_text $every_registers $delays $pin_text"
  if {$own_registers == 0} {
    fail "$clock reaches no register of the top, so its port budgets have no reference"
  } elseif {![string is double -strict $own]} {
    fail "$clock: mean arrival over the top's own registers $own"
  }
  if {[register_count $own_counts $clock partition]} {
    fail "$clock reaches [register_count $own_counts $clock partition] partition registers while the partitions are stopped"
  }
  if {$pin eq ""} {
    fail "$delays port delays on $clock count from the clock edge, not from a register"
  } elseif {[owner $pin] ne ""} {
    fail "$delays port delays on $clock count from $pin, inside [owner $pin]"
  }
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------

proc dangling {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
      return 0
    }
  }
  return 1
}

set text [captured {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set idle {}
set counts {}
set section ""
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    lappend counts $section $count
    continue
  }
  if {$section eq ""} {
    abort "unparsed annotation line: $line"
  }
  if {[dangling $line]} {
    lappend idle $line
  } else {
    lappend unannotated "$line ($section)"
  }
}
if {[llength $counts] != 4} {
  abort "annotation report not recognized"
}
expect {[llength $unannotated] <= $unannotated_limit} \
  "[llength $unannotated] loaded drivers without full parasitics, at most $unannotated_limit ([llength $idle] idle outputs not counted)"
foreach entry [lrange $unannotated 0 9] {
  puts "        $entry"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# check_setup also lists endpoints that never see a clocked arrival: those a
# constant holds, those whose own or launching registers have a constant
# clock pin under the mode's case analysis, and the reset synchronizer inputs,
# which only a set_max_delay from the pin reaches. These are listed and not
# counted. Launching registers are the starts of up to 50 unconstrained paths
# to the endpoint.
proc bounded {pin} {
  foreach path_end [find_timing_paths -to $pin -path_delay max] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      return 1
    }
  }
  return 0
}

proc clock_stopped {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      return [expr {[llength [get_property $other clocks]] == 0 && [sta::pin_sim_logic_value $other] in {0 1}}]
    }
  }
  return 0
}

proc stopped {pin} {
  if {[clock_stopped $pin]} {
    return 1
  }
  set path_ends [find_timing_paths -to $pin -unconstrained -path_delay max \
    -endpoint_path_count 50 -unique_paths_to_endpoint]
  if {[llength $path_ends] == 0} {
    return 0
  }
  # Path ends go stale once another query runs, so the starts are taken first
  set starts [lmap path_end $path_ends {get_property $path_end startpoint}]
  foreach start $starts {
    if {![clock_stopped $start]} {
      return 0
    }
  }
  return 1
}

# Unconstrained path searches return nothing once check_setup has run first,
# so one search is made before it. They also miss paths after a full search
# on the final constraints, such as the mean arrivals above, so the arrivals
# are dropped first.
sta::arrivals_invalid
find_timing_paths -unconstrained -path_delay max -group_path_count 1
set text [captured {check_setup -verbose -unconstrained_endpoints}]
set endpoints [dict create open {} constant {} stopped {} bounded {}]
set reported -1
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> reported]} {
    continue
  }
  if {$reported < 0} {
    abort "unparsed endpoint line: $line"
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] == 0} {
    set pin [sta::find_pin $line]
  }
  if {[llength $pin] != 1 || $pin eq "NULL"} {
    set kind open
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set kind constant
  } elseif {[bounded $pin]} {
    set kind bounded
  } elseif {[stopped $pin]} {
    set kind stopped
  } else {
    set kind open
  }
  dict lappend endpoints $kind $line
}
set listed 0
dict for {kind members} $endpoints {
  incr listed [llength $members]
}
if {$reported > 0 && $reported != $listed} {
  abort "check_setup reported $reported unconstrained endpoints and listed $listed"
}
set open_endpoints [dict get $endpoints open]
expect {[llength $open_endpoints] == 0} [format "%d unconstrained endpoints (not counted: %d constant, %d stopped clock, %d set_max_delay only)" \
  [llength $open_endpoints] [llength [dict get $endpoints constant]] [llength [dict get $endpoints stopped]] \
  [llength [dict get $endpoints bounded]]]
foreach entry [lrange $open_endpoints 0 9] {
  puts "        $entry"
}
foreach kind {constant bounded} {
  foreach entry [dict get $endpoints $kind] {
    puts [format "        %-9s %s" $kind $entry]
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set infinite 1e29
set figures [dict create]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) >= $infinite} {
    fail "$check: no constrained path"
    dict set figures $check [list none none]
    continue
  }
  dict set figures $check [list [ns $worst] [ns $total]]
  expect {$worst >= 0} "$check WNS [ns $worst] ns, TNS [ns $total] ns"
}

# Paths through the partition pins, into and out of each instance. Returns
# slack, startpoint and endpoint of the worst one, or nothing.
proc worst_path {pins side} {
  set worst {}
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
    set entry [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
      set worst $entry
    }
  }
  return $worst
}

puts ""
puts "Paths across the partition boundary (slack in ns)"
puts [format "%-9s %-4s %-6s %9s  %s" partition way check slack "startpoint -> endpoint"]
set boundary_checks {}
foreach name $partition_names {
  foreach {way direction} {in input out output} {
    set pins [get_pins -quiet $name/* -filter "direction == $direction"]
    set pins [lsearch -all -inline -not -exact $pins [get_pins -quiet $name/clk]]
    if {[llength $pins] == 0} {
      fail "$name has no $direction pins"
      continue
    }
    foreach {check side} {setup max hold min} {
      set worst [worst_path $pins $side]
      if {![llength $worst]} {
        puts [format "%-9s %-4s %-6s %9s  %s" $name $way $check none "no path"]
        fail "$name $way $check: no path across the boundary"
        continue
      }
      lassign $worst slack start end
      puts [format "%-9s %-4s %-6s %9.3f  %s -> %s" $name $way $check $slack $start $end]
      if {$slack < 0} {
        fail [format "%s %s %s slack %.3f ns" $name $way $check $slack]
      }
      lappend boundary_checks [list $name $way $check $side $pins]
    }
  }
}

# ----------------------------------------------------------------------------
# Failing paths by class
# ----------------------------------------------------------------------------

# Mean clock arrival at each partition's flops, midway between early and late
# as the partition's SDC takes it. The SRAM clock pins are left out as the flow
# leaves them out.
set sram_masters [lsort -unique [concat [dict get $pair_settings sram_masters] [dict get $top_settings sram_masters]]]
set arrival_sums [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) >= $infinite} {
    continue
  }
  set partition [owner [get_full_name $pin]]
  dict lappend arrival_sums [expr {$partition eq "" ? "top" : $partition}] [expr {($early + $late) / 2.0}]
}
set mean_arrival [dict create]
foreach name [concat top $partition_names] {
  if {![dict exists $arrival_sums $name]} {
    abort "no clocked flop in $name, so its mean clock arrival is unknown"
  }
  set values [dict get $arrival_sums $name]
  dict set mean_arrival $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

puts ""
puts "Mean clock arrival at the flops"
dict for {name value} $mean_arrival {
  puts [format "  %-9s %7.3f ns (%d flops)" $name $value [llength [dict get $arrival_sums $name]]]
}

proc terminal {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports -quiet $name]
}

# Slack of each side of a crossing against the partition's port budget. An
# input budget places the arrival at the partition's first cell at its mean
# clock arrival plus the input delay; an output budget sets the required time
# at its last cell by the output delay. The crossing net counts to the top.
proc budget_split {check way partition arrival slack period} {
  set mean [dict get $::mean_arrival $partition]
  set share [expr {$arrival - $mean}]
  if {$way eq "in"} {
    if {$check eq "setup"} {
      set top [expr {[dict get $::budget input_max] - $share}]
    } else {
      set top [expr {$share - [dict get $::budget input_min]}]
    }
    return [list $share $top [expr {$slack - $top}]]
  }
  if {$check eq "setup"} {
    set inside [expr {$period - [dict get $::budget uncertainty_max] - [dict get $::budget output_max] - $share}]
  } else {
    set inside [expr {$share - [dict get $::budget uncertainty_min] + [dict get $::budget output_min]}]
  }
  return [list $share [expr {$slack - $inside}] $inside]
}

# Every failing path is put in one class by the cells its data path touches:
# top (the top's own cells and ports only, seen by the top's sign-off),
# partition (one partition instance only, seen by the partition's), or
# boundary (both, seen by neither level's sign-off).
#
# Path ends go stale once another search runs, so each one is read out whole
# before the next search. Paths are unique by pins, so rise and fall of the
# same pins count once. A search that reaches either limit leaves paths out
# and fails. Groups are counted by capture clock, which can join two path
# groups and so errs toward failing.
set endpoint_limit 5000
set group_limit    50000
set class_names    {top partition boundary}
set classes        [dict create]
set incomplete     {}
foreach {check side} {setup max hold min} {
  foreach class $class_names {
    dict set classes $check $class [dict create endpoints {} paths 0 worst {}]
  }
  set path_ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $group_limit \
    -endpoint_path_count $endpoint_limit -unique_paths_to_endpoint]
  set per_endpoint [dict create]
  set per_group [dict create]
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || $slack >= 0} {
      continue
    }
    set end [get_full_name [get_property $path_end endpoint]]
    set clock [get_property $path_end endpoint_clock]
    dict incr per_endpoint $end
    dict incr per_group [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    set names [lmap point [get_property $path_end points] {get_full_name [get_property $point pin]}]
    if {![llength $names]} {
      abort "$check path to $end has no points"
    }
    set owners [lmap name $names {owner $name}]
    set places [lsort -unique $owners]
    if {$places eq [list ""]} {
      set class top
    } elseif {[llength $places] == 1} {
      set class partition
    } else {
      set class boundary
    }
    set entry [dict get $classes $check $class]
    dict set entry endpoints $end 1
    dict incr entry paths
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
      dict set entry worst $slack
    }
    dict set classes $check $class $entry
  }
  dict for {end count} $per_endpoint {
    if {$count >= $endpoint_limit} {
      lappend incomplete "$check: $end has $endpoint_limit failing paths or more"
    }
  }
  dict for {group count} $per_group {
    if {$count >= $group_limit} {
      lappend incomplete "$check: group $group has $group_limit failing paths or more"
    }
  }
}

puts ""
puts "Failing paths by class (slack in ns)"
puts [format "%-6s %-10s %9s %7s %9s" check class endpoints paths worst]
set class_lines {}
foreach check {setup hold} {
  foreach class $class_names {
    set entry [dict get $classes $check $class]
    set worst [dict get $entry worst]
    set worst [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
    set count [dict size [dict get $entry endpoints]]
    set line [format "%-6s %-10s %9d %7d %9s" $check $class $count [dict get $entry paths] $worst]
    puts $line
    lappend class_lines $line
    if {$class eq "boundary" && $count} {
      fail "$check: $count endpoints fail across the partition boundary, worst $worst ns"
    }
  }
}
foreach entry $incomplete {
  fail "classification incomplete, $entry"
}

# Where the slack of a boundary path goes: arrival at the startpoint (launch
# clock and clock-to-output), data delay up to the crossing in the launching
# level and after it, required time at the end, and each crossing's slack
# split against the port budget
proc boundary_record {path_end check side} {
  set slack [get_property $path_end slack]
  set end [get_full_name [get_property $path_end endpoint]]
  set clock [get_property $path_end endpoint_clock]
  set period [expr {$clock eq "" || $clock eq "NULL" ? 0.0 : [get_property $clock period]}]
  set names {}
  set arrivals {}
  foreach point [get_property $path_end points] {
    lappend names [get_full_name [get_property $point pin]]
    lappend arrivals [get_property $point arrival]
  }
  set owners [lmap name $names {owner $name}]
  set crossings {}
  for {set index 1} {$index < [llength $owners]} {incr index} {
    set from [lindex $owners [expr {$index - 1}]]
    set to [lindex $owners $index]
    if {$from eq $to} {
      continue
    }
    if {$from ne ""} {
      lappend crossings [list out $from [expr {$index - 1}]]
    }
    if {$to ne ""} {
      lappend crossings [list in $to $index]
    }
  }
  if {![llength $crossings]} {
    abort "$check path to $end passes a partition pin and has no crossing"
  }
  set launch [lindex $arrivals 0]
  set end_arrival [lindex $arrivals end]
  set required [expr {$side eq "max" ? $end_arrival + $slack : $end_arrival - $slack}]
  lassign [lindex $crossings 0] way partition index
  set last [expr {$way eq "in" ? $index - 1 : $index}]
  set before [expr {[lindex $arrivals $last] - $launch}]
  set after  [expr {$end_arrival - [lindex $arrivals $last]}]
  set splits {}
  foreach crossing $crossings {
    lassign $crossing way partition index
    set pin [lindex $names $index]
    # The net on the inside of a partition port carries the port's name
    set port "$partition ($pin)"
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {[llength $net] == 1} {
      set candidate [get_pins -quiet [get_full_name $net]]
      if {[llength $candidate] == 1 && [get_property $candidate is_hierarchical]} {
        set port [get_full_name $candidate]
      }
    }
    lassign [budget_split $check $way $partition [lindex $arrivals $index] $slack $period] share top inside
    lappend splits [list $way $port $share $top $inside]
  }
  return [list $slack [lindex $names 0] $end $launch $before $after $required $splits]
}

set boundary_pins {}
foreach name $partition_names {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend boundary_pins $pin
    }
  }
}
set boundary_count 10
set boundary_paths [dict create]
set boundary_lines {}
foreach {check side} {setup max hold min} {
  set rows [lmap path_end [find_timing_paths -through $boundary_pins -path_delay $side \
    -group_path_count $boundary_count -endpoint_path_count 1 -sort_by_slack] {
    boundary_record $path_end $check $side
  }]
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$boundary_count - 1}]]
  dict set boundary_paths $check $rows
  lappend boundary_lines "" "Worst boundary paths, $check (ns; share is the arrival at the partition's cell less its mean clock arrival)"
  lappend boundary_lines [format "%8s %8s %8s %8s %8s  %-4s %7s %8s %9s  %s" slack start before after required way share top partition "startpoint -> port -> endpoint"]
  foreach row $rows {
    lassign $row slack start end launch before after required splits
    set first 1
    foreach split $splits {
      lassign $split way port share top inside
      if {$first} {
        lappend boundary_lines [format "%8.3f %8.3f %8.3f %8.3f %8.3f  %-4s %7.3f %8.3f %9.3f  %s -> %s -> %s" \
          $slack $launch $before $after $required $way $share $top $inside $start $port $end]
      } else {
        lappend boundary_lines [format "%8s %8s %8s %8s %8s  %-4s %7.3f %8.3f %9.3f  %s" \
          "" "" "" "" "" $way $share $top $inside $port]
      }
      set first 0
    }
  }
}
foreach line $boundary_lines {
  puts $line
}

# ----------------------------------------------------------------------------
# Report file
# ----------------------------------------------------------------------------

file mkdir [file dirname $report_file]
sta::redirect_file_begin $report_file
puts "flat timing, mode $mode, corner $corner"
puts "top $top_netlist, $top_spef"
puts "pair $pair_netlist, $pair_spef"
puts "\n== worst setup paths"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
puts "\n== worst hold paths"
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
foreach entry $boundary_checks {
  lassign $entry name way check side pins
  puts "\n== $name $way, $check"
  report_checks -through $pins -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
puts "\n== failing paths by class"
puts [join $class_lines \n]
puts [join $boundary_lines \n]
foreach check {setup hold} side {max min} {
  foreach row [dict get $boundary_paths $check] {
    lassign $row slack start end
    puts "\n== boundary $check, $start -> $end"
    report_checks -from [terminal $start] -to [terminal $end] -through $boundary_pins -path_delay $side \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
  }
}
puts "\n== unannotated drivers"
puts [join $unannotated \n]
dict for {kind members} $endpoints {
  puts "\n== unconstrained endpoints, $kind"
  puts [join $members \n]
}
sta::redirect_file_end

puts ""
puts "Worst endpoints"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts "full paths in $report_file"
foreach line $class_lines {
  puts "CLASS $mode $corner $line"
}
foreach line $reference_lines {
  puts "REFERENCE $mode $corner $line"
}
puts [format "SUMMARY %-5s %-4s setup %s %s hold %s %s unannotated %d unconstrained %d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated] [llength $open_endpoints] $verdict]
if {$failures} {
  puts "flat_timing: $mode $corner FAILED ($failures)"
  exit 1
}
puts "flat_timing: $mode $corner passed"
exit 0
