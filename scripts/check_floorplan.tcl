# ============================================================================
# check_floorplan.tcl -- placed database against floorplan and scan targets
# ============================================================================

# Run as: CHECK_BLOCK=dbf_pair CHECK_ODB=build/dbf_pair/3_place.odb \
#         openroad -no_init -exit scripts/check_floorplan.tcl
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
  exit 2
}

proc number {name} {
  upvar #0 $name value
  if {![info exists value] || ![string is double -strict $value]} {
    abort "setting $name is missing or not a number"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_BLOCK)]} {
  abort "CHECK_BLOCK is not set"
}
set block_name $::env(CHECK_BLOCK)
set setup $repo/flow/$block_name/setup.tcl
set limits $repo/signoff/$block_name.limits.toml
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$repo/build/$block_name/3_place.odb"}]

foreach path [list $setup $limits $odb] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

if {[catch {source $setup} message]} {
  abort "settings: $message"
}

# Routing layers from the limits file
set limit_layers [dict create]
set handle [open $limits]
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
    dict set limit_layers $key $value
  }
}
close $handle
foreach key {top_layer top_supply_layer} {
  if {![dict exists $limit_layers $key]} {
    abort "$limits has no routing $key"
  }
}

if {[catch {read_db $odb} message]} {
  abort "cannot load $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
  abort "$odb does not hold $design"
}
set tech [[$block getDataBase] getTech]
set scale [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::scale}]
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    abort "unknown layer $name"
  }
  return [$layer getRoutingLevel]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

set unplaced 0
set plain_flops {}
set scan_flops 0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {[regexp $::flop_pattern [$master getName]]} {
    lappend plain_flops [$inst getName]
  } elseif {[regexp $::scan_pattern [$master getName]]} {
    incr scan_flops
  }
}
expect {$unplaced == 0} "every instance placed ($unplaced unplaced)"

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
expect {$floating == 0} "every supply pin on a net ($floating unconnected)"
expect {[llength $plain_flops] == 0 && $scan_flops > 0} \
  "every flop a scan flop ($scan_flops scan, [llength $plain_flops] plain[expr {[llength $plain_flops] ? ", first [lindex $plain_flops 0]" : ""}])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

expect {$max_routing_layer eq [dict get $limit_layers top_layer]} \
  "top signal layer $max_routing_layer, limit [dict get $limit_layers top_layer]"
expect {$supply_pin_layer eq [dict get $limit_layers top_supply_layer]} \
  "supply pin layer $supply_pin_layer, limit [dict get $limit_layers top_supply_layer]"
expect {[layer_level $min_routing_layer] < [layer_level $max_routing_layer]} \
  "signal layers $min_routing_layer to $max_routing_layer"

set top_level [layer_level $max_routing_layer]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
expect {$high_wires == 0} "no signal wire above $max_routing_layer ($high_wires)"

# Port bits: side, position along the edge and layer
proc pin_side {box} {
  set die $::die
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  return inside
}

set signal_pins {}
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set entry [list [$bterm getName] [pin_side $box] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
      if {$type in {POWER GROUND}} {
        dict lappend supply_pins [$bterm getName] $entry
      } else {
        lappend signal_pins $entry
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "port [$bterm getName] has no pin shape"
  }
}

set high_pins 0
foreach entry $signal_pins {
  if {[layer_level [lindex $entry 4]] > $top_level} {
    incr high_pins
  }
}
expect {$high_pins == 0} "no port pin above $max_routing_layer ($high_pins)"

foreach net {VDD VSS} {
  set layers {}
  if {[dict exists $supply_pins $net]} {
    foreach entry [dict get $supply_pins $net] {
      lappend layers [lindex $entry 4]
    }
  }
  expect {[llength $layers] > 0 && [lsort -unique $layers] eq [list $supply_pin_layer]} \
    "$net pins on $supply_pin_layer ([llength $layers] shapes on [lsort -unique $layers])"
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

proc keep_out_violations {macro halo_x halo_y} {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $::scale)}]
  set y0 [expr {[$box yMin] - round($halo_y * $::scale)}]
  set x1 [expr {[$box xMax] + round($halo_x * $::scale)}]
  set y1 [expr {[$box yMax] + round($halo_y * $::scale)}]
  set count 0
  foreach inst $::cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr count
    }
  }
  return $count
}

proc check_orientation {inst expected} {
  set orient [$inst getOrient]
  expect {$orient in {R0 MX MY R180} && $orient eq $expected} \
    "[$inst getName] in $orient, expected $expected"
}

# Side of an SRAM that holds its pins, after orientation
proc sram_pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MY  { return south }
    MX - R180 { return north }
    default  { return turned }
  }
}

