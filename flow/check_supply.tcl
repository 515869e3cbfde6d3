# Supply connection check

# Stop on any cell whose supply pin is on no net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 20 "$floating supply pins are not connected"
}
puts "Every supply pin is connected"
