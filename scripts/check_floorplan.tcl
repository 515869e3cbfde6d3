# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$results_master.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.05

# Print one figure against its limit
proc judge {name value ok {limit ""}} {
  global failures
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-34s %-22s %-26s %s" $name $value $limit $verdict]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Give an instance's outline in microns
proc outline {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 1e-6 && $blx < $aux - 1e-6 && $aly < $buy - 1e-6 && $bly < $auy - 1e-6}]
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
judge die_aspect [format "%.4f" [expr {$die_width / $die_height}]] [expr {abs($die_width / $die_height - $die_aspect) < 0.001}] "= $die_aspect, wide"

# Start utilization from the synthesis figures
set figures {}
set figure_file [open $::env(SYNTH_FIGURES)]
foreach line [split [read $figure_file] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $figure_file
set start [expr {([dict get $figures scan_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]
judge start_utilization_pct [format "%.2f" [expr {100 * $start}]] [expr {abs($start - $start_utilization) < 0.005}] [format "%.1f, within 0.5" [expr {100 * $start_utilization}]]

# Sort the instances
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![$master isFiller]} {
    lappend cells $inst
    lassign [outline $inst] lx ly ux uy
    set cell_area [expr {$cell_area + ($ux - $lx) * ($uy - $ly)}]
  }
}
set macro_area 0.0
foreach inst $macros {
  lassign [outline $inst] lx ly ux uy
  set macro_area [expr {$macro_area + ($ux - $lx) * ($uy - $ly)}]
}
judge placed_utilization_pct [format "%.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] 1 "reported"

# Macro names, rows, order and orientation
set expected {
  north {{a_even_0 MY} {a_odd_0 R0} {a_even_1 MY} {a_odd_1 R0} {a_even_2 MY} {a_odd_2 R0} {r0_lo MY} {r0_hi R0}}
  south {{b_even_0 R180} {b_odd_0 MX} {b_even_1 R180} {b_odd_1 MX} {b_even_2 R180} {b_odd_2 MX} {r1_lo R180} {r1_hi MX}}
}
judge macro_count [llength $macros] [expr {[llength $macros] == 16}] "= 16"
set rows {north {} south {}}
foreach inst $macros {
  set entry [list $inst {*}[outline $inst]]
  if {[lindex $entry 2] > ($core_ly + $core_uy) / 2} {
    dict lappend rows north $entry
  } else {
    dict lappend rows south $entry
  }
}
set row_lx 1e9
set row_ux -1e9
foreach row {north south} {
  set placed [lsort -real -index 1 [dict get $rows $row]]
  set names {}
  set orients {}
  foreach entry $placed {
    regexp {u_sram_([ab]_(even|odd)_[012]|r[01]_(lo|hi))} [[lindex $entry 0] getName] -> short
    lappend names $short
    lappend orients [[lindex $entry 0] getOrient]
  }
  set want_names {}
  set want_orients {}
  foreach item [dict get $expected $row] {
    lappend want_names [lindex $item 0]
    lappend want_orients [lindex $item 1]
  }
  judge "${row}_row_order" [lindex $names 0]... [expr {$names eq $want_names}] "[lindex $want_names 0] first, west to east"
  judge "${row}_row_orientation" [join [lsort -unique $orients] ,] [expr {$orients eq $want_orients}] "[join [lrange $want_orients 0 1] ,] by pair"

  # Flush with the core edge
  set worst 0.0
  foreach entry $placed {
    if {$row eq "north"} {
      set gap [expr {$core_uy - [lindex $entry 4]}]
    } else {
      set gap [expr {[lindex $entry 2] - $core_ly}]
    }
    set worst [expr {max($worst, abs($gap))}]
    set row_lx [expr {min($row_lx, [lindex $entry 1])}]
    set row_ux [expr {max($row_ux, [lindex $entry 3])}]
  }
  judge "${row}_row_edge_gap_um" [format "%.3f" $worst] [expr {$worst <= $tolerance}] "<= $tolerance"

  # Channels inside pairs and gaps between them
  set channels {}
  set gaps {}
  for {set i 0} {$i < [llength $placed] - 1} {incr i} {
    set space [expr {[lindex $placed [expr {$i + 1}] 1] - [lindex $placed $i 3]}]
    if {$i % 2 == 0} {
      lappend channels [format "%.2f" $space]
    } else {
      lappend gaps [format "%.2f" $space]
    }
  }
  set channel_ok [expr {abs([lindex $channels 0] - $bank_channel) <= $tolerance && abs([lindex $channels 1] - $bank_channel) <= $tolerance && abs([lindex $channels 2] - $bank_channel) <= $tolerance && abs([lindex $channels 3] - $results_channel) <= $tolerance}]
  judge "${row}_channels_um" [join $channels ,] $channel_ok "$bank_channel x3, $results_channel"
  set gap_ok 1
  foreach gap $gaps {
    if {abs($gap - $pair_gap) > $tolerance} {
      set gap_ok 0
    }
  }
  judge "${row}_pair_gaps_um" [join $gaps ,] $gap_ok "= $pair_gap"
}
set west_end [expr {$row_lx - $core_lx}]
set east_end [expr {$core_ux - $row_ux}]
judge row_centring_um [format "%.2f/%.2f" $west_end $east_end] [expr {abs($west_end - $east_end) <= 0.1}] "ends equal"

# Macros inside the core, apart, with their halo free of cells
set macro_fault 0
foreach inst $macros {
  lassign [outline $inst] lx ly ux uy
  if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
    incr macro_fault
  }
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    incr macro_fault
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [outline $inst] [outline $other]]} {
      incr macro_fault
    }
  }
}
judge macro_legal_faults $macro_fault [expr {$macro_fault == 0}] "= 0"
set intruders 0
foreach inst $macros {
  lassign [outline $inst] lx ly ux uy
  set keep_out [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
  foreach cell $cells {
    if {[overlap $keep_out [outline $cell]]} {
      incr intruders
    }
  }
}
judge halo_intruding_cells $intruders [expr {$intruders == 0}] "= 0 within $macro_halo um"

# Each SRAM clock gate in its macro's channel
# A gate reaches its macro through at most the clock buffer that follows it.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 3} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set macro_by_name {}
foreach inst $macros {
  if {[regexp {u_sram_([ab]_(even|odd)_[012]|r[01]_(lo|hi))\W} [$inst getName] -> short]} {
    dict set macro_by_name $short $inst
  }
}
set gate_faults {}
set gates_seen {}
dict for {short inst} $macro_by_name {
  if {[regexp {^([ab])_(even|odd)_([012])$} $short -> set bank slice]} {
    set partner [expr {$bank eq "even" ? "${set}_odd_$slice" : "${set}_even_$slice"}]
  } else {
    regexp {^(r[01])_(lo|hi)$} $short -> buffer half
    set partner [expr {$half eq "lo" ? "${buffer}_hi" : "${buffer}_lo"}]
  }
  set gate [clock_gate_of [$inst findITerm clk]]
  if {$gate eq "NULL" || ![dict exists $macro_by_name $partner]} {
    lappend gate_faults $short
    continue
  }
  lappend gates_seen [$gate getName]
  lassign [outline $inst] lx ly ux uy
  lassign [outline [dict get $macro_by_name $partner]] plx ply pux puy
  set channel_lx [expr {min($ux, $pux)}]
  set channel_ux [expr {max($lx, $plx)}]
  lassign [outline $gate] glx gly gux guy
  if {$glx < $channel_lx - 1e-6 || $gux > $channel_ux + 1e-6 || $gly < $ly - 1e-6 || $guy > $uy + 1e-6} {
    lappend gate_faults $short
  }
}
set gate_count [llength [lsort -unique $gates_seen]]
judge sram_gate_count $gate_count [expr {$gate_count == 16}] "= 16, one a macro"
judge sram_gate_channel_faults [llength $gate_faults] [expr {[llength $gate_faults] == 0}] "= 0 [lrange $gate_faults 0 3]"

# Taps along each row piece, which the macros cut
set tap_reach 30.0
set row_taps {}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach cell $cells {
  if {[[$cell getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$cell getBBox]
    dict lappend row_taps [$box yMin] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
# Give the distance from x to the nearest tap of the row piece at height y that holds x
proc tap_distance {y x} {
  global row_spans row_taps dbu
  set distance 1e9
  if {![dict exists $row_spans $y] || ![dict exists $row_taps $y]} {
    return $distance
  }
  foreach piece [dict get $row_spans $y] {
    lassign $piece lx ux
    if {$x < $lx || $x > $ux} {
      continue
    }
    foreach tap [dict get $row_taps $y] {
      set tap_x [expr {$tap * $dbu}]
      if {$tap_x >= $lx && $tap_x <= $ux} {
        set distance [expr {min($distance, abs($x - $tap_x) / double($dbu))}]
      }
    }
  }
  return $distance
}

# Each well is shared with the row on that side, so a tap there serves it too
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set far_cells 0
set worst_reach 0.0
foreach cell $cells {
  set box [$cell getBBox]
  set y [$box yMin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set own [tap_distance $y $x]
  set upper [expr {min($own, [tap_distance [expr {$y + $row_height}] $x])}]
  set lower [expr {min($own, [tap_distance [expr {$y - $row_height}] $x])}]
  set reach [expr {max($upper, $lower)}]
  set worst_reach [expr {max($worst_reach, $reach)}]
  if {$reach > $tap_reach} {
    incr far_cells
  }
}
judge tap_far_cells $far_cells [expr {$far_cells == 0}] "= 0 beyond $tap_reach um on a well"
judge tap_worst_reach_um [format "%.1f" $worst_reach] [expr {$worst_reach <= $tap_reach}] "<= $tap_reach"

# Band density between the macro rows
set band_ly -1e9
set band_uy 1e9
foreach entry [dict get $rows south] {
  set band_ly [expr {max($band_ly, [lindex $entry 4])}]
}
foreach entry [dict get $rows north] {
  set band_uy [expr {min($band_uy, [lindex $entry 2])}]
}
set band_area [expr {($row_ux - $row_lx) * ($band_uy - $band_ly)}]
set band_cells 0.0
foreach cell $cells {
  lassign [outline $cell] lx ly ux uy
  set width [expr {min($ux, $row_ux) - max($lx, $row_lx)}]
  set height [expr {min($uy, $band_uy) - max($ly, $band_ly)}]
  if {$width > 0 && $height > 0} {
    set band_cells [expr {$band_cells + $width * $height}]
  }
}
set band_density [expr {$band_cells / $band_area}]
judge band_size_um [format "%.1fx%.1f" [expr {$row_ux - $row_lx}] [expr {$band_uy - $band_ly}]] 1 "reported"
judge band_density_pct [format "%.2f" [expr {100 * $band_density}]] [expr {$band_density < $band_density_limit}] [format "< %.0f" [expr {100 * $band_density_limit}]]

# Pin sides
set pclk_channel_lx 1e9
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  if {[string match train_* $name]} {
    set ok [expr {$west && $y > $band_ly && $y < $band_uy}]
  } elseif {[string match sum_* $name]} {
    set ok $east
  } elseif {[string match scan_* $name]} {
    set ok [expr {$south && ($x < $row_lx || $x > $row_ux)}]
  } elseif {$name in {clk_core rst_core_n}} {
    set pair_one [lsort -real -index 1 [dict get $rows south]]
    set ok [expr {$south && $x > [lindex $pair_one 2 3] && $x < [lindex $pair_one 3 1]}]
  } else {
    set ok [expr {$north && $x > $row_ux}]
  }
  if {!$ok} {
    lappend pin_faults $name
  }
}
judge pin_side_faults [llength $pin_faults] [expr {[llength $pin_faults] == 0}] "= 0 [lrange $pin_faults 0 3]"

# Layers of pins and settings
set layer_faults 0
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$shape getTechLayer] getName] ne "M9"} {
          incr layer_faults
        }
      } elseif {$level > $top_signal} {
        incr layer_faults
      }
    }
  }
}
judge pin_layer_faults $layer_faults [expr {$layer_faults == 0}] "signal M1-M7, supply M9"
set low [[$tech findLayer $min_signal_layer] getRoutingLevel]
set high [[$tech findLayer $max_signal_layer] getRoutingLevel]
judge routing_layers "$min_signal_layer-$max_signal_layer" [expr {$low >= 1 && $high <= $top_signal}] "within M1-M7"

