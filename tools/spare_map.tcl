# Mapping on the spare cells

lassign $argv out_netlist in_verilog top
set barred_functions [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synth: $top from $in_verilog on the spare cells' functions"

# Read the RVT libraries at the setup corner
set libraries {}
foreach part {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
              SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_$part
}
read_liberty $libraries

# Bar every cell that no spare provides
# The mapper refuses a library without a buffer, so BUFx2 stays free and the
# netlist is refused afterwards if it uses one.
set spare_cells {}
foreach function {NAND2 NOR2 INV AOI21 OAI21 XOR2 AO22 DFFHQN} {
    if {$function ni $barred_functions} {
        lappend spare_cells ${function}x1_ASAP7_75t_R
    }
}
puts "synth: functions barred beside the library's: [expr {[llength $barred_functions] ? $barred_functions : {none}}]"
set barred {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell name] ni [concat $spare_cells BUFx2_ASAP7_75t_R]} {
        lappend barred $cell
    }
}
set_dont_use $barred

# Build for the fewest cells
read_rtl -top $top $in_verilog
synthesize -effort high -goal area
write_netlist $out_netlist
report_cell_usage -flat

# Refuse a buffer
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ni $spare_cells} {
        error "synth: [get_property $cell name] is a [get_property $cell ref_name], which no spare provides"
    }
}
puts "synth: [llength [get_cells *]] cells on the spares' functions"
