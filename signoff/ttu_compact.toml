# The compact derivative: the released function, STATUS bit 8 included, at the standard
# grade's clocks in a slot of 89.4% of the standard area, on a layout of its own. The reset
# pins in test mode come to it as a metal-only change on its layout of release 1.5.
include = ["signoff/ttu_compact.limits.toml", "signoff/ttu_block.toml"]
name = "ttu-compact"
design = "designs/ttu_eco.json"

[files]
synth = "build/synth_lost/ttu.v"
def = "build/compact/eco/final.def"
gds = "build/compact/eco/final.gds"

[frozen]
start = "build/compact/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the reset pins in test mode are carried by spare cells of the compact layout on M1 to M7 and V1 to V6 only"

# GOALS OF THE CHANGE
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

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ttu_func.sdc"]
vars = { TTU_GRADE = "compact" }

[[mode]]
name = "shift"
sdc = ["constraints/ttu_shift.sdc"]
vars = { TTU_GRADE = "compact" }

# FAULTS OF THE LOST LOGIC
# The same function as the changed standard layout, so the same three faults of its RTL
# must fail the overload run of the bench.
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
