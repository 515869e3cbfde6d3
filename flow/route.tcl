# Detailed route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_min_layer-$tree_max_layer

# Route on the tracks, with the router's own antenna cure and clean-up
detailed_route -output_drc $::env(OUT).drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -droute_end_iter $route_iterations -verbose 1
set antenna_count [check_antennas -report_file $::env(OUT).antenna.rpt]
puts "Antenna violations: $antenna_count"

# Write the layout before extraction, which drops the router's patches
global_connect
source $flow_dir/check_supply.tcl
write_db $::env(OUT).odb
write_def $::env(OUT).def

# Time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT).spef
read_spef $::env(OUT).spef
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
