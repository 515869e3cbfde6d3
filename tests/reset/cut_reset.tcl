# Reset cut for the seen-to-fail run

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh cut_reset.tcl NETLIST OUT REGISTER"
  exit 2
}
lassign $argv netlist out register

set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle

# Find the flop and the net on its output
set flop ""
set instance ""
foreach line $lines {
  if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance $name
  }
  if {[string first "$register\$" $instance] == 0 && [regexp {\.QN\(([^)]*)\)} $line -> output]} {
    set flop $instance
    break
  }
}
if {$flop eq ""} {
  puts "cut: FAIL, no flop named $register in $netlist"
  exit 1
}

# Feed the flop its own output so it keeps its unknown start value
# The reset reaches a flop only through its D logic, so this cuts it.
set result {}
set instance ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*\w+\s+\\?(\S+)\s+\(} $line -> name]} {
    set instance $name
  }
  if {$instance eq $flop && [regsub {\.D\([^)]*\)} $line ".D($output)" line]} {
    set cut 1
  }
  lappend result $line
}
if {!$cut} {
  puts "cut: FAIL, no D connection found on $flop"
  exit 1
}
set copy [open $out w]
puts -nonewline $copy [join $result "\n"]
close $copy
puts "cut: $flop now takes its own output $output on D"
