# ============================================================================
# power_estimate.tcl -- workload power of the linked block
# ============================================================================

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER_ERROR $name not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "POWER_ERROR missing $path"
    exit 1
  }
  return $path
}

set repo_dir  [file normalize [file dirname [info script]]/..]
set workload  [need POWER_WORKLOAD]
set activity  [need_file [need POWER_ACTIVITY]]
set report    [need POWER_REPORT]
set pair_netlist [need_file [need POWER_PAIR_NETLIST]]
set top_netlist  [need_file [need POWER_TOP_NETLIST]]
set scope     dbf_tb/dut
set pairs     {u_pair0 u_pair1 u_pair2 u_pair3}

# ----------------------------------------------------------------------------
# Typical corner views
# ----------------------------------------------------------------------------

set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty [need_file $cell_lib]
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [need_file $sram_lib_dir/${master}_typ_1p20V_25C.lib]
}

# ----------------------------------------------------------------------------
# Netlists, constraints and parasitics
# ----------------------------------------------------------------------------

read_verilog $pair_netlist
read_verilog $top_netlist
link_design dbf_top

# Both clock trees exist from 4_cts on, so the clocks are propagated there.
set ::clock_tree_built [expr {[info exists ::env(POWER_PROPAGATED)] && $::env(POWER_PROPAGATED)}]
read_sdc $repo_dir/constraints/dbf_top/func.sdc

set parasitics none
if {[info exists ::env(POWER_PAIR_SPEF)] && $::env(POWER_PAIR_SPEF) ne ""} {
  foreach pair $pairs {
    read_spef -path $pair [need_file $::env(POWER_PAIR_SPEF)]
  }
  read_spef [need_file [need POWER_TOP_SPEF]]
  set parasitics spef
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

if {[string match *.saif $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

# Pins counted by origin, in the report's own words
set annotated 0
set total_pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr total_pins $count
    if {$origin in {saif vcd}} {
      incr annotated $count
    }
  }
}
if {$total_pins == 0} {
  puts "POWER_ERROR no pin counts in the annotation report"
  exit 1
}

# ----------------------------------------------------------------------------
# Design report
# ----------------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text

set out [open $report w]
puts $out [format "workload %s activity %s parasitics %s" $workload [file tail $activity] $parasitics]
puts $out [format "netlists %s %s" $::env(POWER_PAIR_NETLIST) $::env(POWER_TOP_NETLIST)]
puts $out [format "annotation %d %d" $annotated $total_pins]
set groups {}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts $out "group $group $internal $switching $leakage $total"
    lappend groups $group
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {$group ni $groups} {
    puts "POWER_ERROR no $group row in the power report"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Every leaf instance, for the breakdown by unit
# ----------------------------------------------------------------------------

# Cells that drive a clock net are marked, so that the tree counts apart
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set cell [get_property [get_property $inst liberty_cell] name]
  set kind data
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set kind clock
    }
  }
  puts $out [format "instance %s %s %s %.6e %.6e %.6e" [get_full_name $inst] $cell $kind \
               $internal $switching $leakage]
}
close $out
puts "POWER_DONE $workload $report"
