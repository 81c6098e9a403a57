Floorplan
=========

sl_resync is laid out flat on ASAP7 with the 7.5-track cells (site 0.054 x 0.27 um). The data flow runs west to
east: the lane receivers sit at the west edge beside their pins, the deskew and AGC east of them, the symbol store in
the middle, and the correction pipe and estimator at the east edge beside the FFT pins. The layout scripts in
``flow/`` compute every position below from the synthesized netlist and the LEF sizes, and find macros, ports and
registers by master and name. No coordinate is typed in.

Release 3.0 takes release 2.0's place in the modem top level, so its core is held at release 2.0's size whatever the
synthesized area (``core_size`` in ``flow/settings.tcl``). The rules below gave that size to the netlist of release
1.0, and the utilization target now only bounds the netlist: the check of the floorplan requires 54% within 2
points. The figures are those of release 2.0's RTL synthesized at 800 ps (62,409 cells, 14,486 registers).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Macro area
     - 16 x 16.72 x 84 (fakeram_256x128), 2 x 8.36 x 33.6 (fakeregfile_128x64), 4 x 6.08 x 16.8 (fakeregfile_32x46)
     - 23,442.0 um2
   * - Cell area
     - LEF footprint of every cell of the synthesized netlist
     - 9,373.1 um2
   * - Core width and height
     - release 2.0's, on the grids below. From the area it would be width = sqrt(area / 0.54 / 1.3) and
       height = 1.3 x width, each rounded up to its grid (216.432 x 282.960 um for this netlist)
     - 216.000 x 280.800 um
   * - Least core height
     - a column of three banks (252 um) plus 14 um, the least gap that a column may leave to the core edge
     - 266 um
   * - Die
     - core plus 2.16 um on every side for the pins
     - 220.320 x 285.120 um
   * - Utilization at the floorplan
     - (cells + macros) / core area
     - 54.1%

Widths are multiples of 0.432 um, the least common multiple of the site width and the M5 pitch, and heights of
2.16 um, that of the row height and the M4 pitch. Macros placed on these grids keep their M4 pins on the M4 tracks.
A gap under 14 um would hold rows too short for taps. The floorplan stops on a held size that is off these grids.

The scan swap, the repair buffers and the taps raise the placed utilization to about 58%. The placement density
itself is low (about 30% of the free rows), because the macros take 38% of the core.

Zones
-----

.. list-table::
   :header-rows: 1

   * - Zone, west to east
     - Contents
     - Width
   * - West
     - lane receivers 0 to 3 from north to south, each with its elastic buffer at the east side of its band
     - 11.988 um
   * - Middle
     - deskew, and the AGC at the south end beside its gain pins
     - 11.988 um
   * - Store
     - 16 banks in six columns, the store's read select and write buffers in the channels, the packet unit
       (packet parser, scheduler, report transmitter) above the short pair
     - 134.710 um (x = 26.136 to 160.846 um)
   * - East
     - correction pipe in the north half, estimator in the south half, the peer-state macros between them
     - 57.314 um

The store width is fixed by the LEF: 6 x 16.72 um of banks and three 10 um channels. The remaining width is shared
by the synthesized area of each zone's units, macros included. Registers carry their unit's name in the flat
netlist. Every other cell is counted with the unit that most of the loads it drives belong to, and only a cell whose
loads are all unnamed goes with the unit of most of its neighbours. Counting all neighbours alike put an estimator
clock gate's enable logic in the AGC group through a scan enable leaf net, 150 um from its gate, and that path missed
by 151.6 ps at placement (run L1). The areas come out as 895.9 um2 west, 702.5 um2 middle and 6,102.5 um2 east
(run L4), which gives 9.5, 7.4 and 64.4 um. A zone narrower than 12 um cannot hold a lane macro (6.08 um) with its
keep-outs and a strip of logic beside it, so the west and middle zones get 12 um each and the east zone the rest. The east units came out larger, and the lanes smaller, than the plan's
first estimate of 28, 16 and 36 um.

Symbol store
------------

The banks form six columns, three banks high except the middle pair, which has two. Each pair of columns faces its
pins (all on one M4 edge of the fakeram) into a shared 10 um channel: the west column of a pair is mirrored (MY) and
the east column upright (R0). The banks fill the columns in index order from west to east, each column from the
south, so the short columns hold banks 6 to 9. Banks stacked in a column, and pairs standing back to back, are 2.16 um
apart, the two macro halos, because abutted banks bring their pins and obstructions on M4 together: stacked, the
router left shorts on the abutment line, and back to back it left four spacing faults and 1,752 supply-pin spacing
markers along the two seams.

Every column is flush with the south core edge. The long columns then leave about 26.6 um free at the north end, and
the short pair leaves a pocket of about 43.4 x 112.8 um under the packet pins, where the packet unit is placed. The banks
block M1 to M4, so across the store only M6 carries horizontal wires, and the north strip is the one place where
east-west wiring on M2 and M4 and its repeaters can pass. Flush-south columns keep that strip continuous.

Read select
~~~~~~~~~~~

A bank's read data passes an AND-OR with the other banks of its column pair and then an OR of the three pairs into the
read register, which captures one cycle after the bank clock. ``flow/store_select.tcl`` finds these cells after
global placement by tracing the banks' output pins forward to the first registers, whatever synthesis named them, and
places them by rule before the scan chains are stitched and before the first repair:

.. list-table::
   :header-rows: 1

   * - Cells
     - Found as
     - Place
   * - AND-OR of a pair
     - reached from the banks of one column pair only
     - the pair's channel, at the mean height of its drivers
   * - Final OR
     - reached from more than one pair
     - the middle channel, at the mean height of its drivers
   * - Read registers (128)
     - the registers that the cone ends at, one for each bank output bit
     - the middle channel, beside their final OR
   * - Select registers and their inverters
     - drivers of the cone's other inputs
     - the middle of their loads, with the buffers between them taken out

The stage stops if the cone ends at any other number of registers than the banks have output bits. The repair that
follows builds the select lines' buffer trees anew, since the buffers of global placement stood along the cells' old
places and took 660 ps in one trial. The middle channel is the one region for the final OR and the registers, because
it lies between the other two, so no bit's path crosses the store more than once. Fences in the channels were tried
first and pushed the store's address logic and the packet unit out to the fence edges (397 failing endpoints and -269.1 ps at
placement, run L2). The cells are therefore moved, not fenced, and legalizing shifts them by a few sites.

