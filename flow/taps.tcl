source flow/setup.tcl
open_stage 4_pins

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ROWS AND TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SHORT ROWS
# Row pieces in the bank channels are too short for the tap pattern, so each one that
# has no tap gets one at its west end.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set tap_master [$db findMaster $tap_cell]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach span [dict get $tapped [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIXED
    incr added
  }
}
puts "Taps: $added added in short rows"

global_connect
save_stage 5_taps
