source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
read_db $flow_dir/[expr {[info exists ::env(EXCEPTION_STAGE)] ? $::env(EXCEPTION_STAGE) : "final"}].odb
source $platform_dir/setRC.tcl
load_modes

# ENDPOINTS PER EXCEPTION
# Each exception of the constraints is listed with the endpoints of the paths it
# covers, counted at SS on the unique endpoint of every path.
proc count_endpoints {scene args} {
  set ends {}
  foreach path_end [find_timing_paths {*}$args -path_delay max -scenes $scene \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_full_name [[$path_end vertex] pin]]
  }
  return [llength [lsort -unique $ends]]
}

set resets [get_ports {sclk_rst_n fclk_rst_n pclk_rst_n}]
set crossings {{sclk fclk} {fclk sclk} {tclk sclk} {pclk sclk} {pclk fclk} {sclk pclk} {fclk pclk}}
set total 0

set_mode func
set count [count_endpoints ss -from $resets]
puts [format "EXCEPTION func resets max_delay+hold %d" $count]
incr total $count
foreach pair $crossings {
  lassign $pair from to
  set count [count_endpoints ss -from [get_clocks $from] -to [get_clocks $to]]
  puts [format "EXCEPTION func %s->%s max_delay+hold %d" $from $to $count]
  incr total $count
}
set scan_outputs [get_ports -quiet scan_out*]
set count [count_endpoints ss -to $scan_outputs]
puts [format "EXCEPTION func scan_out paths %d" $count]

puts "EXCEPTION total $total"
