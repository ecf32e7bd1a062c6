# ============================================================================
# outline_report.tcl -- outlines, utilization and channels of both levels
# ============================================================================

# Run as: [OUTLINE_PAIR_ODB=...] [OUTLINE_TOP_ODB=...] openroad -no_init -exit scripts/outline_report.tcl
set repo [file normalize [file dirname [info script]]/..]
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
  puts "outline_report: no result"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------

# Floorplan section of the specification: 56% utilization in each routed
# partition, a 1.3:1 partition and plain channels of at most 25 um. The
# tolerances on the first two are this script's.
set utilization_target    0.56
set utilization_tolerance 0.015
set aspect_target         1.3
set aspect_tolerance      0.02
set channel_limit         25.0

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

set pair_odb [setting OUTLINE_PAIR_ODB $repo/build/dbf_pair/final.odb]
set top_odb  [setting OUTLINE_TOP_ODB  $repo/build/dbf_top/final.odb]
foreach path [list $pair_odb $top_odb] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

proc load_block {path expected} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    abort "cannot load $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL" || [[$chip getBlock] getName] ne $expected} {
    abort "$path does not hold $expected"
  }
  return [$chip getBlock]
}

set pair_block [load_block $pair_odb dbf_pair]
set top_block  [load_block $top_odb  dbf_top]

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc overlap {first second} {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  return [list [expr {max($a0, $c0)}] [expr {max($b0, $d0)}] [expr {min($a1, $c1)}] [expr {min($b1, $d1)}]]
}

