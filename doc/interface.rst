sl_resync interface
===================

This document gives what is seen at the ports of sl_resync: the signals, their timing, the handshakes, and the
packets and registers of the L1 controller interface. It is complete enough to verify the block from its ports.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     - east centre
     - CORE_CLK, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - east centre
     - core reset, active low, asynchronous
   * - rx0_clk to rx3_clk
     - in
     - 1
     - west
     - RXCLKn, 122.88 MHz recovered clock of lane n
   * - rx0_rst_n to rx3_rst_n
     - in
     - 1
     - west
     - reset of lane n, active low, asynchronous
   * - rx0_data to rx3_data
     - in
     - 20
     - west
     - two 8b/10b code groups per rising edge of rxn_clk. Bits [9:0] are the earlier code group
   * - rx0_sync_n to rx3_sync_n
     - out
     - 1
     - west
     - JESD204B SYNC~ of lane n, a level launched from a flop in the lane's clock domain
   * - fft_out_data
     - out
     - 48
     - east, north half
     - corrected sample: [15:0] I, [31:16] Q, [47:32] tag
   * - fft_out_valid, fft_out_ready
     - out, in
     - 1
     - east, north half
     - sample handshake
   * - dmrs_in_data
     - in
     - 64
     - east, south half
     - DMRS element: [15:0] I, [31:16] Q, [63:32] tag
   * - dmrs_in_valid, dmrs_in_ready
     - in, out
     - 1
     - east, south half
     - element handshake. dmrs_in_ready is high whenever the core is out of reset
   * - pkt_in_data
     - in
     - 64
     - north
     - packet word from the L1 controller
   * - pkt_in_valid, pkt_in_last, pkt_in_ready
     - in, in, out
     - 1
     - north
     - packet handshake, last marks the final word of a packet
   * - pkt_out_data
     - out
     - 64
     - north
     - report word to the L1 controller
   * - pkt_out_valid, pkt_out_last, pkt_out_ready
     - out, out, in
     - 1
     - north
     - report handshake
   * - agc_gain0 to agc_gain3
     - out
     - 8
     - south
     - RF gain code of antenna n, in 0.5 dB steps
   * - agc_strobe
     - out
     - 1
     - south
     - high for one cycle in the cycle in which the gain codes change, and low in a core reset (:doc:`units/agc`,
       section Reset)
   * - scan_clk
     - in
     - 1
     - south
     - SCAN_CLK, shift mode only
   * - scan_mode, scan_en
     - in
     - 1
     - south
     - 0 in func mode, 1 in shift mode
   * - scan_in, scan_out
     - in, out
     - 8
     - south
     - scan chains 0 to 7. scan_out is low in func mode

Every handshake transfers a word at a rising edge of core_clk at which valid and ready are both high. Every output is
driven from a flop, in some cases ANDed with a copy of the core's synchronized reset. Every input is registered at the
port except fft_out_ready and pkt_out_ready (section Port registers). No ready or valid output is high while the core
is in reset (:doc:`specification`, section Resets).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Reference
   * - PHY lanes (rxn_data)
     - valid 3.7 ns after the edge, held 0.15 ns
     - none
     - the RXCLKn edge at the pin
   * - rxn_sync_n
     - none
     - at most 700 ps from the source flop, taken asynchronously by the transmitter
     - none
   * - FFT
     - 330 ps
     - 330 ps
     - the mean CORE_CLK arrival at the port registers
   * - L1 controller packets
     - 470 ps
     - 470 ps
     - the mean CORE_CLK arrival at the port registers
   * - RF gain codes
     - none
     - 520 ps
     - the mean CORE_CLK arrival at the port registers
   * - Resets
     - asynchronous
     - none
     - none

In shift mode every port is timed against SCAN_CLK with 3 ns of input and output delay.

Port registers
--------------

The handshake outputs and agc_strobe are gated by a copy of u_core_rst's last stage for each interface, so that each
output is one gate behind a flop that can stand at its pins. The ready inputs fft_out_ready and pkt_out_ready are not
registered, because a stream that moves a word in every cycle must learn in the same cycle whether its word was taken.
Each drives only the last 2:1 select of its output stage, over next states that are formed without it.

.. list-table::
   :header-rows: 1

   * - Port
     - Registers
     - Logic between the pin and its registers
   * - fft_out_data
     - u_corr.u_output.fft_data
     - none
   * - fft_out_valid
     - u_corr.u_output.fft_valid and rst_fft_side_n
     - AND
   * - dmrs_in_ready
     - rst_fft_side_n
     - none
   * - pkt_out_data, pkt_out_last
     - u_report.out_data_q, u_report.out_last_q
     - none
   * - pkt_out_valid
     - u_report.out_valid_q and rst_l1_side_n
     - AND
   * - pkt_in_ready
     - rst_l1_side_n
     - AND with the packet parser's ready, which is tied high
   * - agc_strobe
     - the AGC's strobe register and rst_rf_side_n
     - AND
   * - fft_out_ready (input)
     - the output register with both valid copies, the read pointer, the count and the accepted flag of
       u_corr.u_output (59 registers)
     - the port's buffer tree and one select
   * - pkt_out_ready (input)
     - the output register with its valid and last bits and the skid flag of u_report (67 registers)
     - the port's buffer tree and one select

Synthesis of commit 27d615d counts those 59 and 67 registers in the fan-out of the two ready inputs. Release 2.0's
report transmitter also loaded its skid register from pkt_out_ready, which put 132 registers behind that port.

Lanes
-----

The lane format, the link states with SYNC~, character replacement, error handling and the skew that the elastic
buffers absorb are specified in :doc:`units/lane_rx` and :doc:`units/deskew`. The transmitter must keep to the JESD204B
rules for a single link: while any SYNC~ is low it sends /K/ on all lanes, and once all four SYNC~ are high it starts
ILAS on all four lanes at the same multiframe boundary.

FFT
---

The sample stream and its tag, the order of samples in a pass and the throughput are specified in
:doc:`units/correction`. The DMRS element stream that the FFT returns for each DMRS pass is specified in
:doc:`units/estimator`.

Packets and registers
---------------------

The packet formats, the configuration registers and the outcome wherever requests meet on one register or resource
are specified in :doc:`units/packets` and :doc:`units/scheduler`.
