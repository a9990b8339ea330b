include = "signoff/ttu_fast.toml"

[power]
from_ns = 14915.048
to_ns = 15517.9
