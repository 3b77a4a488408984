read_db $::env(VIEW_DB)

# ASAP7 has one set of extraction rules, so one file serves both corners
file delete -force $::env(VIEW_SPEF)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
# write_spef only warns when nothing was extracted
if {![file exists $::env(VIEW_SPEF)]} {
  error "no parasitics written for $::env(VIEW_DB)"
}

# Taps and fill have no signal pin and no Liberty view, and the timer and
# the simulator would each need a stub for them, so they stay out of the
# netlist. The database on disk is not changed.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "left out $removed cells without a signal pin"
write_verilog $::env(VIEW_NETLIST)
