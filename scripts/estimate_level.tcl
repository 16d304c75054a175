foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# PHYSICAL ONLY CELLS
# Fill, decap and tap cells have no signal pin, and the final netlist leaves them out too
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_VERILOG)

# PARASITICS
# Placement estimates only serve to try the timing scripts before routing, and the reports
# made from them are marked as estimates
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
set source [open $::env(ESTIMATE_VERILOG).source w]
puts $source $::env(ESTIMATE_ODB)
close $source