# Power on M8 and M9: no supply shape on M6 or M7 beyond a via landing
source $root/flow/check_grid.tcl
foreach layer_name {M6 M7} {
  set longest 0
  foreach figure [grid_layer_figures $block [list $power_net $ground_net]] {
    if {[lindex $figure 1] eq $layer_name} {
      set longest [expr {max($longest, [lindex $figure 3])}]
    }
  }
  judge power_on_[string tolower $layer_name] [format "%.3f um" $longest] [expr {$longest <= $landing_limit}] "longest shape <= $landing_limit um"
}

# Scan chains traced through the netlist
# Repair may put buffers or inverter pairs on the chain, so the trace goes through both and counts inversions.
# A metal-only ECO may stitch a spare plain flop behind a scan mux built from spares (A1 on scan_en, A2 the
# chain, B1 on an inverted scan_en, Y to the flop's D alone), which counts as one position.
# Repair may put inverter pairs on the scan_en tree, so each net keeps its polarity
set scan_enable_nets {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net parity
  if {$net eq "NULL" || [dict exists $scan_enable_nets [$net getName]]} {
    continue
  }
  dict set scan_enable_nets [$net getName] $parity
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
        }
      }
    }
  }
}
proc scan_enable_parity {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $::scan_enable_nets [$net getName]]} {
    return -1
  }
  return [dict get $::scan_enable_nets [$net getName]]
}
proc on_scan_enable {iterm} {
  return [expr {[scan_enable_parity $iterm] == 0}]
}
proc on_inverted_scan_enable {iterm} {
  if {[scan_enable_parity $iterm] == 1} {
    return 1
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
      return [on_scan_enable [[$driver getInst] findITerm A]]
    }
  }
  return 0
}
proc spare_position {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^AO22} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A2"
      || ![on_scan_enable [$inst findITerm A1]] || ![on_inverted_scan_enable [$inst findITerm B1]]} {
    return ""
  }
  set loads {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || ![regexp {^DFFHQN} [[[[lindex $loads 0] getInst] getMaster] getName]]
      || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return ""
  }
  return [lindex $loads 0]
}
set spare_positions 0
proc next_scan_pin {net parity} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $parity]
    } elseif {[set flop_pin [spare_position $iterm]] ne ""} {
      lappend found [list $flop_pin $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set inverted [expr {[string match INV* $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_pin [$output getNet] $inverted]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $parity]
    }
  }
  return $found
}
set lengths {}
set chain_faults 0
set odd_hops 0
set synchronizer_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next [next_scan_pin $net 0]
    if {[llength $next] != 1} {
      incr chain_faults
      break
    }
    lassign [lindex $next 0] pin parity
    incr odd_hops $parity
    if {[string match *dbBTerm* $pin]} {
      if {[$pin getName] ne "scan_out\[$chain\]"} {
        incr chain_faults
      }
      break
    }
    set last [[$pin getInst] getName]
    if {[regexp {^DFFHQN} [[[$pin getInst] getMaster] getName]]} {
      incr spare_positions
    }
    incr length
    set net [[[$pin getInst] findITerm QN] getNet]
  }
  if {[regexp {stage1\W} $last]} {
    incr synchronizer_ends
  }
  lappend lengths $length
}
puts "Scan: $spare_positions spare flops stitched behind a scan mux"
judge scan_chain_count [llength $lengths] [expr {[llength $lengths] == $chain_count && $chain_faults == 0}] "= $chain_count, each scan_in to scan_out"
set core_lengths [lrange $lengths 0 [expr {$pclk_chain - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
judge clk_core_chain_spread $spread [expr {$spread <= 1}] "<= 1 ([tcl::mathfunc::min {*}$core_lengths]-[tcl::mathfunc::max {*}$core_lengths])"
judge pclk_chain_length [lindex $lengths $pclk_chain] [expr {[lindex $lengths $pclk_chain] > 0}] "> 0"
judge scan_hops_inverted $odd_hops [expr {$odd_hops == 0}] "= 0, so the chain record holds"
judge synchronizer_chain_ends $synchronizer_ends [expr {$synchronizer_ends == 0}] "= 0"

if {$failures > 0} {
  puts "Floorplan check: $failures FAILED"
  exit 1
}
puts "Floorplan check: all passed"
