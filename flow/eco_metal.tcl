# Metal-only ECO on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_min_layer-$tree_max_layer
source $flow_dir/eco_place.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)

# Time every scene on the given parasitics, extracted anew if none are given, and return {scene {setup hold}}
proc extract_and_time {{spef ""}} {
  global platform_dir out modes corners
  if {$spef eq ""} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out.spef
    set spef $out.spef
  }
  read_spef $spef
  set slacks {}
  foreach mode $modes {
    foreach corner $corners {
      set scene ${mode}_[string tolower $corner]
      set setup [sta::worst_slack -max -scene $scene]
      set hold [sta::worst_slack -min -scene $scene]
      puts [format "Scene %s: setup %.1f ps, hold %.1f ps" $scene $setup $hold]
      dict set slacks $scene [list $setup $hold]
    }
  }
  return $slacks
}

# List every instance, fill and taps included, as {name {master x y orient}}
proc instance_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Return a name as the layout spells it, with bus brackets escaped
proc layout_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [regsub -all {[][]} $name {\\&}]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [layout_name $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 90 "net $name is not in the layout"
  }
  return $net
}

proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [layout_name $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 91 "instance $name is not in the layout"
  }
  return $inst
}

# Note each signal net whose pins change, so that its wires are taken off before routing
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

# Move a pin to another net
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Record the start
set start_places [instance_places]
puts "Start: [dict size $start_places] instances, fill and taps included"
puts "Timing before the ECO, on the start's parasitics"
set slacks_before [extract_and_time $::env(IN).spef]

# Read the difference logic
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}
set handle [open $::env(ECO_METAL)]
set metal [json::json2dict [read $handle]]
close $handle
set registers [dict get $metal registers]
puts "Difference logic: [llength [dict get $metal cells]] cells on [dict size [dict get $metal ports]] nets of the start"

global_route -start_incremental

# Find the free spares by cluster and function
# A spare is free while its outputs drive nothing.
proc spare_function {master_name} {
  regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7} $master_name -> family
  return $family
}
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(regs|fit)_} [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    lappend free_spares $inst
  }
}
set spare_count_start [llength $free_spares]
puts "Free spare cells: $spare_count_start"

# Return the spare cells that can stand for a function: an inverter may also be
# a NAND2 or NOR2 with its inputs joined
proc spare_choices {function} {
  global free_spares
  set found {}
  foreach spare $free_spares {
    set family [spare_function [[$spare getMaster] getName]]
    if {$family eq $function || ($function eq "INV" && $family in {NAND2 NOR2})} {
      lappend found $spare
    }
  }
  return $found
}

# Take the nets of the difference logic
set nets {}
dict for {port name} [dict get $metal ports] {
  dict set nets $port [find_net $name]
}
proc logic_net {name} {
  global nets block
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block eco3_[regsub -all {\W} $name _]]
    if {$net eq "NULL"} {
      utl::error FLW 92 "the net name eco3_$name is taken"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# Choose the enable flop: a free spare flop on the register file's gated clock,
# nearest to the saturation flag, whose D and Q it joins
set saturation [find_instance [dict get $registers saturation]]
set regs_clocks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match u_regs.* [$inst getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set regs_clocks [[$clock_pin getNet] getName] 1
  }
}
lassign [cell_centre $saturation] saturation_x saturation_y
set enable_flop ""
foreach spare [spare_choices DFFHQN] {
  set clock [[$spare findITerm CLK] getNet]
  if {$clock eq "NULL" || ![dict exists $regs_clocks [$clock getName]]} {
    continue
  }
  lassign [cell_centre $spare] x y
  set distance [expr {abs($x - $saturation_x) + abs($y - $saturation_y)}]
  if {$enable_flop eq "" || $distance < $best_distance} {
    set enable_flop $spare
    set best_distance $distance
  }
}
if {$enable_flop eq ""} {
  utl::error FLW 93 "no free spare flop on a clock leaf of the register file"
}
set free_spares [lsearch -all -inline -not -exact $free_spares $enable_flop]
puts [format "Enable flop: %s on %s, %.1f um from the saturation flag" [$enable_flop getName] \
  [[[$enable_flop findITerm CLK] getNet] getName] [expr {$best_distance / $dbu}]]

