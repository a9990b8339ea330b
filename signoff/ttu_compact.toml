# The compact derivative: the released function, STATUS bit 8 included, at the standard
# grade's clocks in a slot of 89.4% of the standard area, on a layout of its own.
include = ["signoff/ttu_compact.limits.toml", "signoff/ttu_block.toml"]
name = "ttu-compact"
design = "designs/ttu_eco.json"

[files]
synth = "build/synth_lost/ttu.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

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
