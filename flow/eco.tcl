# Repair on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_min_layer-$tree_max_layer

# Count the markers that a router report holds
proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Time the wires that the route stage extracted
read_spef $::env(IN).spef
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set markers [marker_count $::env(IN).drc.rpt]
set reroute [expr {$markers > 0}]
scan_enable_free 1
set slew_ratio [sta::max_slew_check_slack_limit]
scan_enable_free 0
puts [format "Routed: setup %.1f ps, hold %.1f ps, worst slew slack %.1f%% of its limit, %d router markers" \
  $setup_slack $hold_slack [expr {100 * $slew_ratio}] $markers]

# Repair the misses, the thin hold and slew margins, and route the changed nets again
set slew_repair [expr {$slew_ratio < $slew_margin / 100.0}]
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $slew_repair} {
  global_route -start_incremental
  if {$slew_repair} {
    scan_enable_free 1
    repair_design -slew_margin $slew_margin
    scan_enable_free 0
  }
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  set reroute 1
}

# Route again while markers are left, on top of the standing wires
set route_options [list -output_drc $::env(OUT).drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_end_iter $route_iterations -verbose 1]
set recovered_nets {}
for {set round 1} {$reroute && $round <= $eco_route_rounds} {incr round} {
  # A pin left without an access point (DRT-1231) can stop the route on a net that the repair never touched.
  # Take that net's wires off and route again, once a net, and stop if the same net comes back.
  set attempt 0
  while {[catch {detailed_route {*}$route_options} message]} {
    if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
    if {[$net getName] in $recovered_nets} {
      utl::error FLW 80 "pin $pin_name has no access point again, and the recovery would run a second time on net [$net getName]"
    }
    if {[incr attempt] > 1} {
      utl::error FLW 81 "pin $pin_name on net [$net getName] has no access point after the recovery of [lindex $recovered_nets end] in route round $round"
    }
    lappend recovered_nets [$net getName]
    puts "Pin $pin_name has no access point, so the wires of [$net getName] are taken off"
    odb::dbWire_destroy [$net getWire]
  }
  set markers [marker_count $::env(OUT).drc.rpt]
  set reroute [expr {$markers > 0}]
  puts "Route round $round: $markers router markers"
}
if {![file exists $::env(OUT).drc.rpt]} {
  file copy -force $::env(IN).drc.rpt $::env(OUT).drc.rpt
}
set antenna_count [check_antennas -report_file $::env(OUT).antenna.rpt]
puts "Antenna violations: $antenna_count"

# Write the layout before extraction
global_connect
source $flow_dir/check_supply.tcl
write_db $::env(OUT).odb
write_def $::env(OUT).def

# Report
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
