# Clock tree check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
foreach {variable name} {insertion_limit CLOCK_INSERTION_LIMIT skew_limit CLOCK_SKEW_LIMIT} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# Read the layout and the slow corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$results_master.lef
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_names {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$bank_master.lib
read_liberty $lib_dir/$results_master.lib
read_def $::env(DEF)
puts "check: clock tree of $::env(DEF) at SS"

# Time the functional mode on extracted wires
set ::clock_tree_built 1
set ::PMON_MODE func
read_sdc $root/constraints/pmon.sdc
source $platform_dir/setRC.tcl
if {![info exists ::env(SPEF)]} {
  set ::env(SPEF) [file rootname $::env(DEF)].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# Take the tree as built, without the on-chip variation derates
unset_timing_derate

# Collect the clk_core arrival at every register and macro clock pin
set sinks [all_registers -clock clk_core -clock_pins]
set macro_count 0
set macro_arrivals {}
set arrivals {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {[string match *u_macro/* [get_full_name $pin]]} {
    incr macro_count
    lappend macro_arrivals [list $arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set sum 0.0
foreach item $arrivals {
  set sum [expr {$sum + [lindex $item 0]}]
}
set mean [expr {$sum / [llength $arrivals]}]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Report
puts [format "sinks %d, of which %d macro clock pins" [llength $arrivals] $macro_count]
puts [format "earliest %.1f ps at %s" {*}$earliest]
puts [format "latest %.1f ps at %s" {*}$latest]
puts [format "mean %.1f ps" $mean]
foreach item [lsort -index 1 $macro_arrivals] {
  puts [format "macro %-48s %.1f ps, %+.1f ps from the mean" [lindex $item 1] [lindex $item 0] [expr {[lindex $item 0] - $mean}]]
}
set failures 0
foreach {name value limit} [list insertion_delay_ps $insertion $insertion_limit skew_ps $skew $skew_limit] {
  set verdict pass
  if {$value > $limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "%-20s %8.1f   limit %6.1f   %s" $name $value $limit $verdict]
}
if {$macro_count != 16} {
  puts "macro_clock_pins $macro_count, expected 16   FAIL"
  incr failures
}
if {$failures} {
  puts "check: clock tree FAILED"
  exit 1
}
puts "check: clock tree passed"
