# the derivative's layout timed with CORE_CLK at 941 ps, for the 1.0625 GHz modem, every other limit as for 800 ps;
# run with --only timing. The limits name 800 ps, so the sdc check fails on the period, and slack is the measurement.
include = "signoff/sl_resync_b8.limits.toml"
design = "designs/sl_resync_b8.json"
patience = 3

[vars]
database = "build/sl_resync_b8"

[files]
synth = "$database/synth/sl_resync.v"
def = "$database/8_final.def"
gds = "$database/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "941" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "rx2_rst_n", "rx3_rst_n"]
modes = ["func"]
reason = "outside resets, each taken by a reset synchronizer whose first stage they clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray_q*", "u_deskew.u_rd*.rd_gray_q*"]
reason = "Gray pointers of the elastic buffers, one bit changing per clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.link_go_q*", "u_lane*.waiting_q*", "u_lane*.sync_ok_q*", "u_rx_rst*.stage2_q*"]
reason = "levels of the link control and the write-side reset, each held far longer than the synchronizer needs"

[[allow]]
what = "unread_input"
names = ["dmrs_in_data[47]", "dmrs_in_data[48]", "dmrs_in_data[49]", "dmrs_in_data[50]", "dmrs_in_data[51]",
  "dmrs_in_data[52]", "dmrs_in_data[53]", "dmrs_in_data[54]", "dmrs_in_data[55]", "dmrs_in_data[56]",
  "dmrs_in_data[57]", "dmrs_in_data[58]", "dmrs_in_data[59]", "dmrs_in_data[60]", "dmrs_in_data[61]",
  "dmrs_in_data[62]", "dmrs_in_data[63]"]
reason = "bits 15 to 31 of the DMRS element tag are reserved, and the estimator ignores them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are added by the layout flow after synthesis"
