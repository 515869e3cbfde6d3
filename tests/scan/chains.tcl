# Scan chain tables for the shift testbench

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh chains.tcl CHAINS_FILE OUT_DIR"
  exit 2
}
lassign $argv chains_file out_dir
file mkdir $out_dir

# Read the chain order recorded by the stitch step
set lengths [dict create]
set flops {}
set handle [open $chains_file]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position clock inverted instance
  if {[regexp {^scan_out\[(\d+)\]$} $instance -> port]} {
    if {$port != $chain} {
      puts "chains: FAIL, chain $chain ends on $instance"
      exit 1
    }
    dict set lengths $chain [list $position $clock $inverted]
  } else {
    lappend flops [list $chain $position $inverted [string map {"\\" ""} $instance]]
  }
}
close $handle

set chain_count [dict size $lengths]
if {$chain_count == 0} {
  puts "chains: FAIL, no chain in $chains_file"
  exit 1
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts "chains: FAIL, chain $chain has no scan_out row"
    exit 1
  }
}

# Write the chain parameters
set length_list {}
set inverted_list {}
set pclk_list {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $lengths $chain] length clock inverted
  lappend length_list $length
  lappend inverted_list "1'b$inverted"
  lappend pclk_list [expr {$clock eq "pclk" ? "1'b1" : "1'b0"}]
}
set out [open $out_dir/scan_chains.svh w]
puts $out "localparam int CHAIN_COUNT = $chain_count;"
puts $out "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $length_list {, }]};"
puts $out "localparam bit SCAN_OUT_INVERTED \[CHAIN_COUNT\] = '{[join $inverted_list {, }]};"
puts $out "localparam bit CHAIN_ON_PCLK \[CHAIN_COUNT\] = '{[join $pclk_list {, }]};"
close $out

# Write one state check per flop, by its name in the netlist
set out [open $out_dir/scan_flops.svh w]
foreach flop $flops {
  lassign $flop chain position inverted instance
  puts $out "check_flop($chain, $position, 1'b$inverted, dut.\\$instance .QN);"
}
close $out
puts "chains: $chain_count chains, [llength $flops] flops, tables in $out_dir"
