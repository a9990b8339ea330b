set platform_dir $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $flow_dir/10_detail_place.def

# PLACED BLOCK
# Signal layers and the lower grid are hidden, so the cells, the SRAMs and the M8 and M9 mesh show.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -width 1200 [file normalize $flow_dir/ttu_placed.png]
