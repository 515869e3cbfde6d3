# Grid layer measure: the longest shape of each supply net on M6 and M7, as a wire or in a via, and
# the number of shapes on M8 and M9. A via landing may be at most landing_limit long (the kit's
# wrong-way width of M6), and no strap may run on M6 or M7.

proc grid_longest_shape {boxes layer_name} {
  set longest 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      set longest [expr {max($longest, [$box getDX], [$box getDY])}]
    }
  }
  return $longest
}

# Returns a list of {net layer shapes longest_um} for M6 to M9 of each net
proc grid_layer_figures {block nets} {
  set figures {}
  foreach net $nets {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} {
      utl::error FLW 22 "Supply net $net is missing"
    }
    foreach layer_name {M6 M7 M8 M9} {
      set longest($layer_name) 0
      set count($layer_name) 0
    }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set shapes [list $box]
        } elseif {[$box getBlockVia] ne "NULL"} {
          set shapes [[$box getBlockVia] getBoxes]
        } else {
          set shapes [[$box getTechVia] getBoxes]
        }
        foreach layer_name {M6 M7 M8 M9} {
          set length [grid_longest_shape $shapes $layer_name]
          if {$length > 0} {
            incr count($layer_name)
            set longest($layer_name) [expr {max($longest($layer_name), $length)}]
          }
        }
      }
    }
    foreach layer_name {M6 M7 M8 M9} {
      lappend figures [list $net $layer_name $count($layer_name) [$block dbuToMicrons $longest($layer_name)]]
    }
  }
  return $figures
}

# Print the figures, and return the number of faults: an M6 or M7 shape longer than a landing,
# or no wire on M8 or M9
proc grid_layer_faults {block nets limit} {
  set faults 0
  foreach figure [grid_layer_figures $block $nets] {
    lassign $figure net layer_name count longest
    if {$layer_name in {M6 M7}} {
      set ok [expr {$longest <= $limit}]
      puts [format "grid: %s %s longest shape %.3f um of %d, limit %.2f um, %s" \
        $net $layer_name $longest $count $limit [expr {$ok ? "pass" : "FAIL"}]]
    } else {
      set ok [expr {$count > 0}]
      puts [format "grid: %s %s %d shapes, %s" $net $layer_name $count [expr {$ok ? "pass" : "FAIL"}]]
    }
    if {!$ok} {
      incr faults
    }
  }
  return $faults
}
