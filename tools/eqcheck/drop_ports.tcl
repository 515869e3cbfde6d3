# Drop output ports from a netlist

lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# Take the ports out of the module header
if {![regexp -indices {module\s+pmon\s*\(([^;]*)\)\s*;} $text -> list]} {
    error "drop_ports: no module pmon in $source"
}
set names {}
foreach name [split [string range $text {*}$list] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}
set text [string replace $text {*}$list [join $names ",\n    "]]

# Turn their declarations into wires
foreach port $ports {
    set pattern "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {![regsub $pattern $text "wire\\1 $port;" text]} {
        error "drop_ports: no output $port in $source"
    }
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "drop_ports: [join $ports {, }] dropped from $target"