Other macros
------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Position
   * - u_peer.u_word_a.u_macro, u_peer.u_word_b.u_macro
     - R0, pins west
     - one channel width (10 um) east of the store, word A above word B, meeting at the core's vertical centre
   * - u_ebuf0 to u_ebuf3 (u_macro)
     - R0, pins west toward the lane logic
     - east edge on the boundary of the west zone, in the lane's band, above the lane's Gray group

The peer-state macros stand 46 um clear of the core_clk pin, which leaves the east end of the centre line to the
clock root and the trunk.

Output port registers
---------------------

A register that feeds output ports alone, through buffers, inverters or the port gating, is placed at the middle of
its ports' pins together with the cells between them (``flow/port_registers.tcl``, after global placement and before
the chains are stitched). It is found by its fan-out: the next flop's scan input does not count as a load, nor does
its own data input, which a register with an enable reads back through the select (the select then goes with it),
and any other register or macro load excludes it. The output budgets then go to the pin and not to wire across the
block. In release 3.0 (run L10) 154 registers are placed so: the gain codes and the strobe at the south pins, the FFT
output data and valid at the east pins, the L1 output data at the north pins, the interfaces' reset stage copies and
the lanes' SYNC~ registers. A register that also feeds logic inside the block stays where placement puts it.

Keep-outs, rows and taps
------------------------

Rows are cut 1.08 um (four rows) around every macro on all sides, so no cell stands closer than that to a macro pin
edge. A store channel keeps 7.8 um of rows. Taps (TAPCELL_ASAP7_75t_R) stand about every 24 um along each row,
staggered by 12 um between neighbouring rows, with a tap at both ends of every row piece. The short row pieces beside
the macros are tapped the same way, so no point of a row lies more than 18 um from a tap in its own row, well inside
the kit's 30 um.

Placement groups
----------------

