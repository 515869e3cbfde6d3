# Netlist cell models for simulation

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh cell_models.tcl NETLIST OUT_DIR"
  exit 2
}
lassign $argv netlist out_dir
set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
file mkdir $out_dir

# List the cells the netlist uses
set handle [open $netlist]
set text [read $handle]
close $handle
set masters [dict create]
foreach {- master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} $text] {
  dict incr masters $master
}
unset text
puts "cell models: [dict size $masters] cell types in $netlist"

# Copy the kit's models with their names moved aside
# The kit names its models after the RVT cells, so the netlist's RVT names
# would clash with the wrappers below. Every kit model is renamed to BASE_kit.
set kit_models [dict create]
set copy [open $out_dir/kit_cells.v w]
foreach path [lsort [glob $kit_dir/asap7sc7p5t_*.v]] {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {(\w+)_ASAP7_75t_R\M} $text {\1_kit} text
  puts $copy "// $path"
  puts $copy $text
  foreach line [split $text "\n"] {
    if {[regexp {^module (\w+)_kit \(([^)]*)\);} $line -> base ports]} {
      dict set kit_models $base ports [regsub -all {\s*,\s*} [string trim $ports] " "]
      dict set kit_models $base outputs {}
    } elseif {[regexp {^\s*output\s+([^;]*);} $line -> names] && [info exists base]} {
      dict with kit_models $base {
        lappend outputs {*}[regsub -all {\s*,\s*} [string trim $names] " "]
      }
    } elseif {[regexp {^(endmodule|primitive)} $line]} {
      unset -nocomplain base
    }
  }
}
close $copy
puts "cell models: [dict size $kit_models] kit models copied to $out_dir/kit_cells.v"

# Write one wrapper per netlist cell
# Sequential outputs get a small delay so that a flop clocked a few
# zero-delay buffers later still samples the old value of its neighbour.
set clock_to_output 0.020
set wrappers [open $out_dir/netlist_cells.v w]
puts $wrappers "`timescale 1ns/1ps"
set missing {}
foreach master [lsort [dict keys $masters]] {
  regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt

  # Give tap, fill and decap cells an empty module, as they have no signal pins
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    puts $wrappers ""
    puts $wrappers "module $master;"
    puts $wrappers "endmodule"
    continue
  }
  if {![dict exists $kit_models $base]} {
    lappend missing $master
    continue
  }
  set ports [dict get $kit_models $base ports]
  set outputs [dict get $kit_models $base outputs]
  set sequential [regexp {^(DFF|SDF|DHL|DLL)} $base]
  puts $wrappers ""
  puts $wrappers "module $master ([join $ports {, }]);"
  set connections {}
  set delays {}
  foreach port $ports {
    if {$port ni $outputs} {
      puts $wrappers "  input $port;"
      lappend connections ".$port\($port)"
    } elseif {$sequential} {
      puts $wrappers "  output $port;"
      puts $wrappers "  wire ${port}_model;"
      lappend connections ".$port\(${port}_model)"
      lappend delays "  assign #$clock_to_output $port = ${port}_model;"
    } else {
      puts $wrappers "  output $port;"
      lappend connections ".$port\($port)"
    }
  }
  puts $wrappers "  ${base}_kit model ([join $connections {, }]);"
  foreach line $delays {
    puts $wrappers $line
  }
  puts $wrappers "endmodule"
}
close $wrappers

if {[llength $missing] > 0} {
  puts "cell models: FAIL, no kit model for [join $missing {, }]"
  exit 1
}
puts "cell models: wrappers in $out_dir/netlist_cells.v"
