# usage: tclsh tests/cases/integration_faults.tcl VIEWS FOLDER
# Copies the func views of the slow corner to FOLDER with six faults, and lists in FOLDER/expected.txt the line
# by which the integration trial must report each.
lassign $argv views folder
if {$folder eq ""} {
  error "usage: integration_faults.tcl VIEWS FOLDER"
}
file delete -force $folder
file mkdir $folder

proc load {name} {
  set file [open $::views/$name]
  set text [read $file]
  close $file
  return $text
}

proc save {name text} {
  set file [open $::folder/$name w]
  puts -nonewline $file $text
  close $file
}

# replace exactly the matches of a pattern, and stop when it matches nothing
proc change {text pattern replacement what} {
  set count [regsub -all -- $pattern $text $replacement text]
  if {$count == 0} {
    error "fault not made: $what"
  }
  return $text
}

# the group that opens at index start, up to its closing brace
proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $index
        }
      }
    }
  }
  error "no end of the group at $start"
}

# pkt_in_valid moved from the north edge to the south edge
set lef [load sl_resync.lef]
set lef [change $lef {(PIN pkt_in_valid\n(?:[^\n]*\n){4}\s*RECT\s+\S+)\s+\S+\s+(\S+)\s+\S+ ;} {\1 0 \2 0.084 ;} "pkt_in_valid moved"]
save sl_resync.lef $lef

# the packet inputs' budget cut from 470 to 400 ps in the block's constraints
set sdc [load sl_resync_func.sdc]
set sdc [change $sdc {set_input_delay 470\.0000( -clock [^\n]* -max [^\n]*get_ports \{pkt_in_data)} {set_input_delay 400.0000\1} "budget cut"]

# the late derate dropped from the block's constraints
set sdc [change $sdc {\nset_timing_derate -late 1\.0500\n} "\nset_timing_derate -late 1.0000\n" "late derate dropped"]

# CORE_CLK at 850 ps, a period of neither speed grade
set sdc [change $sdc {(create_clock -name CORE_CLK -period )[0-9.]+} {\1850.0000} "core period changed"]
save sl_resync_func.sdc $sdc

# fft_out_valid without its clock-to-output arcs
set model [load sl_resync_func_slow.lib]
set pin [string first {pin("fft_out_valid")} $model]
if {$pin < 0} {
  error "fault not made: no pin fft_out_valid"
}
set pin_end [group_end $model $pin]
set removed 0
while {[set timing [string first "timing()" $model $pin]] >= 0 && $timing < $pin_end} {
  set timing_end [group_end $model $timing]
  set model [string replace $model $timing $timing_end]
  set pin_end [expr {$pin_end - ($timing_end - $timing + 1)}]
  incr removed
}
if {$removed == 0} {
  error "fault not made: fft_out_valid has no arcs"
}
save sl_resync_func_slow.lib $model

# lane data valid at 7.9 ns instead of 3.7 ns in the PHY view
set late [load phy_lanes_late.lib]
set late [change $late {values \("3700"\)} {values ("7900")} "late lane data"]
save phy_lanes_late.lib $late
file copy $views/phy_lanes_early.lib $folder/phy_lanes_early.lib

set expected [open $folder/expected.txt w]
puts $expected "FAIL  pin pkt_in_valid on the south edge, not the north"
puts $expected "FAIL  budget of pkt_in_data\[0\] in the block's constraints is CORE_CLK 400.0000 0.0000 mean"
puts $expected "FAIL  late derate of the block's constraints is 1.0000, the specification's is 1.05"
puts $expected "FAIL  clock CORE_CLK of 850.0000 ps, not a clock of the specification's period"
puts $expected "FAIL  fft out: 1 ports not timed (fft_out_valid)"
puts $expected "FAIL  setup slack of lanes in -"
puts $expected "FAIL  lane data rx0_data\[0\] arrive at 7900.0 ps after the PHY's clock"
close $expected
