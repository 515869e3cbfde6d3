# Timing setup

# Read the constraints and stop on any name that matches nothing
utl::redirectStringBegin
set sdc_status [catch {read_sdc $::env(SDC)} sdc_error]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {$sdc_status} {
  utl::error FLW 1 "constraints failed to read: $sdc_error"
}
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches? no|no .* matched)} $sdc_log]
if {$unmatched > 0} {
  utl::error FLW 2 "$unmatched constraint lines match nothing"
}

# Set the wire estimates
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Keep repair off the cells that the platform bars and off the scan and gate cells
set_dont_use $dont_use_cells
