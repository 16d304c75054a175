source $::env(ENGINE_DIR)/leaf_delay.tcl

# Port budgets count from the mean clock arrival, which exists only now, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# A run on a design known to miss by far can repair one side alone (REPAIR_SETUP=0 or
# REPAIR_HOLD=0, with SKIP_INCREMENTAL_REPAIR=1), which keeps the tree step short
if {$::env(REPAIR_SETUP) && $::env(REPAIR_HOLD)} {
  repair_timing_helper
} elseif {$::env(REPAIR_SETUP)} {
  repair_timing_helper -setup
} elseif {$::env(REPAIR_HOLD)} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
