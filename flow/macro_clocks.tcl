# SRAM clock pins

# Find each macro's clock pin behind its gate, grouped by the channel of its pair
# Returns a dictionary of pairs, each with its gates' clock pins and its macros' clock pins.
proc macro_clock_pins {block} {
  set core_clock [[$block findBTerm clk_core] getNet]
  set pairs {}
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {u_sram_([ab])_(even|odd)_([012])\W} $name -> set bank slice]} {
      set pair ${set}_$slice
    } elseif {[regexp {u_sram_r([01])_(lo|hi)\W} $name -> buffer half]} {
      set pair r$buffer
    } else {
      utl::error FLW 60 "macro $name belongs to no pair"
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $core_clock} {
      continue
    }
    dict lappend pairs $pair [list [$gate findITerm CLK] $clock_pin]
    incr found
  }
  if {$found != 16} {
    utl::error FLW 61 "found $found of the 16 macro clock pins behind a gate on clk_core"
  }
  return $pairs
}
