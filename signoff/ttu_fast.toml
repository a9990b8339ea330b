# The fast speed grade: the released function, STATUS bit 8 included, in a layout of its own
# at sclk 0.832 ns and fclk 0.802 ns, on the standard grade's outline and pins.
include = ["signoff/ttu_fast.limits.toml", "signoff/ttu_block.toml"]
name = "ttu-fast"
design = "designs/ttu_fast.json"

[files]
synth = "build/fast/synth/ttu.v"
def = "build/fast/flow/final.def"
gds = "build/fast/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ttu_func.sdc"]
vars = { TTU_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/ttu_shift.sdc"]
vars = { TTU_GRADE = "fast" }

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
