source [file join [file dirname [info script]] common.tcl]

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE)/$::env(STAGE).def

save_image -resolution 0.1 $::env(RESULTS_DIR)/$::env(STAGE)/$::env(DESIGN_NAME).$::env(STAGE).png
