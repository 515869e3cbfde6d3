# Scan chain stitching

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/libraries.tcl
read_db $::env(IN).odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers and gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  set location [$inst getLocation]
  set entry [list $inst [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  switch -- $source {
    clk_core { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { utl::error FLW 40 "[$inst getName] is clocked from '$source', not clk_core or pclk" }
  }
}
puts "Scan flops: [llength $core_flops] on clk_core, [llength $apb_flops] on pclk"

# Cut the core flops into vertical strips of equal count, one strip a chain
# Each chain runs up the west half of its strip and down the east half, so both ends lie near the south edge.
set core_chains [expr {$chain_count - 1}]
set core_flops [lsort -real -index 1 $core_flops]
set total [llength $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set size [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  lappend chains [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
}
lappend chains $apb_flops

set ordered {}
foreach strip $chains {
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
  lappend ordered [concat $up $down]
}

# Keep every chain off a synchronizer's first stage at its end
set first_stage {stage1\W}
set chains {}
foreach chain $ordered {
  set last [expr {[llength $chain] - 1}]
  set position $last
  while {$position >= 0 && [regexp $first_stage [[lindex $chain $position 0] getName]]} {
    incr position -1
  }
  if {$position < 0} {
    utl::error FLW 41 "a chain holds only synchronizer stages"
  }
  if {$position != $last} {
    set tail [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $tail
  }
  lappend chains $chain
}

# Free the scan outputs from their tie cells
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    $port disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Return the net on a flop's QN, making one where the output is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain and record its order
# SDFH has only QN, so every flop inverts: flop k holds scan_in inverted k times, and scan_out shows it inverted length times.
set record [open $::env(OUT).chains w]
puts $record "# chain\tposition\tclock\tinverted\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk_core"}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set position 0
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    puts $record "$chain\t$position\t$clock\t[expr {$position % 2}]\t[$inst getName]"
    set previous [output_net $inst]
    incr position
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $previous
  puts $record "$chain\t$position\t$clock\t[expr {$position % 2}]\tscan_out\[$chain\]"
  puts "Chain $chain on $clock: $position flops, scan_out inverted [expr {$position % 2}]"
}
close $record

# Buffer scan_en: one buffer a cluster of flops along each chain, one a chain above them
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster $scan_enable_leaf]
set trunk_master [$db findMaster $scan_enable_trunk]
proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    incr x [lindex $location 0]
    incr y [lindex $location 1]
  }
  set count [llength $iterms]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
set buffer_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set trunk [odb::dbInst_create $block $trunk_master "scan_en_chain_$chain"]
  set trunk_net [odb::dbNet_create $block "scan_en_chain_$chain"]
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $trunk_net
  set leaves {}
  set flops [lindex $chains $chain]
  for {set first 0} {$first < [llength $flops]} {incr first $scan_enable_fanout} {
    set leaf [odb::dbInst_create $block $leaf_master "scan_en_leaf_${chain}_$first"]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${chain}_$first"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set pins {}
    foreach entry [lrange $flops $first [expr {$first + $scan_enable_fanout - 1}]] {
      set pin [[lindex $entry 0] findITerm SE]
      $pin connect $leaf_net
      lappend pins $pin
    }
    place_at_centre $leaf $pins
    lappend leaves [$leaf findITerm A]
    incr buffer_count
  }
  place_at_centre $trunk $leaves
  incr buffer_count
}
puts "scan_en tree: $buffer_count buffers"

# Tie the new cells to the supplies
global_connect
source $flow_dir/check_supply.tcl

# Check that every endpoint is constrained, now that no SI pin is open
source $flow_dir/constraints.tcl
estimate_parasitics -placement
source $flow_dir/check_timing.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