A group holds its members inside its boxes and keeps every other cell out of them. Cells that a repair adds join the
group whose box they stand in before each legalization (``join_regions`` in ``flow/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - Group
     - Members
     - Boxes
   * - gray_lane0 to gray_lane3
     - the lane's ``wr_gray_q`` and ``u_rd_gray_sync`` stages, and the deskew read side's ``rd_gray_q`` and
       ``u_wr_gray_sync`` stages (at least 36 flops)
     - 10.8 x 8.64 um centred on the west zone boundary, just south of the lane's elastic buffer
   * - correction
     - every cell of u_corr
     - the east zone north of the peer-state macros, and east of them down to the clock strip
   * - estimator
     - every cell of u_est
     - the mirror image south of the centre line
   * - agc
     - every cell of u_agc
     - the middle zone south of the core's vertical centre

The Gray groups keep both ends of each pointer bus within a few microns, so each bus's delay and bit-to-bit spread
stay far inside 700 ps and 150 ps. A clock strip 5.4 um high along the core_clk pin, and the strip between the store
and the peer-state macros, belong to no group: they hold the clock root, the trunk and the peer-state logic.

The unit groups follow from the first placements. Without them the placer put the estimator in the north half, next
to the packet unit that it reports to, and the correction pipe in the south half and the store channels, both away
from their FFT pins. The AGC went into the first store channel, about 120 um from its gain pins, and agc_strobe
missed its output budget by 9 ps. With the groups the FFT and gain ports all meet their budgets at placement. A group
takes all cells of its unit: one that held only the registers left the logic outside its boxes and spread it over the
store channels.

Spare cells
-----------

Spare cells let a change be made later in the metal layers alone. The floorplan places 55 groups of them, each group
on two neighbouring rows, 3.24 um wide:

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 4 each
     - logic of a change
   * - INVx2_ASAP7_75t_R
     - 4
     - polarity, or a delay
   * - BUFx4_ASAP7_75t_R
     - 2
     - a long or heavy net
   * - AO22x1_ASAP7_75t_R
     - 1
     - a 2:1 mux, with an inverter on the select
   * - SDFHx1_ASAP7_75t_L
     - 1
     - a register, on the clock of its zone
   * - TIELOx1_ASAP7_75t_R
     - 2
     - one for each row, holding every input of its row low

A group is 1.72 um2, and the number of groups is the one nearest to 1% of the synthesized cell area. The groups are
shared out among the zones in proportion to their registers. Each lane band gets a group of its own, because a spare
flop can serve only the clock of its own lane, which raises the west zone from three groups to four.

.. list-table:: Spare groups by zone (run S1)
   :header-rows: 1

   * - Zone
     - Registers
     - Groups
     - Where they stand
   * - West
     - 748
     - 4
     - one in each lane band
   * - Middle
     - 1,208
     - 4
     - the deskew half and the AGC half of the middle zone
   * - East
     - 6,623
     - 25
     - the correction and estimator groups, clear of the clock strip and of the strip before the peer-state pins
   * - Packet
     - 5,610
     - 21
     - the pocket above the short pair
   * - Store
     - 296
     - 1
     - the channel of the east pair
   * - Total
     - 14,485
     - 55 (990 cells, 94.6 um2)
     - 1.03% of the synthesized cell area, 0.81% of the placed cell area

The spares are added after the outline is sized, which takes the synthesized cells alone, so they leave the die as
it was (220.32 x 285.12 um, 62,818 um2 against the goal of 63,000 um2). The groups of a zone stand on an even
lattice over its free area, each at the nearest place where both of its rows have room. They are fixed there before
global placement, so the logic is placed around them, and a group that stands in the box of a placement group joins
that group. The floorplan report ``1_floorplan_zones.txt`` gives the registers and groups of each zone and the place
and clock of every group.

Every spare is named ``spare_<zone><nn>_<kind>_<i>`` (``spare_east07_nand2_3``, for example), and the tie nets of a
group ``spare_<zone><nn>_low_0`` and ``_low_1``. A spare is free while all its inputs are on its group's tie net. The
gates, the tie cells and the tie nets are dont_touch, so the repairs leave them as they are. Each tie cell holds 13
or 16 pins, more than a repair would give one tie cell, and placement notes that it leaves them so.

The flop's D, SI and SE are tied low, and its clock pin is on the clock of its zone: the lane clock in a lane band,
CORE_CLK elsewhere. A flop with its clock pin tied would be a register without a clock and an unconstrained endpoint
to timing. Clocked, it is a sink of the clock tree like any register (55 of the 14,568 sinks of run S1), and a change
that uses it needs no new clock wire, which is the wire hardest to add in metal alone. It stores 0 and drives
nothing. The flop is not dont_touch, because the clock tree builder stops on a sink that is. The scan swap and the
chain stitching pass by every ``spare_*`` instance, so no spare lies on a chain and a change that takes one leaves
the chains as they are.

The groups of run S1:

========  ======  ========  ========  ========
Group     Zone    x (um)    y (um)    Clock
========  ======  ========  ========  ========
west00    west       3.618   247.590  RXCLK0
west01    west       3.618   177.390  RXCLK1
west02    west       3.618   107.190  RXCLK2
west03    west       3.618    36.990  RXCLK3
middle00  middle    18.522    36.990  CORE_CLK
middle01  middle    18.522   107.190  CORE_CLK
middle02  middle    18.522   177.390  CORE_CLK
middle03  middle    18.522   247.590  CORE_CLK
east00    east     174.312    12.690  CORE_CLK
east01    east     202.446    12.690  CORE_CLK
east02    east     174.312    34.290  CORE_CLK
east03    east     202.446    34.290  CORE_CLK
east04    east     174.312    55.890  CORE_CLK
east05    east     202.446    55.890  CORE_CLK
east06    east     174.312    77.490  CORE_CLK
east07    east     202.446    77.490  CORE_CLK
east08    east     174.312    99.090  CORE_CLK
east09    east     202.446    99.090  CORE_CLK
east10    east     180.414   120.690  CORE_CLK
east11    east     201.042   120.690  CORE_CLK
east12    east     180.414   139.320  CORE_CLK
east13    east     201.042   139.320  CORE_CLK
east14    east     180.414   163.890  CORE_CLK
east15    east     201.042   163.890  CORE_CLK
east16    east     174.312   185.490  CORE_CLK
east17    east     202.446   185.490  CORE_CLK
east18    east     174.312   207.090  CORE_CLK
east19    east     202.446   207.090  CORE_CLK
east20    east     174.312   228.690  CORE_CLK
east21    east     202.446   228.690  CORE_CLK
east22    east     174.312   250.290  CORE_CLK
east23    east     202.446   250.290  CORE_CLK
east24    east     188.406   271.890  CORE_CLK
packet00  packet    77.382   180.900  CORE_CLK
packet01  packet    91.422   180.900  CORE_CLK
packet02  packet   106.758   180.900  CORE_CLK
packet03  packet    77.382   196.560  CORE_CLK
packet04  packet    91.422   196.560  CORE_CLK
packet05  packet   106.758   196.560  CORE_CLK
packet06  packet    77.382   212.220  CORE_CLK
packet07  packet    91.422   212.220  CORE_CLK
packet08  packet   106.758   212.220  CORE_CLK
packet09  packet    77.382   227.880  CORE_CLK
packet10  packet    91.422   227.880  CORE_CLK
packet11  packet   106.758   227.880  CORE_CLK
packet12  packet    77.382   243.540  CORE_CLK
packet13  packet    91.422   243.540  CORE_CLK
packet14  packet   106.758   243.540  CORE_CLK
packet15  packet    77.382   259.200  CORE_CLK
packet16  packet    91.422   259.200  CORE_CLK
packet17  packet   106.326   259.470  CORE_CLK
packet18  packet    77.382   274.860  CORE_CLK
packet19  packet    91.854   274.860  CORE_CLK
packet20  packet   106.326   274.860  CORE_CLK
store00   store    137.484   130.140  CORE_CLK
========  ======  ========  ========  ========


Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
   * - West (M4)
     - rxN_clk, rxN_rst_n, rxN_data[19:0], rxN_sync_n
     - within lane N's band, one quarter of the core height each, lane 0 northmost, 2 um from the band's ends
   * - East (M4)
     - core_clk, core_rst_n
     - core_clk on the M4 track nearest the core's vertical centre, core_rst_n 1.2 um below
   * - East (M4)
     - fft_out_data, fft_out_valid, fft_out_ready
     - north half, from 2 um above the centre
   * - East (M4)
     - dmrs_in_data, dmrs_in_valid, dmrs_in_ready
     - south half, up to 2 um below the centre
   * - North (M5)
     - pkt_in_* and pkt_out_*
     - over the pocket of the short pair, pkt_in in its west half and pkt_out in its east half
   * - South (M5)
     - agc_gain0 to agc_gain3, agc_strobe
     - under the middle zone
   * - South (M5)
     - scan_clk, scan_mode, scan_en, scan_in, scan_out
     - under the west zone

Pins keep at least two tracks apart. Within its range each group was ordered by the pin placer for release 1.0, and
release 1.1 kept every pin. A new layout drops into the top level where release 1.1 stood, so the floorplan no longer
runs the pin placer: it creates each signal pin with the layer and rectangle that it has in the layout of release 1.1
(``flow/pins.txt``, written by ``scripts/pin_file.py`` from that layout, run E2). With the placer, the netlist of
release 2.0 moved 286 of the 398 pins. ``make abstract-compare`` holds the abstract's size and pin shapes to release
1.1's.

Routing layers
--------------

Signal nets are routed on M2 to M7 and clock nets on M4 to M7. M1 holds only the cell pins and the rails, and M8 and
M9 only the supply straps. Global routing keeps a quarter of each layer's tracks in reserve.

Power grid
----------

The grid runs from the M1 rails to straps on M8 and M9, which are the block's supply pins. The core M5 straps meet the
banks' M4 supply pins, and the register files (the four elastic buffers and the two peer-state words) have straps of
their own. Pitch is from one strap of a net to the next of the same net, and the VDD and VSS straps of a pair lie side
by side at the spacing given.

.. list-table:: Core grid
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     -
     - 0.54 (rails of each row pair)
     - cell supply
   * - M5
     - 0.12
     - 0.072
     - 5.4
     - vertical straps over rows and banks, joined to the banks' M4 supply pins
   * - M6
     - 0.288
     - 0.096
     - 5.4
     - horizontal straps
   * - M7
     - 0.544
     - 0.544
     - 10.8
     - vertical straps
   * - M8
     - 1.6
     - 1.6
     - 10.8
     - horizontal supply pins
   * - M9
     - 1.6
     - 1.6
     - 10.8
     - vertical supply pins

.. list-table:: Register-file grid, over each fakeregfile_32x46 and fakeregfile_128x64
   :header-rows: 1

   * - Layer
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Role
   * - M5
     - 0.12
     - 0.072
     - 1.08
     - vertical straps joined to every M4 supply rail of the macro and to the core M6 straps
   * - M7
     - 0.544
     - 0.544
     - 3.264
     - vertical straps joined to the core M6 and M8 straps

The supply pins of every macro are horizontal M4 rails across its full width. At the workload of sign-off an
elastic buffer draws 3.9 mW (3.3 mW from its Liberty view and the 0.6 mW estimate) in 102 um2, a peer-state word
7.0 mW in 281 um2 and a bank 6.0 mW in 1,404 um2, so a register file draws six to nine times the current per area of a
bank. The core straps are enough for the banks. An elastic buffer, 6.08 um wide, is crossed by one core M5 strap of
each net, and the core M7 straps, 10.8 um apart, can miss it. The register-file grid gives each rail of an elastic buffer six M5
straps of its net, and two M7 straps of each net over the macro take the current from the core M6 straps up to M8. A
peer-state word gets eight M5 and three M7 straps of each net. The core M5 and M7 straps are left out over a register
file and its 1.08 um keep-out.

M8 and M9 straps of each net are 10.8 um apart, less than the height of any macro, so an M8 strap of each net crosses
every register file. M8 and M9 carry no signals. Over the register files the grid takes a little under half of the M5
and M7 tracks. Over the logic and the banks only the core straps take tracks.

Via arrays between M6 and M7, in both grids, use a cut pitch of 0.078 um and between M8 and M9 one of 0.114 um, because
the generator's default arrays break the cut spacing of the kit's rule deck there. The kit gives M8 and M9 no
resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm per um from the extraction rules before any drop analysis.

The static drop at sign-off, with the workload's power (142 mW at the typical corner, SRAMs at their Liberty power
plus the specification's estimates) and each net fed over its 20 M9 pins, is given below against the specification's
limit of 2%.
The SRAM figures rest on estimates and typical-only views, so these drops are estimates too.

.. list-table:: Largest static drop, routed layout
   :header-rows: 1

   * - Instances
     - VDD
     - VSS
   * - elastic buffers
     - 0.70%
     - 0.93%
   * - peer-state words
     - 0.42%
     - 0.46%
   * - banks
     - 0.36%
     - 0.36%
   * - standard cells
     - 0.85%
     - 1.20%

The largest drop of all is at a clock buffer at the east end of a row that stops at the keep-out of the peer-state
words, 5 um from the nearest core M5 strap, so the rails carry the current of the last cells in the row that far. The
distance follows from where the words stand against the 5.4 um strap pitch, and ranges from under 1 um to 5.4 um
beside any macro. The run record *Static IR drop* gives the drop of the earlier grid and how its cause was found.

Clock trees
-----------

Each domain's clock mux is moved beside its clock pin, legalized there and fixed, so the core root stands at the
centre of the east edge and each lane root at its lane's pin. The muxes are SLVT. Unfixed, the core mux was moved by
the tree builder toward the middle of its sinks, 125 um into the store.

The placement groups are taken down while the trees are built and put back afterwards with the same boxes and
members. Clock buffers that stand in a box then join its group. With the groups in place, the leaf buffers of the
correction and estimator registers were legalized outside their groups, up to 80 um from their sinks.

Every macro clock pin lies behind a clock gate of its own, which opens only in the cycles in which the macro is
read or written (the units' documents give the enables). The tree builder clusters each gate with the registers
around it like a register, which clocked the macro a gate delay after the registers that launch into it. After the
trees are built, each macro's gate therefore moves up to the branch net that fed its leaf buffer, stands beside the
macro's clock pin and drives the 25 fF pin alone, in place of a leaf buffer (ICGx4, LVT, ``macro_gate_cell``). Any
buffer that the builder put between a gate and its macro is taken out, and a leaf buffer left without loads goes.
The bank pins then arrive within a few picoseconds of their launching registers at SS and FF, as the macro pins of
release 1.1 did on their leaves. Clock gates stay where synthesis put them in the netlist: a gate of a small,
compact register group drives its registers directly, and a gate of a large group (the scheduler's 936-register
gates, for example) drives a subtree of its own that the builder balances against the ungated branches.

.. list-table:: Core tree, from the pin to the registers
   :header-rows: 1

   * - Part
     - Cells
     - Wiring
   * - Root
     - BUFx16f SLVT at core_clk, then the clock mux (AO22x2 SLVT)
     - beside the pin
   * - Trunk
     - BUFx16f SLVT beside the mux, driving a BUFx16f SLVT at the store centre, which splits three to six ways
     - about 83 um east to west, M6 and M7 at twice the width and spacing
   * - Branches
     - four to six levels of BUFx6f to BUFx16f, mostly LVT, with the clock gates at the head of their subtrees
     - M6 and M7 for every net that feeds other tree cells
   * - Leaves
     - BUFx6f to BUFx16f LVT, or a clock gate, each driving at most 64 sinks within 25 um
     - M2 to M5, as routed

The trunk is the top three levels below the mux, whose buffers are made SLVT after the tree is built. Branch nets are
held to M6 and M7 because on the lower layers they detour around the banks, which block M1 to M4, and the detours
are not in the placement estimate. A leaf cluster spans at most 25 um, less than the 33.4 um of macro between two
store channels, for the same reason.

.. list-table:: Clock tree settings (``flow/settings.tcl``)
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``trunk_buffer``
     - BUFx16f_ASAP7_75t_SL
     - root and trunk cell
   * - ``tree_buffers``
     - BUFx6f, BUFx8, BUFx12f, BUFx16f (LVT)
     - branch and leaf cells
   * - ``trunk_layers``, ``trunk_levels``
     - M6-M7, 3
     - trunk levels with the non-default rule, and the layers of every branch net
   * - ``clock_skew_aim``
     - 60 ps
     - the tree builder's skew limit
   * - ``clock_sink_slew``
     - 40 ps
     - slew aim at register clock pins at the slow corner
   * - ``clock_cluster_span``
     - 25 um
     - largest span of a leaf cluster

Insertion is the late arrival with the 5% derate at every register and macro clock pin. Skew is the spread of the
arrival midway between early and late, which is how sign-off counts it, over the same pins. Slew is the largest at a
register clock pin at the typical corner. The figures below are from the 60,684-cell synthesis, routed and extracted,
with 13,499 core sinks and 188 in each lane.

.. list-table:: Clock trees after routing
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, largest (ps)
     - Mean (ps)
     - Skew (ps)
     - Slew (ps)
   * - CORE_CLK
     - SS
     - 319.5
     - 279.5
     - 34.2
     -
   * - CORE_CLK
     - TT
     - 246.0
     - 213.1
     - 27.2
     - 30.6
   * - CORE_CLK
     - FF
     - 207.2
     - 177.5
     - 25.5
     -
   * - RXCLK0 to RXCLK3
     - SS
     - 132.5 to 165.5
     - 120.2 to 147.8
     - 5.6 to 8.7
     -
   * - RXCLK0 to RXCLK3
     - TT
     - 99.4 to 125.2
     - 90.1 to 111.1
     - 3.8 to 7.3
     - 18.2 to 23.9

The limits are 350 ps of insertion and 80 ps of skew on the core clock, 250 ps and 80 ps on the lane clocks, and
60 ps of slew. The registers on port paths lie at most 9.1 ps from the core mean, against 47 ps. Each lane tree starts
at its lane's clock pin, but it follows its registers: a few lane registers (42 of lane 2, for example, and the
reset synchronizer stages of lane 3) are placed outside their lane's band, and their leaves go with them.

Scan clock arrival
------------------

The top level balanced its clocks to release 1.1's register arrival, which it takes from the timing models midway
between the earliest and latest clock tree path of each clock port. Release 2.0 must stay within 5 ps of it at SS and
FF, for core_clk in func mode and scan_clk in shift mode (``make check-clock-arrival``). The core tree is built as
before and lands within 3 ps. The scan clock reaches the core mux through the scan_clk chain (BUFx12f LVT every
60 um, on M6 and M7), and the lanes follow the core through their balance. At SS the latest register in shift mode is
a lane's, and at FF the earliest is a lane's, so the chain and the lane balance together set the scan arrival.

The ECO stage therefore tries, on the extracted wires, up to three of the chain buffers nearest the core mux made RVT
and a delay cell in front of the mux's scan input, each trial with the lanes balanced to it, and keeps the one whose
arrival lies nearest to release 1.1's at the worse corner. The arrivals are read from the input of the clock port's
buffer with the derates taken out, so that the port's driving cell drops out, and the reference values
(``arrival_reference``) are those of release 1.1's layout read the same way by ``scripts/register_arrival.tcl``. Read
so, the two releases differed by the same amount as their timing models, to within 1 ps. The lanes are balanced in
whole delay cells first and then in finer steps, a delay cell at a time made LVT.

Scan
----

Every flop except those of the nine reset synchronizers becomes an SDFH of the same drive and threshold voltage after
the floorplan. SDFH has only QN, like the DFFHQN cells that synthesis uses, so the polarity is kept. A flop with a Q
output would get an inverter behind its QN.

After the first global placement the chains are stitched by location:

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Order
   * - 0 to 3
     - CORE_CLK
     - four stripes of equal count from west to east
   * - 4 to 7
     - RXCLK0 to RXCLK3
     - one chain per lane

A register's domain is found by tracing its clock pin back through gates and muxes to its clock port. Within a chain
the flops run north through the west half of the chain's area in rows of 5.4 um and back south through the east
half, so both ends lie near the scan pins on the south edge. A chain never ends on a synchronizer's first stage (a
flop fed by a flop of another domain): such a flop gives its last place to the next flop up the chain. Each scan_out
comes from an AND of the chain's last QN with scan_mode, so it stays low in func mode. scan_en reaches the SE pins
through a buffer tree built by halving the sinks until each leaf buffer drives at most 32 and each upper buffer 12.
The order of each chain is written to ``3_stitch_chains.txt`` in the results folder.

