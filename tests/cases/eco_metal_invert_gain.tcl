# trial of the metal-only ECO: bit 0 of the lane 1 gain code leaves inverted
invert_output {agc_gain1[0]}
