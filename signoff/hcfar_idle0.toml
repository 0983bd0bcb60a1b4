# The top's power and static drop while idle with CTRL.ENABLE set and no beat offered
include = "signoff/hcfar_idle.base.toml"

# The idle run prints the window as figures: 20 us inside a 24 us hold that starts once the first
# stack's outputs and registers have been checked (about 53.4 to 73.4 us on the RTL).
[power]
workload = "test=idle"
from_ns = "idle_enabled_from_ns"
to_ns = "idle_enabled_to_ns"
