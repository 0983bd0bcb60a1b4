# The top's power while DET is off and the APB idle, for the always-on strip's own share
include = "signoff/hcfar_idle.base.toml"

# The idle run ends with DET powered down and a 24 us hold without an APB access; the window is the
# 20 us inside it. DET draws nothing there, so the top's power less u_det's macro power is VDD_AO's.
[power]
workload = "test=idle"
from_ns = "idle_off_from_ns"
to_ns = "idle_off_to_ns"