Metal-only ECO
--------------

A change to a layout whose base layers are made is mapped onto free spares near its logic, rewired and routed in the
metal layers, while every cell keeps its place. The change is a Tcl file of the commands below. It starts from the
final layout of ``ECO_BASE``, a rebuild of the release that it changes (``build/release_1.0/sl_resync`` by default,
built by ``make release-1.0``), and ``make final`` then writes the changed layout as ``8_final`` of the build. The
change of release 1.1 is ``eco/agc_measure_only.tcl`` (``ECO_CHANGE``).

.. list-table::
   :header-rows: 1

   * - Command
     - Change
   * - ``new_net NAME``
     - a net that the change adds
   * - ``use_spare SPARE {PIN NET ...}``
     - the named free spare with the pins given moved onto the nets given; inputs not named stay on the tie net
   * - ``move_pin INSTANCE/PIN NET``
     - one input pin of the released netlist moved onto another net
   * - ``invert_load INSTANCE/PIN``
     - the nearest free spare inverter in front of one load pin
   * - ``invert_output PORT``
     - a spare inverter in front of the port buffer of an output, which stays at its pin

The nets and cells are named as in the released netlist, which a rebuild of the release reproduces exactly. The stage
refuses a spare that is not free, a change that adds or removes a cell, and a changed net left without exactly one
driver and some load. Spare flops are clocked by the tree from the start, so taking one adds no clock sink. The ECO
runs in four steps:

