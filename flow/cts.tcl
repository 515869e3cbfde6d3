# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/scenes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_min_layer-$tree_max_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macro clock pins behind their gates
source $flow_dir/macro_clocks.tcl
set core_clock [[$block findBTerm clk_core] getNet]
set pairs {}
set gates {}
dict for {pair entries} [macro_clock_pins $block] {
  foreach entry $entries {
    lassign $entry gate_clock clock_pin
    dict lappend pairs $pair $clock_pin
    dict lappend gates $pair $gate_clock
  }
}

# Buffer each gate at its macro's clock pin
# A macro clock pin loads 25 fF, which no gate of the kit drives within the clock-pin slew.
dict for {pair pins} $pairs {
  foreach clock_pin $pins {
    set gated_net [$clock_pin getNet]
    set gate [[$gated_net getFirstOutput] getInst]
    lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    regexp {u_sram_(\w+)} [[$clock_pin getInst] getName] -> short
    insert_buffer -net [$gated_net getName] -buffer_cell $sram_gate_buffer_cell \
      -location [list [expr {($gate_x + $pin_x) / 2.0 / $dbu}] [expr {($gate_y + $pin_y) / 2.0 / $dbu}]] \
      -buffer_name clkbuf_gate_$short -net_name clknet_gate_$short
  }
}

# Give each pair a branch buffer in its channel beside the gates
# The tree builder would put the gates on the register tree, level with the registers, so each pair joins the tree through its own buffer and is hung higher up below.
set branch_buffers {}
dict for {pair gate_pins} $gates {
  set sum_x 0
  set sum_y 0
  set pin_names {}
  foreach iterm $gate_pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend pin_names [$iterm getName]
  }
  set x [expr {$sum_x / double([llength $gate_pins]) / $dbu}]
  set y [expr {$sum_y / double([llength $gate_pins]) / $dbu}]
  dict set branch_buffers $pair [insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins $pin_names] \
    -location [list $x $y] -buffer_name clkbuf_macro_$pair -net_name clknet_macro_$pair]
}