# Read the chain record and pick the chain: the shortest clk_core chain that passes the register file
set chain_rows {}
set handle [open $::env(ECO_CHAINS_IN)]
while {[gets $handle line] >= 0} {
  if {![string match "#*" $line] && [string trim $line] ne ""} {
    lappend chain_rows [split $line "\t"]
  }
}
close $handle
set lengths {}
set regs_rows {}
foreach row $chain_rows {
  lassign $row chain position clock inverted name
  if {$clock ne "clk_core" || [string match scan_out* $name]} {
    continue
  }
  dict incr lengths $chain
  if {[string match u_regs.* $name]} {
    lappend regs_rows $row
  }
}
set lengths_before $lengths
lassign [cell_centre $enable_flop] flop_x flop_y
set best ""
foreach row $regs_rows {
  lassign [cell_centre [find_instance [lindex $row 4]]] x y
  set key [list [dict get $lengths [lindex $row 0]] [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
  if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
      || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
    set best $row
    set best_key $key
  }
}
if {$best eq ""} {
  utl::error FLW 94 "no clk_core chain passes the register file"
}
lassign $best chain position chain_clock inverted neighbour_name
set neighbour [find_instance $neighbour_name]
puts [format "Chain %d (%d flops) takes the enable flop at position %d, ahead of %s, %.1f um away" $chain \
  [lindex $best_key 0] $position $neighbour_name [expr {[lindex $best_key 1] / $dbu}]]

# Build the list of cells to seat: the mapped difference logic and the scan mux
# The mux is fixed as an AO22 with an inverted scan_en, so that the chain check can follow it.
set chain_in [[$neighbour findITerm SI] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
dict set nets chain_in $chain_in
dict set nets scan_enable $scan_enable
set enable_qn [logic_net enable_qn]
set cells [dict get $metal cells]
lappend cells [dict create name scan_invert function INV master INVx1_ASAP7_75t_R \
  pins [dict create A scan_enable Y scan_enable_n]]
lappend cells [dict create name scan_mux function AO22 master AO22x1_ASAP7_75t_R \
  pins [dict create A1 scan_enable A2 chain_in B1 scan_enable_n B2 enable_d Y enable_flop_d]]

# Fix each net's pins that already stand: existing loads and drivers, and the registers' pins
proc net_points {net} {
  set points {}
  if {$net eq "NULL"} {
    return $points
  }
  set members [$net getITerms]
  foreach member $members {
    if {[llength $members] > 16 && ![$member isOutputSignal]} {
      continue
    }
    lappend points [cell_centre [$member getInst]]
  }
  return $points
}
set register_targets [dict create \
  interrupt_d [find_instance [dict get $registers interrupt]] \
  read_data_4_d [find_instance [dict get $registers read_data_4]] \
  enable_flop_d $enable_flop]

# Budget for a spare of the fit: a round trip at x1 drive costs about 1.7 ps a micron at SS
set fit_ps_per_um 1.7
set fit_margin_ps 50.0


# Rate each cell by the start slack at the registers it feeds, so that the cells
# on the tightest paths take the register file's spares first. The slack through
# an existing net would not serve, since a net such as the reset also lies on
# paths to other registers.
set cell_slack {}
foreach cell $cells {
  dict set cell_slack [dict get $cell name] inf
}
proc pin_slack_max {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin ne "" && ![catch {get_property $pin slack_max} slack] && [string is double -strict $slack]} {
    return $slack
  }
  return [sta::worst_slack -max]
}
set end_slacks [dict create \
  interrupt_d [pin_slack_max [[find_instance [dict get $registers interrupt]] findITerm D]] \
  read_data_4_d [pin_slack_max [[find_instance [dict get $registers read_data_4]] findITerm D]]]
set changed 1
while {$changed} {
  set changed 0
  foreach cell $cells {
    set output [dict get [dict get $cell pins] Y]
    if {![dict exists $end_slacks $output]} {
      continue
    }
    dict for {pin key} [dict get $cell pins] {
      if {$pin ne "Y" && (![dict exists $end_slacks $key] || [dict get $end_slacks $key] > [dict get $end_slacks $output])} {
        dict set end_slacks $key [dict get $end_slacks $output]
        set changed 1
      }
    }
  }
}
foreach cell $cells {
  set output [dict get [dict get $cell pins] Y]
  if {[dict exists $end_slacks $output]} {
    dict set cell_slack [dict get $cell name] [expr {min([dict get $cell_slack [dict get $cell name]], [dict get $end_slacks $output])}]
  }
}
set cells [lsort -command {apply {{a b} {
  global cell_slack
  set slack_a [dict get $cell_slack [dict get $a name]]
  set slack_b [dict get $cell_slack [dict get $b name]]
  expr {$slack_a < $slack_b ? -1 : ($slack_a > $slack_b ? 1 : 0)}
}}} $cells]
foreach cell $cells {
  puts [format "Cell %s (%s): %.1f ps of start slack on its paths" [dict get $cell name] [dict get $cell function] \
    [dict get $cell_slack [dict get $cell name]]]
}

# Seat the cells on free spares, each at the nearest one of its function to the
# pins it joins, in passes, since a cell between two others has a target only
# once one of them is seated
set seated {}
set assignments {}
set key_points [dict create enable_qn [list [cell_centre $enable_flop]]]
set pending $cells
set pass 0
set fit_paths {}
while {[llength $pending] > 0} {
  incr pass
  set waiting {}
  foreach cell $pending {
    set points {}
    dict for {pin key} [dict get $cell pins] {
      if {[dict exists $nets $key]} {
        lappend points {*}[net_points [dict get $nets $key]]
      }
      if {[dict exists $key_points $key]} {
        lappend points {*}[dict get $key_points $key]
      }
      if {[dict exists $register_targets $key]} {
        lappend points [cell_centre [dict get $register_targets $key]]
      }
    }
    if {[llength $points] == 0} {
      lappend waiting $cell
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set target_x [expr {$sum_x / [llength $points]}]
    set target_y [expr {$sum_y / [llength $points]}]

    set function [dict get $cell function]
    set best ""
    foreach spare [spare_choices $function] {
      lassign [cell_centre $spare] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      set family [spare_function [[$spare getMaster] getName]]
      # An inverter takes a true INV before a joined gate at the same distance
      set key [list [expr {$family ne $function}] $distance]
      if {$best eq "" || $distance < [lindex $best_key 1] - 2 * $dbu
          || (abs($distance - [lindex $best_key 1]) <= 2 * $dbu && [lindex $key 0] < [lindex $best_key 0])} {
        set best $spare
        set best_key $key
      }
    }
    if {$best eq ""} {
      utl::error FLW 95 "no free spare left for [dict get $cell name], a $function"
    }

    # Time a spare of the fit before it is taken
    if {[string match spare_fit_* [$best getName]]} {
      set distance_um [expr {[lindex $best_key 1] / $dbu}]
      set cost [expr {2 * $distance_um * $fit_ps_per_um}]
      set slack [dict get $cell_slack [dict get $cell name]]
      lappend fit_paths [list [dict get $cell name] [$best getName] $distance_um $cost $slack]
      puts [format "Fit spare %s for %s: %.1f um from its pins, about %.0f ps there and back, against %.1f ps of slack" \
        [$best getName] [dict get $cell name] $distance_um $cost $slack]
      if {$cost + $fit_margin_ps > $slack} {
        utl::error FLW 96 "the fit's spare [$best getName] would cost about [format %.0f $cost] ps, with [format %.1f $slack] ps of slack"
      }
    }

    set free_spares [lsearch -all -inline -not -exact $free_spares $best]
    dict set seated [dict get $cell name] $best
    foreach key [dict values [dict get $cell pins]] {
      dict lappend key_points $key [cell_centre $best]
    }
    lappend assignments [list [dict get $cell name] $function [$best getName]]
    dict for {pin key} [dict get $cell pins] {
      if {![dict exists $nets $key] && ![dict exists $register_targets $key]} {
        logic_net $key
      }
    }
    foreach key [dict values [dict get $cell pins]] {
      if {[dict exists $register_targets $key]} {
        logic_net $key
      }
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 97 "[llength $waiting] cells of the difference logic join no placed pin"
  }
  set pending $waiting
}
puts "Seated [dict size $seated] cells on spares in $pass passes"

# Wire the spares
# Each used input leaves its tie net; an inverter made from a NAND2 or NOR2 joins both inputs.
set ties_freed {}
foreach cell $cells {
  set spare [dict get $seated [dict get $cell name]]
  $spare setDoNotTouch 0
  set family [spare_function [[$spare getMaster] getName]]
  set pins [dict get $cell pins]
  if {[dict get $cell function] eq "INV" && $family ne "INV"} {
    set pins [dict create A [dict get $pins A] B [dict get $pins A] Y [dict get $pins Y]]
  }
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {_tie(_net)?$} [$net getName]]} {
      $net setDoNotTouch 0
      dict set ties_freed [$net getName] 1
    }
  }
  dict for {pin key} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 98 "[$spare getName] has no pin $pin"
    }
    reconnect $iterm [logic_net $key]
  }
  puts "Spare [$spare getName] is [dict get $cell name] ([dict get $cell function])"
}

