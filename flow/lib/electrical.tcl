# ============================================================================
# electrical.tcl -- slew and capacitance repair on extracted parasitics
# ============================================================================
#
# Sourced by flow/lib/eco.tcl and flow/lib/hold_eco.tcl.

# repair_design reads the extracted parasitics of untouched nets only in
# part (EST-0027) and left, on the partition, a x1 fanout buffer giving
# 0.644 ns of slew at eight SRAM BIST data pins (limit 0.595 ns), the BIST
# request flop driving 387 fF of wire across the partition (limit 300 fF)
# and a weight RAM output driving 72 fF (limit 64 fF). The extracted slow
# corner is read here. Each round's new routes move these loads by a few
# percent, so every pin within 12% of its limit counts: a buffer or inverter
# that drives such a pin, or is itself near its capacitance limit, grows by
# one step (x1 and x2 to x4, x4 to x8, x8 to x16); any other driver gets an
# x8 buffer beside its output pin, which takes over all its loads.
proc repair_electrical {report {margin 0.12}} {
  set block [ord::get_db_block]
  report_check_types -max_slew -max_capacitance -max_count 2000 -digits 4 > $report
  set stream [open $report]
  set section ""
  set drivers [dict create]
  set near 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      set section $kind
      continue
    }
    if {![regexp {\((MET|VIOLATED)\)$} $line]} {
      continue
    }
    if {$section eq "" || ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} \
                              $line -> name limit value]} {
      utl::error FLW 162 "electrical: line not understood: $line"
    }
    if {$value <= (1.0 - $margin) * $limit} {
      continue
    }
    incr near
    set pin [sta::find_pin $name]
    set iterm NULL
    if {$pin ne "NULL" && $pin ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
    }
    if {![string match *dbITerm $iterm]} {
      # a port of the level: its load is the integrator's budget
      puts "electrical: $section at port $name left ($value of $limit)"
      continue
    }
    set net [$iterm getNet]
    set driver ""
    if {$section eq "capacitance" || [$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        # driven from a port of the level: the integrator's budget
        puts "electrical: $section at $name, driven from a port, left ($value of $limit)"
        continue
      }
      utl::error FLW 161 "electrical: no driver found for $name"
    }
    dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] $driver
  }
  close $stream
  set grown 0
  set buffered 0
  set next {1 4 2 4 4 8 8 16}
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && [dict exists $next $size]} {
      set bigger [[$block getDataBase] findMaster sg13g2_${kind}_[dict get $next $size]]
      $inst swapMaster $bigger
      puts "electrical: $name $master grown to [$bigger getName]"
      incr grown
    } else {
      lassign [$driver getAvgXY] ok x y
      if {!$ok} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set net [$driver getNet]
      # Buffer and net take different names: a net named like an instance
      # reads back from the SPEF as that instance's pin (STA-1652).
      insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
        -location [list [microns $x] [microns $y]] \
        -buffer_name eco_electrical_buf -net_name eco_electrical_net
      puts "electrical: $name ($master) buffered by an x8"
      incr buffered
    }
  }
  puts "electrical: $near pins within [expr {round($margin * 100)}]% of a limit, [dict size $drivers] drivers, $grown grown, $buffered buffered"
}
