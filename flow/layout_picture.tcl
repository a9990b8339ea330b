set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# VISIBLE LAYERS
# The picture must stay small, so fill cells and the layers named in PICTURE_HIDDEN are
# left out and the width is held to 900 pixels.
set options {}
foreach layer $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option [list {Instances/Physical/Fill cell} false]
save_image {*}$options -width 900 [file normalize $::env(PICTURE_FILE)]