proc size_text {box} {
  lassign $box x0 y0 x1 y1
  return [format "%.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# Standard-cell area as the flow counts it (fill and decap cells excluded),
# macro area, and keep-out area. Keep-outs are the placement blockages that
# the floorplan puts around the macros, clipped to the core, less the macros.
proc areas {block} {
  set core [box_um $block [$block getCoreArea]]
  set cells 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros [box_um $block [$inst getBBox]]
      continue
    }
    if {[$master isFiller] || [string match *decap* [$master getName]]} {
      continue
    }
    set cells [expr {$cells + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  set macro_area 0.0
  foreach box $macros {
    set macro_area [expr {$macro_area + [box_area [overlap $box $core]]}]
  }
  set keep_out 0.0
  foreach blockage [$block getBlockages] {
    set box [overlap [box_um $block [$blockage getBBox]] $core]
    set inside 0.0
    foreach macro $macros {
      set inside [expr {$inside + [box_area [overlap $macro $box]]}]
    }
    set keep_out [expr {$keep_out + max(0.0, [box_area $box] - $inside)}]
  }
  return [list [box_area $core] $cells $macro_area $keep_out]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

set pair_die  [box_um $pair_block [$pair_block getDieArea]]
set pair_core [box_um $pair_block [$pair_block getCoreArea]]
lassign [areas $pair_block] core_area cell_area macro_area keep_out
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
set utilization_keep_out [expr {$cell_area / ($core_area - $macro_area - $keep_out)}]
lassign $pair_core x0 y0 x1 y1
set core_aspect [expr {($x1 - $x0) / ($y1 - $y0)}]
lassign $pair_die x0 y0 x1 y1
set die_aspect [expr {($x1 - $x0) / ($y1 - $y0)}]

puts "Partition $pair_odb"
puts [format "  %-34s %s" die [size_text $pair_die]]
puts [format "  %-34s %s, at (%.2f, %.2f)" core [size_text $pair_core] {*}[lrange $pair_core 0 1]]
puts [format "  %-34s %12.0f um2" "core area" $core_area]
puts [format "  %-34s %12.0f um2" "macro area" $macro_area]
puts [format "  %-34s %12.0f um2" "keep-out area" $keep_out]
puts [format "  %-34s %12.0f um2" "standard-cell area" $cell_area]
puts [format "  %-34s %12.1f %%" "utilization, core less macros" [expr {100 * $utilization}]]
puts [format "  %-34s %12.1f %%" "utilization, also less keep-outs" [expr {100 * $utilization_keep_out}]]
puts [format "  %-34s %12.3f (die %.3f)" "aspect ratio, core" $core_aspect $die_aspect]

expect {abs($utilization - $utilization_target) <= $utilization_tolerance} \
  [format "partition utilization %.1f%%, specification %.0f%% +-%.1f (core less macros)" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
expect {abs($core_aspect - $aspect_target) <= $aspect_tolerance} \
  [format "partition aspect ratio %.3f, specification %.1f +-%.2f" $core_aspect $aspect_target $aspect_tolerance]

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

set top_die  [box_um $top_block [$top_block getDieArea]]
set top_core [box_um $top_block [$top_block getCoreArea]]
lassign [areas $top_block] core_area cell_area macro_area keep_out
set top_utilization [expr {$cell_area / ($core_area - $macro_area)}]
set top_utilization_keep_out [expr {$cell_area / ($core_area - $macro_area - $keep_out)}]

puts ""
puts "Top $top_odb"
puts [format "  %-34s %s" die [size_text $top_die]]
puts [format "  %-34s %s, at (%.2f, %.2f)" core [size_text $top_core] {*}[lrange $top_core 0 1]]
puts [format "  %-34s %12.0f um2" "core area" $core_area]
puts [format "  %-34s %12.0f um2" "macro and partition area" $macro_area]
puts [format "  %-34s %12.0f um2" "keep-out area" $keep_out]
puts [format "  %-34s %12.0f um2" "standard-cell area" $cell_area]
puts [format "  %-34s %12.1f %%" "utilization, core less macros" [expr {100 * $top_utilization}]]
puts [format "  %-34s %12.1f %%" "utilization, also less keep-outs" [expr {100 * $top_utilization_keep_out}]]

# Partition instances, and the outline that the top's view of them carries
set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "dbf_pair"} {
    lappend partitions [list [$inst getName] [box_um $top_block [$inst getBBox]] [$inst getOrient]]
  }
}
set partitions [lsort -index 0 $partitions]
expect {[llength $partitions] == 4} "[llength $partitions] partition instances in the top, 4 expected"
if {![llength $partitions]} {
  puts "outline_report: FAILED ($failures)"
  exit 1
}

lassign $pair_die x0 y0 x1 y1
set pair_width  [expr {$x1 - $x0}]
set pair_height [expr {$y1 - $y0}]
set die_center_x [expr {([lindex $top_die 0] + [lindex $top_die 2]) / 2}]

puts ""
puts "Partition instances in the top (um)"
puts [format "  %-9s %-5s %9s %9s %9s %9s %9s %9s" instance orient x0 y0 x1 y1 width height]
set columns [dict create left {} right {}]
foreach entry $partitions {
  lassign $entry name box orient
  lassign $box x0 y0 x1 y1
  puts [format "  %-9s %-5s %9.2f %9.2f %9.2f %9.2f %9.2f %9.2f" $name $orient $x0 $y0 $x1 $y1 \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  # The view placed in the top must have the partition's own outline
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  expect {abs($width - $pair_width) < 0.01 && abs($height - $pair_height) < 0.01} \
    [format "%s outline %.2f x %.2f um against the partition die %.2f x %.2f um" $name $width $height $pair_width $pair_height]
  dict lappend columns [expr {($x0 + $x1) / 2 < $die_center_x ? "left" : "right"}] $box
}

# Channels between the upper and lower partition of each column
puts ""
foreach column {left right} {
  set boxes [lsort -real -index 1 [dict get $columns $column]]
  if {[llength $boxes] != 2} {
    fail "$column column holds [llength $boxes] partitions, 2 expected"
    continue
  }
  lassign $boxes lower upper
  set channel [expr {[lindex $upper 1] - [lindex $lower 3]}]
  expect {$channel > 0 && $channel <= $channel_limit} \
    [format "%s channel %.2f um, at most %.1f um" $column $channel $channel_limit]
}

# Spine and ring, for the record
set left  [dict get $columns left]
set right [dict get $columns right]
if {[llength $left] && [llength $right]} {
  set spine [expr {[tcl::mathfunc::min {*}[lmap box $right {lindex $box 0}]] - [tcl::mathfunc::max {*}[lmap box $left {lindex $box 2}]]}]
  puts [format "      spine %.2f um between the partition columns" $spine]
}
set margins {}
foreach entry $partitions {
  lassign [lindex $entry 1] x0 y0 x1 y1
  lassign $top_die d0 e0 d1 e1
  lappend margins [expr {min($x0 - $d0, $d1 - $x1)}] [expr {min($y0 - $e0, $e1 - $y1)}]
}
puts [format "      ring margin %.2f to %.2f um from partitions to the die edge" \
  [tcl::mathfunc::min {*}$margins] [tcl::mathfunc::max {*}$margins]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures} {
  puts "outline_report: FAILED ($failures)"
  exit 1
}
puts "outline_report: passed"
exit 0
