source flow/setup.tcl

read_physical_libraries
read_verilog $::env(NETLIST)
link_design ttu
read_sdc $::env(SDC_FUNC)

# AREA WITH SCAN FLOPS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set scan_master [$db findMaster [scan_master_name [$master getName]]]
  set cell_area [expr {$cell_area + [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
}

# CORE AND DIE
# The core must fall on whole sites and rows, because the floorplan would otherwise
# round it and the outline would no longer be the frozen one.
foreach lib [$db getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set sites [expr {round($core_width / $site_width)}]
set rows [expr {round($core_height / $row_height)}]
if {abs($sites * $site_width - $core_width) > 0.5 / $dbu || abs($rows * $row_height - $core_height) > 0.5 / $dbu} {
  error [format "Floorplan: core %.3f x %.3f um is not on the %.3f x %.3f um site grid" \
    $core_width $core_height $site_width $row_height]
}
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um, utilization %.2f %%" \
  $core_width $core_height $sites $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $place_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage 1_floorplan
