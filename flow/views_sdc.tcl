source flow/views_session.tcl
read_corner_libraries
read_routed_layout
read_constraints $::env(VIEWS_SDC) 1

# CONSTRAINTS AS TIMED
write_sdc $::env(VIEWS_OUTPUT)
