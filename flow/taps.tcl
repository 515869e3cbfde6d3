# Well taps

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

# Place taps in every row, the channels between macros included
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

write_db $::env(OUT).odb
write_def $::env(OUT).def
