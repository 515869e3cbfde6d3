# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl

read_verilog $::env(NETLIST)
link_design $design
source $flow_dir/constraints.tcl

# Read the synthesis figures
set figures {}
set figure_file [open $::env(SYNTH_FIGURES)]
foreach line [split [read $figure_file] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $figure_file
foreach key {scan_area_um2 macro_area_um2 flops} {
  if {![dict exists $figures $key]} {
    utl::error FLW 3 "$::env(SYNTH_FIGURES) has no $key"
  }
}
set cell_area [dict get $figures scan_area_um2]
set macro_area [dict get $figures macro_area_um2]
puts [format "Synthesis: cells %.1f um2 with %d flops counted as scan flops, macros %.1f um2" $cell_area [dict get $figures flops] $macro_area]

# Measure the netlist the same way, to catch figures of another netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set netlist_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> plain vt]} {
    set master [[ord::get_db] findMaster $scan_twin($plain)_ASAP7_75t_$vt]
  }
  set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Netlist: cells %.1f um2 counted alike" $netlist_area]
if {abs($netlist_area - $cell_area) > 0.005 * $cell_area} {
  utl::error FLW 4 "the synthesis figures do not belong to $::env(NETLIST)"
}

# Size the core as frozen with the RTL
# The outline was set from the first netlist at the start utilization, and later RTL changes keep it.
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_count $core_rows
set core_height [expr {$row_count * $row_height}]
set site_count [expr {int(round($core_height * $die_aspect / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, %d rows, utilization %.2f%%" $core_width $core_height $die_width $die_height $row_count [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master and name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_sram_([ab])_(even|odd)_([012])\W+u_macro$} $name -> set bank slice]} {
    set key bank_${set}_${bank}_$slice
  } elseif {[regexp {u_sram_r([01])_(lo|hi)\W+u_macro$} $name -> buffer half]} {
    set key results_${buffer}_$half
  } else {
    utl::error FLW 10 "macro $name is not in the floorplan"
  }
  if {[dict exists $macros $key]} {
    utl::error FLW 11 "two macros match $key"
  }
  dict set macros $key $inst
}
if {[dict size $macros] != 16} {
  utl::error FLW 12 "found [dict size $macros] of the 16 macros"
}

# Lay out one row of pairs, centred in x
set bank_width [expr {[[[dict get $macros bank_a_even_0] getMaster] getWidth] / double($dbu)}]
set results_width [expr {[[[dict get $macros results_0_lo] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $macros bank_a_even_0] getMaster] getHeight] / double($dbu)}]
set row_width [expr {3 * (2 * $bank_width + $bank_channel) + 2 * $results_width + $results_channel + 3 * $pair_gap}]
set row_lx [expr {$core_lx + ($core_width - $row_width) / 2}]
set row_ux [expr {$row_lx + $row_width}]
set pair_slots {}
set x $row_lx
foreach slice {0 1 2} {
  lappend pair_slots [list even_$slice $x [expr {$x + $bank_width + $bank_channel}]]
  set x [expr {$x + 2 * $bank_width + $bank_channel + $pair_gap}]
}
lappend pair_slots [list results $x [expr {$x + $results_width + $results_channel}]]
puts [format "Macro rows %.3f um wide, from x %.3f to %.3f" $row_width $row_lx $row_ux]

# Place set A and buffer 0 north, set B and buffer 1 as their mirror image south
# Take the north row down onto the M4 track grid, which the placer would otherwise round up past the core edge.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set north_y [expr {floor(($core_uy - $macro_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set south_y $core_ly
foreach {row set buffer y left_orient right_orient} [list north a 0 $north_y MY R0 south b 1 $south_y R180 MX] {
  foreach slot $pair_slots {
    lassign $slot kind left_x right_x
    if {$kind eq "results"} {
      set left [dict get $macros results_${buffer}_lo]
      set right [dict get $macros results_${buffer}_hi]
    } else {
      set slice [lindex [split $kind _] 1]
      set left [dict get $macros bank_${set}_even_$slice]
      set right [dict get $macros bank_${set}_odd_$slice]
    }
    place_macro -macro_name [$left getName] -location [list $left_x $y] -orientation $left_orient
    place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation $right_orient
  }
}
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# Stop on a macro outside the core, on another or turned on its side
set core [$block getCoreArea]
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 14 "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    utl::error FLW 15 "[$inst getName] is placed [$inst getOrient]"
  }
  foreach other [dict values $macros] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 16 "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Cut rows round the macros and drop the slivers between pairs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Band between the macro rows
set band_ly [expr {$south_y + $macro_height + $macro_halo}]
set band_uy [expr {$north_y - $macro_halo}]
set pair_one_channel [lindex $pair_slots 1]
set clock_lx [expr {[lindex $pair_one_channel 1] + $bank_width}]
set clock_ux [lindex $pair_one_channel 2]

# Constrain the pins to their edges
set train_pins [get_ports train_*]
set sum_pins [get_ports sum_*]
set apb_pins [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}]
set clock_pins [get_ports {clk_core rst_core_n}]
set scan_west_pins [get_ports scan_en]
set scan_east_pins {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_pins [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  if {$chain < $west_chains} {
    lappend scan_west_pins {*}$chain_pins
  } else {
    lappend scan_east_pins {*}$chain_pins
  }
}
set port_count [llength [$block getBTerms]]
set constrained [expr {[llength $train_pins] + [llength $sum_pins] + [llength $apb_pins] + [llength $clock_pins] + [llength $scan_west_pins] + [llength $scan_east_pins]}]
if {$constrained != $port_count} {
  utl::error FLW 13 "pin regions cover $constrained of $port_count ports"
}
set_io_pin_constraint -pin_names $train_pins -region [format "left:%.3f-%.3f" $band_ly $band_uy]
set_io_pin_constraint -pin_names $sum_pins -region [format "right:%.3f-%.3f" $band_ly $band_uy]
set_io_pin_constraint -pin_names $apb_pins -region [format "top:%.3f-%.3f" [expr {$row_ux + $macro_halo}] [expr {$core_ux - $macro_halo}]]
set_io_pin_constraint -pin_names $clock_pins -region [format "bottom:%.3f-%.3f" $clock_lx $clock_ux]
set_io_pin_constraint -pin_names $scan_west_pins -region [format "bottom:%.3f-%.3f" [expr {$core_lx + $macro_halo}] [expr {$row_lx - $macro_halo}]]
set_io_pin_constraint -pin_names $scan_east_pins -region [format "bottom:%.3f-%.3f" [expr {$row_ux + $macro_halo}] [expr {$core_ux - $macro_halo}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Write the floorplan
write_db $::env(OUT).odb
write_def $::env(OUT).def
