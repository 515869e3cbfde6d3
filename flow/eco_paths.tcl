# Worst paths through the spares that a metal-only ECO used

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
read_spef $::env(IN).spef

# Take the spares' outputs
set pins {}
foreach name $::env(ECO_SPARES) {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 88 "spare $name is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "Paths through [llength $pins] spare outputs"

# Report the five worst setup paths at SS and hold paths at FF, in both modes
set options [list -through [get_pins $pins] -group_path_count 5 -endpoint_path_count 5 -unique_paths_to_endpoint \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1]
foreach mode $modes {
  report_checks -scenes ${mode}_ss -path_delay max {*}$options > $::env(OUT)_setup_${mode}_ss.txt
  report_checks -scenes ${mode}_ff -path_delay min {*}$options > $::env(OUT)_hold_${mode}_ff.txt
}
puts "Paths written to $::env(OUT)_*.txt"
