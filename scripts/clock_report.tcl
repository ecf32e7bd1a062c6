# ============================================================================
# clock_report.tcl -- clock tree, gate enables and SRAM clocking of a level
# ============================================================================

# Run as: CLOCK_LEVEL=dbf_pair CLOCK_CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
set repo [file normalize [file dirname [info script]]/..]
set usage "usage: CLOCK_LEVEL=dbf_pair|dbf_top CLOCK_CORNER=slow|fast \[CLOCK_ODB= CLOCK_SPEF= CLOCK_PAIR_DIR= CLOCK_EXTRA_SDC=\] openroad -no_init -exit scripts/clock_report.tcl"
set failures 0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc pass {message} {
  puts "ok    $message"
}

proc abort {message} {
  puts "ERROR $message"
  puts "clock_report: no result"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Expected instances
# ----------------------------------------------------------------------------

# Root gates of the top and unit gates of the partition, and the macros of
# each level, as the specification names them
set expected_gates {
  dbf_pair {
    u_fft_gate/u_cell u_mac_gate/u_cell u_input_gate/u_cell u_collar_gate/u_cell
  }
  dbf_top {
    u_clock_root/g_pair_gate[0].u_gate/u_cell u_clock_root/g_pair_gate[1].u_gate/u_cell
    u_clock_root/g_pair_gate[2].u_gate/u_cell u_clock_root/g_pair_gate[3].u_gate/u_cell
    u_clock_root/g_engine_gate[0].u_gate/u_cell u_clock_root/g_engine_gate[1].u_gate/u_cell
  }
}
set expected_srams {
  dbf_pair {u_bank0/u_macro u_bank1/u_macro u_wram/u_macro}
  dbf_top  {u_ifft0/u_bank0/u_macro u_ifft0/u_bank1/u_macro u_ifft1/u_bank0/u_macro u_ifft1/u_bank1/u_macro}
}
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set level  [setting CLOCK_LEVEL ""]
set corner [setting CLOCK_CORNER ""]
if {![dict exists $expected_gates $level] || $corner ni {slow fast}} {
  puts $usage
  abort "CLOCK_LEVEL and CLOCK_CORNER must be set"
}
set odb       [setting CLOCK_ODB       $repo/build/$level/final.odb]
# The final database of a level follows its ECO stage where the flow has one
set spef $repo/build/$level/5_eco.spef
if {![file exists $spef]} {
  set spef $repo/build/$level/5_route.spef
}
set spef      [setting CLOCK_SPEF      $spef]
set extra_sdc [setting CLOCK_EXTRA_SDC ""]
set sdc       $repo/constraints/$level/func.sdc

# The level's settings read one corner only
set ::env(PD_CORNERS) $corner
set ::env(PD_SDC) $sdc
set ::env(PD_PAIR_DIR) [file normalize [setting CLOCK_PAIR_DIR $repo/build/dbf_pair]]
if {[catch {source $repo/flow/$level/setup.tcl} message]} {
  abort "settings of $level: $message"
}

set view_files {}
if {$level eq "dbf_top"} {
  foreach {name lef libs} $block_views {
    lappend view_files $lef [dict get $libs $corner]
  }
}
foreach path [concat $odb $sdc $view_files $extra_sdc] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

puts "clock report: $level, corner $corner, func mode"
puts "  database $odb"

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

if {[catch {
  if {$level eq "dbf_top"} {
    read_views $corners $sram_masters $block_views
  } else {
    read_views $corners $sram_masters
  }
  read_db $odb
} message]} {
  abort "cannot load $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  abort "$odb does not hold $level"
}

# A built tree has the buffers that clock_tree_synthesis names clkbuf_
set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_buffers
  }
}
if {$tree_buffers == 0} {
  fail "no clock tree in $odb"
  puts "clock_report: $level $corner FAILED ($failures)"
  exit 1
}
pass "clock tree built ($tree_buffers tree buffers)"

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set ::clock_tree_built 1
if {[catch {timing_setup $sdc} message]} {
  abort "cannot read $sdc: $message"
}
if {$extra_sdc ne ""} {
  puts "  extra    $extra_sdc"
  if {[catch {read_sdc $extra_sdc} message]} {
    abort "cannot read $extra_sdc: $message"
  }
}
if {$routed} {
  if {![file readable $spef]} {
    abort "routed database, cannot read $spef"
  }
  if {[catch {read_spef $spef} message]} {
    abort "cannot read $spef: $message"
  }
  puts "  parasitics $spef"
} else {
  estimate_parasitics -placement
  puts "  parasitics estimated from placement (database not routed)"
}
set_propagated_clock [all_clocks]

