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
