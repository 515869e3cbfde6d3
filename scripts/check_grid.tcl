# Grid layer check of a layout's DEF (GRID_DEF): no supply shape on M6 or M7 longer than a via
# landing, and wires of each supply net on M8 and M9. Exits 1 on a fault.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/check_grid.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$results_master.lef
read_def $::env(GRID_DEF)

set faults [grid_layer_faults [ord::get_db_block] [list $power_net $ground_net] $landing_limit]
if {$faults > 0} {
  puts "grid check: $faults faults, FAIL"
  exit 1
}
puts "grid check: pass"