.. list-table::
   :header-rows: 1

   * - Script
     - Work
     - Writes
   * - ``flow/eco_metal.tcl``
     - reads ``ECO_BASE/8_final``, makes the change and takes the wires off the changed nets
     - ``9_eco_patch.def``, ``9_eco_nets.txt``, ``reports/9_eco_patch.txt``
   * - ``flow/eco_metal_route.tcl``
     - reads the patched DEF, turns every other routed net into special wiring, routes the changed nets on M2 to M5
     - ``9_eco_routed.def``
   * - ``flow/eco_metal_merge.tcl``
     - puts the routed nets into the patched DEF, then checks the result and times it on extracted wires
     - ``9_eco_metal`` (database, DEF, SPEF), ``reports/9_eco_metal.txt``
   * - ``flow/final.tcl``
     - fills (no cell has moved, so no filler is added), checks and extracts
     - ``8_final`` (database, DEF, netlist, SPEF)

A router that mends its own violations may rip up and move the wires of neighbouring nets. As special wiring the
other nets are only obstacles to it, so no wire outside the change can move, however crowded the pins near it. The
merge stops with an error if any net outside the change differs from the base's ``8_final.def``, or if any component
differs, and it runs the router's rule check and the antenna check. ``make eco-metal-faults`` cuts a piece of wire
from a net outside the change in a copy of the patched DEF (``tests/cases/eco_metal_foreign_wire.tcl``) and requires
the merge to refuse it.

Changed nets are routed on M2 to M5 (``eco_signal_layers``), so the masks from V5 up stay as released. A net that
the change taps is routed again in full, so the change taps only nets whose released wiring stays below M6. The new
V1 landings lie inside the cells' M1 pins, so the M1 mask does not change either. ``make eco-masks`` compares the
two streams layer by layer and fails where a held mask changed (:doc:`checks`, section Metal-only change).

