# Port budgets count from the mean clock arrival, which exists only now, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

if {$::env(REPAIR_SETUP)} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
