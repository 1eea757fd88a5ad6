# ============================================================================
# tsu_top_eco.toml : sign-off configuration of the write-port revision
# ============================================================================
include = ["signoff/tsu_top_eco.limits.toml", "signoff/tsu_top.limits.toml"]
design  = "design.json"
patience = 3

# The revision keeps the top's RTL and synthesized netlist
[files]
synth = "build/top/synth/tsu_top.v"
def   = "build/eco/final/final.def"
gds   = "build/eco/final/final.gds"

[[mode]]
name = "func"
sdc  = ["eco/tsu_top_eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/tsu_top_eco.sdc"]

# ============================================================================
# Against the routed base top
# ============================================================================
# The clock tree, the logic, the ports, the outline and the other pins stay
# as the base has them. The fabric port's pins move to the east edge, so
# they are left out of the pin checks. Placement is not kept: the repair of
# the opened paths adds, removes and resizes buffers and sizes their
# registers, and the project's count of disturbed instances bounds that.
[frozen]
start  = "build/top/final/final.def"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["fab_*"]
reason = "the write port moves from the north edge to the northern 60% of the east edge (the specification, section 11), so the shapes, edge and order of the fab_ pins change on purpose; every other pin stays where it was"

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

# Inputs that no register reads
[[allow]]
what   = "unread_input"
names  = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]",
  "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
  "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
  "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
  "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "APB addresses are word addresses, so apb_paddr[1:0] is ignored (the specification, section 8), and the only writable field is CTRL[0]; the counters clear on any write, whatever its data"

# ============================================================================
# Crossings between clk and apb_pclk, and the reset pins
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.sync_stage1"]
modes  = ["func"]
reason = "rst_n is asynchronous at its pin and reaches only the two-flop synchronizer on clk, whose output is the synchronous reset of the clk domain (the specification, section 2.1). Every other flop resets synchronously, and the minimum low time of 16 clk cycles covers the synchronizer and the registers behind it (Table 2)."

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_reset.u_apb_sync.sync_stage1"]
modes  = ["func"]
reason = "apb_presetn is asynchronous at its pin and reaches only the two-flop synchronizer on apb_pclk, whose output is the synchronous reset of the APB register file (the specification, section 2.1). The minimum low time of 4 apb_pclk cycles covers the synchronizer and one reset edge (Table 2)."

# Shift has no reset bypass, so the reset pins reach the same synchronizers
# there and get the same structural check.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
to     = ["u_reset.u_core_sync.sync_stage1", "u_reset.u_apb_sync.sync_stage1"]
modes  = ["shift"]
reason = "in shift the reset pins feed the same two-flop synchronizers as in func (the specification, section 2.1), because the RTL has no test-mode reset bypass. The first stages are not scan flops, so no chain passes through them (the floorplan document, section 15)."

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_sync.sync_stage2"]
to     = ["u_apb_regs.u_core_reset_sync.sync_stage1"]
reason = "the synchronized clk-domain reset is a level of about 16 clk cycles at the least (10.7 ns) and passes a two-flop synchronizer on apb_pclk. The APB side uses it only to end a waiting read with an error and to refuse clk-domain accesses early (the specification, section 2.1). A reset of minimum length can be missed by one apb_pclk sample, and the answer is then still an error, because the clk side marks every request that is high when its reset ends and answers it with the error flag."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_q"]
to     = ["u_apb_regs.u_request_sync.sync_stage1"]
reason = "the snapshot request is one level of a four-phase request and acknowledge handshake. It rises once per access and stays high until the synchronized acknowledge is seen, and at least one apb_pclk period (15 clk cycles) when a reset ends the access, so the two-flop synchronizer on clk cannot miss it (the specification, section 8)."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.acknowledge_q"]
to     = ["u_apb_regs.u_acknowledge_sync.sync_stage1"]
reason = "the snapshot acknowledge is the other level of the four-phase handshake. It rises with the snapshot and stays high until the synchronized request falls, which takes at least two apb_pclk cycles, so the two-flop synchronizer on apb_pclk sees it (the specification, section 8). A clk-domain reset keeps it high while the request stays high."

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.dispatch_enable_q"]
to     = ["u_apb_regs.u_dispatch_sync.sync_stage1"]
reason = "DISPATCH_EN is one quasi-static control bit that software writes through CTRL. It passes a two-flop synchronizer on clk, and a change takes effect at the next dispatch decision, where a delay of a few clk cycles has no effect on function (the specification, sections 3 and 8)."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_index", "u_apb_regs.request_clear"]
to     = ["u_apb_regs.snapshot_data", "u_apb_regs.ecc_corrected", "u_apb_regs.ecc_uncorrectable"]
reason = "the register index and the clear flag are loaded in the apb_pclk cycle that raises the request and held until the synchronized acknowledge has fallen again. The clk domain reads them only in the one cycle in which the synchronized request is first seen, at least two clk cycles after they settled and before the next apb_pclk edge (the specification, section 8). An APB reset can clear them only after that cycle, or while the clk domain is in reset, where the answer is an error and they are not used. The constraints bound these paths to one clk period."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.snapshot_data", "u_apb_regs.snapshot_error"]
to     = ["u_apb_regs.prdata_q", "u_apb_regs.pslverr_q"]
reason = "the snapshot is loaded in the clk cycle that raises the acknowledge and is not loaded again until a new request arrives, so it is held while the acknowledge crosses. The APB side samples it two to three apb_pclk cycles later, only when the synchronized acknowledge is high (the specification, section 8, and the interface document, section 6). The constraints bound these paths to one clk period. A clk-domain reset keeps an acknowledge that is already high and loads no snapshot while it lasts, so the snapshot stays held through a reset too."

[power]
workload = "test=workload"
from_ns  = "busy_start_ns"
to_ns    = "busy_end_ns"