proc pin_of {iterm} {
  return [sta::find_pin [$iterm getName]]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# ----------------------------------------------------------------------------
# Flops of each clock
# ----------------------------------------------------------------------------

# Insertion delay is the late rising arrival at each flop's clock pin, and
# the spread is the latest less the earliest flop of the clock. The tool skew
# is the setup skew of report_clock_skew, whose sinks include the clock
# gates.
set flop_arrivals [dict create]
set flop_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $::flop_pattern $master] && ![regexp $::scan_pattern $master]} {
    continue
  }
  set pin [pin_of [$inst findITerm CLK]]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    dict lappend flop_arrivals "(clocks: [join $clocks ,])" [late_arrival $pin]
    continue
  }
  dict lappend flop_arrivals [lindex $clocks 0] [late_arrival $pin]
  dict set flop_pins [plain [$inst getName]] [late_arrival $pin]
}

set skew_text [captured {report_clock_skew -setup}]

puts ""
puts "Insertion delay of the flops (late, rising, ns)"
puts [format "%-22s %7s %8s %8s %8s %8s %11s" clock flops min mean max spread "tool skew"]
foreach clock [lsort [dict keys $flop_arrivals]] {
  set values [dict get $flop_arrivals $clock]
  set local "-"
  if {[regexp "Clock $clock\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+) setup skew" $skew_text -> local]} {
    set local [format %.3f $local]
  } elseif {![string match (* $clock]} {
    abort "no setup skew of $clock in report_clock_skew"
  }
  puts [format "%-22s %7d %8.3f %8.3f %8.3f %8.3f %11s" $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $local]
  if {[string match (* $clock]} {
    fail "[llength $values] flops reached by no clock or by several $clock"
  }
}
if {![dict exists $flop_arrivals clk]} {
  fail "no flop clocked by clk"
  set core_mean 0.0
} else {
  set core_mean [mean [dict get $flop_arrivals clk]]
}

# Partition clock pins against the top's own flops. The partition's own
# insertion delay comes from the max_clock_tree_path arc on clk of its
# view, a table over the slew at clk (or a scalar), read at the pin's late
# slew. The clk group is cut out by counting its braces: a lazy regular
# expression over the whole view ran for over 15 minutes of each top
# session, and the scalar-only pattern that followed it found nothing in
# the views' tables.
proc liberty_numbers {text} {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

# Returns {index values} of the arc's cell_rise, or a reason it cannot be read
proc model_tree_table {lib} {
  if {[catch {
    set handle [open $lib]
    set text [read $handle]
    close $handle
  } message]} {
    return [list error "cannot read $lib: $message"]
  }
  if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text match]} {
    return [list error "no pin clk"]
  }
  set start [expr {[lindex $match 1] + 1}]
  set depth 1
  set at $start
  while {$depth > 0} {
    set open [string first "\{" $text $at]
    set close [string first "\}" $text $at]
    if {$close < 0} {
      return [list error "the group of pin clk is not closed"]
    }
    if {$open >= 0 && $open < $close} {
      incr depth
      set at [expr {$open + 1}]
    } else {
      incr depth -1
      set at [expr {$close + 1}]
    }
  }
  set body [string range $text $start [expr {$at - 2}]]
  if {![regexp -indices {timing_type\s*:\s*max_clock_tree_path\s*;} $body arc]} {
    return [list error "no max_clock_tree_path arc on clk"]
  }
  # The arc's own tables end where the next arc of the pin begins
  set arc_text [string range $body [lindex $arc 1] end]
  set next [string first timing_type $arc_text 1]
  if {$next > 0} {
    set arc_text [string range $arc_text 0 [expr {$next - 1}]]
  }
  if {![regexp {cell_rise\s*\(\s*([A-Za-z0-9_]*)\s*\)\s*\{([^\}]*)\}} $arc_text -> template table]} {
    return [list error "no cell_rise in the max_clock_tree_path arc on clk"]
  }
  if {![regexp {values\s*\(([^\)]*)\)} $table -> value_text]} {
    return [list error "no values in the max_clock_tree_path arc on clk"]
  }
  set values [liberty_numbers $value_text]
  set index {}
  if {$template ne "scalar"} {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{([^\}]*)\}}]
    if {![regexp $pattern $text -> template_text]} {
      return [list error "no table template '$template'"]
    }
    if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $template_text] ||
        [regexp {variable_2} $template_text]} {
      return [list error "table template $template is not over the input slew alone"]
    }
    if {[regexp {index_1\s*\(([^\)]*)\)} $table -> index_text] ||
        [regexp {index_1\s*\(([^\)]*)\)} $template_text -> index_text]} {
      set index [liberty_numbers $index_text]
    }
  }
  if {[llength $index] == 0 && [llength $values] == 1} {
    return [list table {} $values]
  }
  if {[llength $index] < 2 || [llength $index] != [llength $values]} {
    return [list error "max_clock_tree_path on clk: [llength $index] slews and [llength $values] values"]
  }
  return [list table $index $values]
}

