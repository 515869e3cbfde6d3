# Corners and modes

set_thread_count $thread_count

# Read the slow and fast cells, with the macros' single typical view at both
set lib_dir $platform_dir/lib/NLDM
set macro_libraries [list $lib_dir/$bank_master.lib $lib_dir/$results_master.lib]
foreach corner $corners {
  set corner_libraries($corner) {}
  foreach vt $vt_names {
    lappend corner_libraries($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach file $corner_libraries($corner) {
    read_liberty $file
  }
}
foreach file $macro_libraries {
  read_liberty $file
}

read_db $::env(IN).odb

# Read the constraints once for each mode
foreach mode $modes {
  set_mode $mode
  set ::PMON_MODE $mode
  source $flow_dir/constraints.tcl
}

# Time every mode at both corners
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_[string tolower $corner] -mode $mode \
      -liberty [concat $corner_libraries($corner) $macro_libraries]
  }
}
set_mode [lindex $modes 0]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Lift or restore the case analysis on scan_en in every mode
# Both modes hold scan_en constant, so the timer gives its tree no slews and repair never sees them, while sign-off checks them.
proc scan_enable_free {free} {
  foreach mode $::modes {
    set_mode $mode
    if {$free} {
      unset_case_analysis [get_ports scan_en]
    } else {
      set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
    }
  }
  set_mode [lindex $::modes 0]
}
