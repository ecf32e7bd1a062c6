# ============================================================================
# power_estimate.tcl -- workload power of one level from bench activity
# ============================================================================

# Inputs: POWER_BLOCK (dbf_pair or dbf_top), POWER_DB, POWER_SCOPES (VCD
# scopes of the level's instances), POWER_WORKLOADS, POWER_VCD_DIR.
set block  $::env(POWER_BLOCK)
set ::env(PD_CORNERS) typ
source [file dirname [info script]]/../flow/$block/setup.tcl

if {$block eq "dbf_top"} {
  read_views $corners $sram_masters $block_views
} else {
  read_views $corners $sram_masters
}
read_db $::env(POWER_DB)
timing_setup $sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# One report for each workload and instance
# ----------------------------------------------------------------------------

foreach workload $::env(POWER_WORKLOADS) {
  set vcd $::env(POWER_VCD_DIR)/$workload.vcd
  if {![file exists $vcd]} {
    puts "POWER_ERROR missing $vcd"
    exit 1
  }
  foreach scope $::env(POWER_SCOPES) {
    read_vcd -scope $scope $vcd
    sta::redirect_string_begin
    report_power
    set text [sta::redirect_string_end]
    puts $text

    # Group rows give internal, switching, leakage and total in watts
    set found {}
    foreach line [split $text "\n"] {
      if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set found $group $total
      }
    }
    foreach group {Total Macro} {
      if {![dict exists $found $group]} {
        puts "POWER_ERROR no $group row in the power report"
        exit 1
      }
    }
    set total_mw [expr {[dict get $found Total] * 1e3}]
    set macro_mw [expr {[dict get $found Macro] * 1e3}]
    puts [format "POWER %s %s %s total_mw %.4f macro_mw %.4f cells_mw %.4f" $block $workload $scope \
            $total_mw $macro_mw [expr {$total_mw - $macro_mw}]]
  }
}
