design = "designs/ttu_eco.json"

[files]
synth = "build/synth_lost/ttu.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "STATUS bit 8 and the reset pins in test mode are carried by spare cells of the base on M1 to M7 and V1 to V6 only"

# GOALS OF THE CHANGE
# The plan, section Metal-only change, gives the bounds. The base holds 363,655 um of
# signal wire and 445,126 vias. The spares used, the cells beside them and the paths through
# the changed nets have no figure here and are bounded by the own checks of the change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240

[[goal]]
figure = "wire_added_um"
value = "wire_length_um - 363655.044"
max = 5000

[[goal]]
figure = "vias_added"
value = "vias - 445126"
max = 4000

# FAULTS OF THE CHANGE
# The mutant draw holds no mutant of the LOST logic, so each of these damages the change's
# RTL in its built copy, and the bench run of the overload test, which holds the LOST cases
# of single-SIMD losses and trace starts, must fail on it.
[[fault]]
patch = "tests/faults/lost_stuck_low.patch"
fails = "bench:run/test=overload,verilator+seed+3"

[[fault]]
patch = "tests/faults/lost_total0_only.patch"
fails = "bench:run/test=overload,verilator+seed+3"

[[fault]]
patch = "tests/faults/lost_sticky.patch"
fails = "bench:run/test=overload,verilator+seed+3"

# FAULT OF THE RESET PINS IN TEST MODE
# The synchronizers held off in test mode, as before release 1.6, must fail the bench's
# run of config and capture_reset.
[[fault]]
patch = "tests/faults/testmode_reset_held.patch"
fails = "bench:run/test=config,capture_reset,verilator+seed+12"
