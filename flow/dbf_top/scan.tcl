# ============================================================================
# scan.tcl -- top scan chains stitched by location
# ============================================================================

# The partitions own scan_in[19:0] and scan_out[19:0]. The top's flops take
# the last ten bits, so that no top chain is longer than a partition's (468
# flops), which sets the tester's shift count.
set scan_first_port  20
set scan_chains      10
set scan_chain_limit 470
set scan_row         20.0
set scan_port_buffer sg13g2_buf_2

set block  [ord::get_db_block]
set buffer [[$block getDataBase] findMaster $scan_port_buffer]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Row-wise serpentine; direction 1 runs north, -1 runs south
proc serpentine {flops row direction} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set index [expr {$y / $row}]
    set rank [expr {$direction > 0 ? $index : -$index}]
    set across [expr {$index % 2 ? -$x : $x}]
    lappend keyed [list $rank $across [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

proc port_buffer {name master bterm} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock domain of a flop: the clock mux that its clock pin traces back to
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match *_mux/u_cell [$driver getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set source [$driver findITerm CLK]
    if {$source eq "NULL"} {
      set source [$driver findITerm A]
    }
    if {$source eq "NULL"} {
      return [$driver getName]
    }
    set net [$source getNet]
  }
  return unknown
}

# ----------------------------------------------------------------------------
# Chain membership
# ----------------------------------------------------------------------------

set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[regexp $::scan_pattern [[$inst getMaster] getName]]} {
    dict lappend domains [clock_domain $inst] $inst
    incr flop_count
  }
}

# Each domain gets chains in proportion to its flops, at least one
set chains {}
set remaining $scan_chains
set domain_names [lsort -command {apply {{a b} {
  expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]]
foreach domain $domain_names {
  set flops [dict get $domains $domain]
  set share [expr {$domain eq [lindex $domain_names end] ? $remaining
    : max(1, round(double($scan_chains) * [llength $flops] / $flop_count))}]
  set remaining [expr {$remaining - $share}]
  set length [expr {([llength $flops] + $share - 1) / $share}]
  if {$length > $scan_chain_limit} {
    utl::error FLW 220 "$domain: [llength $flops] scan flops need chains of $length"
  }
  puts "scan domain $domain: [llength $flops] flops, $share chains"

  # West to east strips, each up its west half and down its east half, so
  # that both ends lie near the south edge
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [flop_center $a] 0] - [lindex [flop_center $b] 0]}
  }}} $flops]
  for {set chain 0} {$chain < $share} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] [dbu $scan_row] 1] \
      [serpentine [lrange $strip $half end] [dbu $scan_row] -1]]
  }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_buffer [port_buffer scan_en_buffer $buffer $enable_port]
[$enable_buffer findITerm A] connect [$enable_port getNet]
set enable_net [odb::dbNet_create $block scan_enable]
[$enable_buffer findITerm X] connect $enable_net
foreach flop_chain $chains {
  foreach inst $flop_chain {
    [$inst findITerm SCE] connect $enable_net
  }
}
move_gate_test_enables sg13g2_slgcp_1 $enable_port $enable_net

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flop_chain [lindex $chains $chain]

  # A chain must not end on a synchronizer's first stage
  if {[string match *_sync/stage1* [[lindex $flop_chain end] getName]]} {
    set flop_chain [concat [lrange $flop_chain 0 end-2] [lindex $flop_chain end] [lindex $flop_chain end-1]]
  }

  set port [expr {$scan_first_port + $chain}]
  set in_port  [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]

  set in_buffer [port_buffer scan_in_buffer_$port $buffer $in_port]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_chain_${port}_in]
  [$in_buffer findITerm X] connect $previous

  foreach inst $flop_chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }

  # scan_out is tied low in the netlist. The tie goes, and the last flop
  # drives the port through a buffer.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 221 "scan_out\[$port\] also reaches [$inst getName]"
    }
    odb::dbInst_destroy $inst
  }
  set out_buffer [port_buffer scan_out_buffer_$port $buffer $out_port]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net

  puts "scan chain $port: [llength $flop_chain] flops, [[lindex $flop_chain 0] getName] to [[lindex $flop_chain end] getName]"
}
