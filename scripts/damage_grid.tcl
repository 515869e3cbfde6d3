# Write a copy of a layout's DEF with one VDD strap on M7 across the core, 0.544 um wide, as the
# grid of release 1.1 had, for the grid checks to fail on. IN and OUT name the DEF files.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$results_master.lef
read_def $::env(IN)

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set net [$block findNet $power_net]
set core [$block getCoreArea]
set swire [lindex [$net getSWires] 0]
set x [expr {[$core xMin] + [$block micronsToDbu 2.7]}]
set half [expr {[$block micronsToDbu 0.544] / 2}]
odb::dbSBox_create $swire $layer [expr {$x - $half}] [$core yMin] [expr {$x + $half}] [$core yMax] STRIPE
puts [format "damaged: one %s strap on M7 at x %.3f um, %.3f um long" $power_net \
  [$block dbuToMicrons $x] [$block dbuToMicrons [expr {[$core yMax] - [$core yMin]}]]]
write_def $::env(OUT)
