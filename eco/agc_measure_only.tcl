# CTRL[2], agc_measure_only, as a metal-only change of release 1.0
# Nets and cells are named as in the release 1.0 netlist. The polarities were read from that netlist, where every
# flop gives only QN. Each tapped net is wired below M6 in release 1.0.
#
#   _055606_  CTRL write (config_write and address 0x00), u_pkt_rx
#   _055607_  its complement
#   _000150_  complement of in_data_q[2], bit 2 of the written value (QN of its flop)
#   net3853   complement of the core reset (high in reset), a reset buffer's input
#   _035940_  a measurement result taken this cycle, out of reset (report_valid_q D), u_agc
#   _095807_  strobe_q D: rst_n and (write load or result load)
#   _085568_  gain clock gate enable: reset, write load, or strobe low and a result ready

# the register, on the packet unit's spare flop, clocked by the same leaf as CTRL's other bits
# A spare buffer beside in_data_q[2] carries bit 2 to it, because the flop's QN has no drive to spare.
new_net eco_measure_only_n
new_net eco_measure_only_hold_n
new_net eco_measure_only_next
new_net eco_config_bit2_n
use_spare spare_packet19_buf_0 {A _000150_ Y eco_config_bit2_n}
use_spare spare_packet01_sdfh_0 {D eco_measure_only_next QN eco_measure_only_n}
use_spare spare_packet01_ao22_0 {A1 _055606_ A2 eco_config_bit2_n B1 _055607_ B2 eco_measure_only_n Y eco_measure_only_hold_n}
use_spare spare_packet01_nor2_0 {A eco_measure_only_hold_n B net3853 Y eco_measure_only_next}

# the complement crosses to the AGC through a spare buffer
new_net eco_measure_only_agc_n
use_spare spare_packet01_buf_0 {A eco_measure_only_n Y eco_measure_only_agc_n}

# a result loads codes and strobes only with the bit clear
new_net eco_result_load
use_spare spare_middle01_ao22_0 {A1 _035940_ A2 eco_measure_only_agc_n Y eco_result_load}
move_pin _095807_/B eco_result_load
move_pin _085568_/B2 eco_result_load
