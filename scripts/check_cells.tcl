# Cell mix and starting utilization

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

# Limits
# Rounding the core to whole rows and sites moves the start utilization by
# under 0.2 points at this size, and flops counted without their scan area
# would move it by about 1.8, so 0.5 points separates the two.
set slvt_limit 0.32
set utilization_tolerance 0.005
set failures 0

# Print one figure against its limit
proc judge {name value ok limit} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "cells: %-28s %-10s %-24s %s" $name $value $limit [expr {$ok ? "pass" : "FAIL"}]]
}

# Read each master's class and size from the kit's LEFs
set lef_files {}
foreach tag $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$bank_master.lef $platform_dir/lef/$results_master.lef
set masters [dict create]
foreach path $lef_files {
  set handle [open $path]
  set macro ""
  while {[gets $handle line] >= 0} {
    set words [string trim $line " \t;"]
    if {[regexp {^MACRO\s+(\S+)} $words -> macro]} {
      dict set masters $macro class ""
    } elseif {$macro ne "" && [regexp {^CLASS\s+(.*)$} $words -> class]} {
      dict set masters $macro class [string trim $class]
    } elseif {$macro ne "" && [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $words -> width height]} {
      dict set masters $macro area [expr {$width * $height}]
    } elseif {[regexp {^SITE\s+(\S+)} $words -> site_name] && $site_name eq $site} {
      set in_site 1
    } elseif {[info exists in_site] && [regexp {^SIZE\s+\S+\s+BY\s+(\S+)} $words -> row_height]} {
      unset in_site
    } elseif {[regexp {^END\s+(\S+)} $words -> name] && $name eq $macro} {
      set macro ""
    }
  }
  close $handle
}

# Read the instances and rows of a DEF
proc read_def {path} {
  global masters
  set units 1000.0
  set instances {}
  set rows {}
  set handle [open $path]
  set in_components 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set units [expr {double($units)}]
    } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
      lappend rows [list [expr {$x / $units}] [expr {$y / $units}] [expr {($x + $count_x * $step_x) / $units}] [expr {$y / $units}]]
    } elseif {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      if {![dict exists $masters $master]} {
        puts "cells: FAIL, $name is a $master, which no LEF gives"
        exit 1
      }
      lappend instances $master
    }
  }
  close $handle
  return [list $instances $rows]
}

# Tell whether a master is a standard cell that does logic work
proc logic_cell {master} {
  global masters
  set class [dict get $masters $master class]
  return [expr {[string match "CORE*" $class] && $class ni {"CORE SPACER" "CORE WELLTAP" "CORE ENDCAP"}}]
}

# SLVT share of the placed cells
puts "cells: placed design $::env(PLACED_DEF)"
lassign [read_def $::env(PLACED_DEF)] instances rows
set counted 0
set slvt 0
set left_out 0
foreach master $instances {
  if {[logic_cell $master]} {
    incr counted
    if {[string match "*_SL" $master]} {
      incr slvt
    }
  } elseif {![string match "BLOCK*" [dict get $masters $master class]]} {
    incr left_out
  }
}
if {$counted == 0} {
  puts "cells: FAIL, no standard cell in $::env(PLACED_DEF)"
  exit 1
}
set share [expr {double($slvt) / $counted}]
puts "cells: $slvt SLVT of $counted standard cells, $left_out tap, fill and decap cells left out"
judge slvt_share_pct [format "%.2f" [expr {100 * $share}]] [expr {$share <= $slvt_limit}] [format "<= %.0f" [expr {100 * $slvt_limit}]]

# Starting utilization at the floorplan, each flop at its scan twin's area
puts "cells: floorplan $::env(FLOORPLAN_DEF)"
lassign [read_def $::env(FLOORPLAN_DEF)] instances rows
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach master $instances {
  set area [dict get $masters $master area]
  if {[string match "BLOCK*" [dict get $masters $master class]]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![logic_cell $master]} {
    continue
  }
  if {[regexp {^(DFFHQNx\d+)_ASAP7_75t_(\w+)$} $master -> plain vt]} {
    set area [dict get $masters $scan_twin($plain)_ASAP7_75t_$vt area]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Take the core as the outline of the rows
if {[llength $rows] == 0} {
  puts "cells: FAIL, no row in $::env(FLOORPLAN_DEF)"
  exit 1
}
set core_lx 1e12
set core_ly 1e12
set core_ux -1e12
set core_uy -1e12
foreach row $rows {
  lassign $row lx ly ux uy
  set core_lx [expr {min($core_lx, $lx)}]
  set core_ly [expr {min($core_ly, $ly)}]
  set core_ux [expr {max($core_ux, $ux)}]
  set core_uy [expr {max($core_uy, $uy + $row_height)}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set start [expr {($cell_area + $macro_area) / $core_area}]
puts [format "cells: %.1f um2 of cells (%d flops at scan flop area), %.1f um2 of macros, core %.3f x %.3f um" \
  $cell_area $flops $macro_area [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
judge start_utilization_pct [format "%.2f" [expr {100 * $start}]] \
  [expr {abs($start - $start_utilization) <= $utilization_tolerance}] \
  [format "%.1f +- %.1f" [expr {100 * $start_utilization}] [expr {100 * $utilization_tolerance}]]

if {$failures > 0} {
  puts "cells: $failures FAIL"
  exit 1
}
puts "cells: all pass"
