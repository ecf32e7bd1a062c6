# ============================================================================
# power_parasitics.tcl -- placement parasitics of one level as SPEF
# ============================================================================

foreach name {POWER_LEVEL POWER_DB POWER_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER_ERROR $name not set"
    exit 1
  }
}
if {![file readable $::env(POWER_DB)]} {
  puts "POWER_ERROR missing $::env(POWER_DB)"
  exit 1
}

set level $::env(POWER_LEVEL)
set ::env(PD_CORNERS) typ
source [file dirname [info script]]/../flow/$level/setup.tcl

if {$level eq "dbf_top"} {
  read_views $corners $sram_masters $block_views
} else {
  read_views $corners $sram_masters
}
read_db $::env(POWER_DB)
read_sdc $sdc
source $::platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
puts "POWER_PARASITICS_DONE $level $::env(POWER_SPEF)"
