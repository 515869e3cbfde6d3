# Global placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb
source $flow_dir/constraints.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Spread the cells, timing driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

write_db $::env(OUT).odb
write_def $::env(OUT).def
