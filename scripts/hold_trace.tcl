# SRAM input and read timing

set corner $::env(HOLD_TRACE_CORNER)
set netlist $::env(HOLD_TRACE_NETLIST)
set spef $::env(HOLD_TRACE_SPEF)
set out_dir $::env(HOLD_TRACE_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set hold_pattern {^hold[0-9]+$}
file mkdir $out_dir

# Read the kit at the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_256x32.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Read the routed netlist and its parasitics
read_verilog $netlist
link_design pmon
puts "Linked [llength [get_cells *]] instances"
read_spef $spef
report_parasitic_annotation

# Constrain as for sign-off
set ::PMON_MODE func
set ::clock_tree_built 1
source $root/constraints/pmon.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps -capacitance fF
puts "Constraints read for $corner, mode func"

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  $path arrival
}

# Clock arrival of every rising register, midway between early and late
set macro_pins {}
set register_pins {}
foreach {clock pins} [::clock_arrival::latencies {}] {
  if {$clock ne "clk_core"} {
    continue
  }
  foreach {pin corners} $pins {
    set time [lindex $corners 1]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      dict set macro_pins $pin $time
    } else {
      dict set register_pins $pin $time
    }
  }
}
set register_mean [expr {[tcl::mathop::+ {*}[dict values $register_pins]] / [dict size $register_pins]}]
set register_times [lsort -real [dict values $register_pins]]
puts [format "Registers on clk_core: %d, clock arrival mean %s ps, from %s to %s ps" [dict size $register_pins] \
  [ps $register_mean] [ps [lindex $register_times 0]] [ps [lindex $register_times end]]]

# Write the macro clock arrivals
set clock_file [open $out_dir/macro_clock_$corner.tsv w]
puts $clock_file "macro\tarrival_ps\tearly_ps\tlate_ps\tregister_mean_ps\tlead_ps"
foreach {pin time} $macro_pins {
  set early [arrival $pin rise min]
  set late [arrival $pin rise max]
  puts $clock_file [join [list [get_full_name [$pin instance]] [ps $time] [ps $early] [ps $late] [ps $register_mean] \
    [ps [expr {$register_mean - $time}]]] \t]
}
close $clock_file
puts "Wrote [dict size $macro_pins] macro clock arrivals"

# Find the hold buffers on a path and their cell delay
# Find the clock pin of the register or macro that a path starts at
proc launch_clock_pin {start} {
  get_pins -of_objects [$start instance] -filter "is_register_clock == 1"
}

proc hold_buffers_on {path pattern} {
  set count 0
  set delay 0.0
  set edge [sta::rf_short_name [$path edge]]
  foreach pin [$path pins] {
    set instance [$pin instance]
    if {![regexp $pattern [get_name $instance]] || [get_property $pin direction] ne "output"} {
      continue
    }
    set input [get_pins -of_objects $instance -filter "direction == input"]
    set at_output [arrival $pin $edge min]
    set at_input [arrival $input $edge min]
    incr count
    set delay [expr {$delay + $at_output - $at_input}]
  }
  list $count $delay
}

# Time the SRAM inputs, hold and setup
# The timer gives no path's uncertainty or reconvergence credit, so the SDC's uncertainties are repeated here and the credit follows from them.
set hold_uncertainty 8e-12
set setup_uncertainty 27e-12
set sram_inputs [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
set sram_inputs [lsearch -all -inline -not -exact [lmap pin $sram_inputs { expr {[get_property $pin lib_pin_name] eq "clk" ? "" : $pin} }] ""]
puts "SRAM input pins: [llength $sram_inputs]"
set input_file [open $out_dir/sram_inputs_$corner.tsv w]
puts $input_file [join {pin side slack_ps arrival_ps required_ps launch_latency_ps capture_latency_ps check_ps uncertainty_ps crpr_ps hold_buffers buffer_delay_ps slack_without_buffers_ps startpoint} \t]
foreach side {min max} {
  set ends [find_timing_paths -path_delay $side -to $sram_inputs -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts "SRAM input paths, $side: [llength $ends]"
  foreach end $ends {
    set path [$end path]
    set slack [$end slack]
    set required [$end data_required_time]
    set capture [$end target_clk_delay]
    set check [$end margin]
    if {$side eq "min"} {
      set uncertainty $hold_uncertainty
      set crpr [expr {$capture + $check + $uncertainty - $required}]
    } else {
      set uncertainty $setup_uncertainty
      set crpr [expr {$required - $core_period * 1e-12 - $capture + $check + $uncertainty}]
    }
    lassign [hold_buffers_on $path $::hold_pattern] count delay
    set start [get_property $end startpoint]
    set launch [arrival [launch_clock_pin $start] rise $side]
    puts $input_file [join [list [get_full_name [$end pin]] $side [ps $slack] [ps [$end data_arrival_time]] [ps $required] \
      [ps $launch] [ps $capture] [ps $check] [ps $uncertainty] [ps $crpr] $count [ps $delay] \
      [ps [expr {$side eq "min" ? $slack - $delay : $slack + $delay}]] [get_full_name $start]] \t]
  }
}
close $input_file

# Time the SRAM read paths, setup and hold
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "lib_pin_name == clk"]
set read_file [open $out_dir/sram_reads_$corner.tsv w]
puts $read_file [join {endpoint side slack_ps launch_latency_ps capture_latency_ps startpoint} \t]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -from $sram_clocks -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  puts "SRAM read paths, $side: [llength $ends]"
  foreach end $ends {
    set start [get_property $end startpoint]
    puts $read_file [join [list [get_full_name [$end pin]] $side [ps [$end slack]] [ps [arrival [launch_clock_pin $start] rise $side]] \
      [ps [$end target_clk_delay]] [get_full_name $start]] \t]
  }
}
close $read_file

# Report the worst of each for the log
report_checks -path_delay min -to $sram_inputs -format full_clock_expanded -digits 1 > $out_dir/sram_input_hold_$corner.rpt
report_checks -path_delay max -to $sram_inputs -format full_clock_expanded -digits 1 > $out_dir/sram_input_setup_$corner.rpt
report_checks -path_delay max -from $sram_clocks -format full_clock_expanded -digits 1 > $out_dir/sram_read_setup_$corner.rpt
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
puts "hold_trace: done at $corner"
