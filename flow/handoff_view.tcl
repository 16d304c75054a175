foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model puts the driving cell of every input, the clock ports included, into
# each arc, and the top then counts its own driver as well, so hold into and out of the
# block reads better than in flat timing (on a routed pod at the slow corner, clock to
# output 53 ps later and hold at pkt_tready 0.21 ns easier). The view is therefore
# written from the resolved sign-off SDC with its set_driving_cell lines taken out.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
puts "handoff_view: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"
set view_sdc [open $::env(HANDOFF_VIEW_SDC) w]
puts $view_sdc [join $kept "\n"]
close $view_sdc
read_sdc $::env(HANDOFF_VIEW_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# TIMING VIEW
write_timing_model -library_name [file rootname [file tail $::env(HANDOFF_LIB)]] $::env(HANDOFF_LIB)
puts "handoff_view: [file tail $::env(HANDOFF_LIB)] written"
