source flow/setup.tcl
source flow/timing.tcl
set ::clock_tree_built 1
open_stage 15_fill

# The routed database goes on unchanged unless the checks below find something, and it
# is saved before extraction, which drops the router's patches.
save_stage 16_eco

# ROUTER VIOLATIONS
set violations 0
set report [open $flow_dir/14_detail_route.drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report

# TIMING ON EXTRACTED WIRES
# The scenes are defined first, because defining them drops the parasitics read before.
load_modes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/16_eco.spef
read_spef $flow_dir/16_eco.spef
set setup_worst inf
set hold_worst inf
foreach scene {ss ff ss_shift ff_shift} {
  set_mode [scene_mode $scene]
  foreach path_end [find_timing_paths -path_delay max -scenes $scene] {
    set setup_worst [expr {min($setup_worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  foreach path_end [find_timing_paths -path_delay min -scenes $scene] {
    set hold_worst [expr {min($hold_worst, [sta::time_sta_ui [$path_end slack]])}]
  }
}
set_mode func
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d router violations" $setup_worst $hold_worst $violations]

if {$setup_worst >= 0 && $hold_worst >= 0 && $violations == 0} {
  puts "ECO: nothing to repair"
  report_slack_table 16_eco
  report_hold_cells 16_eco
  exit
}

# REPAIR
# Repair on the extracted wires: repair_timing estimates wires from the placement, so a
# hold miss that only the extraction shows gets a delay cell in front of its endpoint.
# An incremental global route would drop the extraction as well, so the nets are routed
# globally afresh after the edits, and the detailed router keeps every sound wire.
# Cells that stand are locked, so that only new and resized cells move.
set hold_ends {}
foreach scene {ss ff ss_shift ff_shift} {
  set_mode [scene_mode $scene]
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                      -group_path_count 10000 -endpoint_path_count 1] {
    dict set hold_ends [get_full_name [get_property $path_end endpoint]] 1
  }
}
set_mode func
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$setup_worst < 0} {
  repair_timing -setup
}
set count 0
foreach pin [dict keys $hold_ends] {
  insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_R \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}
puts "ECO: $count hold endpoints given a delay cell"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route

detailed_route -output_drc $flow_dir/16_eco.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
save_stage 16_eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/16_eco.spef
read_spef $flow_dir/16_eco.spef
report_slack_table 16_eco
report_hold_cells 16_eco
