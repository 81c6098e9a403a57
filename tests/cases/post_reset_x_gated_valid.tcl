# Copies a netlist with the register behind pkt_out_valid moved behind a clock gate whose enable stays low.
# Such a gate without its reset term stays shut while the L1 controller stalls through reset, so the register
# never sees its reset edge.
# Run from the repository root: NETLIST_FILE=GOOD.v BAD_FILE=BAD.v openroad -exit post_reset_x_gated_valid.tcl

source flow/settings.tcl

read_physical_libraries
foreach lib $lib_files(slow) {
  read_liberty $lib
}
read_verilog $env(NETLIST_FILE)
link_design $design
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the first register behind the port
set frontier [list [[$block findBTerm pkt_out_valid] getNet]]
set register ""
for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    set inst [driver $net]
    if {$inst eq ""} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
if {$register eq ""} {
  puts "no register behind pkt_out_valid"
  exit 1
}

# shut gate between the register and its clock
set db [ord::get_db]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] shut_gate_tie]
set low [odb::dbNet_create $block shut_gate_enable]
[$tie findITerm L] connect $low
set gate [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_R] shut_gate]
set clock [[$register findITerm CLK] getNet]
set gated [odb::dbNet_create $block shut_gate_clock]
[$gate findITerm CLK] connect $clock
[$gate findITerm ENA] connect $low
[$gate findITerm SE] connect [[$block findBTerm scan_en] getNet]
[$gate findITerm GCLK] connect $gated
[$register findITerm CLK] disconnect
[$register findITerm CLK] connect $gated
write_verilog $env(BAD_FILE)
puts "[$register getName] now behind a shut clock gate"
