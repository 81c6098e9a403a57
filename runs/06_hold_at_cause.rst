Hold at its cause and the Gray-bus margin
=========================================

The F1 layout (commit 2ce91be) passed hold with 8,585 hold cells, about 11% of its placed cells, and its Gray pointer
buses had grown from 120 ps with 7 ps of spread before the shift-mode hold repair to 310 ps with 79 ps of spread. This
record gives what made the hold cells, what the flow does about each cause now, and the figures of the closing layout,
built by ``make signoff`` from an empty build folder on the content of commit 7a5fa0e (run F2,
:doc:`07_closing_signoff`). ``make hold-report`` (``scripts/hold_cells.tcl``) classes the cells on both layouts.

Classes on the F1 layout
------------------------

Each tree of hold cells is classed by its endpoints and by the domains that launch into it. The scene is the one in
which the tree's endpoints have least hold slack on the final layout; "fast" is func mode at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Trees
     - Cells
     - Area (um2)
     - Binding scene
   * - scan hop (SI pin)
     - 3,919
     - 5,206
     - 421.1
     - fast 2,347, shift fast 1,572
   * - data within one domain
     - 1,654
     - 2,137
     - 170.3
     - fast 1,044, shift fast 601
   * - crossing
     - 59
     - 196
     - 16.2
     - shift fast 59
   * - port
     - 215
     - 876
     - 77.9
     - shift fast 200, fast 5
   * - macro input
     - 107
     - 170
     - 12.7
     - fast 51, shift fast 56
   * - total
     - 5,954
     - 8,585
     - 698.2
     -

Every cell was a BUFx2 or BUFx4. Most trees of the first two classes had 20 to 30 ps of hold slack on the final
layout, with one buffer of 10 to 20 ps in them, so most of them were not needed at the end.

Causes
------

Padding. The layout tool's hold repair pads every end that meets the margin narrowly, not only the ends that miss
it, and it ran three times: after the tree on the placement estimate (3,039 cells), on the placement estimate again
and on global routes (4,788), and on the extracted layout (758). Its log said "Found 1 endpoints with hold
violations" and then inserted 758 cells. The hook ``tools/hooks/repair.tcl`` now limits the repair to the ends that
miss, and hold is repaired once on global routes and once on the extracted layout.

Chain order. The chains were stitched by location before the tree existed, so 7,648 of the 13,718 core hops joined two
leaf nets, whose arrivals differ by up to the skew (33 ps at SS). ``flow/scan_reorder.tcl`` now takes each chain's
flops leaf by leaf after the tree is built, keeping the chain's members, ends and last flop: the core chains change
leaf 1,005 times in all (F2's ``reports/5_cts_scan_order.txt``, which counts the hops as stitched too).

Cell choice. The platform's dont-use list bars the kit's delay cells (HB1xp67 to HB4xp67) with every other ``*xp*``
cell. Hold repair alone may now use them.

Crossings in shift mode. All five domains run on SCAN_CLK in shift mode, and a crossing is one flop and one inverter
of data, about 40 ps at FF. The lane trees are about 150 ps shallower than the core tree, and delay cells in front of
each lane mux made up the difference on the placement estimate, toward the mean of all core registers. The core
registers of the crossings arrive 20 to 30 ps after that mean, and LVT delay cells scale differently from the core
tree's SLVT trunk between the corners (lane 2: 10 ps late at SS, 23 ps early at FF), so the repair put 6 or 7 buffers
on some pointer bits and resized a source register on another: the spread of 79 ps. The flow now balances each lane
against the core registers that its crossings start or end at, at both corners, with SLVT delay cells, again on the
extracted layout, and holds the pointer registers, their inverters and nets from every repair.

What the clock cannot do. On-chip variation of 5% on the parts of the two trees that are not shared (about 300 ps at
FF) takes 30 ps, and with the lanes balanced to within 10 ps of their partners at both corners a pointer bit still
missed hold by about 6 ps at FF. An experiment that took each lane's SCAN_CLK from a buffer of the core tree, to share
more of the path, left the lanes 6 to 43 ps late even from the tree's first buffer, because the wire from the east
edge to the lane muxes costs as much as it saves; it was not kept. A pointer bus that still misses hold now gets the
same delay cell (HB1xp67) in front of every synchronizer input, so its bits stay matched.

Results
-------

.. list-table::
   :header-rows: 1

   * - Class
     - F1 cells
     - F1 area (um2)
     - F2 cells
     - F2 area (um2)
   * - scan hop
     - 5,206
     - 421.1
     - 381
     - 23.0
   * - data within one domain
     - 2,137
     - 170.3
     - 633
     - 37.3
   * - crossing (with the matched pointer cells)
     - 196
     - 16.2
     - 99
     - 6.0
   * - port (with the SYNC~ delay cells)
     - 876
     - 77.9
     - 377
     - 31.9
   * - macro input
     - 170
     - 12.7
     - 348
     - 24.3
   * - total
     - 8,585
     - 698.2
     - 1,838
     - 122.4

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - Setup slack, func, SS (sign-off)
     - +48.6 ps
     - +47.4 ps
   * - Hold slack, worst scene (sign-off)
     - +8.5 ps
     - +6.0 ps
   * - Worst Gray bus, delay and spread (SS)
     - 310 ps, 79 ps
     - 205 ps, 11 ps
   * - Power at the workload
     - 142.2 mW
     - 142.1 mW
   * - SLVT share
     - 10.6%
     - 7.7%

Repair with a setup margin of 10 ps gave +36.5 ps at SS in a private build; the margins are now 25 ps on global
routes and 20 ps on the extracted layout, which kept the F1 figure to within 1.2 ps. Port trees remain the largest
class but one: in shift mode every data input has a minimum input delay of 0 from the mean arrival of SCAN_CLK, and
the core port registers on the north and east edges arrive after that mean. The macro-input class grew, because the
register-file pins need about 50 ps at every corner and the padding no longer lends them a margin.

Gray buses
----------

The eight buses of F2, longest and shortest bit at each corner (``make check-gray-bus``)::

    bus        corner   longest  shortest   spread
    wr_gray 0  SS         174.6     164.1     10.5
    rd_gray 0  SS         155.6     147.1      8.5
    wr_gray 1  SS         170.8     165.2      5.6
    rd_gray 1  SS         127.6     123.2      4.4
    wr_gray 2  SS         204.8     194.1     10.7
    rd_gray 2  SS         125.5     122.9      2.6
    wr_gray 3  SS         167.9     160.2      7.7
    rd_gray 3  SS         150.8     145.1      5.7
    worst delay=205ps spread=11ps, limits 700.0 ps and under 150.0 ps

The write pointers carry two matched HB1xp67 cells a bit (three on lane 2) and the read pointers one or two, so the
buses are 40 to 85 ps longer than before the shift-mode repair, with the spread back near it. Taking the cells off
entirely needs the lane and core trees to share more of their path in shift mode, which is still open.

Not checked
-----------

The classes come from the structure of each tree and its worst scene; a tree with endpoints in two classes is counted
once, under the first that applies. The reason for each macro-input tree was not read one by one.
