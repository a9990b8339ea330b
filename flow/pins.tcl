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
  global die_width die_height
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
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

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
