# Detailed placement and repair

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

# Place the spare cells beside the fit and the register file
# Add them before the constraints are read, or the timer leaves the new flops unclocked.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tie_master [$db findMaster $spare_tie_cell]
set spare_count 0
foreach {unit prefix} $spare_units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set clock_nets {}
  foreach inst [$block getInsts] {
    if {![string match $prefix.* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict incr clock_nets [[$clock_pin getNet] getName]
    }
  }
  if {$count == 0 || [dict size $clock_nets] == 0} {
    utl::error FLW 70 "no placed registers under $prefix for the spare cells"
  }
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]

  # Lay each spare and its tie cell out on a small grid around the centre
  set slot 0
  foreach {function master_name copies} $spare_cells {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $copies} {incr index} {
      set name spare_${unit}_${function}_$index
      set x [expr {int($centre_x + (($slot % 6) - 2.5) * $spare_pitch_x * $dbu)}]
      set y [expr {int($centre_y + (($slot / 6) - 2.5) * $spare_pitch_y * $dbu)}]
      incr slot
      set spare [odb::dbInst_create $block $master $name]
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      $tie setLocation [expr {$x + int($spare_pitch_x * $dbu / 2)}] $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block ${name}_tie]
      [$tie findITerm L] connect $tie_net
      foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      # Leave the spare flops free, because the tree builder stops on a dont_touch sink (ODB-0370).
      if {[$spare findITerm CLK] eq "NULL"} {
        $spare setDoNotTouch 1
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
      }
      incr spare_count
    }
  }
  puts [format "Spare cells beside %s: %d at %.1f %.1f, flops on %s" $prefix $slot \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [$clock_net getName]]
}
puts "Spare cells: $spare_count, each with its own tie cell"

# Put each SRAM clock gate in its macro's channel, at the clock pin
# Global placement leaves the gates by their enable logic, so the gated clock would run across the die to its macro.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 71 "[$inst getName] has no clock gate at its clock pin"
  }
  set gate [$driver getInst]
  set box [$inst getBBox]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set step [expr {int(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $step - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $gate setLocation $x [expr {$pin_y - $row_height / 2}]
  $gate setPlacementStatus PLACED
  incr sram_gates
}
puts "SRAM clock gates placed at their clock pins: $sram_gates"

source $flow_dir/constraints.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Buffer every port, so each pin of the block meets a single cell
buffer_ports -inputs -outputs

# Repair slew, load and fanout, then legalize
# Lift the case analysis on scan_en meanwhile, which would leave its tree without slews.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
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
