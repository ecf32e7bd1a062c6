# ============================================================================
# flat_timing.tcl -- flat timing of the top with its partitions
# ============================================================================

# Run as: FLAT_MODE=func FLAT_CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
set repo [file normalize [file dirname [info script]]/..]
set usage "usage: FLAT_MODE=func|shift|bist FLAT_CORNER=slow|fast \[FLAT_TOP_NETLIST= FLAT_PAIR_NETLIST= FLAT_TOP_SPEF= FLAT_PAIR_SPEF= FLAT_EXTRA_SDC= FLAT_REPORT=\] sta -no_init -exit scripts/flat_timing.tcl"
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
# The final database of a level follows its ECO stage where the flow has one
proc routed_spef {level} {
  set eco $::repo/build/$level/5_eco.spef
  return [expr {[file exists $eco] ? $eco : "$::repo/build/$level/5_route.spef"}]
}

set top_spef     [setting FLAT_TOP_SPEF     [routed_spef dbf_top]]
set pair_spef    [setting FLAT_PAIR_SPEF    [routed_spef dbf_pair]]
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

# SDC files of the mode, from the top's sign-off configuration
set mode_sdc [dict create]
set handle [open $repo/signoff/dbf_top.toml]
set current ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\[\[mode\]\]} $line]} {
    set current ""
  } elseif {[regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} {
    set current $name
  } elseif {$current ne "" && [regexp {^\s*sdc\s*=\s*\[(.*)\]} $line -> list]} {
    dict set mode_sdc $current [regexp -all -inline {[^",\s]+} $list]
  }
}
close $handle
if {![dict exists $mode_sdc $mode]} {
  abort "mode $mode is not in signoff/dbf_top.toml (modes [dict keys $mode_sdc])"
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
foreach sdc [dict get $mode_sdc $mode] {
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
# so one search is made before it.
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
puts [format "SUMMARY %-5s %-4s setup %s %s hold %s %s unannotated %d unconstrained %d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated] [llength $open_endpoints] $verdict]
if {$failures} {
  puts "flat_timing: $mode $corner FAILED ($failures)"
  exit 1
}
puts "flat_timing: $mode $corner passed"
exit 0