# The table at one slew, linear between its points and beyond its ends
proc table_at {index values slew} {
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $slew > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

if {$level eq "dbf_top"} {
  set view_lib [dict get [lindex $block_views 2] $corner]
  set model [model_tree_table $view_lib]
  puts ""
  puts "Partition clock pins (late, rising, ns)"
  puts [format "%-10s %9s %9s %12s %15s %14s" partition "clk pin" "clk slew" "model tree" "partition flops" "top flop mean"]
  if {[lindex $model 0] ne "table"} {
    fail "partition view [file tail $view_lib]: [lindex $model 1]"
  }
  foreach inst [instances_of $partition_master] {
    set pin [pin_of [$inst findITerm clk]]
    set arrival [late_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    if {[lindex $model 0] ne "table"} {
      puts [format "%-10s %9.3f %9.3f %12s %15s %14.3f" [$inst getName] $arrival $slew - - $core_mean]
      continue
    }
    set inner [table_at [lindex $model 1] [lindex $model 2] $slew]
    puts [format "%-10s %9.3f %9.3f %12.3f %15.3f %14.3f" [$inst getName] $arrival $slew $inner \
      [expr {$arrival + $inner}] $core_mean]
  }
}

# ----------------------------------------------------------------------------
# SRAM clocking
# ----------------------------------------------------------------------------

# Flops around a macro are those that capture its outputs and those that
# launch into its inputs, with the logic between them.
set sram_rows {}
foreach name [dict get $expected_srams $level] {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [plain [$inst getName]] eq $name} {
      set macro $inst
      break
    }
  }
  if {$macro eq ""} {
    fail "SRAM $name not found"
    continue
  }
  set clock_pins {}
  set input_pins {}
  set output_pins {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [pin_of $iterm]
    if {[string match *CLK [$mterm getName]]} {
      lappend clock_pins $pin
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      lappend output_pins $pin
    } else {
      lappend input_pins $pin
    }
  }
  if {![llength $clock_pins]} {
    fail "SRAM $name has no connected clock pin"
    continue
  }
  set macro_arrivals [lmap pin $clock_pins {late_arrival $pin}]

  set around {}
  foreach pin [sta::get_fanout -from $output_pins -endpoints_only -flat] {
    lappend around [plain [get_full_name [$pin instance]]]
  }
  foreach pin [sta::get_fanin -to $input_pins -startpoints_only -flat] {
    lappend around [plain [get_full_name [$pin instance]]]
  }
  set around_arrivals {}
  foreach owner [lsort -unique $around] {
    if {[dict exists $flop_pins $owner]} {
      lappend around_arrivals [dict get $flop_pins $owner]
    }
  }
  if {![llength $around_arrivals]} {
    fail "SRAM $name: no flop found around it"
    continue
  }
  lappend sram_rows [list $name [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
    [llength $around_arrivals] [mean $around_arrivals] $clock_pins $input_pins]
}

puts ""
puts "SRAM clock pins against the flops around them (late, rising, ns)"
puts [format "%-26s %8s %8s %7s %10s %7s" macro "clk min" "clk max" flops "flop mean" lead]
foreach row $sram_rows {
  lassign $row name early late count flops
  puts [format "%-26s %8.3f %8.3f %7d %10.3f %7.3f" $name $early $late $count $flops [expr {$flops - $late}]]
}

# Read path from the macro clock, input hold into the macro pins
proc worst_path {side args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set entry [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
      set worst $entry
    }
  }
  return $worst
}

