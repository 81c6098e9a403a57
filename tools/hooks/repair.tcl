# the layout tool's own hold repair options

# By default the tool's hold repair also pads ends that already meet the margin, which on this block put
# thousands of delay cells on paths that passed. Only ends that miss the margin are repaired.
proc hold_repair_options {} {
  return [list -hold_missed_only]
}
