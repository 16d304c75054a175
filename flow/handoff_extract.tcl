foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)

# NETLIST
# Fill, tap and other cells without a signal pin stay out, as in the flow's final netlist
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
write_verilog -remove_cells $physical $out/$level.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# PARASITICS
set corners {typ slow fast}
if {[info exists ::env(HANDOFF_ESTIMATE)] && $::env(HANDOFF_ESTIMATE)} {
  # An unrouted database has no wires to extract, so placement estimates stand in for a
  # trial of the scripts, and the folder says so
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  foreach corner $corners {
    estimate_parasitics -placement -spef_file $out/${level}_$corner.spef
  }
  set note [open $out/ESTIMATE w]
  puts $note "Parasitics are placement estimates of $::env(HANDOFF_DB), not extracted wires."
  close $note
} else {
  # OpenRCX on the kit's nominal rules, with the capacitance scaled for the slow and
  # fast corners by the factors that the routed-database ECO takes from the sign-off's
  # corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/${level}_typ.spef
  set cap_slow $::env(ECO_CAP_SLOW)
  set cap_fast $::env(ECO_CAP_FAST)
  adjust_rc -cc_factor $cap_slow -gndc_factor $cap_slow
  write_spef $out/${level}_slow.spef
  adjust_rc -cc_factor [expr {$cap_fast / $cap_slow}] -gndc_factor [expr {$cap_fast / $cap_slow}]
  write_spef $out/${level}_fast.spef
}
foreach corner $corners {
  if {![file exists $out/${level}_$corner.spef]} {
    error "handoff_extract: no parasitics written for $corner"
  }
}