# Wire the enable flop into its chain and onto the difference logic
foreach iterm [$enable_flop getITerms] {
  if {[$iterm getNet] ne "NULL" && [regexp {_tie(_net)?$} [[$iterm getNet] getName]]} {
    [$iterm getNet] setDoNotTouch 0
    dict set ties_freed [[$iterm getNet] getName] 1
  }
}
$enable_flop setDoNotTouch 0
reconnect [$enable_flop findITerm D] [logic_net enable_flop_d]
reconnect [$enable_flop findITerm QN] $enable_qn
reconnect [$neighbour findITerm SI] $enable_qn

# Move the changed registers onto their new next state
reconnect [[dict get $register_targets interrupt_d] findITerm D] [logic_net interrupt_d]
reconnect [[dict get $register_targets read_data_4_d] findITerm D] [logic_net read_data_4_d]

# Free the tie cells whose nets are left without a load
set ties_unloaded 0
dict for {name value} $ties_freed {
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    incr ties_unloaded
  }
}
puts "Tie nets left by the used spares: [dict size $ties_freed], [expr {$ties_unloaded}] of them now without a load"

# Stop on any cell that was added, removed, resized or moved
set end_places [instance_places]
set changed_instances 0
dict for {name entry} $end_places {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $entry} {
    puts "Instance $name differs from the start: $entry"
    incr changed_instances
  }
}
dict for {name entry} $start_places {
  if {![dict exists $end_places $name]} {
    puts "Instance $name is gone"
    incr changed_instances
  }
}
if {$changed_instances > 0} {
  utl::error FLW 99 "$changed_instances instances were added, removed, resized or moved, which a metal-only change must not do"
}

