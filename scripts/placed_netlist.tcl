set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(CHECK_NETLIST)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

file mkdir [file dirname $netlist]
write_verilog $netlist
