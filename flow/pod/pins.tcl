proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set ingest_width [expr {[[[ord::get_db] findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist] getWidth] / double($dbu)}]
set centre [expr {round($die_width / 2 / 0.48) * 0.48}]

# RECORD STREAM
# South edge just east of the lower ingest SRAM, which sits on the core's edge and leaves
# no tracks beneath it, so that the record wires rise past its east side to the channel
set record_left [expr {$core_left + $ingest_width + 20}]
set_io_pin_constraint -region bottom:$record_left-[expr {$record_left + 200}] \
  -pin_names [port_names s_rec_*]

# CLOCKS
# North edge centre, where the top's trunks arrive
place_pin -pin_name clk_core -layer Metal4 -location [list [expr {$centre - 4.8}] $die_height] \
  -force_to_die_boundary
place_pin -pin_name clk_bit -layer Metal4 -location [list [expr {$centre + 4.8}] $die_height] \
  -force_to_die_boundary

# PACKET STREAM, RESETS, CONFIGURATION AND SCAN
set_io_pin_constraint -region top:[expr {$centre - 420}]-[expr {$centre - 30}] -group -order \
  -pin_names [port_names pkt_*]
set_io_pin_constraint -region top:[expr {$centre + 30}]-[expr {$centre + 90}] -group -order \
  -pin_names [port_names rst_n rst_bit_n rst_core_n test_mode scan_en]
set_io_pin_constraint -region top:[expr {$centre + 90}]-[expr {$centre + 480}] -group -order \
  -pin_names [port_names cfg_*]
set_io_pin_constraint -region top:[expr {$centre + 480}]-[expr {$centre + 560}] -group -order \
  -pin_names [port_names scan_in* scan_out*]