puts ""
puts "SRAM read (setup) and input hold paths (slack in ns)"
puts [format "%-26s %-5s %9s  %s" macro check slack "startpoint -> endpoint"]
foreach row $sram_rows {
  lassign $row name early late count flops clock_pins input_pins
  foreach {check side option pins} [list read max -from $clock_pins hold min -to $input_pins] {
    set worst [worst_path $side $option $pins]
    if {![llength $worst]} {
      puts [format "%-26s %-5s %9s  %s" $name $check none "no path"]
      fail "SRAM $name $check: no constrained path"
      continue
    }
    lassign $worst slack start end
    puts [format "%-26s %-5s %9.3f  %s -> %s" $name $check $slack $start $end]
    if {$slack < 0} {
      fail [format "SRAM %s %s slack %.3f ns" $name $check $slack]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------------

set gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_masters} {
    dict set gates [plain [$inst getName]] $inst
  }
}

proc enable_slack {inst} {
  set slack [get_property [pin_of [$inst findITerm GATE]] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

puts ""
puts "Clock gate enables (setup slack in ns)"
puts [format "%-46s %9s %9s" gate "GATE slack" "CLK arrival"]
foreach name [dict get $expected_gates $level] {
  if {![dict exists $gates $name]} {
    puts [format "%-46s %9s" $name missing]
    fail "clock gate $name not found"
    continue
  }
  set inst [dict get $gates $name]
  set slack [enable_slack $inst]
  set arrival [late_arrival [pin_of [$inst findITerm CLK]]]
  if {$slack eq ""} {
    puts [format "%-46s %9s %9.3f" $name none $arrival]
    fail "clock gate $name: enable not constrained"
    continue
  }
  puts [format "%-46s %9.3f %9.3f" $name $slack $arrival]
  if {$slack < 0} {
    fail [format "clock gate %s enable slack %.3f ns" $name $slack]
  }
}

# Gates that synthesis and the other units add, summed up
set others {}
foreach name [lsort [dict keys $gates]] {
  if {$name ni [dict get $expected_gates $level]} {
    lappend others $name
  }
}
set worst_other ""
set worst_name ""
foreach name $others {
  set slack [enable_slack [dict get $gates $name]]
  if {$slack eq ""} {
    fail "clock gate $name: enable not constrained"
  } elseif {$worst_other eq "" || $slack < $worst_other} {
    set worst_other $slack
    set worst_name $name
  }
}
if {$worst_other ne ""} {
  puts [format "%-46s %9.3f  worst of %d other gates" $worst_name $worst_other [llength $others]]
  if {$worst_other < 0} {
    fail [format "clock gate %s enable slack %.3f ns" $worst_name $worst_other]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures} {
  puts "clock_report: $level $corner FAILED ($failures)"
  exit 1
}
puts "clock_report: $level $corner passed"
exit 0
