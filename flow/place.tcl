# Detailed placement and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb
source $flow_dir/constraints.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Buffer every port, so each pin of the block meets a single cell
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Report
estimate_parasitics -placement
source $flow_dir/check_timing.tcl
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(OUT).paths
report_design_area

# Count cells by threshold voltage
set vt_count {L 0 R 0 SL 0}
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr vt_count $vt
    incr cell_count
  }
}
puts [format "Cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%)" $cell_count [dict get $vt_count L] [dict get $vt_count R] [dict get $vt_count SL] [expr {100.0 * [dict get $vt_count SL] / $cell_count}]]

# Tie the repair buffers to the supplies
global_connect
source $flow_dir/check_supply.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $tap_master $::env(OUT).v
