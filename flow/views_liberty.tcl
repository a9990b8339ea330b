if {[llength $::env(VIEWS_CORNERS)] != 1} {
  error "Views: a timing model needs a session with one corner, not $::env(VIEWS_CORNERS)"
}
source flow/views_session.tcl
read_corner_libraries
read_routed_layout
read_constraints $::env(VIEWS_SDC) 1

# TIMING MODEL
set corner $views_corners
set mode $::env(VIEWS_MODE)
write_timing_model -library_name ttu_${corner}_$mode -cell_name ttu $::env(VIEWS_OUTPUT)
