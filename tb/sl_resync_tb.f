+incdir+tb
rtl/sl_resync_pkg.sv
-y rtl
+libext+.sv
models/fakeram_256x128.v
models/fakeregfile_32x46.v
models/fakeregfile_128x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/model/resync_model_pkg.sv
tb/resync_tb_pkg.sv
tb/jesd_tx.sv
tb/l1_agent.sv
tb/fft_agent.sv
tb/rf_checker.sv
tb/sl_resync_tb.sv
