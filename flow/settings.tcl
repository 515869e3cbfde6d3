# Layout settings

# Design and kit
set design pmon
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set bank_master fakeram_256x64
set results_master fakeram7_256x32
set power_net VDD
set ground_net VSS

# Floorplan
set start_utilization 0.46
# Rows of the core frozen with the RTL, which gave 45.95% at the start
set core_rows 540
set die_aspect 2.0
set core_margin_y 1.08
set core_margin_x [expr {$core_margin_y * $die_aspect}]
set macro_halo 1.0
set bank_channel 10.0
set results_channel 8.0
set pair_gap 4.0
set row_min_width 3.0

# Scan flop that each plain flop becomes
array set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Signal pins of the released slot, as release 1.4's pmon_eco2 has them (flow/pins.tcl)
set pin_record flow/pins.txt

# Power grid
# M5 straps reach the M8 straps by via stacks at each crossing of the same net, with M6 and M7 only as
# the stacks' landings; no strap runs on M6 or M7. The sum of the static drop is in the plan's "Power grid".
# M5 straps of 0.216 um at 10.8 um give each stack three columns of cuts and half the landings of
# 0.12 um straps at 5.4 um, whose landings left M6 overflow at global routing (R16, R17).
set rail_width 0.018
set m5_width 0.216
set m5_pitch 10.8
set m5_offset 0.3
set m8_width 1.6
set m8_pitch 13.5
set m8_offset 3.0
set m9_width 1.6
set m9_pitch 13.5
set m9_offset 3.0
# Cut pitch of the stack, for the 45 nm V6 spacing of the kit's deck, and its rows of cuts, so that
# each M6 and M7 landing stays within the 0.64 um wrong-way width of M6 (M6.W.2)
set stack_cut_pitch 0.078
set stack_rows 5
set landing_limit 0.64
set m8_m9_cut_pitch 0.114

# Taps
# Taps alternate between rows, so the farthest cell lies about one distance from a tap, inside the 30 um that the kit allows.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set clock_wire_layer M5

# Scan chains
set chain_count 16
set pclk_chain 15
set west_chains 8
set scan_enable_fanout 32
set scan_enable_leaf BUFx4f_ASAP7_75t_L
set scan_enable_trunk BUFx12f_ASAP7_75t_L

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.50
set place_seed 1
set band_density_limit 0.55
# Runs repeat exactly only at a fixed count, so pin it (FLOW_THREADS sets another)
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Corners and modes
set modes {func shift}
set corners {SS FF}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Spare cells
# Each spare has its own tie cell, so an ECO frees one gate without touching the others.
set spare_units {fit u_fit regs u_regs}
set spare_cells {
  NAND2 NAND2x1_ASAP7_75t_R 4
  NOR2 NOR2x1_ASAP7_75t_R 4
  INV INVx1_ASAP7_75t_R 4
  AOI21 AOI21x1_ASAP7_75t_R 2
  OAI21 OAI21x1_ASAP7_75t_R 2
  XOR2 XOR2x1_ASAP7_75t_R 2
  AO22 AO22x1_ASAP7_75t_R 2
  DFF DFFHQNx1_ASAP7_75t_R 4
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_pitch_x 2.16
set spare_pitch_y 0.54

# Clock tree
# SLVT buffers shorten the insertion delay. The tree holds a few hundred of them, which count little against the SLVT share.
set tree_root_cell BUFx24_ASAP7_75t_SL
set tree_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_min_layer M5
set tree_max_layer M7
set tree_rule clock_double
set tree_max_skew 40
set tree_max_slew 60
set insertion_limit 350
set skew_limit 80
# SRAM clock pins join the tree this far ahead of the mean register arrival at SS, which helps hold at their inputs.
# The channel registers that feed them sit on early leaves, and 30 ps left the macros 2 to 28 ps after them at FF.
set macro_clock_lead 45
# The stage's placement estimate reads the macros' long clock arms this much slower than the extracted layout (13 to 22 ps in R20).
set macro_arm_offset 17
set macro_clock_tolerance 5
set macro_delay_cell BUFx2_ASAP7_75t_SL
set macro_clock_cell BUFx16f_ASAP7_75t_SL
# Each SRAM clock gate drives its macro through this buffer, at the clock pin.
set sram_gate_buffer_cell BUFx8_ASAP7_75t_SL

# Repair after the tree
set setup_margin 5
set hold_margin 10

# Global route
# Repair slew 10% inside the limit, since sign-off's derated slews came up to 1% over it.
set slew_margin 10
set route_adjustment 0.2

# Detailed route
set route_iterations 64

# Repair on the routed layout
set eco_hold_margin 5
set eco_route_rounds 2

# Fill
# Decap cells are left out, because placed after routing they can break spacing to the wires.
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Settings of another level
# FLOW_SETTINGS names files read after these, each overriding settings for
# that level alone; the released levels set no such file.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
}