proc macros_by_master {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

if {$design eq "dbf_pair"} {
  foreach name {utilization routing_growth aspect_ratio halo_x halo_y weight_band fft_band_min pin_pitch} {
    number $name
  }

  set core_width  [um [$core dx]]
  set core_height [um [$core dy]]
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  }
  set std_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match *decap* [$master getName]]} {
      continue
    }
    set std_area [expr {$std_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # The placed design stands below the routed target by the growth that the
  # tree, scan and later repairs bring.
  set measured [expr {$std_area / ($core_width * $core_height - $macro_area)}]
  set placed_target [expr {$utilization / $routing_growth}]
  expect {abs($measured - $placed_target) <= 0.015} \
    [format "utilization %.1f%%, placed target %.1f%% +-1.5 (%.1f%% routed)" [expr {100 * $measured}] \
      [expr {100 * $placed_target}] [expr {100 * $utilization}]]
  expect {abs($core_width / $core_height - $aspect_ratio) <= 0.02} \
    [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

  # Column against the west edge, north to south as listed
  set stack {}
  foreach {token master orient} $macro_stack {
    set found {}
    foreach inst [macros_by_master $master] {
      if {[lsearch -exact [split [$inst getName] /] $token] >= 0} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "$master under $token: [llength $found] instances"
      continue
    }
    set inst [lindex $found 0]
    lappend stack $inst
    check_orientation $inst $orient
    set west [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
    expect {abs($west) < 0.5} [format "%s against the west core edge (%.2f um)" [$inst getName] $west]
    set count [keep_out_violations $inst $halo_x $halo_y]
    expect {$count == 0} "keep-out of [$inst getName] clear ($count cells inside)"
  }
  expect {[llength $macros] == [llength $stack]} "[llength $macros] macros, [llength $stack] in the column"

  set previous ""
  foreach inst $stack {
    if {$previous ne ""} {
      expect {[[$inst getBBox] yMax] <= [[$previous getBBox] yMin]} \
        "[$inst getName] south of [$previous getName]"
    }
    set previous $inst
  }

  # Every pin edge faces a band of logic, never the core edge
  foreach inst $stack {
    set box [$inst getBBox]
    if {[sram_pin_side $inst] eq "south"} {
      set room [um [expr {[$box yMin] - [$core yMin]}]]
      foreach other $stack {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin]} {
          set room [expr {min($room, [um [expr {[$box yMin] - [$other_box yMax]}]])}]
        }
      }
    } else {
      set room [um [expr {[$core yMax] - [$box yMax]}]]
      foreach other $stack {
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax]} {
          set room [expr {min($room, [um [expr {[$other_box yMin] - [$box yMax]}]])}]
        }
      }
    }
    expect {$room >= $weight_band - 5.0} \
      [format "%s pins face %s onto %.1f um of logic" [$inst getName] [sram_pin_side $inst] $room]
  }
  if {[llength $stack] == 3} {
    lassign $stack wram bank1 bank0
    set weight [um [expr {[[$wram getBBox] yMin] - [[$bank1 getBBox] yMax]}]]
    set fft [um [expr {[[$bank1 getBBox] yMin] - [[$bank0 getBBox] yMax]}]]
    expect {abs($weight - $weight_band) <= 5.0} [format "weight band %.1f um, setting %.1f" $weight $weight_band]
    expect {$fft >= $fft_band_min} [format "FFT band %.1f um, at least %.1f" $fft $fft_band_min]
  }

  # Ports on the port edge, at the end named, one run per group
  set off_edge {}
  set wrong_end 0
  foreach entry $signal_pins {
    lassign $entry name side x y
    if {$side ne $port_edge} {
      lappend off_edge $name
    }
    if {($port_end eq "north" && $y < $die_center_y) || ($port_end eq "south" && $y > $die_center_y)} {
      incr wrong_end
    }
  }
  expect {[llength $off_edge] == 0} \
    "[llength $signal_pins] port pins on the $port_edge edge ([llength $off_edge] elsewhere[expr {[llength $off_edge] ? ", first [lindex $off_edge 0]" : ""}])"
  expect {$wrong_end == 0} "port pins in the $port_end half of the edge ($wrong_end outside)"

  set runs {}
  set last ""
  foreach entry [lsort -real -index 3 $signal_pins] {
    set group [lindex $entry 0]
    foreach prefix $pin_order {
      if {[string match $prefix* $group]} {
        set group $prefix
        break
      }
    }
    if {$group ne $last} {
      lappend runs $group
      set last $group
    }
  }
  expect {[llength $runs] == [llength [lsort -unique $runs]]} "port groups contiguous ([join $runs { }])"
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$design eq "dbf_top"} {
  foreach name {ring_margin channel_height channel_limit engine_band halo_x halo_y} {
    number $name
  }

  set partitions [macros_by_master $partition_master]
  expect {[llength $partitions] == [llength $partition_slots] / 3} \
    "[llength $partitions] partitions, [expr {[llength $partition_slots] / 3}] slots"

  set die_center_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  set by_slot [dict create]
  foreach inst $partitions {column row orient} $partition_slots {
    if {$inst eq ""} {
      break
    }
    dict set by_slot $column $row $inst
    check_orientation $inst $orient
    set box [$inst getBBox]
    set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    expect {($column eq "left") == ($center_x < $die_center_x) && ($row eq "lower") == ($center_y < $die_center_y)} \
      "[$inst getName] in the $row $column slot"

    # Its ports on the edge toward the spine, in the half toward the centre line
    set facing 0
    set central 0
    set total 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      incr total
      set pin [$iterm getBBox]
      set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      if {($column eq "left" && abs($x - [um [$box xMax]]) < 1.0) || ($column eq "right" && abs($x - [um [$box xMin]]) < 1.0)} {
        incr facing
      }
      if {abs($y - $die_center_y) < [um [$box getDY]] / 2.0 + $channel_limit} {
        incr central
      }
    }
    expect {$total > 0 && $facing == $total} "[$inst getName] ports face the spine ($facing of $total)"
    expect {$central == $total} "[$inst getName] ports toward the centre line ($central of $total)"

    set margin_x [expr {$column eq "left" ? [um [expr {[$box xMin] - [$die xMin]}]] : [um [expr {[$die xMax] - [$box xMax]}]]}]
    set margin_y [expr {$row eq "lower" ? [um [expr {[$box yMin] - [$die yMin]}]] : [um [expr {[$die yMax] - [$box yMax]}]]}]
    expect {abs($margin_x - $ring_margin) <= 5.0 && abs($margin_y - $ring_margin) <= 5.0} \
      [format "%s ring margin %.1f and %.1f um" [$inst getName] $margin_x $margin_y]
  }

  foreach column {left right} {
    if {[dict exists $by_slot $column lower] && [dict exists $by_slot $column upper]} {
      set upper_box [[dict get $by_slot $column upper] getBBox]
      set lower_box [[dict get $by_slot $column lower] getBBox]
      set gap [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
      expect {$gap > 0 && $gap <= $channel_limit} [format "%s channel %.1f um, at most %.1f" $column $gap $channel_limit]
    }
  }

  # Beam banks in the spine, pin edges of each pair facing the engine between
  set spine_x0 -1e9
  set spine_x1 1e9
  if {[dict exists $by_slot left lower] && [dict exists $by_slot right lower]} {
    set spine_x0 [um [[[dict get $by_slot left lower] getBBox] xMax]]
    set spine_x1 [um [[[dict get $by_slot right lower] getBBox] xMin]]
  }
  set banks [macros_by_master $bank_master]
  expect {[llength $banks] == 4} "[llength $banks] beam banks"
  set upper {}
  set lower {}
  foreach inst $banks {
    set box [$inst getBBox]
    expect {[um [$box xMin]] >= $spine_x0 && [um [$box xMax]] <= $spine_x1} "[$inst getName] inside the spine"
    expect {[$inst getOrient] in {R0 MX MY R180}} "[$inst getName] in [$inst getOrient]"
    set count [keep_out_violations $inst $halo_x $halo_y]
    expect {$count == 0} "keep-out of [$inst getName] clear ($count cells inside)"
    if {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $die_center_y} {
      lappend upper $inst
    } else {
      lappend lower $inst
    }
  }
  foreach half {upper lower} {
    set pair [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [set $half]]
    expect {[llength $pair] == 2} "[llength $pair] banks in the $half half"
    if {[llength $pair] == 2} {
      lassign $pair high low
      expect {[sram_pin_side $high] eq "south" && [sram_pin_side $low] eq "north"} \
        "$half pair pins face the engine ([$high getName] [sram_pin_side $high], [$low getName] [sram_pin_side $low])"
      set band [um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
      expect {abs($band - $engine_band) <= 5.0} [format "%s engine band %.1f um" $half $band]
    }
  }

  # Port sides
  set misplaced {}
  foreach entry $signal_pins {
    lassign $entry name side
    set expected $default_pin_side
    foreach {prefix edge} $pin_sides {
      if {[string match $prefix* $name]} {
        set expected $edge
        break
      }
    }
    if {$side ne $expected} {
      lappend misplaced "$name on $side"
    }
  }
  expect {[llength $misplaced] == 0} \
    "[llength $signal_pins] port pins on their sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}])"

  # Supply taps, three north and three south a rail
  foreach net {VDD VSS} {
    set north 0
    set south 0
    if {[dict exists $supply_pins $net]} {
      foreach entry [dict get $supply_pins $net] {
        if {[lindex $entry 3] > $die_center_y} {
          incr north
        } else {
          incr south
        }
      }
    }
    expect {$north == $taps_per_edge && $south == $taps_per_edge} \
      "$net taps $north north and $south south, $taps_per_edge each"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $design FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $design passed"
exit 0
