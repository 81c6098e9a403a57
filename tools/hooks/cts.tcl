# the layout tool's own clock-tree options and net layer limits

# bound the skew that the tree builder may spend on timing, and the slew at the sinks
proc tree_options {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# keep a net on the given layers, written as LOW-HIGH
proc hold_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets $net]
}
