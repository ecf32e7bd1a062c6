# ============================================================================
# diode_fault.tcl -- routed database with the diodes of one pin's net removed
# ============================================================================

# Run as: FAULT_IN=in.odb FAULT_OUT=out.odb [CHECK_PARTITION=dbf_pair] \
#         openroad -no_init -exit tests/cases/diode_fault.tcl
# scripts/check_diodes.tcl must fail on the result.
source [file dirname [info script]]/../../flow/lib/edge_diodes.tcl
if {[info exists ::env(CHECK_PARTITION)]} {
  set ::partition_master $::env(CHECK_PARTITION)
}
read_db $::env(FAULT_IN)
set pin [lindex [edge_diode_pins] 0]
if {$pin eq ""} {
  puts "ERROR no pin to seed the fault on"
  exit 2
}
lassign $pin kind object
set net [$object getNet]
set removed 0
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if {[edge_diode_is_diode $inst]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "diode fault: $removed diodes removed from [$net getName] ([edge_diode_pin_name $kind $object])"
if {$removed == 0} {
  puts "ERROR the net had no diode to remove"
  exit 2
}
write_db $::env(FAULT_OUT)
