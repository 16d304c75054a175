# A cell that shares its name with a net cannot be written as Verilog, so it takes a suffix
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set nets {}
foreach net [$block getNets] {
  dict set nets [$net getName] 1
}

set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $nets $name]} {
    $inst rename ${name}_cell
    incr count
  }
}
puts "rename_cells: $count cells renamed"

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# The final SPEF is written again from the renamed database: the one that the final
# report wrote names the renamed cells as they were, and flat timing then finds their
# pins without parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
