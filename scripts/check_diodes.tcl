# ============================================================================
# check_diodes.tcl -- every pin whose far side check_antennas cannot see has
# a diode on its net beside it
# ============================================================================

# Run as: CHECK_ODB=build/dbf_top/final.odb [CHECK_PARTITION=dbf_pair] \
#         openroad -no_init -exit scripts/check_diodes.tcl
# The pins and the rule are flow/lib/edge_diodes.tcl's. It fails on a pin
# with no diode on its net within the reach whose net holds fewer diodes
# than listed pins, and on a database that gives no such pin at all (a
# wrong file). It reports how far from its pin each pin's nearest diode
# stands.
set repo [file normalize [file dirname [info script]]/..]
source $repo/flow/lib/edge_diodes.tcl
if {[info exists ::env(CHECK_PARTITION)]} {
  set ::partition_master $::env(CHECK_PARTITION)
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "ERROR no database $::env(CHECK_ODB)"
  exit 2
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set pins [edge_diode_pins]
if {[llength $pins] == 0} {
  puts "ERROR [$block getName]: no SRAM, partition or port pin to check"
  exit 2
}
# The flow's own rule: a diode within the reach, or at least as many
# diodes on the net as it has listed pins
set missing [edge_diode_missing]
foreach pin $missing {
  lassign $pin kind object
  puts [format "FAIL  %s (net %s): %d diodes on the net, none within %.0f um" \
    [edge_diode_pin_name $kind $object] [[$object getNet] getName] \
    [llength [edge_diode_diodes [$object getNet]]] $::edge_diode_reach]
}

# How far each pin's nearest diode stands
set bins {10 25 50 100 200 400 inf}
set counts [dict create]
foreach bin $bins {
  dict set counts $bin 0
}
set worst 0.0
foreach pin $pins {
  lassign $pin kind object
  lassign [edge_diode_xy $kind $object] x y
  set best ""
  foreach diode [edge_diode_diodes [$object getNet]] {
    lassign $diode dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($unit)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  set worst [expr {max($worst, $best)}]
  foreach bin $bins {
    if {$bin eq "inf" || $best <= $bin} {
      dict incr counts $bin
      break
    }
  }
}
set line "[$block getName]: [llength $pins] pins, nearest diode within"
foreach bin [lrange $bins 0 end-1] {
  append line " ${bin} um: [dict get $counts $bin];"
}
puts [format "%s further: %d; worst %.1f um" $line [dict get $counts inf] $worst]
if {[llength $missing] > 0} {
  puts "FAIL  [$block getName]: [llength $missing] pins without their diode"
  exit 1
}
puts [format "PASS  %s: every pin has a diode within %.0f um or as many diodes on its net as listed pins" \
  [$block getName] $::edge_diode_reach]
