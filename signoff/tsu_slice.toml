# ============================================================================
# tsu_slice.toml : sign-off configuration of the hardened slice
# ============================================================================
include = "signoff/tsu_slice.limits.toml"
design  = "designs/tsu_slice.json"
patience = 3

[files]
synth = "build/slice/synth/tsu_slice.v"
def   = "build/slice/final/final.def"
gds   = "build/slice/final/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/tsu_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tsu_slice.sdc"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Inputs change no earlier than 40 ps after the mean clock: a top
# register's clock-to-output and its channel driver, which flat timing at FF
# found on every path into the slices (run top-r16). The top's hold check
# against the slice's hold view holds the top to that.
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [6.1, 55.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.5, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after the first placement"

[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
