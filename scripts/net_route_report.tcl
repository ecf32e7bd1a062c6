# ============================================================================
# net_route_report.tcl -- how one net is routed in each of several databases
# ============================================================================

# A report, not a check. For each database it prints the net's driver and
# sinks (instance, master, location), the routed length on each layer, the
# via count by cut layer, and the bounding box of the sinks; for comparing
# one net between stages or runs.
#
# Run as: NET_NAME=net NET_DBS="a.odb b.odb ..." openroad -no_init -exit scripts/net_route_report.tcl

proc abort {message} {
  puts "ERROR $message"
  puts "net_route_report: no result"
  exit 2
}

foreach name {NET_NAME NET_DBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set net_name $::env(NET_NAME)

foreach path $::env(NET_DBS) {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    abort "cannot read $path: $message"
  }
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    abort "$path: no net $net_name"
  }
  puts "== $path"
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set kind [expr {[$iterm isOutputSignal] ? "driver" : "sink"}]
    puts [format "  %-6s %-50s %-22s %9.2f %9.2f" $kind "[$inst getName]/[[$iterm getMTerm] getName]" \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend xs [expr {double($x) / $dbu}]
    lappend ys [expr {double($y) / $dbu}]
  }
  puts [format "  pins %d, box %.2f x %.2f um" [llength [$net getITerms]] \
          [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
          [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    abort "$path: $net_name has no routed wire"
  }
  array unset length
  array unset vias
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [$decoder getPoint]
        if {$last ne ""} {
          set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          if {![info exists length($layer)]} {
            set length($layer) 0
          }
          incr length($layer) $step
        }
        set last [lrange $point 0 1]
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$op == $odb::dbWireDecoder_VIA} {
          set via [[$decoder getVia] getName]
        } else {
          set via [[$decoder getTechVia] getName]
        }
        incr vias($via)
        set layer [[$decoder getLayer] getName]
      }
  }
  set total 0
  foreach name [lsort [array names length]] {
    puts [format "  %-10s %9.2f um" $name [expr {double($length($name)) / $dbu}]]
    incr total $length($name)
  }
  puts [format "  %-10s %9.2f um" total [expr {double($total) / $dbu}]]
  foreach name [lsort [array names vias]] {
    puts [format "  via %-24s %d" $name $vias($name)]
  }
  odb::dbDatabase_destroy $db
}
exit 0