# Write the chain record with the enable flop in its place
set updated {}
foreach row $chain_rows {
  lassign $row row_chain row_position row_clock row_inverted row_name
  if {$row_chain == $chain && $row_position >= $position} {
    set row [list $row_chain [expr {$row_position + 1}] $row_clock [expr {1 - $row_inverted}] $row_name]
  }
  lappend updated $row
}
lappend updated [list $chain $position $chain_clock $inverted [$enable_flop getName]]
set chain_rows [lsort -integer -index 0 [lsort -integer -index 1 $updated]]
set handle [open $::env(ECO_CHAINS_OUT) w]
puts $handle "# chain\tposition\tclock\tinverted\tinstance"
foreach row $chain_rows {
  puts $handle [join $row "\t"]
}
close $handle
set lengths_after {}
foreach row $chain_rows {
  lassign $row row_chain row_position row_clock row_inverted row_name
  if {$row_clock eq "clk_core" && ![string match scan_out* $row_name]} {
    dict incr lengths_after $row_chain
  }
}

# Take the wires off every net whose pins changed, and route them again
set rerouted [dict keys $touched]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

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

puts "Routing [llength $rerouted] nets"
set route_options [list -output_drc $out.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_end_iter $route_iterations -verbose 1]
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
  detailed_route {*}$route_options
  set markers [marker_count $out.drc.rpt]
  puts "Route round $round: $markers router markers"
  if {$markers == 0} {
    break
  }
}
set antennas [check_antennas -report_file $out.antenna.rpt]
puts "Antenna violations: $antennas"
global_connect
source $flow_dir/check_supply.tcl
check_placement

