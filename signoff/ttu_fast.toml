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
