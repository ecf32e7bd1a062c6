# ============================================================================
# scan.tcl -- partition scan chains stitched by location
# ============================================================================

set scan_chains      5
set scan_chain_limit 1000
set scan_column      20.0
set scan_port_buffer sg13g2_buf_2

set block  [ord::get_db_block]
set buffer [[$block getDataBase] findMaster $scan_port_buffer]

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::scan_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Column-wise serpentine; direction 1 runs east, -1 runs west
proc serpentine {flops column direction} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set index [expr {$x / $column}]
    set rank [expr {$direction > 0 ? $index : -$index}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $rank $height [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Port buffer beside the port, inside the core
proc port_buffer {name master bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min([$pin xMin], [$core xMax] - [$master getWidth] - [dbu 2.0])}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  place_near $inst [expr {max($x, [$core xMin])}] $y
  return $inst
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------

# North to south bands of equal flop count, one a chain
set flops [lsort -command {apply {{a b} {
  expr {[lindex [flop_center $b] 1] - [lindex [flop_center $a] 1]}
}}} [scan_flops]]
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
if {$chain_length > $scan_chain_limit} {
  utl::error FLW 120 "$flop_count scan flops need chains of $chain_length, above $scan_chain_limit"
}

# Each chain leaves the port edge along the north half of its band and
# comes back along the south half, so both ends lie near the ports.
set column [dbu $scan_column]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [serpentine [lrange $band 0 [expr {$half - 1}]] $column -1]
  set inward  [serpentine [lrange $band $half end] $column 1]
  lappend chains [concat $outward $inward]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_buffer [port_buffer scan_en_buffer $buffer $enable_port]
[$enable_buffer findITerm A] connect [$enable_port getNet]
set enable_net [odb::dbNet_create $block scan_enable]
[$enable_buffer findITerm X] connect $enable_net
foreach inst $flops {
  [$inst findITerm SCE] connect $enable_net
}
move_gate_test_enables sg13g2_slgcp_1 $enable_port $enable_net

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flop_chain [lindex $chains $chain]
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_buffer [port_buffer scan_in_buffer_$chain $buffer $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm X] connect $previous

  foreach inst $flop_chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low in the netlist. The tie goes, and the last flop
  # drives the port through a buffer.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 121 "scan_out\[$chain\] also reaches [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  set out_buffer [port_buffer scan_out_buffer_$chain $buffer $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  puts "scan chain $chain: [llength $flop_chain] flops, [[lindex $flop_chain 0] getName] to [[lindex $flop_chain end] getName]"
}
