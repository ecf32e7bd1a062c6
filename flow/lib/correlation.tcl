# ============================================================================
# correlation.tcl -- global-route estimate against extracted timing
# ============================================================================

# Run as: PD_SETUP=flow/LEVEL/setup.tcl PD_STAGE=NAME PD_REPORT=FILE
#         openroad -no_init -exit flow/lib/correlation.tcl
# PD_LAYER_RC names another layer RC file to try in place of layer_rc.tcl.
source $::env(PD_SETUP)
set stage     $::env(PD_STAGE)
set report    [env_or PD_REPORT $out_dir/${stage}_correlation.rpt]
set layer_rc  [env_or PD_LAYER_RC [file dirname [info script]]/layer_rc.tcl]
set row_count [env_or PD_CORRELATION_ROWS 20]

foreach file [list $out_dir/$stage.odb $out_dir/${stage}_max.spef $out_dir/${stage}_min.spef $layer_rc] {
  if {![file readable $file]} {
    utl::error FLW 300 "correlation: $file not readable"
  }
}

read_views $corners $sram_masters [expr {[info exists block_views] ? $block_views : {}}]
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
timing_setup $sdc
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc scene_summary {corner kind} {
  set scene [sta::find_scene $corner]
  return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]] \
               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $kind]]]
}

proc endpoint_slack {pin corner kind} {
  set ends [find_timing_paths -to $pin -scenes $corner -path_delay $kind -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 301 "correlation: no $kind path to [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc worst_endpoints {corner kind count} {
  set ends {}
  foreach path_end [find_timing_paths -scenes $corner -path_delay $kind -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [sta::time_sta_ui [$path_end slack]] [$path_end pin]]
  }
  set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
  if {[llength $ends] < $count} {
    utl::error FLW 302 "correlation: [llength $ends] $kind endpoints at $corner, $count wanted"
  }
  return [lmap entry $ends {lindex $entry 1}]
}

# Drivers without parasitics fall back to the wire-load model unseen, so an
# estimate must leave no more of them than the extraction does.
proc unannotated_drivers {} {
  set file [file join [file dirname $::report] annotation.tmp]
  report_parasitic_annotation > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  file delete $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    utl::error FLW 303 "correlation: annotation report not understood: $text"
  }
  return $count
}

# ----------------------------------------------------------------------------
# Maximum and minimum RC extraction
# ----------------------------------------------------------------------------

read_spef -corner slow $out_dir/${stage}_max.spef
read_spef -corner fast $out_dir/${stage}_min.spef

set setup_ends [worst_endpoints slow max $row_count]
set hold_ends  [worst_endpoints fast min $row_count]
set sources {extracted platform layer_rc}
set summary [dict create]
set slacks  [dict create]

proc record {source} {
  upvar setup_ends setup_ends hold_ends hold_ends summary summary slacks slacks
  dict set summary $source [concat [scene_summary slow max] [scene_summary fast min] [unannotated_drivers]]
  foreach pin $setup_ends {
    dict set slacks $source setup [get_full_name $pin] [endpoint_slack $pin slow max]
  }
  foreach pin $hold_ends {
    dict set slacks $source hold [get_full_name $pin] [endpoint_slack $pin fast min]
  }
}
record extracted

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The route stage's layer adjustments of each level: 0.1 on Metal2 and
# Metal3 at the top, 0.3 in the partition.
set lower_adjustment [env_or PD_LOWER_ADJUSTMENT [expr {$max_routing_layer eq "TopMetal1" ? 0.1 : 0.3}]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 $lower_adjustment
set_global_routing_layer_adjustment Metal3 $lower_adjustment
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.1
if {$max_routing_layer eq "TopMetal1"} {
  set_global_routing_layer_adjustment TopMetal1 0.25
}

# The global router leaves nets with wires alone, so the detailed routes
# of this session's copy go first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
record platform

source $layer_rc
estimate_parasitics -global_routing
record layer_rc

set baseline [lindex [dict get $summary extracted] 4]
foreach source {platform layer_rc} {
  if {[lindex [dict get $summary $source] 4] > $baseline} {
    utl::error FLW 304 "correlation: $source leaves [lindex [dict get $summary $source] 4] drivers unannotated, extraction $baseline"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set stream [open $report w]
puts $stream "correlation of $design $stage: global-route estimate with the platform's RC and with [file tail $layer_rc], against extraction"
puts $stream ""
puts $stream "setup at the slow corner (maximum RC), hold at the fast corner (minimum RC), in ns"
puts $stream [format "%-10s %9s %9s %9s %9s %11s" source "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated]
foreach source $sources {
  puts $stream [format "%-10s %9.3f %9.2f %9.3f %9.2f %11d" $source {*}[dict get $summary $source]]
}
foreach {check label} {setup "setup, slow corner" hold "hold, fast corner"} {
  puts $stream ""
  puts $stream "$row_count worst endpoints of the extraction, $label, slack in ns"
  puts $stream [format "%-64s %9s %9s %9s" endpoint platform layer_rc extracted]
  set ends [expr {$check eq "setup" ? $setup_ends : $hold_ends}]
  foreach pin $ends {
    set name [get_full_name $pin]
    puts $stream [format "%-64s %9.3f %9.3f %9.3f" $name \
      [dict get $slacks platform $check $name] [dict get $slacks layer_rc $check $name] \
      [dict get $slacks extracted $check $name]]
  }
}
close $stream
puts "correlation: report in $report"
