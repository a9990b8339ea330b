source flow/setup.tcl
open_stage 3_macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# PORT LISTS
# Ports in the order given, each bus from bit 0 upwards.
proc ordered_ports {bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
        lappend bits [list $bit $name]
      }
    }
    if {$bits eq {}} {
      error "Pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

proc edge_region {edge from to} {
  global die_width die_height pin_region_pad
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  return [format "%s:%.2f-%.2f" $edge [expr {max($from * $length - $pin_region_pad, 0)}] \
    [expr {min($to * $length + $pin_region_pad, $length)}]]
}

proc pin_group {edge from to bases} {
  set_io_pin_constraint -pin_names [ordered_ports $bases] -region [edge_region $edge $from $to] -group -order
}

# SOUTH: SIMD PORTS IN SIMD ORDER
pin_group bottom 0.03 0.23 {simd0_valid simd0_event}
pin_group bottom 0.25 0.45 {simd1_valid simd1_event}
pin_group bottom 0.47 0.53 {sclk sclk_rst_n}
pin_group bottom 0.55 0.75 {simd2_valid simd2_event}
pin_group bottom 0.77 0.97 {simd3_valid simd3_event}

# NORTH: TIMESTAMP AND AXI
pin_group top 0.03 0.14 {tclk ts_gray}
pin_group top 0.15 0.18 {fclk fclk_rst_n}
pin_group top 0.19 0.97 {
  axi_awvalid axi_awready axi_awaddr axi_awlen axi_awcache axi_awprot
  axi_wvalid axi_wready axi_wdata axi_wlast axi_bvalid axi_bready axi_bresp
}

# EAST: APB
pin_group right 0.05 0.60 {
  pclk pclk_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
  apb_prdata apb_pready apb_pslverr
}

# WEST: SCAN
pin_group left 0.20 0.80 {scan_clk scan_mode scan_en scan_in scan_out}

# RELEASED POSITIONS
# The pins stand exactly where release 1.1 placed them (and 1.0 before it), read from
# flow/pin_positions.txt. The pin placer follows the netlist, and with the clock gates
# of release 1.2 it moved 451 of the 551 pins by up to 4.5 um inside their groups, which
# the chip would have had to follow. The groups above stay, as the regions that the views
# check holds every pin to.
set positions [open $pin_positions_file]
set placed 0
foreach line [split [read $positions] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    error "Pins: unreadable line '$line' in $pin_positions_file"
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "Pins: $name of $pin_positions_file is no port"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $positions
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "Pins: $placed positions for $ports ports"
}

save_stage 4_pins
