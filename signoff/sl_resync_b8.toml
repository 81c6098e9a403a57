include = "signoff/sl_resync_b8.limits.toml"
design = "designs/sl_resync_b8.json"
patience = 3

[files]
synth = "build/sl_resync_b8/synth/sl_resync.v"
def = "build/sl_resync_b8/8_final.def"
gds = "build/sl_resync_b8/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

[[rebuilt]]
committed = "handoff/sl_resync_b8/*.lib"
built = "build/sl_resync_b8/views/*.lib"

[[rebuilt]]
committed = "handoff/sl_resync_b8/*.lef"
built = "build/sl_resync_b8/views/*.lef"

[[rebuilt]]
committed = "handoff/sl_resync_b8/*.sdc"
built = "build/sl_resync_b8/views/*.sdc"

[[rebuilt]]
committed = "handoff/sl_resync_b8/phy_lanes.v"
built = "build/sl_resync_b8/views/phy_lanes.v"

[power]
mode = "func"
workload = "test=workload,seed=1"

# The frame error run simulates 470 us, so it stays out of the design's list of runs, which the gate-level check
# repeats on both netlists. The mutant check builds every bench around the flat top, so this one drives the deskew
# through the block's ports.
# The design's runs follow the first clock, and the list holds the overflow run at 0.941 ns as well, since its leads
# depend on the period. The bench takes the first +period_ns that it is given, so each run below is held at 0.941 ns
# whatever the sign-off adds, and the frame error run is also run at the first clock's period.
[[extra_bench]]
top = "sl_resync_tb"
files = ["models/fakeram7_256x256.v", "models/fakeregfile_32x46.v", "models/fakeregfile_128x64.v",
  "tb/model/resync_model_pkg.sv", "tb/resync_tb_pkg.sv", "tb/jesd_tx.sv", "tb/fft_agent.sv", "tb/l1_agent.sv",
  "tb/rf_checker.sv", "tb/sl_resync_tb.sv"]
inc = ["tb"]
plusargs = ["+test=frame_errors +seed=10 +limit_us=600", "+period_ns=0.941 +test=frame_errors +seed=10 +limit_us=600",
  "+period_ns=0.941 +test=workload +seed=1", "+period_ns=0.941 +test=estimator +seed=2",
  "+period_ns=0.941 +test=stalls +seed=3", "+period_ns=0.941 +test=link +seed=4", "+period_ns=0.941 +test=resets +seed=5",
  "+period_ns=0.941 +test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
  "+period_ns=0.941 +test=packets +seed=7", "+period_ns=0.941 +test=skew +seed=8",
  "+period_ns=0.941 +test=scan_clocks +seed=9", "+period_ns=0.941 +test=measure_only +seed=11"]
timescale = "1ns/1ps"

# The list of a bench holds twelve runs at most, and the design's is full, so the runs of the estimator's in-slot
# frequency updates and zero sums form a bench of their own, at the first clock's period and held at 0.941 ns.
[[extra_bench]]
top = "sl_resync_tb"
files = ["models/fakeram7_256x256.v", "models/fakeregfile_32x46.v", "models/fakeregfile_128x64.v",
  "tb/model/resync_model_pkg.sv", "tb/resync_tb_pkg.sv", "tb/jesd_tx.sv", "tb/fft_agent.sv", "tb/l1_agent.sv",
  "tb/rf_checker.sv", "tb/sl_resync_tb.sv"]
inc = ["tb"]
plusargs = ["+test=freq_tracking +seed=12 +limit_us=600", "+period_ns=0.941 +test=freq_tracking +seed=12 +limit_us=600",
  "+test=zero_sums +seed=13", "+period_ns=0.941 +test=zero_sums +seed=13"]
timescale = "1ns/1ps"
