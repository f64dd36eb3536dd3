include = ["signoff/snoop_filter.limits.toml", "flow/snoop_filter/power_sources.toml"]
design = "design.json"

[files]
synth = "build/snoop_filter/synth/snoop_filter.v"
def = "build/snoop_filter/final/snoop_filter.def"
gds = "build/snoop_filter/final/snoop_filter.gds"

# the restricted kit: RVT and LVT only, so an SLVT cell finds no timing view
[[corner]]
name = "SS"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
]

[[macro]]
name = "filter_slice"
lef = "build/filter_slice/views/filter_slice.lef"
gds = "build/filter_slice/final/filter_slice.gds"
lib = { slow = "build/filter_slice/signoff_views/filter_slice_SS.lib", typical = "build/filter_slice/signoff_views/filter_slice_TT.lib", fast = "build/filter_slice/signoff_views/filter_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/snoop_filter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/snoop_filter.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the top's eight chains stitched after the floorplan, so the RTL's scan ports carry nothing before"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test mode passes each reset around its synchronizer straight to the registers, driven by the tester"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-flop reset synchronizers; besides, core_rst_n and reg_rst_n together clear the register bridge's synchronizer chains, and reg_rst_n enters a two-flop synchronizer into the core clock"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_side.req_toggle", "u_reg_side.reg_up", "u_reg_side.u_core_up_sync.stage2"]
reason = "request toggle, the register half's reset handshake and its echo of the core half's, each through a two-flop synchronizer into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.done_toggle", "u_reg_core.core_up", "u_reg_core.u_reg_up_sync.stage2", "u_reg_core.perr_gray"]
reason = "done toggle, the core half's reset handshake, its echo of the register half's, and the Gray-coded parity-error counts, each through a two-flop synchronizer into the register clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_side.req_write", "u_reg_side.req_addr", "u_reg_side.req_wdata"]
reason = "held from the request toggle until the next request, and sampled by the core only after the synchronized toggle has arrived"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata"]
reason = "held from the done toggle until the next request, and sampled by the register half only after the synchronized toggle has arrived"

# reserved and unused input bits
[[allow]]
what = "unread_input"
names = [
  "rc*_req_data[94]",
  "rc*_req_data[95]",
  "fab_in_data[52]",
  "fab_in_data[53]",
  "fab_in_data[54]",
  "fab_in_data[55]",
  "fab_in_data[56]",
  "fab_in_data[57]",
  "fab_in_data[58]",
  "fab_in_data[59]",
  "fab_in_data[60]",
  "fab_in_data[61]",
  "fab_in_data[62]",
]
reason = "reserved bits of the root requests and ignored bits of fabric inbound messages, which the interface specification says are ignored"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[8]",
  "reg_wdata[9]",
  "reg_wdata[10]",
  "reg_wdata[11]",
  "reg_wdata[12]",
  "reg_wdata[13]",
  "reg_wdata[14]",
  "reg_wdata[15]",
  "reg_wdata[16]",
  "reg_wdata[17]",
  "reg_wdata[18]",
  "reg_wdata[19]",
  "reg_wdata[20]",
  "reg_wdata[21]",
  "reg_wdata[22]",
  "reg_wdata[23]",
  "reg_wdata[24]",
  "reg_wdata[25]",
  "reg_wdata[26]",
  "reg_wdata[27]",
  "reg_wdata[28]",
  "reg_wdata[29]",
  "reg_wdata[30]",
]
reason = "write data bits that no register holds (CTRL, WAY_DISABLE, ERR_INJECT and the PERR_LOG clear use bits 7 to 0 and 31), so writes to them are ignored"

# activity for power and drop: the workload run at the 950 MHz grade's period
[power]
workload = "+test=workload +period_ns=1.052"
