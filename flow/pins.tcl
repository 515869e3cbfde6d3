# Signal pins of the released slot
#
# The floorplan places the pins by the netlist's connections, so a fresh
# synthesis moves them. Every level must drop into the released slot, so
# each signal pin gets the layer and rectangle recorded from release 1.4's
# pmon_eco2 (flow/pins.txt, written by scripts/pin_record.py). Stops on a
# pin that the record lacks, a recorded pin that the design lacks, or an
# unknown layer.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the record
set record {}
set handle [open $pin_record]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6} {
    utl::error FLW 80 "$pin_record: '$line' is not 'name layer x1 y1 x2 y2'"
  }
  dict set record [lindex $line 0] [lrange $line 1 end]
}
close $handle

# Replace each signal pin's shape by the recorded one
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $record $name]} {
    utl::error FLW 81 "pin $name is not in $pin_record"
  }
  lassign [dict get $record $name] layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 82 "pin $name: no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus PLACED
  dict unset record $name
  incr placed
}
if {[dict size $record]} {
  utl::error FLW 83 "the design has no pin [lindex [dict keys $record] 0] of $pin_record ([dict size $record] in all)"
}
puts "Signal pins placed from $pin_record: $placed"

write_db $::env(OUT).odb
write_def $::env(OUT).def
