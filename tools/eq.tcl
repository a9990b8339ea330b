set threads 4
if {[info exists env(THREADS)]} { set threads $env(THREADS) }
if {[llength $argv] > 0} { set threads [lindex $argv 0] }
set rtl_dir [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl"}]
set out_dir [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/synth"}]
set eq_dir $out_dir/eq
file mkdir $eq_dir
set_thread_count $threads

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_128x64.lib
read_liberty $libs

# REFERENCE
# The scan outputs are left out of the comparison, because the chains are
# stitched after synthesis.
set sources [lsearch -all -inline -not [lsort [glob $rtl_dir/*.sv]] */ttu_pkg.sv]
read_rtl -top ttu $rtl_dir/ttu_pkg.sv {*}$sources
remove_ports scan_out
write_reference -findings $eq_dir/ttu_ref.findings $eq_dir/ttu_ref.v

# NETLIST WITHOUT SCAN OUTPUTS
set channel [open $out_dir/ttu.v]
set netlist [read $channel]
close $channel
set port_dropped [expr {[regsub {,\s*scan_out\s*\)\s*;} $netlist ");" netlist] ||
                         [regsub {\mscan_out\s*,\s*} $netlist "" netlist]}]
if {!$port_dropped ||
    ![regsub {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} $netlist {wire \1scan_out;} netlist]} {
  error "scan_out not found in $out_dir/ttu.v"
}
set channel [open $eq_dir/ttu.v w]
puts -nonewline $channel $netlist
close $channel

# JOB
# With several clocks the pulse and crossing guards cannot hold, so they are
# off, and crossings are left to their own check.
set channel [open $eq_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['eq/ttu_ref.v', 'eq/ttu_ref.v.boxes'\]"
puts $channel "  - \['eq/ttu.v', 'eq/ttu_ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'ttu'"
puts $channel "verilog_design2_top: 'ttu'"
puts $channel "liberty_files: \[[join [lmap lib $libs { format '%s' $lib }] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['sclk', 'fclk', 'tclk', 'pclk', 'scan_clk'\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: 'eq/report.json'"
puts $channel "log_file: 'eq/eqcheck.log'"
close $channel
