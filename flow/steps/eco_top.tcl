source [file join [file dirname [info script]] common.tcl]

# The top takes the patched tile's abstract in place of the release's and keeps its own layout as it is: the
# released DEF is read against the new abstract and written again, with no edit.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag $::threshold_tags {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(START_DEF)

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
