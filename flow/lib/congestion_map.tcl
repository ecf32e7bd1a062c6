# ============================================================================
# congestion_map.tcl -- global-route demand per gcell and bank crossings
# ============================================================================

# Run as: PD_MAP_DB=... PD_MAP_OUT=... openroad -no_init -exit congestion_map.tcl
read_db $::env(PD_MAP_DB)
set out $::env(PD_MAP_OUT)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Demand per gcell
# ----------------------------------------------------------------------------

# Each guide adds one track of demand to every gcell it covers on its layer
set cell [expr {[$block getDefUnits] * 7.2}]
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer eq "Metal1"} {
      continue
    }
    set box [$guide getBox]
    set x0 [expr {int([$box xMin] / $cell)}]
    set x1 [expr {int(([$box xMax] - 1) / $cell)}]
    set y0 [expr {int([$box yMin] / $cell)}]
    set y1 [expr {int(([$box yMax] - 1) / $cell)}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        dict incr demand "$x $y $layer"
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  utl::error FLW 240 "congestion map: no global-route guides in $::env(PD_MAP_DB)"
}

# Tracks of each layer through one gcell, from the tracks the floorplan made
set capacity [dict create]
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set direction [[$tech findLayer $layer] getDirection]
  set pitch [expr {$direction eq "VERTICAL" ? [lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]
                                           : [lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  dict set capacity $layer [expr {double($cell) / $pitch}]
}

set stream [open $out/demand.csv w]
puts $stream "x_um,y_um,layer,demand,capacity"
dict for {key count} $demand {
  lassign $key x y layer
  puts $stream [format "%.1f,%.1f,%s,%d,%.1f" [expr {$x * 7.2}] [expr {$y * 7.2}] $layer $count \
    [dict get $capacity $layer]]
}
close $stream

# ----------------------------------------------------------------------------
# Nets over each bank
# ----------------------------------------------------------------------------

# A net crosses a bank where one of its guides reaches more than a gcell
# into the bank's outline
set stream [open $out/banks.txt w]
set die [$block getDieArea]
puts $stream [format "die %.2f %.2f" [expr {[$die xMax] / double([$block getDefUnits])}] \
  [expr {[$die yMax] / double([$block getDefUnits])}]]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P* [[$inst getMaster] getName]]} {
    continue
  }
  set bank [$inst getBBox]
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMax] > [$bank xMin] + $cell && [$box xMin] < [$bank xMax] - $cell &&
          [$box yMax] > [$bank yMin] + $cell && [$box yMin] < [$bank yMax] - $cell} {
        dict incr crossing [[$guide getLayer] getName]
        dict set nets_over [$net getName] 1
      }
    }
  }
  set names [expr {[info exists nets_over] ? [dict size $nets_over] : 0}]
  unset -nocomplain nets_over
  puts $stream [format "bank %s %.2f %.2f %.2f %.2f nets %d guides %s" [$inst getName] \
    [expr {[$bank xMin] / 1000.0}] [expr {[$bank yMin] / 1000.0}] [expr {[$bank xMax] / 1000.0}] \
    [expr {[$bank yMax] / 1000.0}] $names $crossing]
}
close $stream
puts "congestion map: $guides guides, [dict size $demand] gcell layers, written to $out"
