source flow/setup.tcl
source flow/timing.tcl
read_db $flow_dir/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Every constraint must match an object and every endpoint must be timed, in
# both modes. make scans the log for the timer's warnings, because check_setup
# only prints them.
load_modes
foreach mode {func shift} {
  set_mode $mode
  puts "CONSTRAINTS $mode"
  check_setup -verbose
}
set_mode func

# MACROS
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
}
set placement_errors [catch {check_placement -verbose} message]
if {$placement_errors} {
  lappend failures "illegal placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply net $net: $message"
  }
}

foreach failure [lrange $failures 0 20] {
  puts "CHECK_PLACE FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "CHECK_PLACE FAIL [llength $failures] findings"
  exit 1
}
puts "CHECK_PLACE PASS"
