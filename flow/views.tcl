source flow/setup.tcl
open_stage final

set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_rect [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# ABSTRACT
# The writer's obstructions trace every shape, the threshold-voltage layers included.
# They are replaced by one rectangle over the die on each of M1 to M7, because the block
# routes signals on all of them, and by the mesh straps on M8. M9 holds only the supply
# pins, so it gets no obstruction that would cover them.
set shapes_lef $views_dir/work/ttu_shapes.lef
write_abstract_lef $shapes_lef

set source [open $shapes_lef]
set lines [split [read $source] \n]
close $source
set abstract [open $views_dir/ttu.lef w]
set section pins
set layer ""
set strap_rects {}
foreach line $lines {
  switch -regexp -- $line {
    {^  OBS} {
      set section obstructions
    }
    {^  END$} {
      if {$section eq "obstructions"} {
        puts $abstract "  OBS"
        foreach obstructed {M1 M2 M3 M4 M5 M6 M7} {
          puts $abstract "    LAYER $obstructed ;"
          puts $abstract "     RECT  $die_rect ;"
        }
        puts $abstract "    LAYER M8 ;"
        foreach rect $strap_rects {
          puts $abstract $rect
        }
        puts $abstract "  END"
        set section tail
      } else {
        puts $abstract $line
      }
    }
    default {
      if {$section ne "obstructions"} {
        puts $abstract $line
        continue
      }
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
      if {$layer eq "M8" && [string match *RECT* $line]} {
        lappend strap_rects $line
      }
    }
  }
}
close $abstract
if {$section ne "tail" || [llength $strap_rects] == 0} {
  error "Views: no obstruction section or no M8 straps in $shapes_lef"
}

# NETLISTS
# The physical netlist keeps the taps, the fill and the supply connections for layout
# versus schematic at the chip. The logical one drops them but keeps the tie cells,
# which hold the SRAM write masks.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $views_dir/ttu_physical.v
write_verilog -remove_cells $physical_masters $views_dir/ttu.v

# PARASITICS
# The kit's extraction rules hold a single model, so both corners get the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $views_dir/ttu_$corner.spef
}
