# The base layout carries release 1.2's function, and the metal-only change on it
# the current RTL: -D variant=base judges the first, the default the second.
include = ["signoff/ttu.limits.toml", "signoff/ttu_block.toml", "signoff/ttu_$variant.toml"]
name = "ttu-$variant"

[vars]
variant = "eco"

# MODES
# TTU_GRADE names the speed grade whose periods, crossing bound and port budgets the
# constraints read.
[[mode]]
name = "func"
sdc = ["constraints/ttu_func.sdc"]
vars = { TTU_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/ttu_shift.sdc"]
vars = { TTU_GRADE = "standard" }

