source flow/setup.tcl
open_stage 2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAMS BY BANK
# Bank b holds word bits 63:0 in its lo macro (half 0) and 127:64 in its hi macro (half 1).
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank\D*(\d+)} $name -> bank]} {
    error "Macros: no bank in $name"
  }
  if {[regexp {half\D*([01])} $name -> index]} {
    set half [lindex {lo hi} $index]
  } elseif {![regexp {(lo|hi)} $name -> half]} {
    error "Macros: no half in $name"
  }
  dict set macros $bank $half $inst
}
if {[dict size $macros] != 4} {
  error "Macros: expected four banks, found [dict keys $macros]"
}

# NORTH ROW
# Every pin is on the macro's west edge. The lo macro is mirrored (MY), so both macros
# of a bank face one pin channel, and neighbouring banks meet back to back.
set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set bank_width [expr {2 * $macro_width + $bank_channel}]
set row_width [expr {4 * $bank_width + 3 * $bank_gap}]
if {$row_width > $core_right - $core_left - 2 * $macro_halo} {
  error [format "Macros: the SRAM row (%.1f um) does not fit the core" $row_width]
}
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set row_left [expr {($core_left + $core_right - $row_width) / 2}]
set row_bottom [snap [expr {$core_top - $macro_height}] $macro_grid_y]

set halo [expr {round($macro_halo * $dbu)}]
foreach bank [lsort -integer [dict keys $macros]] {
  set bank_left [expr {$row_left + $bank * ($bank_width + $bank_gap)}]
  foreach half {lo hi} orientation {MY R0} offset [list 0 [expr {$macro_width + $bank_channel}]] {
    set inst [dict get $macros $bank $half]
    set x [snap [expr {$bank_left + $offset}] $macro_grid_x]
    place_macro -macro_name [$inst getName] -location [list $x $row_bottom] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "Macros: bank %d %s at (%.3f, %.3f) %s" $bank $half $x $row_bottom $orientation]
  }
}

save_stage 3_macros
