proc liberty_files {corner} {
  set folder $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach vt $::threshold_flavors {
    lappend files $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

proc read_libraries {{corners {slow fast}}} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach tag $::threshold_tags {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [liberty_files $kit_corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $::macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_layer_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the platform's clock estimate assumes 51 ohm/um, while the tree is routed on M5 and above
  set_wire_rc -clock -layer M5
}

proc open_stage {stage} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$stage/$stage.odb
  set ::clock_tree_options {}
  if {[info exists ::env(LAYOUT_SETTINGS)]} {
    source $::env(LAYOUT_SETTINGS)
  }
  read_sdc $::env(SDC_FILE)
  set_layer_parasitics
  set_thread_count $::env(NUM_CORES)
}

proc save_stage {stage} {
  file mkdir $::env(RESULTS_DIR)/$stage
  write_db $::env(RESULTS_DIR)/$stage/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage/$stage.def
  write_verilog $::env(RESULTS_DIR)/$stage/$stage.v
  write_sdc $::env(RESULTS_DIR)/$stage/$stage.sdc
}
