source flow/settings.tcl

set aspect_ratio 1.0
set signal_layers M2-M9
