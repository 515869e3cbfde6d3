# Scan flop swap

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each plain flop by its scan twin under the same name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master_name]} {
    continue
  }
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(.*)$} $master_name -> plain vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
      utl::error FLW 30 "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $scan_twin($plain)_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to scan flops"

# Tie the new cells to the supplies
global_connect
source $flow_dir/check_supply.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
