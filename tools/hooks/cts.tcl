# the layout tool's own clock-tree options and net layer limits

# bound the skew that the tree builder may spend on timing, and the slew at the sinks; with copy_gates the builder
# may copy a clock gate, so that each copy drives a branch near its own registers
proc tree_options {skew slew {copy_gates 0}} {
  set options [list -max_skew $skew -max_slew $slew]
  if {$copy_gates} {
    lappend options -clone_clock_gates
  }
  return $options
}

# keep a net on the given layers, written as LOW-HIGH
proc hold_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
