# ============================================================================
# tsu_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/tsu_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/top/synth/tsu_top.v"
def   = "build/top/final/final.def"
gds   = "build/top/final/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/tsu_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tsu_top.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "tsu_slice"
lef  = "build/slice/abstract/tsu_slice.lef"
gds  = "build/slice/final/final.gds"
lib  = { slow = "build/slice/abstract/tsu_slice_slow.lib", fast = "build/slice/abstract/tsu_slice_fast.lib", typical = "build/slice/abstract/tsu_slice_typical.lib" }
report = "build/signoff/tsu_slice/report.json"

# Scan ports in func carry a token 10% of their clock's period, so that the
# chain ends are timed rather than cut by a false path.
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Functional ports keep their shares of the 10 ns shift period
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the first placement"

[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