# Stop again if routing moved a cell
set end_places [instance_places]
if {$end_places ne $start_places} {
  utl::error FLW 99 "routing left the instances other than at the start"
}

# Write the layout and the netlist without taps and fillers
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $out.v

# Report
puts "Timing after the ECO"
set slacks_after [extract_and_time]
set new_pins {}
foreach cell $cells {
  lappend new_pins [get_full_name [get_cells [[dict get $seated [dict get $cell name]] getName]]]/Y
}
set through [get_pins $new_pins]
report_checks -scenes func_ss -path_delay max -through $through -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out.setup_paths
report_checks -scenes func_ff -path_delay min -through $through -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out.hold_paths
report_checks -scenes shift_ff -path_delay min -through [get_pins [get_full_name [get_cells [$enable_flop getName]]]/D] \
  -group_path_count 1 -format full_clock_expanded -digits 1 >> $out.hold_paths
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_[string tolower $corner]
    puts "Scene $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}

# Write the figures
set by_function {}
foreach entry $assignments {
  lassign $entry cell function spare
  regexp {^spare_(regs|fit)_} $spare -> cluster
  dict incr by_function "${cluster}_[spare_function [[[$block findInst $spare] getMaster] getName]]"
}
set figures [list \
  level pmon_eco3 \
  cells_added 0 \
  cells_removed 0 \
  cells_resized 0 \
  cells_moved 0 \
  spares_used [expr {[llength $assignments] + 1}] \
  spares_free_before $spare_count_start \
  enable_flop [$enable_flop getName] \
  chain $chain \
  chain_position $position \
  tie_nets_freed [dict size $ties_freed] \
  tie_nets_unloaded $ties_unloaded \
  fit_spares [llength $fit_paths] \
  nets_rerouted [llength $rerouted] \
  router_markers $markers \
  antenna_violations $antennas]
dict for {key count} $by_function {
  lappend figures spares_$key $count
}
lappend figures spares_regs_DFFHQN 1
dict for {key count} $lengths_before {
  lappend figures chain_${key}_before $count chain_${key}_after [dict get $lengths_after $key]
}
foreach when {before after} {
  dict for {scene pair} [set slacks_$when] {
    lappend figures setup_wns_ps_${scene}_$when [format %.1f [lindex $pair 0]]
    lappend figures hold_wns_ps_${scene}_$when [format %.1f [lindex $pair 1]]
  }
}
set handle [open $out.figures w]
foreach {key value} $figures {
  puts $handle "$key $value"
  puts "ECO figure: $key $value"
}
close $handle

# Fail on what sign-off would refuse
set setup inf
set hold inf
dict for {scene pair} $slacks_after {
  set setup [expr {min($setup, [lindex $pair 0])}]
  set hold [expr {min($hold, [lindex $pair 1])}]
}
if {$setup < 0 || $hold < 0 || $markers > 0 || $antennas > 0} {
  utl::error FLW 89 [format "not closed: setup %.1f ps, hold %.1f ps, %d router markers, %d antenna violations" \
    $setup $hold $markers $antennas]
}
