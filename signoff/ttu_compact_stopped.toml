include = "signoff/ttu_compact.toml"

[power]
from_ns = 16716.08
to_ns = 17307.9
