# Clock gate table for the reset testbench

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh clock_gates.tcl NETLIST OUT_DIR"
  exit 2
}
lassign $argv netlist out_dir
file mkdir $out_dir

# Find the clock gate instances
set gates {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*ICG\w+\s+\\?(\S+)\s+\(} $line -> instance]} {
    lappend gates $instance
  }
}
close $handle
if {[llength $gates] == 0} {
  puts "clock gates: FAIL, no clock gate in $netlist"
  exit 1
}

# Write the forcing and reading of every gate enable
set out [open $out_dir/clock_gates.svh w]
puts $out "localparam int GATE_COUNT = [llength $gates];"
puts $out "localparam string GATE_NAME \[GATE_COUNT\] = '{\"[join $gates {", "}]\"};"
puts $out ""
puts $out "task automatic open_gates();"
foreach gate $gates {
  puts $out "  force dut.\\$gate .ENA = 1'b1;"
}
puts $out "endtask"
puts $out ""
puts $out "function automatic logic \[GATE_COUNT-1:0\] gate_enables();"
set index 0
foreach gate $gates {
  puts $out "  gate_enables\[$index\] = dut.\\$gate .ENA;"
  incr index
}
puts $out "endfunction"
close $out
puts "clock gates: [llength $gates] gates, table in $out_dir/clock_gates.svh"
