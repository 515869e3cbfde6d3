# Tree stage stop on a macro clock pin without its gate

# Hang one macro's clock pin straight on clk_core, as before the SRAM gates, and look for the
# macro clock pins as the clock-tree stage does. The search must stop. IN names the placed layout.
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/flow/libraries.tcl
read_db $::env(IN).odb

set block [ord::get_db_block]
set macro [$block findInst u_banks.u_sram_a_even_1.u_macro]
set clock_pin [$macro findITerm clk]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_core] getNet]
puts "damaged: [$macro getName]/clk moved onto clk_core"

source $root/flow/macro_clocks.tcl
macro_clock_pins $block
puts "damaged: the search found all 16 pins"
