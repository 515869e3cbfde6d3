# Manitou-PMON constraints

# Select the mode
# PMON_MODE (or the sign-off's SIGNOFF_MODE) picks func or shift, as a Tcl
# global or from the environment.
set pmon_mode func
foreach name {PMON_MODE SIGNOFF_MODE} {
    if {[info exists ::$name] && [set ::$name] ne ""} {
        set pmon_mode [set ::$name]
        break
    }
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set pmon_mode $::env($name)
        break
    }
}
if {$pmon_mode ni {func shift}} {
    error "pmon.sdc: unknown mode '$pmon_mode', expected func or shift"
}

# Stop on names that match nothing
# The timer only warns of an empty match and then drops the constraint, so
# every query goes through these and an empty one is an error.
proc pmon_ports {pattern} {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
        error "pmon.sdc: no port matches '$pattern'"
    }
    return $found
}

proc pmon_lib_cells {pattern} {
    set found [get_lib_cells -quiet $pattern]
    if {![llength $found]} {
        error "pmon.sdc: no library cell matches '$pattern'"
    }
    return $found
}

# Core period in func
# PMON_CORE_PERIOD (a Tcl global or from the environment, in ps) sets it for
# a speed grade: 833 for 1.2 GHz. Without it the period is 909 ps (1.1 GHz),
# that of the released levels.
set func_core_period 909
if {[info exists ::PMON_CORE_PERIOD] && $::PMON_CORE_PERIOD ne ""} {
    set func_core_period $::PMON_CORE_PERIOD
} elseif {[info exists ::env(PMON_CORE_PERIOD)] && $::env(PMON_CORE_PERIOD) ne ""} {
    set func_core_period $::env(PMON_CORE_PERIOD)
}
if {![string is double -strict $func_core_period] || $func_core_period <= 0} {
    error "pmon.sdc: PMON_CORE_PERIOD '$func_core_period' is not a period in ps"
}

# Clocks
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
if {$pmon_mode eq "func"} {
    set core_period $func_core_period
} else {
    set core_period 10000
}
set apb_period 10000

create_clock -name clk_core -period $core_period [pmon_ports clk_core]
create_clock -name pclk -period $apb_period [pmon_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their cells take 10% each way.
set_timing_derate -early 0.90 -cell_delay [pmon_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [pmon_lib_cells */fakeram*]

# Test mode
set scan_enable [expr {$pmon_mode eq "shift"}]
# Scan shift holds scan_en high and functional operation holds it low.
set_case_analysis $scan_enable [pmon_ports scan_en]

# Port drivers and loads
# Set PMON_PORT_DRIVERS to 0 when writing timing views, which would otherwise
# count the driver into every arc.
set port_drivers 1
if {[info exists ::PMON_PORT_DRIVERS]} {
    set port_drivers $::PMON_PORT_DRIVERS
} elseif {[info exists ::env(PMON_PORT_DRIVERS)]} {
    set port_drivers $::env(PMON_PORT_DRIVERS)
}
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 15 [pmon_ports sum_*]
set_load 10 [pmon_ports {prdata* pready pslverr irq scan_out*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set apb_edge [at_mean_arrival pclk]

# Training input (west)
# The equalizer abuts the west edge and leaves 364 ps of the cycle in func.
if {$pmon_mode eq "func"} {
    set train_delay 364
} else {
    set train_delay 5000
}
set_input_delay {*}$core_edge -max $train_delay [pmon_ports train_*]
set_input_delay {*}$core_edge -min 0 [pmon_ports train_*]

# Summary output (east)
# The aggregator is far, so the record must leave within 500 ps in func.
if {$pmon_mode eq "func"} {
    set summary_delay 500
} else {
    set summary_delay 5000
}
set_output_delay {*}$core_edge -max $summary_delay [pmon_ports sum_*]
set_output_delay {*}$core_edge -min 0 [pmon_ports sum_*]

# APB3 and interrupt (north)
set apb_inputs [pmon_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [pmon_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Resets
set_input_delay {*}$core_edge -max 5000 [pmon_ports rst_core_n]
set_input_delay {*}$core_edge -min 0 [pmon_ports rst_core_n]
set_input_delay {*}$apb_edge -max 5000 [pmon_ports presetn]
set_input_delay {*}$apb_edge -min 0 [pmon_ports presetn]

set reset_bound [expr {5000 + $core_period}]
# Each reset is asynchronous and enters its domain through a two-stage
# synchronizer. The bound keeps the wire to the first stage within one core
# period after the 5 ns that the port budget leaves outside.
set_max_delay -ignore_clock_latency $reset_bound -from [pmon_ports {rst_core_n presetn}]
# A reset may change at any time, so no hold relation exists at the first stage.
set_false_path -hold -from [pmon_ports {rst_core_n presetn}]

# Scan ports (south)
# Chains 0 to 14 shift on clk_core and chain 15 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in {*}[pmon_ports "scan_in\[$chain\]"]
    lappend core_scan_out {*}[pmon_ports "scan_out\[$chain\]"]
}
set apb_scan_in [pmon_ports {scan_in[15]}]
set apb_scan_out [pmon_ports {scan_out[15]}]

set_input_delay {*}$core_edge -max 5000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 5000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 5000 $apb_scan_in
set_input_delay {*}$apb_edge -min 0 $apb_scan_in
set_output_delay {*}$apb_edge -max 5000 $apb_scan_out
set_output_delay {*}$apb_edge -min 0 $apb_scan_out

# scan_en is held by case analysis in both modes, so one clock serves.
set_input_delay {*}$core_edge -max 5000 [pmon_ports scan_en]
set_input_delay {*}$core_edge -min 0 [pmon_ports scan_en]

if {$pmon_mode eq "func"} {
    # The tester drives scan_in only while shifting, and shift mode times it
    # at 10 ns. The scan flops' SI setup arcs ignore scan_en, so in func the
    # port is still timed into the first flop of each chain. The floorplan
    # check traces each scan_in to exactly one SI pin, which scan_en = 0
    # deselects, so no functional path starts here.
    set_false_path -setup -from [pmon_ports scan_in*]
    # Likewise the tester reads scan_out only while shifting. In func the last
    # flop of a chain still drives the port, which its 5 ns budget can't meet
    # within one core period.
    set_false_path -setup -to [pmon_ports scan_out*]
}

# Crossings between pclk and clk_core
# APB accesses reach the core registers over a four-phase handshake, and the
# request, acknowledge, reset flag and interrupt each pass a two-stage
# synchronizer. Every crossing is bound to one core period.

# The handshake holds address, write data and direction stable while the
# request is up, so they only need to settle before the synchronized request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk_core]
# The core holds read data and status stable while the acknowledge is up, and
# the rest enters two-stage synchronizers on pclk.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks pclk]
# The clocks have no phase relation, so no hold check applies between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Same for the way back.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