A metal-only change cannot resize or add cells, so the result is timed and reported but not repaired. Every free
spare stays tied, and a group's tie net is routed again when one of its cells is taken. ``make check-spares`` holds
every spare of the final layout to free or used as the patch report lists it.

Release 1.1 uses six spares of three groups and leaves 874 free in all 55 groups
(``runs/10_release_1_1.rst``).

.. list-table:: Spares used by release 1.1
   :header-rows: 1

   * - Spare
     - Cell
     - Function
   * - ``spare_packet01_sdfh_0``
     - SDFHx1
     - CTRL[2] (agc_measure_only), on the clock leaf of CTRL's other bits
   * - ``spare_packet01_ao22_0``
     - AO22x1
     - complement of the register's next value before reset: written bit 2 on a CTRL write, else the bit held
   * - ``spare_packet01_nor2_0``
     - NOR2x1
     - the synchronous reset, giving the register's D
   * - ``spare_packet19_buf_0``
     - BUFx4
     - complement of written bit 2, from beside in_data_q[2]
   * - ``spare_packet01_buf_0``
     - BUFx4
     - the register's complement, to the AGC
   * - ``spare_middle01_ao22_0``
     - AO22x1 (one pair tied low)
     - a result taken with the bit clear, into strobe_q's D and the gain clock gate's enable

``signoff/sl_resync_eco_trial.toml`` and ``tests/cases/eco_metal_invert_gain.tcl`` belong to the trial of the stage
on release 1.0 (run E1), which inverted bit 0 of the lane 1 gain code. The sign-off configuration of the design holds
release 1.1 to release 1.0 with the frozen check (``runs/10_release_1_1.rst``).

Derivative sl_resync_b8
-----------------------

The derivative takes release 3.0's outline, pins, pin order and zones, and changes the store zone alone. Its symbol
store is eight fakeram7_256x256 banks (33.25 x 84.0 um, a 256-bit word of two instants, pins on M4 along the west
edge), so the block holds 14 macros. ``LEVEL=sl_resync_b8`` selects the store layout below in
``flow/floorplan.tcl`` (``store_zone_width`` and ``store_columns`` in ``flow/settings.tcl``). Every other position
is computed as for release 3.0 and comes out the same: west and middle zones of 11.988 um, the store zone from
x = 26.136 to 160.846 um, the peer-state macros at x = 170.856 um and the east zone's groups as before.

.. list-table:: Store columns of the derivative, west to east
   :header-rows: 1

   * - Column
     - Banks, from the south
     - Orientation
     - x (um)
     - Pins face
   * - Short column
     - 6, 7
     - R0
     - 36.180 to 69.430
     - west, into its own channel (x = 26.136 to 36.180)
   * - Pair, west column
     - 0, 1, 2
     - MY
     - 71.604 to 104.854
     - east, into the pair's channel
   * - Pair, east column
     - 3, 4, 5
     - R0
     - 127.548 to 160.798
     - west, into the pair's channel (x = 104.854 to 127.548)

The widths follow from the zone. Three columns take 99.75 um of its 134.71 um. The short column stands back to back
with the pair's west column, 2.16 um apart as release 3.0's back-to-back columns (2.174 um on the site grid), which
leaves 32.8 um for the two channels. A bank edge of the derivative carries 523 signal pins (256 read, 256 write,
8 address, chip enable, write enable and clock) against 267 on a 256x128 bank, so one edge of the new bank brings the
pins of the two edges that a 10 um channel of release 3.0 served. The short column's channel faces one edge and keeps
10 um (``bank_channel``). The pair's channel faces two edges, 1,046 pins, and needs at least twice that. It takes the
rest of the zone, 22.694 um, and also holds the final OR and the 128 read registers. The pair's east column ends
0.048 um inside the zone, on the site grid below its east edge.

Every column stands flush with the south edge. The long columns leave 24.48 um free at the north end, as in release
3.0, and the short column leaves a pocket of 43.3 x 112.8 um (x = 26.136 to 69.430 um) for the packet unit, which
joins the north strip above the pair's west column under the packet pins (x = 81.6 to 99.9 um). The short column
stands at the west end for two reasons. Its channel then adjoins the middle zone, from which the deskew writes the
instants, and the pair's channel, where the final OR and the read register stand, lies 45 um from the east zone,
where the correction pipe reads the words. With the short column at the east end (run B2) the pocket lies 18 um east
of the last packet pin instead of 12 um west of the first, the pair's partial result crosses 68.7 um of macro to a
final OR beside the east zone, and the worst bank half at placement came out 30 ps worse, with no gain in the
routed setup slack (``runs/16_b8_layout.rst``). The west pocket has a price in the clock tree: the scheduler's
registers there are the latest core sinks, 342.4 ps at SS against the bar of 350 ps (release 3.0: 315.8 ps), and its
gated bank-to-bank copies take about 460 hold cells more than in release 3.0.

Read select of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The select is an AND-OR over the 16 bank halves in two groups: banks 0 to 5 (the facing pair) and banks 6 and 7
(the short column), then an OR of the two into ``u_store.rd_data_q``. ``flow/store_select.tcl`` places the cells of
each group as for release 3.0 (``select_groups`` and ``select_final_group`` in ``flow/settings.tcl``):

.. list-table::
   :header-rows: 1

   * - Cells
     - Found as
     - Place
   * - AND-OR of the pair
     - reached from banks 0 to 5 only
     - the pair's channel, at the mean height of its drivers
   * - AND-OR of the short column
     - reached from banks 6 and 7 only
     - the short column's channel, at the mean height of its drivers
   * - Final OR and read registers (128)
     - reached from both groups, and the registers that the cone ends at
     - the pair's channel, beside their drivers

The short column's partial result crosses the short column, the gap and the pair's west column (68.7 um of macro
with no rows) to the final OR, against about 36 um in release 3.0. The stage stops if the cone ends at any other
number of read registers than a word has bits, or at a register outside the store.

Abstract of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract keeps release 3.0's size and pins, and ``make abstract-compare LEVEL=sl_resync_b8`` holds it to
``handoff/release_3.0/sl_resync.lef``. Its obstructions do not change either: the abstract blocks every layer with one
rectangle over the whole block, whatever stands inside, so the derivative's abstract is byte for byte release 3.0's
(run B1).

