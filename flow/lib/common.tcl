# ============================================================================
# common.tcl -- kit views, corners, parasitics and tracks
# ============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Kit paths
# ----------------------------------------------------------------------------

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set ::tech_lef     $::platform_dir/lef/sg13g2_tech.lef
set ::cell_lef     $::platform_dir/lef/sg13g2_stdcell.lef

# Liberty suffixes by corner: standard cells, then SRAM macros
array set ::corner_suffix {
  slow  {slow_1p08V_125C  slow_1p08V_125C}
  typ   {typ_1p20V_25C    typ_1p20V_25C}
  fast  {fast_1p32V_m40C  fast_1p32V_m55C}
}

set ::site         CoreSite
set ::dont_use     {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::flop_pattern {^sg13g2_df}
set ::scan_pattern {^sg13g2_sdf}

set ::repo_dir     [file normalize [file dirname [info script]]/../..]

set_thread_count [env_or THREADS 4]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Each corner gets a scene of its own. Views of hardened blocks come in as
# {name lef {corner lib ...}} so that the top reads them beside the kit.
proc read_views {corners sram_masters {blocks {}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  foreach {name lef libs} $blocks {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    lassign $::corner_suffix($corner) cell_suffix sram_suffix
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $::sram_dir/lib/${master}_$sram_suffix.lib
    }
    foreach {name lef libs} $blocks {
      read_liberty -corner $corner [dict get $libs $corner]
    }
  }
}

# Slow-corner setup, 5% OCV and the wire model of the platform
proc timing_setup {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_dont_use $::dont_use
}

# SDC copy for timing views, without set_driving_cell. OpenSTA keeps a
# driving cell beside a later set_drive 0, and write_timing_model would count
# the clock driver into every arc, which hides hold misses at the top.
proc sdc_without_drivers {sdc out} {
  set handle [open $sdc r]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      lappend kept "# view: dropped: $line"
    } else {
      lappend kept $line
    }
  }
  set handle [open $out w]
  puts $handle [join $kept "\n"]
  close $handle
  puts "views: $dropped set_driving_cell lines left out of $sdc"
  return $out
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's lower tracks miss the cell grid. These pitches follow the
# 0.48 um site and a 0.42 um horizontal grid, which cut routing time a third.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of one master whose path holds the given name as a level
proc find_macro {master path_token} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact [split [$inst getName] /] $path_token] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "$master under $path_token: [llength $found] instances, expected one"
  }
  return [lindex $found 0]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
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

# Standard-cell area in um2, fill, decap and macros excluded
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Port bits grouped by name prefix, in the order given, then the rest
proc pin_groups {order} {
  set groups [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set key $name
    foreach prefix $order {
      if {[string match $prefix* $name]} {
        set key $prefix
        break
      }
    }
    dict lappend groups $key $name
  }
  set ordered {}
  foreach key [concat $order [lsort [dict keys $groups]]] {
    if {[dict exists $groups $key] && [lsearch -exact $ordered $key] < 0} {
      lappend ordered $key
    }
  }
  set result {}
  foreach key $ordered {
    lappend result $key [lsort -dictionary [dict get $groups $key]]
  }
  return $result
}

# Groups stacked along one edge from a start point, each on a range of its own
proc constrain_pin_groups {edge groups start direction pitch gap} {
  set position $start
  foreach {key names} $groups {
    set length [expr {[llength $names] * $pitch}]
    if {$direction > 0} {
      set low $position
      set high [expr {$position + $length}]
      set position [expr {$high + $gap}]
    } else {
      set high $position
      set low [expr {$position - $length}]
      set position [expr {$low - $gap}]
    }
    set_io_pin_constraint -region $edge:[format %.2f $low]-[format %.2f $high] \
      -pin_names $names -group -order
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc report_stage {stage} {
  puts "\n== $stage: setup at the slow corner"
  report_checks -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
  report_wns -max
  report_tns -max
  puts "\n== $stage: hold"
  report_checks -path_delay min -format end -group_path_count 5
  report_wns -min
  puts "\n== $stage: design rules"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# The tree builder can give a branch root more sinks than the kit's fanout
# limit of 8 (16 seen at a gated root). Its loads are split west to east
# into groups of at most the limit, each under a buffer of its own.
proc split_clock_fanout {limit master_name} {
  set block [ord::get_db_block]
  set master [[$block getDataBase] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }

    set loads [lsort -integer -index 0 $loads]
    set group_count [expr {([llength $loads] + $limit - 1) / $limit}]
    set group_size [expr {([llength $loads] + $group_count - 1) / $group_count}]
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
      set group [lrange $loads $first [expr {$first + $group_size - 1}]]
      set buffer [odb::dbInst_create $block $master clock_split_$count]
      set group_net [odb::dbNet_create $block clock_split_net_$count]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "[$inst getName]: [llength $loads] clock loads split under $group_count buffers"
  }
  return $count
}

# ----------------------------------------------------------------------------
# Inferred clock gates
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of its inferred clock gates low. SCE is
# joined to scan_en, so that the gates open while a chain shifts and keep
# their enables in capture (joined to scan_mode, capture lost the load
# enables, R09). Ties left without a load go.
proc join_gate_test_enables {gate_master} {
  set block [ord::get_db_block]
  set scan_en [$block findBTerm scan_en]
  if {$scan_en eq "NULL"} {
    utl::error FLW 150 "no scan_en port"
  }
  set scan_en_net [$scan_en getNet]
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} {
      continue
    }
    set enable [$inst findITerm SCE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $scan_en_net} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_tielo* [[$driver getMaster] getName]]} {
      continue
    }
    $enable disconnect
    $enable connect $scan_en_net
    incr joined
    # Synthesis shares a tie between gates and constant ports (the AXI4-Lite
    # response bit 0 in the top), and destroying its net would take the
    # port with it.
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  puts "scan_en: $joined inferred clock gates joined"
  return $joined
}

# Gate test enables move behind the scan_en port buffer, onto the flops' net
proc move_gate_test_enables {gate_master port enable_net} {
  set port_net [$port getNet]
  set moving {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL"
        && [[[$iterm getInst] getMaster] getName] eq $gate_master
        && [[$iterm getMTerm] getName] eq "SCE"} {
      lappend moving $iterm
    }
  }
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $enable_net
  }
  puts "scan_en: [llength $moving] clock gate test enables moved behind the port buffer"
  return [llength $moving]
}