# Find the channel of the south middle pair and the band between the rows
set even_box [[$block findInst u_banks.u_sram_b_even_1.u_macro] getBBox]
set odd_box [[$block findInst u_banks.u_sram_b_odd_1.u_macro] getBBox]
set north_box [[$block findInst u_banks.u_sram_a_even_1.u_macro] getBBox]
set channel_x [expr {([$even_box xMax] + [$odd_box xMin]) / 2.0 / $dbu}]
set band_y [expr {([$even_box yMax] + [$north_box yMin]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
puts [format "Clock root at %.2f %.2f, trunk up to %.2f" $channel_x $root_y $band_y]

# Put the root buffer at the south pin and the trunk buffer in the band
set root [insert_buffer -net clk_core -buffer_cell $tree_root_cell -location [list $channel_x $root_y] \
  -buffer_name clk_core_root -net_name clk_core_trunk]
set band [insert_buffer -net [[[$root findITerm Y] getNet] getName] -buffer_cell $tree_root_cell \
  -location [list $channel_x $band_y] -buffer_name clk_core_band -net_name clk_core_band]
set trunk_net [[$root findITerm Y] getNet]
set band_net [[$band findITerm Y] getNet]
$trunk_net rename clk_core_trunk
$band_net rename clk_core_band

# Move each clock gate to the middle of its registers, so that its tree starts there
set gated_nets {}
foreach iterm [$band_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$gated_net getITerms] {
    if {[$load getIoType] eq "INPUT"} {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set x [expr {int($sum_x / $count)}]
  set y [expr {int($sum_y / $count)}]
  puts [format "Clock gate %s with %d registers moved to %.2f %.2f" [$inst getName] $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setLocation $x $y
  lappend gated_nets [$gated_net getName]
}
detailed_placement

# Add the router's own bounds on skew and slew, where it has them
set tree_options {}
set router_hook [file join [file dirname $flow_dir] tools pnr_cts.tcl]
if {[file exists $router_hook]} {
  source $router_hook
}

# Build the gated trees first, so that the main tree balances against them
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
  -apply_ndr none {*}$tree_options
clock_tree_synthesis -clk_nets [list clk_core_band pclk] -buf_list $tree_cells -root_buf [lindex $tree_cells end] \
  -apply_ndr none {*}$tree_options
report_cts

# Reorder each scan chain by clock leaf
# The chains were stitched by location before the tree existed, and hops between two leaves took most of the hold buffers.
# Flops of one leaf now follow each other, and the leaves keep their order along the chain.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a scan net through buffers and inverter pairs to the next SI pin or scan_out
# Placement repair may have put an inverter pair between two flops, so inverters are followed and counted.
proc scan_successor {net {inverted 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
      return [list $bterm {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI" && !$inverted} {
      return [list $iterm {}]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next_inverted [expr {[string match INV* $master] ? !$inverted : $inverted}]
      lassign [scan_successor [[$inst findITerm Y] getNet] $next_inverted] found buffers
      if {$found ne "NULL"} {
        return [list $found [concat $inst $buffers]]
      }
    }
  }
  return [list NULL {}]
}

set scan_buffers {}
set hops_before 0
set hops_after 0
set record [open $::env(OUT).chains w]
puts $record "# chain\tposition\tclock\tinverted\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [scan_successor $head_net] next buffers
  lappend scan_buffers {*}$buffers
  if {$next eq "NULL" || [string match *dbBTerm* $next]} {
    utl::error FLW 62 "scan_in\[$chain\] reaches no scan flop"
  }
  set head_net [$next getNet]
  set flops {}
  while {![string match *dbBTerm* $next]} {
    set inst [$next getInst]
    lappend flops $inst
    set tail_net [[$inst findITerm QN] getNet]
    lassign [scan_successor $tail_net] next buffers
    lappend scan_buffers {*}$buffers
    if {$next eq "NULL"} {
      utl::error FLW 63 "chain $chain stops at [$inst getName]"
    }
    set tail_hook $next
    if {[llength $buffers]} {
      set tail_hook [[lindex $buffers end] findITerm A]
    }
  }

  # Group the flops by the cell that drives their clock pin
  set groups {}
  set position 0
  foreach inst $flops {
    set leaf [[net_driver [[$inst findITerm CLK] getNet]] getInst]
    dict lappend groups [$leaf getName] [list $position $inst]
    incr position
  }
  set keys {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keys [list $leaf [expr {double($sum) / [llength $members]}]]
  }
  set order {}
  foreach key [lsort -real -index 1 $keys] {
    foreach member [dict get $groups [lindex $key 0]] {
      lappend order [lindex $member 1]
    }
  }

  # Keep the chain off a synchronizer's first stage at its end
  set position [expr {[llength $order] - 1}]
  while {$position >= 0 && [regexp {stage1\W} [[lindex $order $position] getName]]} {
    incr position -1
  }
  if {$position >= 0 && $position != [llength $order] - 1} {
    set tail [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $tail
  }

  # Count the hops between leaves before and after
  foreach {list counter} [list $flops hops_before $order hops_after] {
    for {set index 1} {$index < [llength $list]} {incr index} {
      set previous [[lindex $list [expr {$index - 1}]] findITerm CLK]
      set current [[lindex $list $index] findITerm CLK]
      if {[$previous getNet] ne [$current getNet]} {
        incr $counter
      }
    }
  }

  # Stitch the new order, then hang scan_out on the new last flop
  set previous $head_net
  foreach inst $order {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $previous
    }
  }
  # Move only the cell that drives scan_out, since the cells before it may also feed logic
  if {![string match *dbBTerm* $tail_hook] && ![string match BUF* [[[$tail_hook getInst] getMaster] getName]]} {
    utl::error FLW 64 "scan_out\[$chain\] is driven by [[$tail_hook getInst] getName], not a buffer"
  }
  $tail_hook disconnect
  $tail_hook connect $previous

  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk_core"}]
  set position 0
  foreach inst $order {
    puts $record "$chain\t$position\t$clock\t[expr {$position % 2}]\t[$inst getName]"
    incr position
  }
  puts $record "$chain\t$position\t$clock\t[expr {$position % 2}]\tscan_out\[$chain\]"
}
close $record

# Remove the buffers and nets that the old order left without loads
set removed 0
foreach inst [lreverse $scan_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
    [$inst findITerm QN] disconnect
    odb::dbNet_destroy $output
  }
}
puts "Scan hops between clock leaves: $hops_before before reordering, $hops_after after; $removed scan buffers removed"

# Walk a tree from its port, collecting its nets and sink pins
proc walk_tree {net} {
  set nets [list $net]
  set sinks {}
  set next [list $net]
  while {[llength $next]} {
    set current $next
    set next {}
    foreach each $current {
      foreach iterm [$each getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output NULL
        if {[string match ICG* [$master getName]]} {
          set output [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
        }
        if {$output ne "NULL"} {
          lappend nets $output
          lappend next $output
        } else {
          lappend sinks $iterm
        }
      }
    }
  }
  return [list $nets $sinks]
}

# Read the latest rising arrival at a pin
proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Find the mean register arrival and the macro target ahead of it
estimate_parasitics -placement
lassign [walk_tree $core_clock] clock_nets sinks
set arrival_sum 0.0
set register_count 0
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set arrival_sum [expr {$arrival_sum + [pin_arrival $iterm]}]
    incr register_count
  }
}
set mean_arrival [expr {$arrival_sum / $register_count}]
set macro_target [expr {$mean_arrival - $macro_clock_lead + $macro_arm_offset}]
puts [format "Mean arrival at %d registers %.1f ps, macro target %.1f ps" $register_count $mean_arrival $macro_target]

# Give the macro branches a root buffer of their own beside the band buffer
# Hung straight on the band, their long arms slowed every register by about 20 ps.
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster $tree_root_cell] clk_core_macro]
set macro_net [odb::dbNet_create $block clk_core_macro]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $band_net
[$macro_root findITerm Y] connect $macro_net
lassign [$band getLocation] x y
$macro_root setLocation $x [expr {$y + [[$band getMaster] getHeight]}]
$macro_root setPlacementStatus PLACED

# Hang each macro branch higher up the tree until its macros come at or ahead of the target
# The builder balances a branch buffer like any sink, so its macros start level with the registers.
foreach round {1 2 3 4 5 6} {
  set moved 0
  dict for {pair buffer} $branch_buffers {
    set macro_arrival [pin_arrival [lindex [dict get $pairs $pair] 0]]
    if {$macro_arrival <= $macro_target + $macro_clock_tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    if {[$input getNet] eq $macro_net} {
      continue
    }
    if {$upper_net eq $band_net} {
      set upper_net $macro_net
    }
    $input disconnect
    $input connect $upper_net
    puts [format "Macro pair %s at %.1f ps moved up to %s" $pair $macro_arrival [$upper_net getName]]
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Delay the pairs that came out too early, a buffer at a time
# The tree's levels lie 15 to 40 ps apart, too coarse to set the lead that hold at the macro inputs needs.
foreach round {1 2 3 4 5 6} {
  set delayed 0
  dict for {pair buffer} $branch_buffers {
    set macro_arrival [pin_arrival [lindex [dict get $pairs $pair] 0]]
    if {$macro_arrival >= $macro_target - $macro_clock_tolerance} {
      continue
    }
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    insert_buffer -buffer_cell $macro_delay_cell -load_pins [get_pins [$input getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkdelay_macro_${pair}_$round -net_name clknet_delay_${pair}_$round
    puts [format "Macro pair %s at %.1f ps delayed by a buffer" $pair $macro_arrival]
    incr delayed
  }
  if {!$delayed} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
dict for {pair pins} $pairs {
  foreach iterm $pins {
    puts [format "Macro %s clock arrival %.1f ps, target %.1f ps" [[$iterm getInst] getName] [pin_arrival $iterm] $macro_target]
  }
}

# Give the trunk and branches double spacing
# The kit's width table goes from the minimum straight to five times it on M5 to M7, so the rule keeps the width.
create_ndr -name $tree_rule -spacing [list $tree_min_layer:$tree_max_layer *2]
lassign [walk_tree $core_clock] clock_nets sinks
lassign [walk_tree [[$block findBTerm pclk] getNet]] apb_nets
set ruled 0
foreach net [concat $clock_nets $apb_nets] {
  set branch 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|CKINV|INV|ICG)} [$master getName]]} {
        set branch 0
        break
      }
    }
  }
  if {$branch} {
    assign_ndr -ndr $tree_rule -net [$net getName]
    incr ruled
  }
}
puts "Double spacing on $ruled trunk and branch nets"

# Time the ports against the built tree
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  set ::PMON_MODE $mode
  source $flow_dir/constraints.tcl
}
set_mode [lindex $modes 0]
estimate_parasitics -placement
report_clock_latency -clock clk_core -scenes func_ss
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner, then hold in both modes at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report
estimate_parasitics -placement
report_clock_latency -clock clk_core -scenes func_ss
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_[string tolower $corner]
    puts "Scene $scene"
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end
  }
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Tie the new cells to the supplies and write the layout
global_connect
source $flow_dir/check_supply.tcl
write_db $::env(OUT).odb
write_def $::env(OUT).def
