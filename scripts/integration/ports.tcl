# ports of sl_resync as the modem top level sees them (interface, sections Ports and Port timing)
# name width direction edge group, where edge is west, north, south, east, east-north, east-south or east-centre
set block_ports {}
foreach lane {0 1 2 3} {
  lappend block_ports \
    rx${lane}_clk 1 in west clock \
    rx${lane}_rst_n 1 in west reset \
    rx${lane}_data 20 in west lanes \
    rx${lane}_sync_n 1 out west sync
}
lappend block_ports \
  core_clk 1 in east-centre clock \
  core_rst_n 1 in east-centre reset \
  fft_out_data 48 out east-north fft \
  fft_out_valid 1 out east-north fft \
  fft_out_ready 1 in east-north fft \
  dmrs_in_data 64 in east-south fft \
  dmrs_in_valid 1 in east-south fft \
  dmrs_in_ready 1 out east-south fft \
  pkt_in_data 64 in north l1 \
  pkt_in_valid 1 in north l1 \
  pkt_in_last 1 in north l1 \
  pkt_in_ready 1 out north l1 \
  pkt_out_data 64 out north l1 \
  pkt_out_valid 1 out north l1 \
  pkt_out_last 1 out north l1 \
  pkt_out_ready 1 in north l1 \
  agc_gain0 8 out south gain \
  agc_gain1 8 out south gain \
  agc_gain2 8 out south gain \
  agc_gain3 8 out south gain \
  agc_strobe 1 out south gain \
  scan_clk 1 in south clock \
  scan_mode 1 in south mode \
  scan_en 1 in south mode \
  scan_in 8 in south scan \
  scan_out 8 out south scan

# ports that the PHY drives or takes, by its own pin names
set phy_ports {}
foreach lane {0 1 2 3} {
  lappend phy_ports rx${lane}_clk rx${lane}_data rx${lane}_sync_n
}

# budgets in ps by mode and group (interface, section Port timing): the clock, and the latest and earliest delay of
# each direction. Lane data count from the RXCLKn edge at the pin, every other group from the mean clock arrival at
# the block's port registers.
set spec_budgets {
  func {
    lanes {clock RXCLK<lane> from edge input {3700 150}}
    fft {clock CORE_CLK from mean input {330 0} output {330 0}}
    l1 {clock CORE_CLK from mean input {470 0} output {470 0}}
    gain {clock CORE_CLK from mean output {520 0}}
  }
  shift {
    lanes {clock SCAN_CLK from mean input {3000 0}}
    sync {clock SCAN_CLK from mean output {3000 0}}
    fft {clock SCAN_CLK from mean input {3000 0} output {3000 0}}
    l1 {clock SCAN_CLK from mean input {3000 0} output {3000 0}}
    gain {clock SCAN_CLK from mean output {3000 0}}
    scan {clock SCAN_CLK from mean input {3000 0} output {3000 0}}
  }
}
# CORE_CLK has two speed grades: 800 ps (1.25 GHz, from release 3.0 on) and 941 ps (1.0625 GHz, up to release 2.0)
set spec_periods {CORE_CLK {800 941} RXCLK0 8138 RXCLK1 8138 RXCLK2 8138 RXCLK3 8138 SCAN_CLK 10000}

# on-chip variation derates of the cells and nets (specification, section Timing budgets)
set spec_derates {early 0.95 late 1.05}

# groups that the top level does not time in a mode, and why
set untimed_groups {
  func {
    clock "clock pins"
    reset "asynchronous, bounded inside the block"
    sync "a level that the PHY takes asynchronously, bounded inside the block"
    scan "scan_in bounded inside the block, scan_out held low by scan_mode"
    mode "held by case analysis"
  }
  shift {
    clock "clock pins"
    reset "held inactive by case analysis"
    mode "held by case analysis"
  }
}

# inputs that no logic reads: the estimator uses tag bits 0 to 14 of a DMRS element
set unread_ports {}
for {set bit 47} {$bit < 64} {incr bit} {
  lappend unread_ports dmrs_in_data\[$bit\]
}
