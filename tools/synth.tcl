# Synthesis of pmon

lassign $argv out_dir multiplier_count
set rtl_files [lrange $argv 2 end]
set top pmon
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
file mkdir $out_dir
puts "synth: $top at MULTIPLIER_COUNT=$multiplier_count into $out_dir"

# Read the libraries
# LVT first, since the first library sets the units. The SS corner is the
# setup corner, and the macros come last.
set libraries {}
foreach vt {LVT SLVT RVT} {
    lappend libraries \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
set_thread_count $threads
read_liberty $libraries

# Record them for the equivalence check
set list [open $out_dir/libraries.txt w]
puts $list [join $libraries \n]
close $list

# Read the layers and cells for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells
# The platform bars the fractional drives for pin access. Flops must be
# DFFHQN, whose SDFH twin replaces them when scan is inserted.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Allow for layout
# A late derate 5% above the layout's leaves room for wires that the
# estimate misses through the macro rows. The higher leakage price keeps
# SLVT well below the 32% limit, which leaves room for repair.
# The tree's latency is left out because the port delays count from the
# mean clock arrival at the registers, not from the clock pin.
set_layout_estimate -figures {derate 0.05 leak_price 0.15 latency 0}

# Keep registers as the source has them
# Registers keep their names and polarity so that sign-off's register-by-register
# checks can follow the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep what the RTL knows after reset
# Some unreset registers select between equal values, which the gates would
# turn into x at irq in a four-state simulation of the netlist. Needed arms
# rebuild those choices where a run from reset shows it.
set_design_rules -needed_arms
set_reset_inputs {rst_core_n presetn}

# Read the design
read_rtl -top $top -parameter MULTIPLIER_COUNT=$multiplier_count $rtl_files

# Read the functional constraints
set PMON_MODE func
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/pmon.sdc

# Keep the instantiated clock gates
set clock_gates [get_cells -hierarchical -quiet *.u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Synthesize
file delete -force $out_dir/stages
# Build like an earlier synthesis where one is named
# An ECO level takes the operator forms of the level it starts from, so that
# unchanged arithmetic keeps the structure that the layout carries.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
    puts "synth: operators built like $::env(SYNTH_LIKE)"
}
synthesize -effort high -stages $out_dir/stages {*}$like

# Write the netlist and constraints
write_netlist $out_dir/$top.v
file copy -force [file dirname [info script]]/../constraints/pmon.sdc $out_dir/$top.sdc

# Report
report_results > $out_dir/results.txt
report_choices > $out_dir/choices.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
report_tns >> $out_dir/wns.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv

# Count cells and area
# The size check counts logic cells without buffers and ties. The floorplan
# counts every flop as its scan twin (DFFHQNxN becomes SDFHxN).
set counts {cells 0 logic_cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 slvt_cells 0}
set area {cell 0.0 scan 0.0 macro 0.0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    set cell_area [get_property $cell area]
    dict incr counts cells
    dict set area cell [expr {[dict get $area cell] + $cell_area}]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        dict incr counts flops
        set twin [get_lib_cells -quiet */SDFH${drive}_ASAP7_75t_$vt]
        if {![llength $twin]} {
            error "synth: $name has no scan twin"
        }
        set cell_area [get_property [lindex $twin 0] area]
    }
    dict set area scan [expr {[dict get $area scan] + $cell_area}]
    if {[string match TIE* $name]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } else {
        dict incr counts logic_cells
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt_cells
    }
}

# Take the macro outlines from their LEF
foreach cell [get_cells *] {
    if {![get_property $cell is_macro]} continue
    set name [get_property $cell ref_name]
    set lef [open $platform/lef/$name.lef]
    set text [read $lef]
    close $lef
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        error "synth: no SIZE in $name.lef"
    }
    dict set area macro [expr {[dict get $area macro] + $width * $height}]
}

# Take the worst slack of the layout estimate
# report_checks times wide nets unbuffered, so the estimate's paths are the
# figure to compare with layout.
set estimate [open $out_dir/estimate.txt]
set estimate_slack 1e30
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
        set estimate_slack [expr {min($estimate_slack, $slack)}]
    }
}
close $estimate

# Write the figures for the floorplan
set figures [open $out_dir/figures.txt w]
puts $figures "multiplier_count $multiplier_count"
dict for {key value} $counts {
    puts $figures "$key $value"
}
puts $figures [format "cell_area_um2 %.3f" [dict get $area cell]]
puts $figures [format "scan_area_um2 %.3f" [dict get $area scan]]
puts $figures [format "macro_area_um2 %.3f" [dict get $area macro]]
puts $figures [format "slvt_share %.4f" [expr {double([dict get $counts slvt_cells]) / max(1, [dict get $counts cells])}]]
puts $figures [format "estimate_slack_ps %.1f" $estimate_slack]
close $figures

puts "synth: [dict get $counts logic_cells] logic cells, [dict get $counts cells] cells, [dict get $counts flops] flops"
puts [format "synth: cell area %.1f um2, as scan flops %.1f um2, macros %.1f um2" \
    [dict get $area cell] [dict get $area scan] [dict get $area macro]]
