# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the views and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$results_master.lef
read_def $::env(IN)

# Show cells, macros and the chosen layers
set options {}
foreach {control value} {"Layers/*" false "Instances/Physical/*" false "Misc/Instances/Names" true "Misc/Scale bar" true} {
  lappend options -display_option [list $control $value]
}
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option [list "Layers/$layer" true]
}

# Save it
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
  set height [expr {[lindex $::env(PICTURE_AREA) 3] - [lindex $::env(PICTURE_AREA) 1]}]
}
save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] {*}$options $::env(OUT)
puts "Picture in $::env(OUT)"
