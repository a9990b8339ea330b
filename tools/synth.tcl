set threads 4
if {[info exists env(THREADS)]} { set threads $env(THREADS) }
if {[llength $argv] > 0} { set threads [lindex $argv 0] }
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
set out_dir [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/synth"}]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units (ps, fF). The register file is in ns,
# so it is read last.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# The platform bars the small xp sizes, scan flops and clock gates (the RTL
# instantiates its own). DFFHQx4 has no scan twin. Flops come from LVT alone,
# for its clock to output and so that the scan swap meets one flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# DESIGN
set sources [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] */ttu_pkg.sv]
read_rtl -top ttu $rtl_dir/ttu_pkg.sv {*}$sources

# Registers keep their names and polarity, constant and equal ones included,
# so that the check against the RTL can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/ttu_func.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/ttu.v
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_cell_counts -netlist $out_dir/ttu.v -top ttu -macro_lib $lib_dir/fakeregfile_128x64.lib $out_dir/synth_counts.txt
