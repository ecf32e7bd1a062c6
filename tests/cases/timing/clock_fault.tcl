# ============================================================================
# clock_fault.tcl -- clock-tree database with one seeded naming fault
# ============================================================================

# Run as: FAULT=lost_gate|lost_sram FAULT_IN=in.odb FAULT_OUT=out.odb \
#         openroad -no_init -exit tests/cases/timing/clock_fault.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set fault $::env(FAULT)

# The first root or unit gate, or the first macro, takes another name
set victim ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch $fault {
    lost_gate {
      if {[regexp {^(u_clock_root/g_(pair|engine)_gate\[\d\]\.u_gate|u_(fft|mac|input|collar)_gate)/u_cell$} $name]} {
        set victim $inst
      }
    }
    lost_sram {
      if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set victim $inst
      }
    }
    default {
      error "unknown fault $fault"
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "$fault: nothing to rename"
}
puts "$fault: [$victim getName] renamed"
$victim rename [$victim getName]_spare

write_db $::env(FAULT_OUT)