Release 5.0 outline of sl_resync_b8
-----------------------------------

Release 5.0 puts sl_resync_b8 into the second modem's top level, which leaves the block a die of at most 56,000 um2
in a 1.3:1 rectangle with its long edges west and east (Architecture, section "Release 5.0: area recovery of
sl_resync_b8"). The RTL, the netlist, the zones' x positions, the store's columns and the pin order are release 4.0's;
the outline, the long columns' heights and the pin positions change. ``core_size``, ``long_columns`` and ``pin_rule``
in ``flow/settings.tcl`` select it for ``LEVEL=sl_resync_b8``; sl_resync keeps release 3.0's floorplan.

Outline
~~~~~~~

Widths are multiples of 0.432 um and heights of 2.16 um, and the die is the core plus 2.16 um on every side. A column
of three 256x256 banks with two gaps of 2.16 um is 256.32 um, so the core height decides what is left at the north end:

.. list-table::
   :header-rows: 1

   * - Core height (um)
     - Left above a flush-south column (um)
     - Least core width at 1.3 (um)
     - Die (um2)
   * - 263.52
     - 7.20
     - 201.312
     - 55,076
   * - 265.68
     - 9.36
     - 203.040
     - 55,987
   * - 267.84
     - 11.52
     - 204.768
     - 56,905, over the goal

The outline is the middle row: core 203.040 x 265.680 um, height over width 1.3085, die 207.360 x 270.000 um =
55,987 um2 (release 4.0: 62,818 um2, 10.9% less). The lower row would leave 7.2 um for the gaps of the long columns
below, 3.6 um each, which is less than the two halos and a row of cells (2.43 um) by only 1.2 um and gives the
corridors no room for more than a few rows; it was not tried.

Zones and the east groups
~~~~~~~~~~~~~~~~~~~~~~~~~

The west and middle zones keep 11.988 um each and the store zone keeps x = 26.136 to 160.846 um (three columns of
33.25 um, the back-to-back gap of 2.174 um and the channels of 10.044 and 22.694 um that the bank pin counts set). The
east zone narrows from 57.314 to 44.354 um. The peer-state macros stay at x = 170.856 um, centred on the core's
centre line (y = 101.520 and 135.120 um), 28.1 um clear of the core_clk pin (46 um in release 4.0). The correction
and estimator groups keep their boxes north and south of them, with the strip along core_clk kept free:

.. list-table:: East groups at the floorplan (``build/sl_resync_b8/reports/1_floorplan_zones.txt``, run C1)
   :header-rows: 1

   * - Group
     - Boxes (um2)
     - Synthesized cells (um2)
     - Density
   * - correction
     - 5,042.0
     - 2,198.6
     - 0.436
   * - estimator
     - 5,046.4
     - 3,554.8
     - 0.704
   * - both
     - 10,088.4
     - 5,753.4
     - 0.570

Release 4.0's boxes held the same cells at about 0.42. The estimator's box is the densest place on the die; its
placement met timing after the tree (the estimator's worst path at placement, -10.9 ps, is within what the repairs
take), so the boxes were not moved. Cells and macros take 61.5% of the core at the floorplan (release 4.0: 54.7%).

Store columns and corridors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Store columns of release 5.0, west to east (run C1)
   :header-rows: 1

   * - Column
     - Banks, from the south
     - x (um)
     - Bank y (um)
   * - Short column
     - 6, 7
     - 36.180 to 69.430
     - 2.160, 88.320 (flush south, 2.16 um gap)
   * - Pair, west column
     - 0, 1, 2
     - 71.604 to 104.854
     - 2.160, 93.024, 183.840
   * - Pair, east column
     - 3, 4, 5
     - 127.548 to 160.798
     - 2.160, 93.024, 183.840

The long columns span the core height, flush with both edges, so no column leaves a gap under 14 um to an edge. Their
banks share the 13.68 um that three banks leave, on the M4 grid: two east-west corridors, 86.160 to 93.024 um
(6.864 um) and 177.024 to 183.840 um (6.816 um), each holding 17 rows between the halos. The upper corridor lies level
with the packet pocket, which starts at 173.40 um (the short column's top, 172.32 um, and the halo) and opens onto it;
the lower one ends at the short column. The pair's channel now runs the full core height. The packet pocket above the
short column is 43.3 x 95.5 um (release 4.0: 43.3 x 110.6 um).

Nets across the store zone
~~~~~~~~~~~~~~~~~~~~~~~~~~

The banks block M1 to M4, so a net between the units west of the store (lanes, deskew and AGC in the west and middle
zones, packet parser, scheduler and report in the pocket) and the east zone runs either where rows are, with its
repeaters, or on M6 over the banks with repeaters only in the channels. The floorplan counts these nets in the
netlist (``reports/1_floorplan_crossings.txt``): a net's cells count by their unit's zone, its ports by their edge.

.. list-table:: Nets that cross the store zone, by unit pair (synthesized netlist of release 4.0's RTL)
   :header-rows: 1

   * - Units
     - Nets
     - Register buses among them (bits)
   * - scheduler to estimator / estimator to scheduler
     - 291 / 144
     - current_q 105, job 65, pending_q 8 / entry words 44
   * - estimator to report / report to estimator and peer state
     - 150 / 151
     - a_wr_data 64, four report magnitudes and angles 64, slot tag 8, others 14
   * - scheduler to correction / correction to scheduler
     - 136 / 93
     - pass_req 57, due and late counts 14 / read_instant_q 10
   * - deskew to correction / correction to deskew
     - 54 / 13
     - written_count_q 16 / read_instant_q 4
   * - packet parser to estimator
     - 16
     - cfg 16
   * - resets and scan select
     - 42
     -
   * - the whole zone, all pairs
     - 1,086
     - about half from registers, the rest from logic
   * - store to correction, correction to store (east part of the zone)
     - 212, 82
     - rd_data_q 128 / read address 8, select 5
   * - deskew to store, store to AGC and deskew (west part)
     - 147, 130
     - the four head pointers 128
   * - nets of more than 64 pins (clock, resets, scan enable, selects)
     - 14
     - built as trees

Review A1 asks for either full-height long columns with the corridors, or a north strip whose least height is derived
from these nets. The strip of 9.36 um holds 30 rows above the 1.08 um halo and 260 M2, 195 M4 and 128 M6 tracks (M6
less its straps), 437 with the quarter kept in reserve. The 1,086 nets that cross the whole zone need 23.3 um of such
strip, so most of them cross on M6 over the banks in either layout: over the 256.32 um of a flush-south column M6
offers 2,643 tracks after straps and reserve, enough for all 1,659 nets of the table. What must stay in the strip is
the halo, the clock trunk (an M6 wire at double width and spacing, about three tracks) and the rows for its buffers
and for the repeaters of nets that turn north: about 2.2 um, 4.32 um on the 2.16 um grid, less than 9.36 um. The count
thus allows both layouts and does not choose; they were placed and globally routed side by side from the same netlist:

.. list-table:: Full-height columns (C1) against a 9.36 um north strip (C2), SS, 800 ps (ps)
   :header-rows: 1

   * - Figure
     - C1, full height
     - C2, north strip
   * - Placement (``make stage-timing``): failing endpoints, WNS
     - 27, -16.3
     - 169, -139.9
   * - Placement: worst bank half
     - +78.8
     - +105.0
   * - Global route at placement: gcell edges over the adjusted capacity
     - 297 (301 tracks)
     - 446 (450 tracks)
   * - Clock tree: failing endpoints, WNS, worst bank half
     - 17, -19.6, +74.6
     - 21, -21.3, +61.4
   * - Global route after repair: edges over the adjusted capacity; the flow's setup figure
     - 307 (308 tracks), +4.4
     - 428 (433 tracks), +0.4
   * - Detailed route: the flow's setup figure
     - +10.9
     - -4.7 (TNS -12.9)

Every gcell edge over the adjusted capacity had free tracks in both, so neither overflowed. C1 is taken. At
placement its worst paths are short ones inside a unit (the AGC's step, the correction filter and the estimator's
slope multiplier, 8 to 15 um of reach), which the repairs after the tree take up, while C2's ran from the scheduler
to the estimator (-139.9 ps over 230 um of reach) and from the read select to the read registers (-94.9 ps over
321 um); and C1 routed with fewer crowded edges. In C1 the scheduler, which exchanges about 660 nets with the
estimator and the correction pipe, spreads from the pocket down the pair's full-height channel and into the lower
corridor. C2 kept more room for the read select in the pair's channel (its worst bank half was 26 ps better at
placement), but every half is positive in both. C2 ran at four threads and C1 at eight; the gap is far larger than
the spread between thread counts.

Pins
~~~~

The pins keep their sides, layers, shapes and order and move by one rule (``pin_rule``): each keeps its distance
along its edge from the nearer end of its range, moved by whole tracks so that a group keeps its spacing. The ranges
are release 3.0's: on the west edge each lane's band, a quarter of the core height (66.42 um), lane 0 northmost; on the
east edge the halves either side of the core's centre line, so that core_clk stays on the M4 track nearest the centre
(y = 134.988 um) with core_rst_n 1.2 um below; on the north edge the halves of the packet pocket either side of its
centre line, pkt_in west and pkt_out east (in release 1.1's pin file, the line between the two groups); on the south
edge the west and middle zones, which keep their places, so the scan and gain pins do not move. The floorplan stops if a
pin leaves its range, and writes the pins it placed to ``reports/1_floorplan_pins.txt``. The packet pins now stand
over the pocket (x = 35.9 to 54.2 um), where release 4.0 had them over the pair's west column, since a pin over a bank
reaches its rows only on M5.

Clock trunk
~~~~~~~~~~~

core_clk stays on the east edge at the centre line, and the root mux beside it. With the long columns at full
height there is no north strip, and the pocket is reached through the store: from the root west along the centre line
to the pair's channel, north in the channel to the upper corridor and west along it into the pocket, on M6 and M7 at
double width and spacing as before. Its buffers stand in the channel's and the corridor's rows. The branch to the
scheduler's registers in the channel and the lower corridor leaves the same trunk in the channel. The route to the
pocket's far corner is about 310 um of wire against about 330 um in release 4.0, so the pocket's registers come
earlier; review A2 asks that the pocket's port registers come no earlier against the mean of all port registers than
in release 4.0. At the first tree they came 4.6 ps (SS) and 3.8 ps (FF) after that mean, against 2.7 and 2.2 ps in
release 4.0, but routed 0.1 ps before it at SS and at it at FF, against 5.2 and 3.3 ps after it in release 4.0
(``make stage-timing``, table of clock arrival at the port registers). The ECO stage can delay the clock nets of the
pocket's port registers, one net at a time, until the pocket is no earlier than a reference at both corners
(``pocket_arrival_reference`` and ``pocket_delay_cell`` in ``flow/settings.tcl``). Three layouts with it met the
offset and paid on the pocket's inputs, whose budgets count from the same mean in both modes; release 5.0 leaves the
reference unset, and the rule open (``runs/18_release_5_0.rst``, section Review A2).

Stages and checks
-----------------

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Writes
   * - ``flow/floorplan.tcl`` (with ``flow/pdn.tcl``)
     - synthesized netlist
     - ``1_floorplan``
   * - ``flow/scan_swap.tcl``
     - ``1_floorplan``
     - ``2_scan``
   * - ``flow/global_place.tcl``
     - ``2_scan``
     - ``3_gplace``
   * - ``flow/scan_stitch.tcl``
     - ``3_gplace``
     - ``3_stitch``
   * - ``flow/place.tcl``
     - ``3_stitch``
     - ``4_place`` (database, DEF and netlist)
   * - ``flow/cts.tcl``
     - ``4_place``
     - ``5_cts``

Each stage writes a database and a DEF, and its timing and area report to ``reports/``. ``flow/picture.tcl`` draws a
stage's DEF with the units in colour, and the estimated congestion.

``scripts/check_floorplan.tcl`` holds the placed database and ``flow/settings.tcl`` to this floorplan: the utilization
target, aspect ratio and least height, signal and clock layers within M1 to M7, the outline, the macro count,
orientation, legality and pin direction, the store's columns, pairs, channels and edge gaps, every port on its edge and
in its range, the utilization at the floorplan, the macro keep-outs, the tap distance, the Gray groups, the spare
groups (their count and share of the cell area, a group in each logic zone, every spare fixed with its inputs tied
and every spare flop clocked), and the eight scan chains with their domains, ends and scan_en tree, with no spare on a
chain. It reports every fault that it finds and exits with an error if there is one, or if the database cannot be
read. ``tests/cases/floorplan_faults.tcl`` and ``tests/cases/floorplan_bad_settings.tcl`` make a faulty database and
faulty settings on which it must fail. The faulty database also has a spare flop spliced into lane 3's chain and a
spare input left open.
