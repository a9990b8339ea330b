source flow/setup.tcl
open_stage 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# TIE FOR SCAN INPUTS
# Scan inputs and enables stay tied low until the chains are stitched after placement.
set tie_net [odb::dbNet_create $block scan_tie_lo]
set tie_inst [odb::dbInst_create $block [$db findMaster $scan_tie_cell] scan_tie_lo]
[$tie_inst findITerm L] connect $tie_net

# SWAP FLOPS
set swapped {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![regexp $scan_flop_pattern $old_name]} {
    continue
  }
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_iterm [$inst findITerm QN]
  set q_net ""
  set qn_net ""
  if {$qn_iterm ne "NULL"} {
    set qn_net [$qn_iterm getNet]
  } else {
    set q_net [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster [scan_master_name $old_name]] $name]
  [$scan_flop findITerm D] connect $d_net
  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SI] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net

  # A flop with a true output gets an inverter behind QN, so that its loads keep their polarity.
  if {$q_net ne "" && $q_net ne "NULL"} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_q_inv]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
  }
  if {$qn_net ne "" && $qn_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn_net
  }
  dict incr swapped $old_name
}

# FLOPS LEFT OVER
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DH|DLL|ASYNC)} $master_name]} {
    incr plain_flops
    puts "Scan swap: no scan twin for [$inst getName] ($master_name)"
  }
}
foreach {master_name count} $swapped {
  puts "Scan swap: $count x $master_name"
}
puts "Scan swap: $plain_flops sequential cells left without scan"

global_connect
save_stage 2_scan_swap
