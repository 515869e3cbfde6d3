# Power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

# Tie every supply pin to the two nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails on M1 and M2, M5 straps over the core and macros, M8 and M9 mesh with the block pins on M9.
# M6 and M8 both run horizontally, so no strap runs on M6 or M7: the M5 straps reach the M8 straps
# by via stacks where they cross, and M6 and M7 carry only those stacks' landings.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack's rows of cuts are limited so that its M6 and M7 landings stay short
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the straps to the macros' M4 stripes
define_pdn_grid -name macros -macro -cells [list $bank_master $results_master] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Stop on any supply that is not joined, and on any M6 or M7 shape of the grid longer than a landing
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net
}
source $flow_dir/check_supply.tcl
source $flow_dir/check_grid.tcl
set faults [grid_layer_faults [ord::get_db_block] [list $power_net $ground_net] $landing_limit]
if {$faults > 0} {
  utl::error FLW 21 "$faults grid layer faults: a supply shape on M6 or M7 is longer than a via landing, or M8 or M9 has none"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
