# hcfar_det's power and static drop while idle with CTRL.ENABLE clear and DET drained
include = "signoff/hcfar_det_idle.base.toml"

# The idle run prints the window as figures: 20 us inside a 24 us hold that starts once STATUS
# reads DRAINED after the second stack (about 127.8 to 147.8 us on the RTL).
[power]
workload = "test=idle"
from_ns = "idle_disabled_from_ns"
to_ns = "idle_disabled_to_ns"
