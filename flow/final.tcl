# Fill and final views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

# Fill the gaps in the rows and tie the fillers to the supplies
filler_placement $fill_cells
global_connect
source $flow_dir/check_supply.tcl
check_placement

# Rename nets that share a name with an instance or with another net's port
# A netlist written from the DEF would otherwise join such a net to the port or clash with the instance.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    set new_name [regsub -all {\W} $name _]_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    puts "Net $name renamed $new_name"
    $net rename $new_name
  }
}

# Write the layout and the netlist without taps and fillers
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(OUT).v
