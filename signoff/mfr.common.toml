include = "signoff/mfr.limits.toml"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["rec_tdata[30]", "rec_tdata[31]", "rec_tdata[32]", "rec_tdata[33]", "rec_tdata[34]",
  "rec_tdata[35]", "rec_tdata[36]", "rec_tdata[37]", "rec_tdata[38]", "rec_tdata[39]",
  "rec_tdata[40]", "rec_tdata[41]", "rec_tdata[42]", "rec_tdata[43]", "rec_tdata[44]",
  "rec_tdata[45]", "rec_tdata[46]", "rec_tdata[47]", "rec_tdata[48]", "rec_tdata[49]",
  "rec_tdata[50]", "rec_tdata[51]", "rec_tdata[52]", "rec_tdata[53]", "rec_tdata[54]",
  "rec_tdata[55]", "rec_tdata[56]", "rec_tdata[57]", "rec_tdata[58]", "rec_tdata[59]",
  "rec_tdata[94]", "rec_tdata[95]", "rec_tdata[96]", "rec_tdata[97]", "rec_tdata[98]",
  "rec_tdata[99]", "rec_tdata[100]", "rec_tdata[101]", "rec_tdata[102]", "rec_tdata[103]",
  "rec_tdata[104]", "rec_tdata[105]", "rec_tdata[106]", "rec_tdata[107]", "rec_tdata[108]",
  "rec_tdata[109]", "rec_tdata[110]", "rec_tdata[111]", "rec_tdata[112]", "rec_tdata[113]",
  "rec_tdata[114]", "rec_tdata[115]", "rec_tdata[116]", "rec_tdata[117]", "rec_tdata[118]",
  "rec_tdata[119]", "rec_tdata[120]", "rec_tdata[121]", "rec_tdata[122]", "rec_tdata[123]"]
reason = "vector 1 of each record (bits 59:30 of each half) is carried by the decoder but not used by the fit"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req", "u_ring_node.cfg_ack", "u_ring_node.st_req", "u_ring_node.st_ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1_q"]
modes = ["func", "shift"]
reason = "asynchronous core reset, asserted and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage1_q"]
modes = ["func", "shift"]
reason = "asynchronous ring reset, asserted and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_hold"]
reason = "the committed set stays unchanged from the request until the acknowledge returns, and the core loads it only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot"]
reason = "the status snapshot stays unchanged from the request until the acknowledge returns, and the ring domain loads it only on its synchronized request"

# the released layout keeps 6 ps of hold at every corner in both modes,
# for the 4 to 6 ps that flat timing at the chip level reads worse
[[goal]]
figure = "hold_slack_ns"
min = 0.006
