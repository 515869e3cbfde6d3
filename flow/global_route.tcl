# Global route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_min_layer-$tree_max_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# Route on the gcell grid; the router writes a congestion report only when it finds congestion, so
# remove those of an earlier run first
file delete -force $::env(OUT).congestion.rpt $::env(OUT).congestion_repaired.rpt
global_route -congestion_report_file $::env(OUT).congestion.rpt -verbose

# Time the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# Repair what the routes broke, and route the changes
global_route -start_incremental
scan_enable_free 1
repair_design -slew_margin $slew_margin
scan_enable_free 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(OUT).congestion_repaired.rpt

# Report
estimate_parasitics -global_routing
report_clock_latency -clock clk_core -scenes func_ss
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_[string tolower $corner]
    puts "Scene $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}
report_checks -scenes func_ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $::env(OUT).paths
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Tie the new cells to the supplies and write the layout
global_connect
source $flow_dir/check_supply.tcl
write_db $::env(OUT).odb
write_def $::env(OUT).def
