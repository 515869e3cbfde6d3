# Scan chain damage for the seen-to-fail run

if {[llength $argv] != 6} {
  puts stderr "usage: tclsh break_chain.tcl NETLIST CHAINS_FILE OUT CHAIN_A CHAIN_B POSITION"
  exit 2
}
lassign $argv netlist chains_file out chain_a chain_b position

# Find the two flops in the recorded order
set targets [dict create]
set handle [open $chains_file]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain row - - instance
  if {$row eq $position && ($chain eq $chain_a || $chain eq $chain_b)} {
    dict set targets [string map {"\\" ""} $instance] {}
  }
}
close $handle
if {[dict size $targets] != 2} {
  puts "break: FAIL, position $position is not in both chain $chain_a and chain $chain_b"
  exit 1
}

# Read the scan input net of each
set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle
set instance ""
foreach line $lines {
  if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance $name
  }
  if {[dict exists $targets $instance] && [regexp {\.SI\(([^)]*)\)} $line -> net]} {
    dict set targets $instance $net
  }
}
lassign [dict keys $targets] first second
set first_net [dict get $targets $first]
set second_net [dict get $targets $second]
if {$first_net eq "" || $second_net eq ""} {
  puts "break: FAIL, no SI connection found on $first or $second"
  exit 1
}

# Swap the two connections in a copy
set result {}
set instance ""
foreach line $lines {
  if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance $name
  }
  if {$instance eq $first} {
    set line [string map [list ".SI($first_net)" ".SI($second_net)"] $line]
  } elseif {$instance eq $second} {
    set line [string map [list ".SI($second_net)" ".SI($first_net)"] $line]
  }
  lappend result $line
}
set copy [open $out w]
puts -nonewline $copy [join $result "\n"]
close $copy
puts "break: $first now takes $second_net, $second takes $first_net"
