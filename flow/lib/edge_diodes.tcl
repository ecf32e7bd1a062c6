# ============================================================================
# edge_diodes.tcl -- a diode beside each pin whose far side check_antennas
# cannot see
# ============================================================================

# check_antennas reads the SRAMs' LEF and the partition's abstract, and
# neither carries antenna values. It does not count the gates behind a
# partition's input, nor an SRAM's own wire (up to 41% of the ratio), nor
# the wire outside a level's input port. A diode joined to such a pin by its
# own low metal protects the gates whatever the route above. A repair that
# buffers a net can leave a diode on the far side of its new buffer, so
# every stage that adds cells calls edge_diodes_add again, and each level's
# last stage leaves no such pin without a diode on its own net.
#
# Pins that get a diode:
#   * each input pin of an SRAM or a hardened partition;
#   * each cell input that a partition's output drives;
#   * each input port of the level, since the level is itself a hardened
#     block to the level above.
# Supply nets are left out. Clock nets are not: an SRAM's or a partition's
# clock input has gates and wire behind it as any other input has.

set ::edge_diode_master_name sg13g2_antennanp
# A pin has its diode when a diode on its net has its centre within this
# many microns of the pin (Manhattan), or, failing that, when its net holds
# at least as many diodes as it has listed pins. Each diode is put on its
# pin and legalised there; where the rows beside a pin are full (the top's
# south ports under the lower beam bank, the partition's port edge and the
# rows under the SRAMs' pin edges), legalisation moves it further, and a
# new diode for the same pin would land as far. A net that a repair buffer
# split keeps its diodes on one side, and the other side's pins then have
# none: those get a diode again. scripts/check_diodes.tcl reports how far
# from its pin each level's nearest diodes stand.
set ::edge_diode_reach 25.0

proc edge_diode_is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::edge_diode_master_name}]
}

proc edge_diode_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

# Cell inputs on a net, macros and diodes left out
proc edge_diode_cell_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [edge_diode_is_diode $inst]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# Every pin that needs a diode beside it, as a list of {kind object} pairs:
# kind is iterm or bterm.
proc edge_diode_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    # A partition is a block with cells of its own; an SRAM's outputs are
    # driven inside it and need nothing outside.
    set partition [expr {[info exists ::partition_master] && [$master getName] eq $::partition_master}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![edge_diode_signal $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [list iterm $iterm]
      } elseif {$partition && [$iterm isOutputSignal]} {
        foreach load [edge_diode_cell_loads $net] {
          lappend pins [list iterm $load]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || ![edge_diode_signal $net]} {
      continue
    }
    lappend pins [list bterm $bterm]
  }
  # One entry per pin: a cell that two partition outputs drive is listed once
  return [lsort -unique $pins]
}

# Position of a pin in database units
proc edge_diode_xy {kind object} {
  if {$kind eq "iterm"} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$object getInst] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc edge_diode_net {kind object} {
  return [$object getNet]
}

# The diodes on a net, with their centres
proc edge_diode_diodes {net} {
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[edge_diode_is_diode $inst]} {
      set box [$inst getBBox]
      lappend diodes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $diodes
}

# Pins without their diode (see edge_diode_reach), as {kind object x y}
proc edge_diode_missing {} {
  set reach [expr {round($::edge_diode_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set pins [edge_diode_pins]
  set listed [dict create]
  foreach pin $pins {
    dict incr listed [[lindex $pin 1] getNet]
  }
  set missing {}
  foreach pin $pins {
    lassign $pin kind object
    lassign [edge_diode_xy $kind $object] x y
    set net [edge_diode_net $kind $object]
    set diodes [edge_diode_diodes $net]
    set near 0
    foreach diode $diodes {
      lassign $diode dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near && [llength $diodes] < [dict get $listed $net]} {
      lappend missing [list $kind $object $x $y]
    }
  }
  return $missing
}

proc edge_diode_pin_name {kind object} {
  if {$kind eq "iterm"} {
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
  return [$object getName]
}

# A diode at each pin that has none beside it. The diodes are placed on the
# pins and left PLACED for the caller's legalisation. Returns the count.
proc edge_diodes_add {prefix} {
  # The netlist writer does not escape names, and a Verilog name must begin
  # with a letter or an underscore
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $prefix]} {
    utl::error FLW 181 "edge diodes: prefix $prefix is not a plain Verilog name"
  }
  set block [ord::get_db_block]
  set master [[$block getDataBase] findMaster $::edge_diode_master_name]
  if {$master eq "NULL"} {
    utl::error FLW 180 "edge diodes: no master $::edge_diode_master_name"
  }
  set pins [edge_diode_pins]
  set added 0
  foreach pin [edge_diode_missing] {
    lassign $pin kind object x y
    set name ${prefix}_$added
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_${added}_[incr ::edge_diode_serial]
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [edge_diode_net $kind $object]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr added
  }
  puts "edge diodes: [llength $pins] pins, $added diodes added"
  return $added
}
set ::edge_diode_serial 0
