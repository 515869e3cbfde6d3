# Setup paths by class and clock arrivals by unit
#
# Reads a layout stage (IN, without extension) with the speed grade's
# constraints at one corner (CORNER, SS or FF), times it from the placement
# estimate or from a SPEF (PARASITICS=placement, global_route or a file),
# and writes OUT_CORNER.classes: at SS,
# for each class of the plan's "Speed grade 1.2 GHz" section, the worst
# setup slack at SS in func and the count of endpoints below 0 ps and below
# 76 ps, with the worst path's ends; then the mean, earliest and latest clock
# arrival at the registers of each unit at SS and FF.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings.tcl
# One corner a session, so that each corner's arrivals are its own
set corners [list $::env(CORNER)]
set corner_scene func_[string tolower $::env(CORNER)]
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
source $flow_dir/scenes.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $tree_min_layer-$tree_max_layer

set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_spef $parasitics
  }
}

# Class of a path from its ends, first match wins
# Each pattern is matched against "START -> END" with the clocks named.
set classes {
  crossing     {^\S+ \((pclk) -> \S+ \(clk_core\)|^\S+ \(clk_core\) -> \S+ \(pclk\)}
  train_port   {^train_}
  sum_port     {-> sum_}
  sram_read    {^u_\S*u_sram_\S*u_macro}
  cordic       {-> u_backend\.u_cordic\.}
  square_root  {u_backend\.u_sqrt\.}
  accumulate   {-> u_solver\.g_multiplier\[\d+\]\.u_multiplier\.accumulat}
  operand      {-> u_solver\.g_multiplier\[\d+\]\.u_multiplier\.operand_}
  multiplier   {-> u_solver\.g_multiplier\[\d+\]\.u_multiplier\.product}
  bank_loop    {-> u_banks\.u_accum_}
}
set class_names {}
foreach {name pattern} $classes {
  lappend class_names $name
}
lappend class_names other

# Worst path to each endpoint with less than the speed grade's loss of slack
set limit_ps 76
set paths {}
if {$::env(CORNER) eq "SS"} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit_ps -sort_by_slack]
}
foreach name $class_names {
  set worst($name) {}
  set below_zero($name) 0
  set below_limit($name) 0
}
set unit_worst {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  set key "$start ($start_clock) -> $end ($end_clock)"
  set found other
  foreach {name pattern} $classes {
    if {[regexp -- $pattern $key]} {
      set found $name
      break
    }
  }
  if {$found eq "other"} {
    regexp {^(u_backend\.u_[a-z]+|[^./]+)} $end -> unit
    dict lappend unit_worst $unit $slack
  }
  incr below_limit($found)
  if {$slack < 0} {
    incr below_zero($found)
  }
  if {$worst($found) eq "" || $slack < [lindex $worst($found) 0]} {
    set worst($found) [list $slack $start $end]
  }
}

set out [open $::env(OUT)_$::env(CORNER).classes w]
puts $out "# Corner $::env(CORNER) in func, clk_core at [get_property [get_clocks clk_core] period] ps, parasitics: $parasitics"
if {$::env(CORNER) eq "SS"} {
puts $out "# Setup by class: endpoints below 0 and below $limit_ps ps"
puts $out [format "%-12s %9s %8s %8s  %s" class worst_ps below_0 below_76 "worst path"]
foreach name $class_names {
  if {$worst($name) eq ""} {
    puts $out [format "%-12s %9s %8d %8d  %s" $name - 0 0 "no endpoint below $limit_ps ps"]
    continue
  }
  lassign $worst($name) slack start end
  puts $out [format "%-12s %9.1f %8d %8d  %s -> %s" $name $slack $below_zero($name) $below_limit($name) $start $end]
}
puts $out "# other classes by the endpoint's unit: endpoints below 76 ps, worst slack"
dict for {unit slacks} $unit_worst {
  puts $out [format "#   %-18s %6d %9.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
}

# Clock arrivals by unit at each corner
puts $out "# clk_core arrival at register clock pins by unit, ps: mean, earliest, latest, count"
foreach corner $corners {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin full_name]
    regexp {^(u_backend\.u_[a-z]+|[^./]+)} $inst -> unit
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]]} {
      continue
    }
    if {[get_name [get_property $pin clocks]] ne "clk_core"} {
      continue
    }
    if {[string match spare_* $inst]} {
      set unit spares
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    dict lappend arrivals $unit $arrival
  }
  set everything {}
  dict for {unit values} $arrivals {
    lappend everything {*}$values
  }
  puts $out [format "%-4s %-18s %7.1f %7.1f %7.1f %6d" $corner clk_core [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] \
    [tcl::mathfunc::min {*}$everything] [tcl::mathfunc::max {*}$everything] [llength $everything]]
  foreach unit [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $unit]
    puts $out [format "%-4s %-18s %7.1f %7.1f %7.1f %6d" $corner $unit [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
close $out
puts "Classes written to $::env(OUT)_$::env(CORNER).classes"
